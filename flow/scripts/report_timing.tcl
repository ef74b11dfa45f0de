# Timing of a saved stage at one corner

foreach lib $::env(LIB_FILES) { read_liberty $lib }
read_db $::env(ODB)

# Behind the tree the constraints are read with the tree built, so that
# port delays count from the mean clock arrival.
set parasitics [expr {[info exists ::env(PARASITICS)] ? $::env(PARASITICS) : "placement"}]
if {$parasitics ne "placement"} {
  set ::clock_tree_built 1
}
source $::env(PLATFORM_DIR)/setRC.tcl

# The platform gives M8 and M9 no resistance.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

switch $parasitics {
  placement { estimate_parasitics -placement }
  clock_tree {
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
  }
  global_route { estimate_parasitics -global_routing }
  extracted {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    set spef [file rootname $::env(REPORT)].spef
    write_spef $spef
    read_spef $spef
  }
}

# Parasitics come first, so that the mean clock arrival in the
# constraints is taken on the loaded tree.
read_sdc $::env(SDC)
if {$parasitics ne "placement"} {
  set_propagated_clock [all_clocks]
}

set report $::env(REPORT)
report_tns -digits 1 > $report
report_wns -digits 1 >> $report
report_worst_slack -max -digits 1 >> $report
report_tns -min -digits 1 >> $report
report_worst_slack -min -digits 1 >> $report
if {$parasitics ne "placement"} {
  report_clock_skew -digits 1 >> $report
  report_clock_latency -digits 1 >> $report
}
set check [expr {[info exists ::env(CHECK)] ? $::env(CHECK) : "max"}]
report_checks -path_delay $check -group_path_count 5 -fields {fanout} -digits 1 >> $report

# The single-cycle loops that set the clock. LOOPS holds a name, the
# launching registers and the capturing registers, in threes.
foreach {name from to} $::env(LOOPS) {
  puts "loop $name: [llength [get_cells $from]] registers to [llength [get_cells $to]]"
  report_checks -path_delay max -from [get_cells $from] -to [get_cells $to] -digits 1 >> $report
}
