# Failing setup endpoints of a database

source flow/common.tcl
source flow/settings/floorplan.tcl

# Load one corner only, as sign-off does: the slow one unless another is named
set database $::env(FAILING_DB)
set corner [expr {[info exists ::env(FAILING_CORNER)] ? $::env(FAILING_CORNER) : "ss_100C_1v60"}]
set library [expr {[info exists ::env(FAILING_LIB)] ? $::env(FAILING_LIB) : $::env(FLOW_LIB_SLOW)}]
set slack_max [expr {[info exists ::env(FAILING_SLACK_MAX)] ? $::env(FAILING_SLACK_MAX) : 0}]
define_corners slow
read_liberty -corner slow $library
read_liberty -corner slow $::env(FLOW_MACRO_LIB)
read_db $database
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set period [get_property [get_clocks acq_clk] period]

# Extract the wires of a routed database; a placed one keeps the estimate
if {[[ord::get_db_block] designIsRouted]} {
    extract_parasitics -ext_model_file $::env(FLOW_RCX_RULES) -for_timing
    set wires extracted
} else {
    estimate_parasitics -placement
    set wires estimated
}

# Take the worst path of every endpoint below the bound, zero unless another is given
set ends [find_timing_paths -path_delay max -slack_max $slack_max -group_path_count 1000000 -endpoint_path_count 1 -sort_by_slack]
puts "failing: [llength $ends] endpoints below $slack_max ns at $period ns, corner $corner"
set report [open $::env(FAILING_REPORT) w]
puts $report "# $database, mode func, corner $corner, $wires wires, period $period ns"
puts $report "# slack start end"
foreach path_end $ends {
    set slack [get_property $path_end slack]
    if {![string is double -strict $slack] || abs($slack) > 1e6} {
        error "failing: [get_full_name [get_property $path_end endpoint]] has no finite slack ($slack)"
    }
    puts $report [format "%.4f %s %s" $slack [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]]]
}
close $report
puts "failing: wrote $::env(FAILING_REPORT)"
