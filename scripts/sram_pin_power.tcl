# Each SRAM's power on a sign-off run's own inputs, with and without its bus pins' activity

proc fail {text} {
  puts "sram_pin_power: FAIL: $text"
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

set run [need RUN]
set table_path [need OUT]

# views and layout, as the run's power check read them
foreach library [concat [need LIB_FILES] [need MACRO_LIBS]] { read_liberty [need_file $library] }
read_db [need_file $run/layout/final.odb]

set spef [need_file $run/parasitics/TT.spef]
if {[catch {exec grep -m1 DIVIDER $spef} divider]} { fail "$spef has no DIVIDER line" }
sta::set_path_divider [lindex $divider 1]
read_spef $spef
sta::set_path_divider /

set_cmd_units -time ns -capacitance pF -resistance kOhm
source [need_file $run/power/ports.sdc]

# The activity file sets its values in its own namespace and then applies
# them to every pin and port that it names.
namespace eval ::so {}
source [need_file $run/activity/activity.tcl]

set srams [get_cells -quiet -filter "ref_name =~ fakeram*" *]
if {[llength $srams] == 0} { fail "no SRAM instance in $run/layout/final.odb" }

# bus pins, each with the workload's own activity
set bus_pins [dict create]
foreach sram $srams {
  set name [get_full_name $sram]
  set pins {}
  foreach pin [get_pins -of_objects $sram -filter "direction == input"] {
    set port [get_property $pin lib_pin_name]
    if {![regexp {^(addr_in|wd_in)\[} $port]} continue
    set activity [get_property $pin activity]
    if {[lindex $activity 2] ne "user"} { fail "[get_full_name $pin] has no activity from the workload ($activity)" }
    lappend pins [list $pin [lindex $activity 1]]
  }
  if {[llength $pins] == 0} { fail "$name has no addr_in or wd_in pins" }
  dict set bus_pins $name $pins
}

set with [dict create]
foreach sram $srams {
  dict set with [get_full_name $sram] [sta::instance_power $sram [sta::cmd_scene]]
}

# The same pins held still, each at its own high time. The high times
# were read before any change, because each read after a change propagates
# the activity through the whole design again.
foreach name [dict keys $bus_pins] {
  foreach entry [dict get $bus_pins $name] {
    sta::set_power_pin_activity [lindex $entry 0] 0 [lindex $entry 1]
  }
}

set table [open $table_path w]
puts $table "instance\tcell\tbus_pins\tinternal_w\tinternal_w_still\ttotal_w\ttotal_w_still"
set sum_with 0.0
set sum_still 0.0
foreach sram $srams {
  set name [get_full_name $sram]
  set still [sta::instance_power $sram [sta::cmd_scene]]
  set power [dict get $with $name]
  if {[llength $power] != 4 || [llength $still] != 4} { fail "$name: instance power not read ($power, $still)" }
  set count [llength [dict get $bus_pins $name]]
  puts $table [join [list $name [get_property $sram ref_name] $count [lindex $power 0] [lindex $still 0] [lindex $power 3] [lindex $still 3]] \t]
  puts [format "%-34s %4d bus pins  internal %.4f mW, %.4f mW with them still" $name $count [expr {[lindex $power 0] * 1e3}] [expr {[lindex $still 0] * 1e3}]]
  set sum_with [expr {$sum_with + [lindex $power 0]}]
  set sum_still [expr {$sum_still + [lindex $still 0]}]
}
close $table
puts [format "sram_pin_power: %d SRAMs, internal %.4f mW, %.4f mW with the bus pins still, difference %.4f mW" \
  [llength $srams] [expr {$sum_with * 1e3}] [expr {$sum_still * 1e3}] [expr {($sum_with - $sum_still) * 1e3}]]
