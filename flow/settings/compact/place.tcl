# Global placement settings of the compact derivative

# Spread the band evenly: the units need about half of its area, and at 0.60 the rotator's
# multipliers packed to 0.66 and overflowed the global routes around them
set place_density 0.50

# Swell cells where routes still crowd, which clears the last single-track overflows
set place_routability 1
