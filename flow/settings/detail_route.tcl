# Detailed routing settings

set route_end_iteration 64

level_settings detail_route
