# Clock tree settings of the low-power revision

# Free leaves sized by load: a clkbuf_8 draws half the internal energy of a clkbuf_16 an edge and a
# clkbuf_4 a quarter, and each holds the clock-pin slew near 120 ps at tt up to its load below.
# The clusters stay as large as the derivative's, since smaller ones deepened the tree above them
# and took the insertion at ss past 3.5 ns.
set leaf_sizes {{sky130_fd_sc_hd__clkbuf_4 36} {sky130_fd_sc_hd__clkbuf_8 64} {sky130_fd_sc_hd__clkbuf_16 1e9}}

# Only the largest buffer above the leaves: with clkbuf_8 allowed as well, the tree builder padded
# whole branches with chains of them and took the insertion at ss to 3.51 to 3.88 ns
set tree_buffers {sky130_fd_sc_hd__clkbuf_16}

# A queue word's flops lie across the bit slices of the read multiplexer, so its gate can drive a
# net of 600 um: past 350 um, x plus y, the gate gets a buffer of its own once the tree is balanced,
# which kept the leaves' input slew at ss under 0.75 ns
set gate_reach 350
