# Clock tree settings of the low-power revision

# Leaves sized by load: a clkbuf_8 draws half the internal energy of a clkbuf_16 an edge and a
# clkbuf_4 a quarter, and each holds the clock-pin slew near 110 ps at tt up to its load below.
# The clusters stay as large as the derivative's, since smaller ones deepened the tree above them
# and took the insertion at ss past 3.5 ns.
set leaf_sizes {{sky130_fd_sc_hd__clkbuf_4 36} {sky130_fd_sc_hd__clkbuf_8 64} {sky130_fd_sc_hd__clkbuf_16 1e9}}
set gate_leaf_sizes $leaf_sizes
