# Buffer tree for scan_en

# The flow's constraints hold scan_en and test_mode by case analysis, and
# repair leaves the nets of such ports whole unless told, which would leave
# scan_en driving every scan flop alone.
estimate_parasitics -placement
repair_design -case_ports -verbose
