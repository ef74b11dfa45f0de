# SRAM clock gates on release 1.0's routed top

# corners
define_corners slow fast
foreach lib $::env(SLOW_LIB_FILES) { read_liberty -corner slow $lib }
foreach lib $::env(FAST_LIB_FILES) { read_liberty -corner fast $lib }
read_db $::env(ODB_IN)
source $::env(PLATFORM_DIR)/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
define_process_corner -ext_model_index 0 X

set block [ord::get_db_block]
set db [ord::get_db]
set report_dir $::env(REPORT_DIR)

# Port delays count from the registers' mean clock arrival, so the
# constraints are read again after each extraction.
proc extract_and_time {name} {
  set spef $::env(REPORT_DIR)/$name.spef
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $spef
  read_spef -corner slow $spef
  read_spef -corner fast $spef
  set ::clock_tree_built 1
  read_sdc $::env(LEVEL_SDC)
  set_propagated_clock [all_clocks]
}

proc clock_arrivals {pin} {
  set pin [get_pins $pin]
  list [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]
}

# the SRAMs, by their clock pins
set srams {}
foreach inst [$block getInsts] {
  if {[string match fakeram* [[$inst getMaster] getName]]} {
    lappend srams [$inst getName]
  }
}
set srams [lsort $srams]
proc clock_pin {sram} { return "[string map {[ \\[ ] \\]} $sram]/clk" }

# Hold buffers on each SRAM's inputs: cells named by hold repair on the
# buffer chains that end at its data, address and control pins
proc hold_buffers {sram} {
  set count 0
  foreach iterm [[[ord::get_db_block] findInst $sram] getITerms] {
    if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "clk"} continue
    set net [$iterm getNet]
    while {$net ne "NULL" && [set driver [$net getFirstOutput]] ne "NULL"} {
      set inst [$driver getInst]
      if {![regexp {^BUF} [[$inst getMaster] getName]]} break
      if {[string match hold* [$inst getName]]} { incr count }
      set net [[$inst findITerm A] getNet]
    }
  }
  return $count
}

# Release 1.0 as routed: each SRAM's clock arrival at SS (latest) and at
# FF (earliest), the figures that the gates must keep
extract_and_time release
set released {}
foreach sram $srams {
  dict set released $sram [clock_arrivals [clock_pin $sram]]
  dict set released_hold $sram [hold_buffers $sram]
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Fill goes, to be placed again around the new cells at the end.
set fill_masters {}
foreach inst [$block getInsts] {
  if {[string match FILLER_* [$inst getName]]} {
    dict set fill_masters [[$inst getMaster] getName] 1
    odb::dbInst_destroy $inst
  }
}
set fill_masters [dict keys $fill_masters]

# Every cell of release 1.0 stays where it is. Start cells are locked
# around each detailed placement and keep their sizes in repair.
set start_cells {}
foreach inst [$block getInsts] {
  lappend start_cells $inst
}

proc place_new_cells {} {
  set states {}
  foreach inst $::start_cells {
    lappend states [$inst getPlacementStatus]
    $inst setPlacementStatus LOCKED
  }
  detailed_placement
  foreach inst $::start_cells state $states {
    $inst setPlacementStatus $state
  }
  check_placement
}

# Candidate taps for each SRAM: the nets on its clock path from release
# 1.0, from the net at its pin up to four levels above it.
proc clock_path {sram} {
  set nets {}
  set net [[[ord::get_db_block] findInst $sram] findITerm clk]
  set net [$net getNet]
  while {[llength $nets] < 5} {
    lappend nets $net
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set input ""
    foreach iterm [[$driver getInst] getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { set input [$iterm getNet] }
    }
    if {$input eq "" || [$input getName] eq "clk"} break
    set net $input
  }
  return $nets
}

# Gate sizes tried at each tap. An ICGx1 into the 25 fF pin is too slow
# and its output slew too close to the limit.
set gate_sizes {ICGx2_ASAP7_75t_L ICGx3_ASAP7_75t_L ICGx4_ASAP7_75t_L ICGx5_ASAP7_75t_L ICGx4DC_ASAP7_75t_L ICGx6p67DC_ASAP7_75t_L ICGx8DC_ASAP7_75t_L}

# test_mode reaches the gates as it reaches the top's other clock gates:
# each new gate takes the test enable net of the nearest existing one.
set test_nets {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lassign [$inst getLocation] x y
    lappend test_nets [list [[$inst findITerm SE] getNet] $x $y]
  }
}

proc nearest_test_net {x y} {
  set best ""
  set best_distance 0
  foreach candidate $::test_nets {
    lassign $candidate net cx cy
    set distance [expr {abs($cx - $x) + abs($cy - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  return $best
}

# Placement-based estimates judge the choice: each candidate is compared
# with release 1.0 under the same estimate, so that the estimate's own
# error largely cancels. The routed result is measured after routing.
estimate_parasitics -placement
set estimated {}
foreach sram $srams {
  dict set estimated $sram [clock_arrivals [clock_pin $sram]]
}

global_route -start_incremental

set gates {}
foreach sram $srams {
  set macro [$block findInst $sram]
  set pin [$macro findITerm clk]
  set path [clock_path $sram]
  set enable [[$macro findITerm ce_in] getNet]
  set prefix [string range $sram 0 end-[string length u_macro]]

  # gate at the pin, which lies on the SRAM's edge toward the rows, for
  # detailed placement to move to the nearest free site
  set box [$pin getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set gate [odb::dbInst_create $block [$db findMaster ICGx4_ASAP7_75t_L] "${prefix}u_gate.u_cell"]
  $gate setLocation $x $y
  $gate setPlacementStatus PLACED
  set gated [odb::dbNet_create $block "${prefix}macro_clk"]
  $gated setSigType CLOCK
  [$gate findITerm ENA] connect $enable
  [$gate findITerm SE] connect [nearest_test_net $x $y]
  [$gate findITerm GCLK] connect $gated
  set released_net [$pin getNet]
  $pin disconnect
  $pin connect $gated

  lassign [dict get $estimated $sram] target_max target_min
  set best {}
  foreach tap $path {
    [$gate findITerm CLK] connect $tap
    estimate_parasitics -placement
    foreach size $::gate_sizes {
      $gate swapMaster [$db findMaster $size]
      lassign [clock_arrivals [clock_pin $sram]] arrival_max arrival_min
      set error [expr {max(abs($arrival_max - $target_max), abs($arrival_min - $target_min))}]
      puts [format "ECO candidate %s: %s on %s, SS %+.1f ps, FF %+.1f ps" $sram $size [$tap getName] \
        [expr {$arrival_max - $target_max}] [expr {$arrival_min - $target_min}]]
      if {![llength $best] || $error < [lindex $best 0]} {
        set best [list $error $tap $size]
      }
    }
    [$gate findITerm CLK] disconnect
  }
  lassign $best error tap size
  [$gate findITerm CLK] connect $tap
  $gate swapMaster [$db findMaster $size]
  puts [format "ECO gate %s: %s on %s (%.1f ps from release 1.0 by estimate)" $sram $size [$tap getName] $error]

  # A buffer that drove this SRAM alone now drives nothing.
  if {[llength [$released_net getITerms]] == 1} {
    set driver [[$released_net getFirstOutput] getInst]
    puts "ECO removed [$driver getName] ([[$driver getMaster] getName]), which drove $sram alone"
    set start_cells [lsearch -all -inline -not -exact $start_cells $driver]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $released_net
  }
  lappend gates $gate
}
place_new_cells
global_connect
global_route -end_incremental
set route_arguments [list -output_drc $report_dir/eco_route_drc.rpt -droute_end_iter 64 -verbose 1]
detailed_route {*}$route_arguments

# Repair on extracted wires, round by round, until a round changes
# nothing. Start cells and the gates keep their sizes, new cells are
# placed with every other cell locked, and the incremental router takes
# up and rewires each net whose pins changed.
set_dont_touch [get_cells *]
set round 0
while {1} {
  incr round
  extract_and_time round$round
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  set masters {}
  foreach inst [$block getInsts] { dict set masters [$inst getName] [[$inst getMaster] getName] }

  global_route -start_incremental

  source $::env(ECO_REPAIR_TCL)

  set changes 0
  set kept 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters $name]} {
      incr changes
      continue
    }
    incr kept
    if {[dict get $masters $name] ne [[$inst getMaster] getName]} { incr changes }
  }
  incr changes [expr {[dict size $masters] - $kept}]
  puts "ECO round $round: $changes cells added or resized"
  place_new_cells
  global_connect
  global_route -end_incremental
  if {!$changes} break
  detailed_route {*}$route_arguments
  if {$round == 6} {
    utl::error FLW 960 "sram_gate_eco: repair still changes cells after $round rounds"
  }
}

# Every net with two or more pins must be wired.
set unrouted 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
  set terms [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
  if {$terms > 1 && [$net getWire] eq "NULL"} {
    puts "ECO unrouted net [$net getName]"
    incr unrouted
  }
}
if {$unrouted} {
  utl::error FLW 961 "sram_gate_eco: $unrouted nets are not routed"
}

# fill, supplies and the figures of the record
filler_placement $fill_masters
global_connect
extract_and_time final
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
foreach sram $srams {
  lassign [dict get $released $sram] released_max released_min
  lassign [clock_arrivals [clock_pin $sram]] arrival_max arrival_min
  puts [format "ECO arrival %s: SS %.1f ps (release 1.0 %.1f, %+.1f), FF %.1f ps (%.1f, %+.1f), hold buffers %d (%d)" \
    $sram $arrival_max $released_max [expr {$arrival_max - $released_max}] \
    $arrival_min $released_min [expr {$arrival_min - $released_min}] \
    [hold_buffers $sram] [dict get $released_hold $sram]]
}
write_db $::env(ODB_OUT)
