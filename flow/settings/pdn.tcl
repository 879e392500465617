# Power grid settings

# Rails on met1 along the rows
set rail_width 0.48

# Straps on met4, upright, between the rails and the stripes
set strap_width 1.6
set strap_pitch 54.4
set strap_offset 27.2

# Stripes on met5, across, as the block's supply pins where the chip grid lands
set stripe_width 3.0
set stripe_pitch 61.2
set stripe_offset 30.6

# SRAM rings: vccd1 and vssd1 on met4, joined to the stripes above them
set macro_supplies {vccd1 vssd1}
set macro_halo 4.0

level_settings pdn
