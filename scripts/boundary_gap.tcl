# Tile boundary paths of the top, through the lane's Liberty model or flat

proc fail {text} {
  puts "boundary_gap: FAIL: $text"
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
  return $pin
}

set mode [need MODE]
if {$mode ni {model flat}} { fail "MODE is $mode, not model or flat" }
set out [need OUT]
file mkdir $out

suppress_msg 1212
foreach library [need LIB_FILES] { read_liberty [need_file $library] }

# In flat mode the lane netlist comes first, so that link finds the tile as
# a module and never as a Liberty cell.
if {$mode eq "model"} {
  read_liberty [need_file [need LANE_LIB]]
} else {
  read_verilog [need_file [need LANE_NETLIST]]
}
read_verilog [need_file [need TOP_NETLIST]]
link_design rawenc

set lanes [lsort [lmap cell [get_cells -filter "ref_name == rawenc_lane" *] { get_full_name $cell }]]
if {[llength $lanes] != 8} { fail "[llength $lanes] lane instances, not 8" }
if {$mode eq "flat"} {
  foreach lane $lanes {
    set inside [llength [get_cells -quiet [escaped $lane]/*]]
    if {$inside < 1000} { fail "$lane holds $inside cells, so it is not linked to the lane netlist" }
  }
}

# parasitics
read_spef [need_file [need TOP_SPEF]]
if {$mode eq "flat"} {
  set lane_spef [need_file [need LANE_SPEF]]
  foreach lane $lanes { read_spef -path $lane $lane_spef }
}

# A driver whose net reaches no load has no wire to extract, so only loaded
# drivers count as missing.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if {![regexp {Found (\d+) unannotated drivers} $annotation]} { fail "report_parasitic_annotation gave no driver count" }
set bare {}
foreach line [split $annotation \n] {
  if {![regexp {^\s+(\S+)$} $line -> name]} continue
  set pin [pin_named $name]
  if {$pin ne ""} {
    set net [get_nets -quiet -of_objects $pin]
  } elseif {[get_ports -quiet $name] ne ""} {
    set net [get_nets -quiet $name]
  } else {
    fail "report_parasitic_annotation names $name, which is no pin"
  }
  if {$net in {"" NULL}} continue
  set loads [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
  incr loads [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]
  if {$loads} { lappend bare $name }
}
if {[llength $bare]} { fail "[llength $bare] loaded drivers lack parasitics, such as [lrange $bare 0 4]" }

# The port budgets count from the mean clock arrival, which the constraints
# only find once they know the tree is there.
set ::clock_tree_built 1
read_sdc [need_file [need SDC]]
set_propagated_clock [all_clocks]
puts [format "boundary_gap: %s worst setup slack %.1f ps" $mode [sta::time_sta_ui [sta::worst_slack_cmd max]]]

proc point_name {pin} {
  if {[get_cells -quiet -of_objects $pin] eq ""} { return [get_full_name $pin] }
  return [get_full_name [get_cells -of_objects $pin]]
}

# one line of JSON a path, with its pair
proc record {file kind start through end query} {
  set scratch $::out/path.json
  report_checks {*}$query -path_delay max -format json > $scratch
  set channel [open $scratch]
  set text [read $channel]
  close $channel
  puts $file "\{\"kind\": \"$kind\", \"start\": \"$start\", \"through\": \"$through\", \"end\": \"$end\", \"report\": [string map {\n { }} $text]\}"
}

# Model mode: the worst path into every data input of a tile, and out of
# every output. Flat mode times each of these pairs again.
if {$mode eq "model"} {
  set pairs [open $out/pairs.tsv w]
  set file [open $out/model.json w]
  set counts {in 0 out 0 in_none 0 out_none 0}
  foreach lane $lanes {
    foreach pin [get_pins [escaped $lane]/*] {
      set through [get_full_name $pin]
      set direction [get_property $pin direction]
      if {$direction eq "input" && ![sta::is_clock $pin]} {
        set path_end [find_timing_paths -to $pin -path_delay max]
        if {$path_end eq ""} {
          puts $pairs "in\t-\t$through\t-"
          dict incr counts in_none
          continue
        }
        set start [point_name [get_property $path_end startpoint]]
        puts $pairs "in\t$start\t$through\t-"
        record $file in $start $through - [list -to $pin]
        dict incr counts in
      } elseif {$direction eq "output"} {
        set path_end [find_timing_paths -through $pin -path_delay max]
        if {$path_end eq ""} {
          puts $pairs "out\t-\t$through\t-"
          dict incr counts out_none
          continue
        }
        set end [get_full_name [get_property $path_end endpoint]]
        puts $pairs "out\t-\t$through\t$end"
        record $file out - $through $end [list -through $pin]
        dict incr counts out
      }
    }
  }
  close $file
  close $pairs
  puts "boundary_gap: paths into [dict get $counts in] tile inputs ([dict get $counts in_none] without one),\
    out of [dict get $counts out] tile outputs ([dict get $counts out_none] without one)"
  exit
}

# Flat mode: each pair again, from the same top register through the same
# tile pin, or from the tile registers behind the pin to the same top
# endpoint.
set file [open $out/flat.json w]
set pairs [open [need_file [need PAIRS]]]
set timed 0
set missing 0
while {[gets $pairs line] >= 0} {
  lassign [split $line \t] kind start through end
  if {$kind ni {in out}} { fail "unreadable pair: $line" }
  if {($kind eq "in" && $start eq "-") || ($kind eq "out" && $end eq "-")} continue
  set pin [pin_named $through]
  if {$pin eq ""} { fail "$through is no pin of the flat design" }
  if {$kind eq "in"} {
    set from [get_cells -quiet [escaped $start]]
    if {$from eq ""} { set from [get_ports -quiet $start] }
    if {$from eq ""} { fail "$start is no cell or port of the flat design" }
    set query [list -from $from -through $pin]
  } else {
    set to [pin_named $end]
    if {$to eq ""} { set to [get_ports -quiet $end] }
    if {$to eq ""} { fail "$end is no pin or port of the flat design" }
    set registers [get_cells -quiet -of_objects [get_fanin -to $pin -flat -startpoints_only]]
    if {$registers eq ""} { fail "no register drives $through" }
    set query [list -from $registers -through $pin -to $to]
  }
  if {[find_timing_paths {*}$query -path_delay max] eq ""} {
    puts "boundary_gap: no flat path for $kind $start $through $end"
    incr missing
    continue
  }
  record $file $kind $start $through $end $query
  incr timed
}
close $pairs
close $file
puts "boundary_gap: $timed pairs timed flat, $missing without a flat path"
