# Shared stage steps

source flow/settings/common.tcl

set top $::env(FLOW_TOP)
set out $::env(FLOW_OUT)
set_thread_count $::env(FLOW_THREADS)

# Read the timing views of both corners
proc read_timing_views {} {
    define_corners slow fast
    read_liberty -corner slow $::env(FLOW_LIB_SLOW)
    read_liberty -corner fast $::env(FLOW_LIB_FAST)
    foreach corner {slow fast} {
        read_liberty -corner $corner $::env(FLOW_MACRO_LIB)
    }
    set_dont_use $::dont_use_cells
}

# Read the layout views
proc read_layout_views {} {
    read_lef $::env(FLOW_TECH_LEF)
    read_lef $::env(FLOW_CELL_LEF)
    read_lef $::env(FLOW_MACRO_LEF)
}

# Read the constraints and check them
proc read_constraints {} {
    foreach sdc $::env(FLOW_SDC) {
        read_sdc $sdc
    }
    source $::env(FLOW_RC)
    check_constraints
}

# Stop on an unconstrained endpoint, an unclocked register or a loop
proc check_constraints {} {
    if {![check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks]} {
        error "constraints: check_setup found unconstrained endpoints, unclocked registers or loops"
    }
}

# Buffer the nets behind the test inputs too: with their case analysis set, slew and load repair pass them over
proc repair_test_nets {} {
    unset_case_analysis [get_ports $::test_inputs]
    repair_design
    read_constraints
}

# Load the database of an earlier stage
proc load_stage {stage {tree 0}} {
    read_timing_views
    read_db $::out/$stage.odb
    set ::clock_tree_built $tree
    read_constraints
    if {$tree} {
        set_propagated_clock [all_clocks]
    }
}

# Save the stage's database and DEF
proc save_stage {stage} {
    write_db $::out/$stage.odb
    write_def $::out/$stage.def
    puts "flow: saved $stage"
}

# Join every supply pin to its net and stop on one left open
proc connect_supplies {} {
    global_connect
    set open {}
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            set type [[$iterm getMTerm] getSigType]
            if {$type in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
                lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
    if {[llength $open]} {
        error "supplies: [llength $open] supply pins are not connected, such as [lrange $open 0 4]"
    }
}

# Report worst slack and area at the slow corner
proc report_stage {stage} {
    set file $::out/$stage.rpt
    report_checks -corner slow -path_delay max -group_path_count 5 -format full_clock_expanded > $file
    report_tns -digits 3 >> $file
    report_wns -digits 3 >> $file
    report_worst_slack -max -digits 3 >> $file
    report_design_area >> $file
    puts "flow: $stage: worst slack [format %.3f [worst_slack -max]] ns, tns [format %.3f [total_negative_slack -max]] ns"
}
