# Lane abstract at one corner

foreach lef $::env(LEF_FILES) { read_lef $lef }
foreach lib $::env(LIB_FILES) { read_liberty $lib }
read_def $::env(DEF)

# The constraints come without set_driving_cell: a driver on the clock port
# would be counted into every arc of the model.
read_sdc $::env(SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# One corner a session: with several loaded, every view gets the slow
# clock-to-output.
write_timing_model -library_name rawenc_lane_$::env(CORNER) $::env(LIB_OUT)
if {[info exists ::env(LEF_OUT)]} {
  write_abstract_lef -bloat_occupied_layers $::env(LEF_OUT)
}
