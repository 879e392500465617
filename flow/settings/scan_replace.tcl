# Scan replacement settings

# Each flip-flop's scan twin carries the same name with an s in front of the function
set cell_prefix sky130_fd_sc_hd__
set flop_pattern {^(dfxtp|dfxbp|dfrtp|dfrbp|dfstp|dfsbp|dfbbp|dfbbn|dfrtn|edfxtp|edfxbp)_\d+$}
set clock_gate_pattern sky130_fd_sc_hd__sdlclkp_*

# Scan ports and pins
set scan_enable_port scan_en
set scan_enable_pin SCE
set scan_data_pin SCD

level_settings scan_replace
