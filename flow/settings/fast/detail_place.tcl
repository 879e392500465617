# Detailed placement settings of the speed grade

# Spare cells, fixed once legal
set spare_pattern spare_*
