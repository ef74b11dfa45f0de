# Spare flops on the tree, chains reordered on it, then timing repair

source [file join [file dirname [info script]] spare_clock_on.tcl]
source [file join [file dirname [info script]] scan_reorder.tcl]

set ::clock_tree_built 1
source $::env(LEVEL_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Sizing and Vt alone take setup first, so that buffers go only where they
# fall short.
repair_timing -setup -sequence {size swap vt_swap} -setup_margin $::env(SETUP_SLACK_MARGIN)
repair_timing_helper -setup
source $::env(CTS_HOLD_REPAIR_TCL)
detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_clock_skew -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
