# Modes and tiles of the top at 889 ps, as releases 1.0 and 1.1 share them

[[mode]]
name = "func"
sdc = ["constraints/rawenc_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rawenc_shift.sdc"]

[[macro]]
name = "rawenc_lane"
lef = "build/views/rawenc_lane.lef"
gds = "build/flow/lane/results/asap7/rawenc_lane/base/6_final.gds"
lib = { slow = "build/views/rawenc_lane_ss.lib", typical = "build/views/rawenc_lane_tt.lib", fast = "build/views/rawenc_lane_ff.lib" }

