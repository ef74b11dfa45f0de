# Lane pins, all on the south edge, which faces the band

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_left [expr {double([$die xMin]) / $dbu}]
set die_width [expr {double([$die dx]) / $dbu}]

# interface groups, west to east, with the widest bus in the middle
set groups {scale_* row_* word_* count_* {clk rst_n test_mode scan_en scan_in* scan_out*}}
set names {}
foreach group $groups {
  set members {}
  foreach port [get_ports $group] { lappend members [get_full_name $port] }
  lappend names {*}[lsort -dictionary $members]
}
if {[llength $names] != [llength [get_ports *]]} {
  utl::error FLW 901 "lane_pins: the groups hold [llength $names] of [llength [get_ports *]] ports"
}

# Pins spread over the edge, 2 um clear of each corner, alternating
# between M3 and M5 tracks. Each pin lies inside the die.
set m3_pitch 0.036
set m5_pitch 0.048
set corner 2.0
set steps [expr {int(($die_width - 2 * $corner) / $m3_pitch / ([llength $names] - 1))}]
set pitch [expr {$steps * $m3_pitch}]
set start [expr {$die_left + $corner}]

set index 0
foreach name $names {
  set x [expr {$start + $index * $pitch}]
  if {$index % 2} {
    set layer M5
    set size {0.024 0.2}
    set x [expr {0.012 + round(($x - 0.012) / $m5_pitch) * $m5_pitch}]
  } else {
    set layer M3
    set size {0.018 0.2}
    set x [expr {0.009 + round(($x - 0.009) / $m3_pitch) * $m3_pitch}]
  }
  place_pin -pin_name $name -layer $layer -location [list $x 0.1] -pin_size $size
  incr index
}
puts "lane_pins: [llength $names] pins on the south edge, every [format %.3f $pitch] um"
