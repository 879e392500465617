# Clock insertion and skew

source flow/common.tcl
source flow/settings/floorplan.tcl
source flow/settings/scan_replace.tcl
source flow/settings/cts.tcl

# Load one corner only, as sign-off does, so that no corner's delays leak into another
set corner $::env(CLOCK_CORNER)
set stage $::env(CLOCK_STAGE)
define_corners $corner
read_liberty -corner $corner $::env(CLOCK_LIB)
read_liberty -corner $corner $::env(FLOW_MACRO_LIB)
read_db $out/$stage.odb
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
# Extract routed wires, estimate placed ones
if {[[ord::get_db_block] designIsRouted]} {
    extract_parasitics -ext_model_file $::env(FLOW_RCX_RULES) -for_timing
} else {
    estimate_parasitics -placement
}

# Take the derates off: insertion and skew are nominal figures at the corner
set_timing_derate -early 1.0 -cell_delay -net_delay
set_timing_derate -late 1.0 -cell_delay -net_delay
set_timing_derate -early 1.0 -cell_delay [get_lib_cells */$macro_master]
set_timing_derate -late 1.0 -cell_delay [get_lib_cells */$macro_master]

# Collect every register clock pin and every macro clock pin
set sinks [all_registers -edge_triggered -clock_pins]
set gates [get_cells -filter "ref_name =~ $clock_gate_pattern" *]
set gate_pins [get_pins -of_objects $gates -filter "direction == input"]
set macro_pins {}
foreach cell [get_cells -filter "ref_name == $macro_master" *] {
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
        if {[sta::is_clock $pin]} {
            lappend macro_pins $pin
        }
    }
}

# Measure the rising-edge arrival at each sink, latest of the corner's paths
set report [open $out/clock_$stage\_$corner.rpt w]
set registers 0
set macros 0
set late {}
set seen {}
foreach pin [concat $sinks $macro_pins] {
    set name [get_full_name $pin]
    if {[dict exists $seen $name] || [lsearch -exact $gate_pins $pin] >= 0} continue
    dict set seen $name 1
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || $arrival eq "INF" || $arrival eq "-INF"} {
        error "clock: $name has no clock arrival"
    }
    if {[get_property [get_cells -of_objects $pin] ref_name] eq $macro_master} {
        incr macros
    } else {
        incr registers
    }
    lappend late [list $arrival $name]
}
set late [lsort -real -index 0 $late]
lassign [lindex $late 0] earliest earliest_pin
lassign [lindex $late end] latest latest_pin
set skew [expr {$latest - $earliest}]
puts $report "stage $stage, corner $corner, $registers register and $macros macro clock pins"
puts $report [format "insertion %.3f ns at %s" $latest $latest_pin]
puts $report [format "earliest %.3f ns at %s" $earliest $earliest_pin]
puts $report [format "skew %.3f ns" $skew]
foreach entry $late {
    if {[string match *u_sram* [lindex $entry 1]]} {
        puts $report [format "macro %.3f ns at %s" {*}$entry]
    }
}
close $report
puts [format "clock: %s %s: %d registers, %d macro pins, insertion %.3f ns, skew %.3f ns" $stage $corner $registers $macros $latest $skew]
