# Lane tile at the 1.2 GHz grade, rawenc_lane at 833 ps in the released outline

include flow/lane/config.mk

export WORK_HOME = build/flow/lane_1g2
export FLOW_VARIANT = 1g2
export SDC_FILE = constraints/rawenc_lane_1g2_func.sdc

# floorplan: the released tile's die, so that pins, outline and the top's
# floorplan stay as they are
export TILE_DIE = 93.582 93.420
