# RAW encoder top at the 1.2 GHz grade: release 1.1's RTL at 833 ps on the
# grade's tiles, in release 1.1's floorplan

include flow/top/config.mk

export WORK_HOME = build/flow/top_1g2
export FLOW_VARIANT = 1g2
export SDC_FILE = constraints/rawenc_1g2_func.sdc

# the grade's tiles
LANE_VIEW = build/views/1g2/rawenc_lane
export ADDITIONAL_GDS = build/flow/lane_1g2/results/asap7/rawenc_lane/1g2/6_final.gds

# clock tree: the SRAM clock gates, now in the netlist, join the register
# tree in their SRAMs' place, at a size that drives the SRAM's clock pin
export SRAM_GATE_MASTER = ICGx4_ASAP7_75t_L

# repair: hold margin from the measured offset between the flow's
# extraction and sign-off's at FF
export HOLD_SLACK_MARGIN = 8

# Last hold repair on the routed top: sign-off reads hold about 2.8 ps
# worse at FF than the flow's extraction (releases 1.0 and 1.1), so the
# repair aims 3 ps above the 8 ps that release 1.0 kept at the top.
export ROUTED_HOLD_MARGIN = 11
