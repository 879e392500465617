# Global placement settings of the speed grade

# Regions by the data path, in um, with the logic in front of their registers or without. The rotator and the scheduler sit in the band between the two
# columns of coherent slice strips, which keeps the twelve multipliers together and the loop
# short. The north output registers sit at the mouth of the channel below the result pins, so
# that res_ready's tree stays at the pins.
set unit_regions {
    {rotator_scheduler {u_rotator.* u_bank_sched.*} {930 560 1270 1310} 1}
    {north_outputs {u_dump.res_data* u_dump.res_valid* u_dump.out_last* u_dump.out_normal* u_dump.done* u_dump.search_end*} {1760 1290 1940 1356} 0}
}

# Swell cells where the routes crowd, judged from global routes during placement: the rotator's
# multipliers left single tracks over at global route without it
set place_routability 1

# Spare cells for metal-only changes, added after global placement. A cluster holds two scan
# flops and fifteen gates behind one tie cell, in the kinds that synthesis maps M1's logic onto:
# half its gates are inverters and AND-OR-inverts, and an AND-OR joins a new term to a register's
# input in one gate. The sites lie on a 210 um grid wherever a register is within 150 um, so that
# every register has a cluster within about 150 um, and on finer grids over the rotator and
# scheduler band and beside the north output registers.
set spare_cluster {
    {flop sky130_fd_sc_hd__sdfrtp_1 2}
    {inv sky130_fd_sc_hd__inv_2 3}
    {nand sky130_fd_sc_hd__nand2_2 2}
    {nor sky130_fd_sc_hd__nor2_2 2}
    {aoi sky130_fd_sc_hd__a21oi_2 1}
    {ao sky130_fd_sc_hd__a21o_2 1}
    {oai sky130_fd_sc_hd__o21ai_2 1}
    {xor sky130_fd_sc_hd__xor2_1 1}
    {xnor sky130_fd_sc_hd__xnor2_1 1}
    {mux sky130_fd_sc_hd__mux2_2 1}
    {buf sky130_fd_sc_hd__buf_2 1}
}
set spare_tie_master sky130_fd_sc_hd__conb_1
set spare_pitch 210
set spare_reach 150
# The clusters beside the north output registers hold two more AND-ORs each, so that a second
# change to the result word still finds them within reach after M1
set spare_dense {
    {rotator_scheduler {930 560 1270 1310} 105 {}}
    {north_outputs {1700 1200 2000 1356} 70 {{ao sky130_fd_sc_hd__a21o_2 2}}}
}
set spare_macro_clearance 10
set spare_row_width 30
set spare_clock_port acq_clk
set spare_scan_enable_port scan_en
