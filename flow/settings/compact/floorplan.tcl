# Floorplan settings of the compact derivative

# Outline of the smaller slot: 4,918 sites by 592 rows, a die of 2,282.52 by 1,632.00 um
set core_size {2262.28 1610.24}

# The three macros of a row leave 52.4 um in the west, enough for the 40 um channel
set least_west_strip 40.0

# The west strip is too narrow for the scan pins, so they take the second south channel
set scan_channel {u_coh3 u_nc1}
