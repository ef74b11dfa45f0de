# Hold slack at FF of the tile's own endpoints, timed flat or alone

proc fail {text} {
  puts "tile_hold_offset: FAIL: $text"
  exit 1
}

set mode $::env(MODE)
set out $::env(OUT)
set limit $::env(SLACK_LIMIT)

if {$mode eq "flat"} {
  set ::env(CHECK) min
  set ::env(REPORT) ""
  source [file join [file dirname [info script]] flat_timing.tcl]
} elseif {$mode eq "lane"} {
  foreach library $::env(LIB_FILES) { read_liberty $library }
  read_verilog $::env(LANE_NETLIST)
  link_design rawenc_lane
  read_spef $::env(LANE_SPEF)
  set ::clock_tree_built 1
  read_sdc $::env(SDC)
  set_propagated_clock [all_clocks]
} else {
  fail "MODE is $mode, not flat or lane"
}

with_output_to_variable text {
  report_checks -path_delay min -slack_max $limit -group_path_count 1000000 -endpoint_path_count 1 -format end -digits 2
}
set file [open $out w]
puts $file $text
close $file
puts "tile_hold_offset: $mode: endpoints under $limit ps written to $out"
