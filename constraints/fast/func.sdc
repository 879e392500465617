# Mode func, speed grade

create_clock -name acq_clk -period 10.182 [get_ports acq_clk]
set_clock_uncertainty -setup 0.37 [get_clocks acq_clk]
set_clock_uncertainty -hold 0.05 [get_clocks acq_clk]

# Hold the scan enable and the reset bypass off: in mission mode both pins are tied low at the chip level.
set_case_analysis 0 [get_ports scan_en]
# Functional reset goes through the two-flop synchronizer, so test_mode is low.
set_case_analysis 0 [get_ports test_mode]

set mode_clock acq_clk
set scan_outside 4.9
set reset_bound 5.0
source constraints/electrical.sdc
source constraints/ports.sdc
