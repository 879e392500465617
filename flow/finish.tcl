# Fill, parasitics and the final views

source flow/common.tcl
source flow/settings/detail_place.tcl
source flow/settings/finish.tcl

load_stage $::env(FLOW_FINISH_FROM) 1

# Fill the empty sites, decap first
filler_placement $fill_masters
check_placement -verbose
connect_supplies

# Extract with the slow corner's rules and time the routed design
extract_parasitics -ext_model_file $::env(FLOW_RCX_RULES) -for_timing
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/11_finish_limits.rpt
puts "flow: 11_finish: worst hold slack [format %.3f [worst_slack -min]] ns"
report_stage 11_finish

write_verilog $out/final.v
write_verilog -include_pwr_gnd $out/final_pg.v
write_sdc $out/final.sdc
save_stage 11_finish
file copy -force $out/11_finish.def $out/final.def
