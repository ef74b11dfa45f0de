# Settings of the tops whose ring keeps its status through a ring reset

# The core's registered reset clears the ring's copy of the status.
[[crossing]]
scheme = "synchroniser"
from = ["u_reset.lane_rst_n"]
to = ["u_config_ring.u_core_reset_sync.first_stage"]
reason = "the core's registered reset reaches the ring's status through a two-flop synchronizer"
