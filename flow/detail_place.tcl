# Detailed placement

source flow/common.tcl
source flow/settings/detail_place.tcl

load_stage 6_scan_stitch
set_routing_layers -signal $signal_layers -clock $clock_layers

# Buffer the wide nets, scan_en among them, and mend slew and load
estimate_parasitics -placement
repair_design
repair_test_nets

# Legalize
set_placement_padding -masters $tie_master -left $tie_padding -right $tie_padding
detailed_placement -max_displacement $max_displacement
check_placement -verbose
connect_supplies

estimate_parasitics -placement
check_constraints
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/7_detail_place_limits.rpt
report_stage 7_detail_place

# Estimate the static drop of each rail, fed where the chip grid joins the stripes
source flow/settings/floorplan.tcl
foreach cell [get_cells -filter "ref_name == $macro_master" *] {
    set_pdnsim_inst_power -inst [get_full_name $cell] -power $macro_power -corner slow
}
report_power -corner slow > $out/7_detail_place_power.rpt
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach net [list $power_net $ground_net] volts [list $supply_voltage 0.0] {
    set feeds [open $out/7_detail_place_$net.vsrc w]
    foreach bpin [[$block findBTerm $net] getBPins] {
        foreach box [$bpin getBoxes] {
            if {[[$box getTechLayer] getName] ne $feed_layer} continue
            set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
            foreach x [list [expr {[$box xMin] / double($dbu) + $feed_size}] [expr {[$box xMax] / double($dbu) - $feed_size}]] {
                puts $feeds "$x, $y, $feed_size, $volts"
            }
        }
    }
    close $feeds
    analyze_power_grid -net $net -corner slow -vsrc $out/7_detail_place_$net.vsrc \
        -voltage_file $out/7_detail_place_$net.voltage.csv
}

# Fix the spare cells where legalizing put them, so that later steps leave them in place
if {[info exists spare_pattern]} {
    set fixed 0
    foreach inst [$block getInsts] {
        if {[string match $spare_pattern [$inst getName]]} {
            $inst setPlacementStatus FIRM
            incr fixed
        }
    }
    puts "detail_place: $fixed spare cells fixed in place"
}

write_verilog $out/7_detail_place.v
save_stage 7_detail_place
