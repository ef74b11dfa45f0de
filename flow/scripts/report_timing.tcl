# Slow-corner timing of a placed level

foreach lib $::env(LIB_FILES) { read_liberty $lib }
read_db $::env(ODB)
read_sdc $::env(SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

set report $::env(REPORT)
report_tns -digits 1 > $report
report_wns -digits 1 >> $report
report_worst_slack -min -digits 1 >> $report
report_checks -path_delay max -group_path_count 5 -fields {fanout} -digits 1 >> $report

# The single-cycle loops that set the clock. LOOPS holds a name, the
# launching registers and the capturing registers, in threes.
foreach {name from to} $::env(LOOPS) {
  puts "loop $name: [llength [get_cells $from]] registers to [llength [get_cells $to]]"
  report_checks -path_delay max -from [get_cells $from] -to [get_cells $to] -digits 1 >> $report
}
