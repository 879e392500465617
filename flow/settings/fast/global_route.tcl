# Global routing settings of the speed grade

# Hold the scheduler loop's nets, from the registers that reach u_bank_sched to the registers of
# u_bank_sched and u_rotator that it reaches, during the repair on the global routes
set loop_hold_unit u_bank_sched
set loop_hold_holder u_rotator
