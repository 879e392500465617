# Port budgets

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival $mode_clock]

# West link: capture memory, 4.9 ns outside
set_input_delay {*}$outside -max 4.9 [get_ports {in_data* in_valid}]
set_input_delay {*}$outside -min 0.0 [get_ports {in_data* in_valid}]
set_output_delay {*}$outside -max 4.9 [get_ports in_ready]
set_output_delay {*}$outside -min 0.0 [get_ports in_ready]

# North link and done: result sink, 6.1 ns outside
set_input_delay {*}$outside -max 6.1 [get_ports res_ready]
set_input_delay {*}$outside -min 0.0 [get_ports res_ready]
set_output_delay {*}$outside -max 6.1 [get_ports {res_data* res_valid done}]
set_output_delay {*}$outside -min 0.0 [get_ports {res_data* res_valid done}]

# Scan ports: tester
set_input_delay {*}$outside -max $scan_outside [get_ports scan_in*]
set_input_delay {*}$outside -min 0.0 [get_ports scan_in*]
set_output_delay {*}$outside -max $scan_outside [get_ports scan_out*]
set_output_delay {*}$outside -min 0.0 [get_ports scan_out*]

# Bound the asynchronous reset: rst_n has no clock of its own, so recovery is held to the mode's bound from the pin and removal is left to the synchronizer.
set_max_delay $reset_bound -ignore_clock_latency -from [get_ports rst_n]
# Removal from rst_n is not timed, since its release is synchronized to the clock inside (func) or by the tester (shift).
set_false_path -hold -from [get_ports rst_n]
