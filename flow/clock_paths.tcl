# Clock path to the latest sink, and the worst clock slews

source flow/common.tcl
source flow/settings/floorplan.tcl
source flow/settings/cts.tcl

# Load one corner only, as in the clock report
set corner $::env(CLOCK_CORNER)
set stage $::env(CLOCK_STAGE)
define_corners $corner
read_liberty -corner $corner $::env(CLOCK_LIB)
read_liberty -corner $corner $::env(FLOW_MACRO_LIB)
read_db $out/$stage.odb
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
if {[[ord::get_db_block] designIsRouted]} {
    extract_parasitics -ext_model_file $::env(FLOW_RCX_RULES) -for_timing
} else {
    estimate_parasitics -placement
}
set_timing_derate -early 1.0 -cell_delay -net_delay
set_timing_derate -late 1.0 -cell_delay -net_delay
set_timing_derate -early 1.0 -cell_delay [get_lib_cells */$macro_master]
set_timing_derate -late 1.0 -cell_delay [get_lib_cells */$macro_master]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Routed length of a net in um, or its half perimeter before routing
proc net_length {name} {
    set net [$::block findNet $name]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        return [expr {[$wire getLength] / double($::dbu)}]
    }
    set box [$net getTermBBox]
    expr {([$box dx] + [$box dy]) / double($::dbu)}
}

# Place of a pin's cell in um
proc cell_place {pin} {
    set inst [$::block findInst [get_full_name [get_cells -of_objects $pin]]]
    set box [$inst getBBox]
    format "(%.0f, %.0f)" [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
}

# Drivers of a pin's net
proc net_driver {pin} {
    set net [get_nets -of_objects $pin]
    set drivers [get_pins -of_objects $net -filter "direction == output"]
    if {[llength $drivers] == 0} {
        return [get_ports -of_objects $net]
    }
    lindex $drivers 0
}

set report [open $out/clock_paths_$stage\_$corner.rpt w]

# Walk back from a sink to the clock port, one stage a line
proc trace_sink {report title pin} {
    puts $report [format "%s: %s at %.3f ns" $title [get_full_name $pin] [get_property $pin arrival_max_rise]]
    set rows {}
    while {1} {
        set driver [net_driver $pin]
        set net [get_full_name [get_nets -of_objects $pin]]
        set arrival [get_property $pin arrival_max_rise]
        set driver_arrival [get_property $driver arrival_max_rise]
        set fanout [llength [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == input"]]
        set slew [expr {[get_property $pin slew_max_rise] * 1000}]
        set wire [expr {$arrival - $driver_arrival}]
        set length [net_length $net]
        if {[get_property $driver is_port]} {
            lappend rows [format "%-52s %-14s %12s %7.3f %7.3f %6.0f %5d %6.0f %7.3f" [get_full_name $driver] port "" 0.0 $wire $length $fanout $slew $arrival]
            break
        }
        set cell [get_cells -of_objects $driver]
        set master [string map {sky130_fd_sc_hd__ ""} [get_property $cell ref_name]]
        set input [lindex [get_pins -of_objects $cell -filter "direction == input"] 0]
        foreach candidate [get_pins -of_objects $cell -filter "direction == input"] {
            if {[sta::is_clock $candidate]} {
                set input $candidate
            }
        }
        set cell_delay [expr {$driver_arrival - [get_property $input arrival_max_rise]}]
        lappend rows [format "%-52s %-14s %12s %7.3f %7.3f %6.0f %5d %6.0f %7.3f" [get_full_name $driver] $master [cell_place $driver] $cell_delay $wire $length $fanout $slew $arrival]
        set pin $input
    }
    puts $report [format "%-52s %-14s %12s %7s %7s %6s %5s %6s %7s" driver cell "place (um)" cell_ns wire_ns um loads slew_ps arrival]
    foreach row [lreverse $rows] {
        puts $report $row
    }
    puts $report ""
}

# Find the latest register or macro clock pin, the latest behind a clock gate, and the latest macro pin
set latest {-1 {}}
set latest_gated {-1 {}}
set latest_macro {-1 {}}
foreach pin [concat [all_registers -edge_triggered -clock_pins] [get_pins u_*.u_sram/clk*]] {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival > [lindex $latest 0]} {
        set latest [list $arrival $pin]
    }
    if {[string match clk_gate_* [get_full_name [get_nets -of_objects $pin]]] && $arrival > [lindex $latest_gated 0]} {
        set latest_gated [list $arrival $pin]
    }
    if {[string match *u_sram/clk* [get_full_name $pin]] && $arrival > [lindex $latest_macro 0]} {
        set latest_macro [list $arrival $pin]
    }
}
puts $report "stage $stage, corner $corner, derates off"
puts $report ""
trace_sink $report "latest sink" [lindex $latest 1]
trace_sink $report "latest sink behind a clock gate" [lindex $latest_gated 1]
trace_sink $report "latest macro clock pin" [lindex $latest_macro 1]

# List the ten clock nets with the worst slew at a register's clock pin, with driver, fanout and
# wire length. Register pins alone are counted, as the sign-off limit on clock slew counts them.
set worst_of_net {}
foreach pin [all_registers -edge_triggered -clock_pins] {
    if {[string match *u_sram* [get_full_name $pin]]} continue
    set slew [get_property $pin slew_max_rise]
    set net [get_full_name [get_nets -of_objects $pin]]
    if {![dict exists $worst_of_net $net] || $slew > [lindex [dict get $worst_of_net $net] 0]} {
        dict set worst_of_net $net [list $slew $pin]
    }
}
set slews {}
dict for {net entry} $worst_of_net {
    lassign $entry slew pin
    set loads [llength [get_pins -of_objects [get_nets $net] -filter "direction == input"]]
    lappend slews [list $slew $net [get_full_name [net_driver $pin]] $loads [net_length $net] [get_full_name $pin]]
}
puts $report ""
puts $report [format "%-32s %-40s %8s %5s %7s  %s" net driver slew_ps loads um "worst register clock pin"]
foreach entry [lrange [lsort -real -decreasing -index 0 $slews] 0 9] {
    lassign $entry slew name driver loads length load
    puts $report [format "%-32s %-40s %8.1f %5d %7.0f  %s" $name $driver [expr {$slew * 1000}] $loads $length $load]
}
close $report
puts "clock: wrote $out/clock_paths_$stage\_$corner.rpt"
