# Mode func, speed grade, for synthesis only

source constraints/fast/func.sdc

# Build for a shorter cycle than the clock's: the layout adds scan muxes, repair and wire that the
# synthesis estimate misses, so the mission clock alone leaves the single-cycle adders as small
# ripple chains that the routed layout then fails.
set_clock_uncertainty -setup 1.17 [get_clocks acq_clk]
