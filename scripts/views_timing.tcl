# Timing of the hand-off views of the top at one corner, read back

proc fail {text} {
  puts "views_timing: FAIL: $text"
  exit 1
}

proc need {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { fail "$name is not set" }
  return $::env($name)
}

proc need_file {path} {
  if {![file readable $path]} { fail "cannot read $path" }
  return $path
}

set check [need CHECK]
if {$check ni {max min}} { fail "CHECK is $check, not max or min" }

foreach lef [need LEF_FILES] { read_lef [need_file $lef] }
foreach lib [need LIB_FILES] { read_liberty [need_file $lib] }
read_verilog [need_file [need NETLIST]]
link_design rawenc
read_spef [need_file [need SPEF]]

# The hand-off constraints carry their reference pins, so they read alone.
read_sdc [need_file [need SDC]]

set lanes [llength [get_cells -filter "ref_name == rawenc_lane" *]]
set srams [get_cells -filter "ref_name =~ fakeram*" *]
if {$lanes != 8 || [llength $srams] != 10} { fail "$lanes lane tiles and [llength $srams] SRAMs, not 8 and 10" }

# Every loaded driver must have its extracted wire, and every endpoint a
# constraint, or the slack below would mean nothing.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if {![regexp {Found (\d+) unannotated drivers} $annotation]} { fail "report_parasitic_annotation gave no driver count" }
set bare {}
foreach line [split $annotation \n] {
  if {![regexp {^\s+(\S+)$} $line -> name]} continue
  set pin [get_pins -quiet $name]
  if {$pin eq ""} { set pin [get_ports -quiet $name] }
  if {$pin eq ""} { fail "report_parasitic_annotation names $name, which is no pin" }
  set net [get_nets -quiet -of_objects $pin]
  if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] + [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]} {
    lappend bare $name
  }
}
if {[llength $bare]} { fail "[llength $bare] loaded drivers lack parasitics, such as [lrange $bare 0 4]" }

with_output_to_variable setup_text { check_setup }
if {[regexp -line {^Warning: There (?:is|are) \d+ .*$} $setup_text warning]} { fail "check_setup: $warning" }

set slack [sta::worst_slack_cmd $check]
if {$slack > 1e29} { fail "no path for the $check check" }
set kind [expr {$check eq "max" ? "setup" : "hold"}]
puts [format "FIGURE %s_slack_ps %.1f" $kind [sta::time_sta_ui $slack]]
report_checks -path_delay $check -digits 1

# Port arcs that an SRAM takes part in: an input whose paths end at an
# SRAM pin, or an output whose paths start at one.
set sram_names [lmap cell $srams { get_full_name $cell }]
foreach port [get_ports *] {
  set name [get_full_name $port]
  set side [expr {[get_property $port direction] eq "input" ? "-from" : "-to"}]
  set far [expr {$side eq "-from" ? "endpoint" : "startpoint"}]
  set through {}
  foreach path_end [find_timing_paths $side $port -path_delay min_max -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
    set owner [get_cells -quiet -of_objects [get_property $path_end $far]]
    if {$owner ne "" && [get_full_name $owner] in $sram_names} { lappend through [get_full_name $owner] }
  }
  if {[llength $through]} { puts "SRAM_PORT $name [lsort -unique $through]" }
}
puts "views_timing: done"
