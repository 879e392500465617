# Detailed placement settings

# Padding that keeps the tie cell off the cells whose implant breaks npc.2 beside it
set tie_master sky130_fd_sc_hd__conb_1
set tie_padding 1

# Most that legalization may move a cell, um
set max_displacement 500

# Static drop estimate: each SRAM at its budget, fed at both ends of every met5 stripe
set macro_power 0.003
set feed_layer met5
set feed_size 3.0
set supply_voltage 1.60

level_settings detail_place
