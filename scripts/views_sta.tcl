# Port arcs and clock insertion of a routed level or of its Liberty view

proc fail {text} {
  puts "views_sta: FAIL: $text"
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

set mode [need MODE]
if {$mode ni {routed views}} { fail "MODE is $mode, not routed or views" }
set check [need CHECK]
if {$check ni {max min}} { fail "CHECK is $check, not max or min" }
set out [need OUT]

# design
foreach lef [need LEF_FILES] { read_lef [need_file $lef] }
foreach lib [need LIB_FILES] { read_liberty [need_file $lib] }
if {abs([sta::time_ui_sta 1] - 1e-12) > 1e-18} { fail "the first library's time unit is not 1 ps" }
read_verilog [need_file [need NETLIST]]
link_design [need TOP]

# Every loaded driver of the routed level must have its extracted wire.
if {$mode eq "routed"} {
  read_spef [need_file [need SPEF]]
  with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
  if {![regexp {Found (\d+) unannotated drivers} $annotation]} { fail "report_parasitic_annotation gave no driver count" }
  set bare {}
  foreach line [split $annotation \n] {
    if {![regexp {^\s+(\S+)$} $line -> name]} continue
    set pin [get_pins -quiet $name]
    if {$pin ne ""} {
      set net [get_nets -quiet -of_objects $pin]
    } elseif {[get_ports -quiet $name] ne ""} {
      set net [get_nets -quiet $name]
    } else {
      fail "report_parasitic_annotation names $name, which is no pin or port"
    }
    if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] + [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]} {
      lappend bare $name
    }
  }
  if {[llength $bare]} { fail "[llength $bare] loaded drivers lack parasitics, such as [lrange $bare 0 4]" }
}

# The level's constraints without the port driver, which the views were
# written from. No tree is declared built, so the port delays count from
# the clock's edge at its pin, as the view's arcs do, and both sessions
# time the same boundary.
read_sdc [need_file [need SDC]]
set_propagated_clock [all_clocks]

with_output_to_variable setup_text { check_setup }
if {[regexp -line {^Warning: There (?:is|are) \d+ .*$} $setup_text warning]} { fail "check_setup: $warning" }

set table [open $out.tmp w]
puts $table "# $mode $check [need NETLIST]"

set worst [sta::worst_slack_cmd $check]
if {$worst > 1e29} { fail "no path for the $check check" }

# Each port's worst path. A port without one is listed too, so that an
# arc on one side only shows.
set clock_ports [lmap clock [all_clocks] { get_full_name [get_property $clock sources] }]
set ports 0
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {$name in $clock_ports} continue
  set side [expr {[get_property $port direction] eq "input" ? "-from" : "-to"}]
  set far [expr {$side eq "-from" ? "endpoint" : "startpoint"}]
  set ends [find_timing_paths $side $port -path_delay $check -group_path_count 1 -sort_by_slack]
  if {[llength $ends]} {
    set end [lindex $ends 0]
    puts $table [format "ARC %s %s %.3f %s" $name $check [get_property $end slack] [get_full_name [get_property $end $far]]]
  } else {
    puts $table "ARC $name $check none -"
  }
  incr ports
}
if {$ports == 0} { fail "no port but the clocks" }

# Clock insertion without the derates, because the views carry their
# clock tree paths underated. The tiles' and the view's own insertion
# count as internal latency.
unset_timing_derate
foreach clock [lmap clock [all_clocks] { get_name $clock }] {
  sta::redirect_string_begin
  report_clock_latency -clock [get_clocks $clock] -include_internal_latency -digits 3
  set latency [sta::redirect_string_end]
  set edges 0
  set edge ""
  foreach line [split $latency \n] {
    if {[regexp {^(rise|fall) -> } $line -> edge]} continue
    if {$edge ne "" && [regexp {^\s*(-?[\d.]+)\s+(-?[\d.]+) latency$} $line -> early late]} {
      puts $table [format "INSERTION %s %s %.3f %.3f" $clock $edge $early $late]
      set edge ""
      incr edges
    }
  }
  if {$edges != 2} { fail "report_clock_latency gave $edges edges for $clock, not 2" }
}

close $table
file rename -force $out.tmp $out
puts "views_sta: $ports ports, worst $check [format %.1f [sta::time_sta_ui $worst]] ps, in $out"
