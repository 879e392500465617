# Global placement settings

# Target density where cells may stand; the soft blockages keep the macro channels empty
set place_density 0.55
set place_seed 1

# Swell cells where the routes crowd, judged from global routes during placement
set place_routability 0

# Slice strips: the cells of each macro's slice stay in front of its read data pins
set read_data_pins dout1*
set strip_depth 70.0

level_settings place
