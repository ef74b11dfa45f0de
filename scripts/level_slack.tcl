# Worst setup or hold slack of a routed level under its own constraints

proc fail {text} {
  puts "level_slack: FAIL: $text"
  exit 1
}

proc need {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { fail "$name is not set" }
  return $::env($name)
}

proc need_file {path} {
  if {![file readable $path] || [file size $path] == 0} { fail "cannot read $path" }
  return $path
}

set check [need CHECK]
if {$check ni {max min}} { fail "CHECK is $check, not max or min" }

foreach lef [need LEF_FILES] { read_lef [need_file $lef] }
foreach lib [need LIB_FILES] { read_liberty [need_file $lib] }
if {abs([sta::time_ui_sta 1] - 1e-12) > 1e-18} { fail "the first library's time unit is not 1 ps" }
read_verilog [need_file [need NETLIST]]
link_design [need DESIGN]
read_spef [need_file [need SPEF]]

# As at sign-off: the tree is built, so the port budgets count from the
# mean clock arrival at the registers.
set ::clock_tree_built 1
read_sdc [need_file [need SDC]]
set_propagated_clock [all_clocks]

# a timer's own settings, where a comparison needs them
if {[info exists ::env(AFTER_SDC)]} { source [need_file $::env(AFTER_SDC)] }

set slack [sta::worst_slack_cmd $check]
if {$slack > 1e29} { fail "no path for the $check check" }
set kind [expr {$check eq "max" ? "setup" : "hold"}]
puts [format "FIGURE %s_slack_ps %.1f" $kind [sta::time_sta_ui $slack]]
report_checks -path_delay $check -digits 1 -fields {slew cap input_pin}
puts "level_slack: done"
