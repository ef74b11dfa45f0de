# Repair commands of one ECO round, on extracted parasitics

# test_mode gains the SRAM gates' loads, and the timer gives a net under
# case analysis no slew, so its repair runs with the case lifted.
unset_case_analysis [get_ports {test_mode scan_en}]
repair_design
set_case_analysis 0 [get_ports {test_mode scan_en}]

# Only the ends short of the margin are mended: the repair's default also
# pads ends that meet it, and added close to 2,000 buffers for four short
# ends in the first round of this ECO.
repair_timing -hold -hold_margin 5 -hold_missed_only
repair_timing -setup -setup_margin 5
