# RAW encoder top, revision B2: revision B1's RTL with the register ring's
# reset mended, laid out anew as revision B was, on revision B's tiles

include flow/top_revb/config.mk

export WORK_HOME = build/flow/top_revb2
export FLOW_VARIANT = revb2
