# SRAM pin margins at one corner

source flow/common.tcl
source flow/settings/floorplan.tcl

# Load one corner only, with the macro view under study
set corner $::env(MARGIN_CORNER)
set view $::env(MARGIN_VIEW)
set database $::env(MARGIN_DB)
define_corners $corner
read_liberty -corner $corner $::env(MARGIN_LIB)
read_liberty -corner $corner $::env(MARGIN_MACRO_LIB)
read_db $database
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
extract_parasitics -ext_model_file $::env(FLOW_RCX_RULES) -for_timing

# Check setup at the slow corner and hold at the fast one, with the constraints' derates as read
switch -glob $corner {
    ss* { set check setup; set delay max }
    ff* { set check hold; set delay min }
    default { error "sram: no check is defined for corner $corner" }
}

# Name the macros and pin groups, and start the report
set macros [get_cells -filter "ref_name == $macro_master" *]
set group_ports {addr0 addr0 din0 din0 wmask0 wmask0 csb0/web0 {csb0 web0} addr1 addr1 csb1 csb1 dout1 dout1}
set report [open $::env(MARGIN_REPORT) w]
puts $report "corner $corner, view $view, check $check, [llength $macros] macros, database $database"
puts $report "macro view [file tail $::env(MARGIN_MACRO_LIB)]"

# Median slew and load of the cells the ratio is read on, to compare with the values it was read at
proc median {values} {
    set sorted [lsort -real $values]
    lindex $sorted [expr {[llength $sorted] / 2}]
}
foreach entry $::env(MARGIN_CELLS) {
    lassign [split $entry :] master input output
    set slews {}
    set loads {}
    foreach cell [get_cells -filter "ref_name == $master" *] {
        set name [get_full_name $cell]
        lappend slews [get_property [get_pins $name/$input] slew_max_rise]
        # The net report gives a range where pin capacitances differ by edge: take its middle
        with_output_to_variable text {report_net -digits 5 [get_nets -of_objects [get_pins $name/$output]]}
        if {![regexp {Total capacitance: ([\d.]+)(?:-([\d.]+))?} $text -> low high]} {
            error "sram: no capacitance for the net of $name/$output"
        }
        if {$high eq ""} {
            set high $low
        }
        lappend loads [expr {($low + $high) / 2}]
    }
    if {![llength $slews]} {
        error "sram: no $master in the design"
    }
    puts $report [format "cell %s count %d median slew %.3f ns median load %.4f pF" $master [llength $slews] [median $slews] [median $loads]]
}

# Find the worst path of each group
set details {}
foreach {group ports} $group_ports {
    set pins {}
    foreach macro $macros {
        foreach pin [get_pins -of_objects $macro] {
            if {[regexp {^([a-z]+\d)(\[\d+\])?$} [get_property $pin name] -> port] && $port in $ports} {
                lappend pins $pin
            }
        }
    }
    if {![llength $pins]} {
        error "sram: no pins in group $group"
    }

    # Read data is timed from the macro pin to the registers, the rest into the macro
    if {$group eq "dout1"} {
        set ends [find_timing_paths -through $pins -path_delay $delay -group_path_count 1 -sort_by_slack]
    } else {
        set ends [find_timing_paths -to $pins -path_delay $delay -group_path_count 1 -sort_by_slack]
    }
    set worst ""
    foreach path_end $ends {
        if {$worst eq "" || [get_property $path_end slack] < [get_property $worst slack]} {
            set worst $path_end
        }
    }
    if {$worst eq ""} {
        error "sram: no timed $check path in group $group"
    }
    set slack [get_property $worst slack]
    set start [get_full_name [get_property $worst startpoint]]
    set end [get_full_name [get_property $worst endpoint]]
    puts $report [format "group %s pins %d slack %.3f ns from %s to %s" $group [llength $pins] $slack $start $end]
    puts [format "sram: %s %s: %s %s slack %.3f ns, %s to %s" $corner $view $group $check $slack $start $end]

    with_output_to_variable text {
        report_checks -through [get_pins $start] -to [get_pins $end] -path_delay $delay \
            -format full_clock_expanded -fields {slew cap} -digits 3
    }
    append details "worst $check path of group $group\n$text\n"
}

puts $report ""
puts $report $details
close $report
puts "sram: wrote $::env(MARGIN_REPORT)"
