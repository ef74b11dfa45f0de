# Hold repair after the tree, at the ends that miss the margin only

# The repair's default keeps slack in hand at ends that already meet the
# margin (384 buffers for one short end on revision B's lane).
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -hold_missed_only -verbose
