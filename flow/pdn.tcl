# Power grid

source flow/common.tcl
source flow/settings/floorplan.tcl
source flow/settings/pdn.tcl

load_stage 2_floorplan

# Join the cells' and the SRAMs' supply pins to the two nets
add_global_connection -net $power_net -pin_pattern {^VPWR$} -power
add_global_connection -net $power_net -pin_pattern {^VPB$}
add_global_connection -net $power_net -pin_pattern "^[lindex $macro_supplies 0]$"
add_global_connection -net $ground_net -pin_pattern {^VGND$} -ground
add_global_connection -net $ground_net -pin_pattern {^VNB$}
add_global_connection -net $ground_net -pin_pattern "^[lindex $macro_supplies 1]$"
connect_supplies
set_voltage_domain -name CORE -power $power_net -ground $ground_net

# Lay rails, straps and stripes; the stripes are the block's supply pins
define_pdn_grid -name core -voltage_domains CORE -pins met5
add_pdn_stripe -grid core -layer met1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer met4 -width $strap_width -pitch $strap_pitch -offset $strap_offset
add_pdn_stripe -grid core -layer met5 -width $stripe_width -pitch $stripe_pitch -offset $stripe_offset
add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

# Drop the stripes onto each SRAM's met4 ring
define_pdn_grid -name sram -macro -cells $macro_master -halo $macro_halo -grid_over_boundary
add_pdn_connect -grid sram -layers {met4 met5}

pdngen

# Stop on a supply net that is not one piece
foreach net [list $power_net $ground_net] {
    check_power_grid -net $net
}

save_stage 3_pdn
