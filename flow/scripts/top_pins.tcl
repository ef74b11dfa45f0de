# Top pins

source [file join [file dirname [info script]] top_plan.tcl]

proc port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    set group {}
    foreach port [get_ports $pattern] { lappend group [get_full_name $port] }
    lappend names {*}[lsort -dictionary $group]
  }
  return $names
}

# Spreads pins evenly from one end of a span to the other, alternating
# between two layers.
proc spread_pins {names edge low high layers die_width} {
  set step [expr {($high - $low) / [llength $names]}]
  set index 0
  foreach name $names {
    set along [expr {$low + ($index + 0.5) * $step}]
    switch $edge {
      west { set location [list 0 $along] }
      east { set location [list $die_width $along] }
      south { set location [list $along 0] }
    }
    place_pin -pin_name $name -layer [lindex $layers [expr {$index % 2}]] -location $location -force_to_die_boundary
    incr index
  }
}

# Input stream west between the staging SRAMs, output stream east across
# the band, and clocks, resets, ring and scan south in the centre channel
# with clk in the middle.
set margin 1.0
spread_pins [port_names in_*] west [expr {$band_low + $margin}] [expr {$band_high - $margin}] {M4 M6} $die_width
spread_pins [port_names out_*] east [expr {$band_low + $margin}] [expr {$band_high - $margin}] {M4 M6} $die_width
spread_pins [port_names {scan_in* ring_* clk rst_n test_mode scan_en scan_out*}] south \
  [expr {$centre_channel_low + $margin}] [expr {$centre_channel_high - $margin}] {M3 M5} $die_width

set placed [llength [port_names {in_* out_* scan_in* ring_* clk rst_n test_mode scan_en scan_out*}]]
if {$placed != [llength [get_ports *]]} {
  utl::error FLW 921 "top_pins: placed $placed of [llength [get_ports *]] ports"
}
