# Timing repair after the clock tree

# Port delays count from the registers' mean clock arrival, which only
# exists once the tree is built, so the level's constraints are read again
# before repair.
set ::clock_tree_built 1
source $::env(LEVEL_SDC)
set_propagated_clock [all_clocks]

estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_clock_skew -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
