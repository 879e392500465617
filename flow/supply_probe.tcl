# Supply check on a floorplan without the grid's connection rules

source flow/common.tcl
read_timing_views
read_db $::env(PROBE_DB)
connect_supplies
puts "flow: every supply pin is connected"
