# Mode shift

create_clock -name scan_clk -period 50.0 [get_ports acq_clk]
set_clock_uncertainty -setup 0.37 [get_clocks scan_clk]
set_clock_uncertainty -hold 0.05 [get_clocks scan_clk]

# Shift through the chains: the tester holds scan_en high for the whole load and unload.
set_case_analysis 1 [get_ports scan_en]
# Bypass the reset synchronizer so that the tester controls every asynchronous reset from rst_n.
set_case_analysis 1 [get_ports test_mode]

set mode_clock scan_clk
set scan_outside 10.0
# In shift the tester drives every reset from rst_n through the bypass, across the whole reset tree, and holds it for whole periods.
set reset_bound 15.0
source constraints/electrical.sdc
source constraints/ports.sdc
