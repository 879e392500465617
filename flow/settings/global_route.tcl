# Global routing settings

# Share of each layer's tracks held back, most on the lowest layers, which the cells' pins crowd
set layer_adjustments {met1 0.45 met2 0.35 met3 0.10 met4 0.10}
set congestion_iterations 100

# Antennas: margin on the ratio, for the gate area that the SRAM views lack
set antenna_ratio_margin 30
set antenna_iterations 5

# Repair on the global routes
set setup_margin 0.05
set hold_margin 0.10

level_settings global_route
