# Detailed routing

source flow/common.tcl
source flow/settings/detail_route.tcl

load_stage 9_global_route 1
set_routing_layers -signal $signal_layers -clock $clock_layers
read_guides $out/9_global_route.guide

# Route on met1 to met4; met5 holds only the grid
lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -droute_end_iter $route_end_iteration \
    -output_drc $out/10_detail_route_drc.rpt -verbose 1

# Check antennas on the wires as routed
check_antennas -report_file $out/10_detail_route_antenna.rpt

save_stage 10_detail_route
