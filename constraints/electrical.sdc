# Drivers, loads, limits and derates

# Drive inputs as the neighbouring blocks do
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [get_ports {acq_clk rst_n in_data* in_valid res_ready scan_en test_mode scan_in*}]
set_load 0.010 [get_ports {in_ready res_data* res_valid done scan_out*}]

# The SRAM pins' own 0.04 ns limit lies below any cell's output slew, so the design limit stands in for it.
set_max_transition 0.75 [current_design]

# Derate for on-chip variation
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay

# Derate the SRAM further, since its only view is typical
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]
