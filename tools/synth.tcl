# Synthesis

set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)
file mkdir $out

# Read libraries, slow corner first and the SRAM last
foreach lib $::env(SYNTH_LIBS) {
    read_liberty $lib
}
read_lef -tech [lindex $::env(SYNTH_LEFS) 0]
read_lef -library {*}[lrange $::env(SYNTH_LEFS) 1 end]

# Bar the scan twins and the cells that the layout avoids
set_dont_use $::env(SYNTH_DONT_USE)

set_thread_count $::env(SYNTH_THREADS)

# Keep every register of the source, in its own polarity
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

set includes {}
foreach dir $::env(SYNTH_INCLUDES) {
    lappend includes -include $dir
}
read_rtl -top $top {*}$includes {*}$::env(SYNTH_FILES)
link_design $top

# Read the functional constraints
foreach sdc $::env(SYNTH_SDC) {
    read_sdc -read_dir [file dirname $sdc] -read_dir $::env(SDC_HELPER_DIR) $sdc
}

synthesize -stages $out/stages
write_netlist $out/$top.v
write_register_record $out/registers.tsv

# Report area, cells and timing
report_results > $out/results.rpt
report_cell_usage -flat > $out/cell_usage.rpt
report_checks -path_count 20 > $out/paths.rpt
write_cell_counts -netlist $out/$top.v -top $top -macro_lib [lindex $::env(SYNTH_LIBS) end] $out/cell_counts.rpt
