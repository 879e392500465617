# Power recovery on the routed design

source flow/common.tcl
source flow/settings/detail_place.tcl
source flow/settings/global_route.tcl
source flow/settings/detail_route.tcl
source flow/settings/power_recovery.tcl

load_stage 10_detail_route 1
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]

# Time on the routed wires, with the slow corner's rules
extract_parasitics -ext_model_file $::env(FLOW_RCX_RULES) -for_timing
report_stage 10_power_recovery_before

# Note each cell's master and place
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# Keep the scheduler loop as routed: its cells are never sized down here, because its own
# requirement of 1.0 ns lies above the margin that the sizing keeps elsewhere
set loop_pins {}
foreach cell [all_registers -cells] {
    set name [get_full_name $cell]
    if {[string match u_bank_sched.* $name] || [string match u_rotator.head_* $name]} {
        foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
            if {[get_name $pin] in {D DE}} {
                lappend loop_pins $pin
            }
        }
    }
}
set loop_cells [get_fanin -to $loop_pins -only_cells -flat]
set_dont_touch $loop_cells
puts "flow: 10_power_recovery: [llength $loop_cells] cells of the scheduler loop kept as they are"

# Size down cells off the critical paths, keeping the setup margin, then mend hold
global_route -start_incremental
repair_timing -recover_power $recover_percent -setup_margin $recover_setup_margin
repair_timing -hold -hold_margin $hold_margin -hold_missed_only
unset_dont_touch $loop_cells

# Legalize the changed cells with every other cell locked
set changed {}
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
        lappend changed $inst
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
set_placement_padding -masters $tie_master -left $tie_padding -right $tie_padding
detailed_placement -max_displacement $max_displacement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose
puts "flow: 10_power_recovery: [llength $changed] cells resized or added"

# Reroute every net of a changed cell
set nets {}
foreach inst $changed {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            lappend nets $net
        }
    }
}
set nets [lsort -unique $nets]
foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "flow: 10_power_recovery: [llength $nets] nets to reroute"
connect_supplies
global_route -end_incremental -congestion_report_file $out/10_power_recovery_congestion.rpt
lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -droute_end_iter $route_end_iteration \
    -output_drc $out/10_power_recovery_drc.rpt -verbose 1
check_antennas -report_file $out/10_power_recovery_antenna.rpt

# Time the result on the new wires
extract_parasitics -ext_model_file $::env(FLOW_RCX_RULES) -for_timing
puts "flow: 10_power_recovery: worst hold slack [format %.3f [worst_slack -min]] ns"
report_stage 10_power_recovery
save_stage 10_power_recovery
