# Worst setup paths of a level, one for each class and unit of the triage

proc fail {text} {
  puts "triage_paths: FAIL: $text"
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

proc escaped {name} {
  string map {[ \\[ ] \\]} $name
}

# A pin's instance path has literal brackets, but its own name may be a
# bus bit.
proc pin_named {name} {
  set pin [get_pins -quiet $name]
  if {$pin eq "" && [regexp {^(.*)/([^/]+)$} $name -> instance port]} {
    set pin [get_pins -quiet [escaped $instance]/$port]
  }
  if {$pin eq ""} { set pin [get_ports -quiet $name] }
  if {$pin eq ""} { fail "$name is no pin or port of [need LEVEL]" }
  return $pin
}

set level [need LEVEL]
set out [need OUT]
file mkdir [file dirname $out]

suppress_msg 1212
foreach library [need LIB_FILES] { read_liberty [need_file $library] }
read_verilog [need_file [need NETLIST]]
link_design [need DESIGN]
read_spef [need_file [need SPEF]]

set ::clock_tree_built 1
read_sdc [need_file [need SDC]]
set_propagated_clock [all_clocks]
puts [format "triage_paths: %s worst setup slack %.1f ps" $level [sta::time_sta_ui [sta::worst_slack_cmd max]]]

set scratch [file rootname $out].path
set file [open $out w]
set list [open [need_file [need PATHS]]]
set timed 0
gets $list
while {[gets $list line] >= 0} {
  lassign [split $line \t] row_level design kind unit slack end start
  if {$row_level ne $level} continue
  set to [pin_named $end]
  set from [pin_named $start]
  set side [expr {[get_ports -quiet $start] ne "" ? "-from" : "-through"}]
  if {[find_timing_paths $side $from -to $to -path_delay max] eq ""} { fail "no path from $start to $end" }
  report_checks $side $from -to $to -path_delay max -format json > $scratch
  set channel [open $scratch]
  set text [string map {\n { }} [read $channel]]
  close $channel
  puts $file "\{\"level\": \"$level\", \"class\": \"$kind\", \"unit\": \"$unit\", \"report\": $text\}"
  incr timed
}
close $list
close $file
file delete $scratch
if {!$timed} { fail "no path of $level in the list" }
puts "triage_paths: $timed paths of $level"
