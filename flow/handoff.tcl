# Hand-off views of one corner

source flow/common.tcl

# Pick the database and the output folder, A0's unless the environment names others
set database [expr {[info exists ::env(HANDOFF_DB)] ? $::env(HANDOFF_DB) : "$out/11_finish.odb"}]
set views [expr {[info exists ::env(HANDOFF_OUT)] ? $::env(HANDOFF_OUT) : "$out/handoff"}]
file mkdir $views

# Load one corner only, so that its view holds that corner's delays alone
set corner $::env(HANDOFF_CORNER)
define_corners $corner
read_liberty -corner $corner $::env(HANDOFF_LIB)
read_liberty -corner $corner $::env(FLOW_MACRO_LIB)
read_db $database
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

# Write only the constraints for another mode, as they apply to the built tree
if {[info exists ::env(HANDOFF_MODE)]} {
    write_sdc $views/${top}_$::env(HANDOFF_MODE).sdc
    puts "handoff: $::env(HANDOFF_MODE) constraints written from $database"
    exit
}

# Leave the ports undriven, because a driving cell would be counted into every arc of the model
set_drive 0 [all_inputs]

# Extract the routed wires with the corner's rules, and write the views
extract_parasitics -ext_model_file $::env(FLOW_RCX_RULES) -for_timing
write_spef $views/${top}_$corner.spef
write_timing_model -library_name ${top}_$corner $views/${top}_$corner.lib
if {$corner eq $::env(HANDOFF_LEF_CORNER)} {
    write_abstract_lef -bloat_occupied_layers $views/$top.lef
    write_verilog $views/$top.v
    write_sdc $views/${top}_func.sdc
}
puts "handoff: $corner views written from $database"
