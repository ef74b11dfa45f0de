# RAW encoder top at the 1.2 GHz grade, second layout: release 1.1's RTL
# with the register ring's reset mended, laid out anew as the grade's top
# was, on the grade's tiles

include flow/top_1g2/config.mk

export WORK_HOME = build/flow/top_1g2b
export FLOW_VARIANT = 1g2b
