# RAW encoder top, revision B1: revision B's routed top with the slice
# number made from spare cells, changing metal alone

include flow/top_revb/config.mk

export WORK_HOME = build/flow/top_revb1
export FLOW_VARIANT = revb1

# the change: its cells, the spare groups in reach of the merger, and the
# layers that it may use (M2 to M4, M1 for pin access, and their vias).
# V4 and above stay as revision B's. The merger's back stage and its
# header decode lie at x = 275 to 360 um in revision B, so the groups at
# x = 277 um (g05, g14) are in reach with the six from 328 to 430 um. With
# those six alone the first build missed setup at SS by 108.5 ps on the
# counter and 60.7 ps on the field (run revb1-1).
export ECO_CELLS = eco/slice_number_cells.txt
export ECO_SPARE_GROUPS = g05 g06 g07 g08 g14 g15 g16 g17
export ECO_BOTTOM_LAYER = M2
export ECO_TOP_LAYER = M4
export ECO_HELD_LAYERS = V4 M5 V5 M6 V6 M7 V7 M8 V8 M9
# Three held M2 wires run over g06's row (y = 102.47 to 102.56 um) across
# the group, and the router left end-of-line faults at the pins of its AO22
# and NAND2 in four builds of run revb1-1.
export ECO_SPARE_EXCLUDE = spare_g06_nand spare_g06_mux
# the reset is taken from its buffer chain no farther west than this (um)
export ECO_REACH_X = 257
# the longest half perimeter (um) of a net driven by a spare flop's QN, a
# single-strength gate and a four-times inverter, for the slew limit
export ECO_SPAN_FLOP = 60
export ECO_SPAN_WEAK = 80
export ECO_SPAN_STRONG = 200
# the timer's refinement: rounds, the scale of the wires' estimated R and C
# that matched the routed change's gate delays (704 ps estimated against 829
# ps routed on one path at a scale of 1, run revb1-1), and the slowest edge
# it allows (ps, under the 320 ps limit)
export ECO_REFINE = 6
export ECO_WIRE_SCALE = 1.25
export ECO_EDGE_LIMIT = 280
# spare flops whose clock arrives within this many ps of the back stage's
export ECO_CLOCK_WINDOW = 30
