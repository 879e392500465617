# Floorplan settings

# Core from utilization: synthesized cells plus macros over the core
set core_utilization 0.46
if {[info exists ::env(CORE_UTILIZATION)]} {
    set core_utilization $::env(CORE_UTILIZATION)
}
set core_aspect 1.4
set core_margin 10.0

# Core width and height in um, where an outline is given instead of a utilization
set core_size {}

# Macro rows, by wrapper instance from west to east
set macro_master sky130_sram_2kbyte_1rw1r_32x512_8
set north_row {u_coh0 u_coh1 u_nc0}
set south_row {u_coh2 u_coh3 u_nc1}
set north_orient MX
set south_orient R0
set row_inset 50.0
set macro_gap 60.0
set east_margin 40.0
set least_west_strip 250.0

# SRAM top edges sit this far above a multiple of the grid, which routes clean on sky130
set top_edge_grid 6.9
set top_edge_offset 0.8

# Keep-out around every macro face
set macro_keepout 40.0

# Reach from a macro's read data pins to the slice's read register
set read_reach 100.0

# Rows and taps
set site unithd
set tap_master sky130_fd_sc_hd__tapvpwrvgnd_1
set tap_distance 14
set tap_halo 5.0

# Pins
set pin_hor_layer met3
set pin_ver_layer met2
set west_ports {in_data* in_valid in_ready rst_n}
set north_ports {res_data* res_valid res_ready done}
set clock_port acq_clk
set scan_control_ports {scan_en test_mode}

# South macros whose channel holds the scan pins; none puts them in the west strip
set scan_channel {}

level_settings floorplan
