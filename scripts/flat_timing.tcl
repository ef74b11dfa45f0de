# Flat timing of the top with every lane tile as its own netlist

proc fail {text} {
  puts "flat_timing: FAIL: $text"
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

# A loop or a corner without a path is a failure, never a zero.
proc slack_of {text what} {
  if {[string match "*No paths found*" $text] || ![regexp -line {^\s*(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)} $text -> slack]} {
    fail "no path for $what"
  }
  return $slack
}

set check [expr {[info exists ::env(CHECK)] ? $::env(CHECK) : "max"}]
if {$check ni {max min}} { fail "CHECK is $check, not max or min" }

# PARASITICS=none times the placed netlists on wire-load-free nets with
# ideal clocks, for use before routing. Sign-off figures need the SPEF.
set parasitics [expr {[info exists ::env(PARASITICS)] ? $::env(PARASITICS) : "spef"}]
if {$parasitics ni {spef none}} { fail "PARASITICS is $parasitics, not spef or none" }

set libraries [need LIB_FILES]
set top_netlist [need_file [need TOP_NETLIST]]
set lane_netlist [need_file [need LANE_NETLIST]]
set sdc [need_file [need SDC]]
if {$parasitics eq "spef"} {
  set top_spef [need_file [need TOP_SPEF]]
  set lane_spef [need_file [need LANE_SPEF]]
}
set report [expr {[info exists ::env(REPORT)] ? $::env(REPORT) : ""}]

foreach library $libraries { read_liberty [need_file $library] }

# The lane netlist comes first, so that link finds the tile as a module and
# no Liberty view of it is read.
read_verilog $lane_netlist
read_verilog $top_netlist
link_design rawenc

set lanes [lsort [lmap cell [get_cells -filter "ref_name == rawenc_lane" *] { get_full_name $cell }]]
if {[llength $lanes] != 8} { fail "[llength $lanes] lane instances, not 8" }
foreach lane $lanes {
  set inside [llength [get_cells -quiet [string map {[ \\[ ] \\]} $lane]/*]]
  if {$inside < 1000} { fail "$lane holds $inside cells, so it is not linked to the lane netlist" }
}
puts "flat_timing: [llength $lanes] lanes linked to [file tail $lane_netlist]"

# parasitics
if {$parasitics eq "spef"} {
  read_spef $top_spef
  foreach lane $lanes { read_spef -path $lane $lane_spef }

  with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
  if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated] ||
      ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
    puts $annotation
    fail "report_parasitic_annotation gave no driver counts"
  }
  # A driver whose net reaches no load has no wire to extract, so it is
  # listed but does not count.
  set where {}
  set unloaded 0
  set listed 0
  foreach line [split $annotation \n] {
    if {![regexp {^\s+(\S+)$} $line -> name]} continue
    incr listed
    set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
    if {$pin eq ""} { set pin [get_ports -quiet [string map {[ \\[ ] \\]} $name]] }
    if {$pin eq ""} { fail "report_parasitic_annotation names $name, which is no pin" }
    set net [get_nets -quiet -of_objects $pin]
    set loads 0
    if {$net ne ""} {
      set loads [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
      incr loads [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]
    }
    if {!$loads} {
      incr unloaded
      continue
    }
    set owner [expr {[regexp {^(lane\[\d\]\.u_lane)/} $name -> lane] ? $lane : "top"}]
    dict lappend where $owner $name
  }
  if {$listed != $unannotated + $partial} { fail "report_parasitic_annotation lists $listed of [expr {$unannotated + $partial}] drivers" }
  puts "flat_timing: $unloaded drivers without parasitics reach no load"
  if {[dict size $where]} {
    dict for {owner names} $where {
      puts "flat_timing: [llength $names] drivers in $owner lack parasitics, such as [lrange $names 0 4]"
    }
    fail "[tcl::mathop::+ {*}[lmap names [dict values $where] { llength $names }]] loaded drivers lack parasitics in full or in part"
  }
  puts "flat_timing: every loaded driver annotated"
} else {
  puts "flat_timing: NOTE no parasitics read, clocks ideal: these figures are not for sign-off"
}

# The port budgets count from the mean clock arrival, which the constraints
# only find once they know the tree is there.
if {$parasitics eq "spef"} { set ::clock_tree_built 1 }
read_sdc $sdc
if {$parasitics eq "spef"} { set_propagated_clock [all_clocks] }

set paths {}
proc keep {text} {
  global paths
  append paths $text \n
}

proc worst_slack {check} {
  with_output_to_variable text { report_worst_slack -$check -digits 1 }
  if {![regexp {worst slack (?:\w+ )?(-?[0-9.]+)} $text -> slack]} { fail "no $check slack: [string trim $text]" }
  return $slack
}

# hold at the fast corner
if {$check eq "min"} {
  with_output_to_variable text { report_checks -path_delay min -group_path_count 5 -digits 1 }
  keep $text
  puts "FIGURE flat_hold_ps [worst_slack min]"
} else {
  with_output_to_variable text { report_checks -path_delay max -group_path_count 5 -digits 1 }
  keep $text
  puts "FIGURE flat_wns_ps [worst_slack max]"

  # fullness accumulator, top
  set fullness [get_cells -quiet {u_rate.fullness*}]
  if {[llength $fullness] != 24} { fail "[llength $fullness] fullness registers, not 24" }
  with_output_to_variable text { report_checks -path_delay max -from $fullness -to $fullness -digits 1 }
  keep $text
  puts "FIGURE fullness_loop_slack_ps [slack_of $text {the fullness loop}]"

  # packer pointer loop, each lane
  set worst ""
  foreach lane $lanes {
    set prefix [string map {[ \\[ ] \\]} $lane]/u_packer
    set pointer [get_cells -quiet $prefix.fill*]
    set word [get_cells -quiet $prefix.word*]
    if {[llength $pointer] != 6 || [llength $word] != 64} {
      fail "$lane has [llength $pointer] pointer and [llength $word] word registers, not 6 and 64"
    }
    with_output_to_variable text { report_checks -path_delay max -from $pointer -to [concat $pointer $word] -digits 1 }
    set slack [slack_of $text "the packer loop of $lane"]
    puts "flat_timing: $lane packer loop $slack ps"
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
      set worst_text $text
    }
  }
  keep $worst_text
  puts "FIGURE packer_loop_slack_ps $worst"
}

if {$report ne ""} {
  file mkdir [file dirname $report]
  set file [open $report w]
  puts $file $paths
  close $file
}

# negative slack fails, after the figures and paths are written
set worst [worst_slack $check]
if {$worst < 0} { fail "worst $check slack $worst ps" }
puts "flat_timing: PASS, worst $check slack $worst ps"
