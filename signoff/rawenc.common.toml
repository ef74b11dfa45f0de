# Settings of the top that every release and grade share

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# The upper four bits of each 16-bit pixel field of a beat are ignored, as
# the interface says.
[[allow]]
what = "unread_input"
names = ["in_data[12]", "in_data[13]", "in_data[14]", "in_data[15]",
         "in_data[28]", "in_data[29]", "in_data[30]", "in_data[31]",
         "in_data[44]", "in_data[45]", "in_data[46]", "in_data[47]",
         "in_data[60]", "in_data[61]", "in_data[62]", "in_data[63]"]
reason = "bits 16p+15 to 16p+12 of a beat are ignored by the interface"

# ring and core handshake, both ways
[[crossing]]
scheme = "synchroniser"
from = ["u_config_ring.config_request", "u_config_ring.status_ack",
        "u_config_core.config_ack", "u_config_core.status_request", "u_config_core.reload_request"]
reason = "four-phase request and acknowledge lines of the ring, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_config_ring.ring_config"]
to = ["u_config_core.shadow"]
reason = "the ring registers stay still while the handshake is busy, and the shadow's clock gate opens only on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_config_core.status_copy"]
to = ["u_config_ring.status"]
reason = "the status copy stays still until its request is acknowledged, and the ring loads it only on the synchronized request"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset.u_sync.first_stage"]
modes = ["func"]
reason = "rst_n is asynchronous and enters only through the reset synchronizer"

[[crossing]]
scheme = "other"
from = ["scan_in"]
to = ["lane[*].u_lane.scan_in"]
reason = "scan chain inputs of the tiles, read only in shift mode, since in functional mode scan_en holds every scan mux on its functional input"
