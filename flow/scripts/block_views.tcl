# Views of a level at one corner

foreach lib $::env(LIB_FILES) { read_liberty $lib }

# Views come from the routed level with extracted wires.
read_db $::env(ODB)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
set spef [expr {[info exists ::env(SPEF_OUT)] ? $::env(SPEF_OUT) : "[file rootname $::env(LIB_OUT)].spef"}]
write_spef $spef
read_spef $spef

# The constraints come without set_driving_cell: a driver on the clock port
# would be counted into every arc of the model.
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# One corner a session: with several loaded, every view gets the slow
# clock-to-output.
write_timing_model -library_name $::env(LIBRARY) $::env(LIB_OUT)
if {[info exists ::env(LEF_OUT)]} {
  write_abstract_lef -bloat_occupied_layers $::env(LEF_OUT)
}
