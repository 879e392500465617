# Clock tree settings

# Trunk: a buffer at the pin, driving the tree's top buffer in the band centre
set trunk_master sky130_fd_sc_hd__clkbuf_16
set port_buffer_inset 4.0

# Leaves over clusters of free registers, at the middle of their sinks
set leaf_master sky130_fd_sc_hd__clkbuf_16
set leaf_sinks 24

# Largest span of a leaf's sinks, x plus y, so that no leaf drives a long wire
set leaf_span 120

# Below each clock gate: fewer, stronger leaves
set clock_gate_master sky130_fd_sc_hd__sdlclkp_4
set gate_leaf_master sky130_fd_sc_hd__clkbuf_16
set gate_leaf_sinks 24
set gate_leaf_span 160

# Leaf masters by estimated load, smallest first, as {master most_load_ff}: one size for every leaf.
# The load is the sinks' pins and stubs plus the wire across the group's span.
set leaf_sizes [list [list $leaf_master 1e9]]
set gate_leaf_sizes [list [list $gate_leaf_master 1e9]]
set leaf_sink_ff 2.33
set leaf_wire_ff_per_um 0.285

# A gate drives its leaves straight when they are few, else through branch buffers. A gate whose
# net spreads further than its reach, x plus y in um, gets a buffer once the tree is balanced.
set gate_fanout 6
set branch_fanout 5
set gate_reach 1e9

# Upper tree over the leaves and gates, balanced by the tree builder
set tree_buffers {sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}
set tree_root_buffer sky130_fd_sc_hd__clkbuf_16
set tree_max_skew 0.2
set buffer_distance 400
set clock_wire_layer met4

# Repair after the tree
set setup_margin 0.05
set hold_margin 0.10
set max_buffer_percent 10

level_settings cts
