# Power recovery settings

# Share of the paths with slack to spare whose cells may be sized down, in percent, and the setup
# slack that each path keeps at the slow corner. The repair takes itself back when its own
# estimate of the worst slack, with its allowance for coupling, falls below the margin: at 0.30 ns
# it did so on the first try.
set recover_percent 100
set recover_setup_margin 0.10

# Mend only the hold misses that the sizing makes, since padding every narrow end cost more power
# than the sizing saved
set hold_margin 0.0

level_settings power_recovery
