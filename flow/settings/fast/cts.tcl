# Clock tree settings of the speed grade

# Hold the scheduler loop's nets, from the registers that reach u_bank_sched to the registers of
# u_bank_sched and u_rotator that it reaches, during the repair after the tree
set loop_hold_unit u_bank_sched
set loop_hold_holder u_rotator

# Repeaters of the upper tree every 800 um rather than 400 um: clkbuf_16 drives that much met4
# within the slew limits, and each stage saved takes about 0.1 ns off the insertion over the
# slot's 3 mm from the pin to the far corners (400 um gave 3.515 ns, 800 um 3.260 ns at ss)
set buffer_distance 800

# Spare flops, held from repair once they are sinks of the tree
set spare_flop_pattern spare_*_flop_*
