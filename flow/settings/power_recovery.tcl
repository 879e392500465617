# Power recovery settings

# Share of the paths with slack to spare whose cells may be sized down, in percent, and the setup
# slack that each path keeps at the slow corner: the level's 0.30 ns at sign-off, plus 0.30 ns
# because the flow's slack and sign-off's have differed by up to 0.29 ns on one path. The repair
# takes itself back when its own estimate of the worst slack falls below the margin.
set recover_percent 100
set recover_setup_margin 0.60

# Mend only the hold misses that the sizing makes, since padding every narrow end cost more power
# than the sizing saved
set hold_margin 0.0

level_settings power_recovery
