# Mode func, revision M1's new logic, for its synthesis onto spare cells only

create_clock -name acq_clk -period 10.182 [get_ports clk]

# Registers of the base drive every input early in the cycle, but res_ready reaches the logic
# after the result link's 6.1 ns budget and the clock tree's 3.5 ns, and the result word's own
# inputs later still, so synthesis must keep both to the last gate before the result word
set_input_delay 0.5 -clock acq_clk [delete_from_list [all_inputs] [get_ports {clk res_ready base_bits*}]]
set_input_delay 8.5 -clock acq_clk [get_ports res_ready]
set_input_delay 9.0 -clock acq_clk [get_ports base_bits*]
set_output_delay 0.5 -clock acq_clk [all_outputs]
