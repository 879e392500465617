# Chinaberry-ACQ low-power revision sign-off configuration
include = "signoff/chinaberry_acq-lp.limits.toml"
name = "chinaberry_acq-lp"
design = "designs/chinaberry_acq-lp.json"

[files]
synth = "build/win/lp/1_synth.v"
def = "build/win/lp/final.def"
gds = "build/win/lp/final.gds"

# The kit's density rules as well
[decks]
density = true

[[mode]]
name = "func"
sdc = ["constraints/func.sdc", "constraints/win/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Drivers and loads of every port, and the link budgets in shift as in func
[[timing.port]]
name = "*"
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10

[[timing.port]]
name = "in_*"
modes = ["shift"]
input_ns = [0.0, 4.9]
output_ns = [0.0, 4.9]

[[timing.port]]
name = "res_*"
modes = ["shift"]
input_ns = [0.0, 6.1]
output_ns = [0.0, 6.1]

[[timing.port]]
name = "done"
modes = ["shift"]
output_ns = [0.0, 6.1]

# Scan ports: the tester's share of the shift period, and as much in func, where scan_en is low
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 4.9]
output_ns = [0.0, 4.9]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[timing.macro_pin]]
name = ["u_*.u_sram/addr0*", "u_*.u_sram/addr1*", "u_*.u_sram/wmask0*"]
reason = "the SRAM's own 0.04 ns input slew limit lies below what any cell of the kit drives; the SDC's design limit holds these pins"

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/lp/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

# Scan flops, chains and their ports come with the layout; functional mode holds scan_en low
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan replacement after the floorplan and stitching after the first global placement"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "asynchronous reset, released through the two-flop synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "test_mode bypasses the reset synchronizer, so that the tester drives every reset from the pin"

# Feed points: the ends of the met5 stripes, where the chip grid joins them (flow/power_sources.py)
[power]
mode = "func"
sources.VGND = [
    ["met5", 11.12, 41.48],
    ["met5", 2271.4, 41.48],
    ["met5", 11.12, 102.68],
    ["met5", 2271.4, 102.68],
    ["met5", 11.12, 163.88],
    ["met5", 2271.4, 163.88],
    ["met5", 11.12, 225.08],
    ["met5", 2271.4, 225.08],
    ["met5", 11.12, 286.28],
    ["met5", 2271.4, 286.28],
    ["met5", 11.12, 347.48],
    ["met5", 2271.4, 347.48],
    ["met5", 11.12, 408.68],
    ["met5", 2271.4, 408.68],
    ["met5", 11.12, 469.88],
    ["met5", 2271.4, 469.88],
    ["met5", 11.12, 531.08],
    ["met5", 2271.4, 531.08],
    ["met5", 11.12, 592.28],
    ["met5", 2271.4, 592.28],
    ["met5", 11.12, 653.48],
    ["met5", 2271.4, 653.48],
    ["met5", 11.12, 714.68],
    ["met5", 2271.4, 714.68],
    ["met5", 11.12, 775.88],
    ["met5", 2271.4, 775.88],
    ["met5", 11.12, 837.08],
    ["met5", 2271.4, 837.08],
    ["met5", 11.12, 898.28],
    ["met5", 2271.4, 898.28],
    ["met5", 11.12, 959.48],
    ["met5", 2271.4, 959.48],
    ["met5", 11.12, 1020.68],
    ["met5", 2271.4, 1020.68],
    ["met5", 11.12, 1081.88],
    ["met5", 2271.4, 1081.88],
    ["met5", 11.12, 1143.08],
    ["met5", 2271.4, 1143.08],
    ["met5", 11.12, 1204.28],
    ["met5", 2271.4, 1204.28],
    ["met5", 11.12, 1265.48],
    ["met5", 2271.4, 1265.48],
    ["met5", 11.12, 1326.68],
    ["met5", 2271.4, 1326.68],
    ["met5", 11.12, 1387.88],
    ["met5", 2271.4, 1387.88],
    ["met5", 11.12, 1449.08],
    ["met5", 2271.4, 1449.08],
    ["met5", 11.12, 1510.28],
    ["met5", 2271.4, 1510.28],
    ["met5", 11.12, 1571.48],
    ["met5", 2271.4, 1571.48],
    ["met5", 37.52, 1589.5],
    ["met5", 2267.52, 1589.5],
]
sources.VPWR = [
    ["met5", 11.12, 32.3],
    ["met5", 2240.32, 32.3],
    ["met5", 11.12, 72.08],
    ["met5", 2271.4, 72.08],
    ["met5", 11.12, 133.28],
    ["met5", 2271.4, 133.28],
    ["met5", 11.12, 194.48],
    ["met5", 2271.4, 194.48],
    ["met5", 11.12, 255.68],
    ["met5", 2271.4, 255.68],
    ["met5", 11.12, 316.88],
    ["met5", 2271.4, 316.88],
    ["met5", 11.12, 378.08],
    ["met5", 2271.4, 378.08],
    ["met5", 11.12, 439.28],
    ["met5", 2271.4, 439.28],
    ["met5", 11.12, 500.48],
    ["met5", 2271.4, 500.48],
    ["met5", 11.12, 561.68],
    ["met5", 2271.4, 561.68],
    ["met5", 11.12, 622.88],
    ["met5", 2271.4, 622.88],
    ["met5", 11.12, 684.08],
    ["met5", 2271.4, 684.08],
    ["met5", 11.12, 745.28],
    ["met5", 2271.4, 745.28],
    ["met5", 11.12, 806.48],
    ["met5", 2271.4, 806.48],
    ["met5", 11.12, 867.68],
    ["met5", 2271.4, 867.68],
    ["met5", 11.12, 928.88],
    ["met5", 2271.4, 928.88],
    ["met5", 11.12, 990.08],
    ["met5", 2271.4, 990.08],
    ["met5", 11.12, 1051.28],
    ["met5", 2271.4, 1051.28],
    ["met5", 11.12, 1112.48],
    ["met5", 2271.4, 1112.48],
    ["met5", 11.12, 1173.68],
    ["met5", 2271.4, 1173.68],
    ["met5", 11.12, 1234.88],
    ["met5", 2271.4, 1234.88],
    ["met5", 11.12, 1296.08],
    ["met5", 2271.4, 1296.08],
    ["met5", 11.12, 1357.28],
    ["met5", 2271.4, 1357.28],
    ["met5", 11.12, 1418.48],
    ["met5", 2271.4, 1418.48],
    ["met5", 11.12, 1479.68],
    ["met5", 2271.4, 1479.68],
    ["met5", 11.12, 1540.88],
    ["met5", 2271.4, 1540.88],
    ["met5", 11.12, 1602.08],
    ["met5", 2271.4, 1602.08],
]

# The winning set's ECO keeps every cell of the routed base in place but the gates of the old
# compare, which no longer drive a load, and the drivers that it sized up for their nets' slew
# where they had no room in place
[frozen]
start = "build/lp/final.def"
keep = ["ports", "pins", "outline", "clock_tree", "placement"]
except = [
    "_039248_", "_039249_", "_039250_", "_039251_", "_039252_", "_039253_", "_039254_", "_039255_",
    "_039256_", "_039257_", "_039258_", "_039259_", "_039260_", "_039261_", "_039262_", "_039263_",
    "_039264_", "_039265_", "_074473_", "rebuffer6089", "rebuffer7851"
]
reason = "the ECO adds the new compare beside the dump unit, removes the gates of the old one, and moves a driver that it sized up for its net's slew where the driver had no room in place"

[[goal]]
figure = "cells_moved"
max = 200
