# Detailed routing settings

set route_end_iteration 64
