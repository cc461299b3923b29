# Partition settings from the clock tree on, by stage

# Eight threads, fixed, so that a run repeats exactly.
set thread_count 8

# clock tree and repair
set hold_margin 0.05
set setup_margin 0.02

# global route
set slew_margin 20
set cap_margin 20
