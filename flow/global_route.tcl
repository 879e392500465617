# Global routing

source flow/common.tcl
source flow/settings/detail_place.tcl
source flow/settings/global_route.tcl

load_stage 8_cts 1
set_routing_layers -signal $signal_layers -clock $clock_layers

# Clear the congestion reports of an earlier run, since the router writes none where nothing overflows
file delete -force $out/9_global_route_congestion.rpt $out/9_global_route_congestion_repair.rpt

# Route with room held back on the crowded layers
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_iterations $congestion_iterations \
    -congestion_report_file $out/9_global_route_congestion.rpt -verbose
estimate_parasitics -global_routing
report_stage 9_global_route_before_repair

# Hold the nets of the scheduler loop during setup repair, where the level asks for it, so that
# the repair can only resize their cells: rebuilt as repeater chains after the tree, they cost the
# loop 3.1 to 4.6 ns between placement and routing in earlier layouts
set held_nets {}
if {[info exists loop_hold_unit]} {
    source flow/loop_nets.tcl
    set held_nets [loop_nets $loop_hold_unit $loop_hold_holder]
    foreach net $held_nets {
        $net setDoNotTouch 1
    }
    puts "global route: [llength $held_nets] nets of the scheduler loop held during setup repair"
}

# Repair timing and antennas on the global routes, then route the changes
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin -skip_last_gasp
foreach net $held_nets {
    $net setDoNotTouch 0
}
repair_timing -hold -hold_margin $hold_margin
repair_test_nets
set_placement_padding -masters $tie_master -left $tie_padding -right $tie_padding
detailed_placement -max_displacement $max_displacement
check_placement -verbose
connect_supplies
global_route -end_incremental -congestion_report_file $out/9_global_route_congestion_repair.rpt
repair_antennas -ratio_margin $antenna_ratio_margin -iterations $antenna_iterations
check_placement -verbose
connect_supplies

estimate_parasitics -global_routing
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/9_global_route_limits.rpt
puts "flow: 9_global_route: worst hold slack [format %.3f [worst_slack -min]] ns"
report_stage 9_global_route
write_guides $out/9_global_route.guide
save_stage 9_global_route
