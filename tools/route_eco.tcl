# Last repair on the routed top, as an ECO on its detailed routes

# Hold is repaired after the tree on placement estimates, which track
# extraction there to about 10 ps, and not at global route, whose clock
# wire estimates read 20 to 40 ps late at the top's registers and so pad
# paths that meet. The few ends that routing leaves short are mended here
# on extracted parasitics.

# Port delays count from the registers' mean clock arrival, so the level's
# constraints are read again on extracted wires (the stage's own copy holds
# the arrival of the tree's estimate), and the wires extracted again for
# the port loads that they set. Without -for_timing the timer would not see
# the extraction.
extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
set ::clock_tree_built 1
source $::env(LEVEL_SDC)
set_propagated_clock [all_clocks]
extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

global_route -start_incremental

# The timer gives nets held by case analysis no slew, and sign-off finds
# test_mode over the limit at SS where it reaches the clock gates. Case
# analysis is lifted for this repair and set again for hold.
unset_case_analysis [get_ports {test_mode scan_en}]
repair_design -verbose
set_case_analysis 0 [get_ports {test_mode scan_en}]

# The repair's default also pads ends that meet the margin (191 buffers
# for one short end), so it takes the short ends only.
set hold_margin [expr {[info exists ::env(ROUTED_HOLD_MARGIN)] ? $::env(ROUTED_HOLD_MARGIN) : 8}]
repair_timing -hold -hold_margin $hold_margin -hold_missed_only -verbose
detailed_placement

# The repairs take up the detailed wires of the nets they change
# (GRT-1347), and the router wires these again with the step's options.
global_route -end_incremental
detailed_route {*}$::all_args

extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
