# Worst setup endpoints by group

source flow/common.tcl
source flow/settings/floorplan.tcl

# Load one corner only, as sign-off does
set corner $::env(ENDPOINTS_CORNER)
set database $::env(ENDPOINTS_DB)
set count $::env(ENDPOINTS_COUNT)
define_corners $corner
read_liberty -corner $corner $::env(ENDPOINTS_LIB)
read_liberty -corner $corner $::env(FLOW_MACRO_LIB)
read_db $database
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

# Extract the wires as the flow's other reports do. Slacks can differ from sign-off's, which times a SPEF of its own.
extract_parasitics -ext_model_file $::env(FLOW_RCX_RULES) -for_timing

# Split the registers from the macros, which the macro's Liberty also models as registers
set macros [get_cells -filter "ref_name == $macro_master" *]
if {![llength $macros]} {
    error "endpoints: no $macro_master in $database"
}
proc on_macro {pin} {
    expr {[get_property [get_cells -of_objects $pin] ref_name] eq $::macro_master}
}
set async_pins [all_registers -async_pins -edge_triggered]
set register_clock_pins {}
set macro_clock_pins {}
foreach pin [all_registers -clock_pins -edge_triggered] {
    if {[on_macro $pin]} {
        lappend macro_clock_pins $pin
    } else {
        lappend register_clock_pins $pin
    }
}
set register_data_pins {}
set macro_data_pins {}
foreach pin [all_registers -data_pins -edge_triggered] {
    if {[on_macro $pin]} {
        lappend macro_data_pins $pin
    } elseif {[lsearch -exact $async_pins $pin] < 0} {
        lappend register_data_pins $pin
    }
}
set inputs [all_inputs -no_clocks]
set outputs [all_outputs]
puts "endpoints: [llength $register_clock_pins] register clock pins, [llength $register_data_pins] register data pins,\
    [llength $macros] macros with [llength $macro_data_pins] timed input pins, [llength $inputs] inputs, [llength $outputs] outputs"

# Collect the worst path of each endpoint over one or more searches, and the worst of each search
proc worst_endpoints {group searches} {
    set rows {}
    set seen {}
    set search_worst {}
    foreach {label search} $searches {
        set ends [find_timing_paths -path_delay max {*}$search \
            -group_path_count $::count -endpoint_path_count 1 -sort_by_slack]
        if {![llength $ends]} {
            error "endpoints: $group, $label: no path found"
        }
        set worst [get_property [lindex $ends 0] slack]
        lappend search_worst [format "%s %.4f" $label $worst]
        puts [format "endpoints: %s, %s: %d paths, worst %.4f ns" $group $label [llength $ends] $worst]
        foreach path_end $ends {
            set role [$path_end check_role]
            set end [get_full_name [get_property $path_end endpoint]]
            if {$role ni {setup {output setup}}} {
                error "endpoints: $group reached $end, a $role check"
            }
            if {[dict exists $seen $end]} continue
            dict set seen $end 1
            set slack [get_property $path_end slack]
            if {![string is double -strict $slack] || abs($slack) > 1e6} {
                error "endpoints: $end has no finite slack ($slack)"
            }
            if {[$path_end is_path_delay]} {
                set check max_delay
            } elseif {$role eq "output setup"} {
                set check output
            } else {
                set check setup
            }
            lappend rows [list $slack $check [get_full_name [get_property $path_end startpoint]] $end]
        }
    }
    list [lrange [lsort -real -index 0 $rows] 0 [expr {$::count - 1}]] $search_worst
}

# Search each group, ending only at setup checks.
# The reset pins are left out, because their recovery checks have a group of their own in sign-off's report.
set setup_ends [concat $register_data_pins $macro_data_pins $outputs]
set groups [list \
    reg-to-reg "register to register" [list registers [list -from $register_clock_pins -to $register_data_pins]] \
    input "from input ports, clock port aside" [list inputs [list -from $inputs -to $setup_ends]] \
    output "to output ports" [list outputs [list -to $outputs]] \
    macro "into SRAM pins or from SRAM clocks" [list "into SRAM pins" [list -to $macro_data_pins] \
        "from SRAM clocks" [list -from $macro_clock_pins -to $setup_ends]]]
set report [open $::env(ENDPOINTS_REPORT) w]
puts $report "project's own timing session, not sign-off's: $database, mode func, corner $corner"
puts $report "wires extracted by the router with [file tail $::env(FLOW_RCX_RULES)], clocks propagated"
puts $report "worst $count setup endpoints of each group, one path an endpoint, slack in ns"
foreach {group title searches} $groups {
    lassign [worst_endpoints $group $searches] rows search_worst
    if {[llength $rows] < $count} {
        error "endpoints: group $group has [llength $rows] timed setup endpoints, $count asked"
    }
    puts $report ""
    puts $report "group $group ($title)"
    foreach row $rows {
        puts $report [format "  %8.4f  %-9s  %s -> %s" {*}$row]
    }
    if {[llength $search_worst] > 1} {
        puts $report "  worst [join $search_worst {, }] ns"
    }
    lassign [lindex $rows 0] slack check start end
    puts [format "endpoints: %s worst %.4f ns (%s), %s -> %s" $group $slack $check $start $end]
}
close $report
puts "endpoints: wrote $::env(ENDPOINTS_REPORT)"
