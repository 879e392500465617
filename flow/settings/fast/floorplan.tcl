# Floorplan settings of the speed grade

# A0's slot: A0's core, whatever the synthesized area, so that the die stays 2,615.10 by 1,874.08 um
set core_size {2594.86 1852.32}
