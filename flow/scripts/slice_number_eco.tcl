# Revision B1: connect the slice number's cells (eco/slice_number_cells.txt)
# onto spare cells of revision B's routed top. No cell is added, moved or
# resized. The nets that change are listed for the router: nets that are
# wired anew lose their wires here, and nets that only gain loads keep
# theirs and get a branch from their nearest pin.

foreach lib $::env(LIB_FILES) { read_liberty $lib }
read_db $::env(ODB_IN)
set block [ord::get_db_block]
set ::clock_tree_built 1
read_spef $::env(SPEF)
read_sdc $::env(LEVEL_SDC)
set_propagated_clock [all_clocks]

proc fail {text} {
  puts "ECO error: $text"
  exit 1
}

proc inst_of {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} { fail "no instance $name" }
  return $inst
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc master_of {iterm} {
  return [[[$iterm getInst] getMaster] getName]
}

# Layers that a net's wires use
proc wire_layers {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} { return {} }
  set layers {}
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  while {[set op [$decoder next]] != 12} {
    set layer [$decoder getLayer]
    if {$layer ne "NULL"} { lappend layers [$layer getName] }
    if {$op == 6 || $op == 7} {
      set via [expr {$op == 6 ? [$decoder getVia] : [$decoder getTechVia]}]
      if {$via ne "NULL"} {
        foreach box [$via getBoxes] { lappend layers [[$box getTechLayer] getName] }
      }
    }
  }
  return [lsort -unique $layers]
}

set held_layers $::env(ECO_HELD_LAYERS)
proc held_layer {net} {
  foreach layer [wire_layers $net] {
    if {[lsearch -exact $::held_layers $layer] >= 0} { return $layer }
  }
  return ""
}

proc assert_low {net why} {
  set layer [held_layer $net]
  if {$layer ne ""} { fail "[$net getName] ($why) has wires on $layer, which the change must not touch" }
}

# back_valid's complement
set back_valid [inst_of {u_merger.back_valid$_DFF_P_}]
set signal(BACK_VALID_N) [[$back_valid findITerm QN] getNet]

# The core reset: back_valid's next state is fetch_valid and not reset, a
# NOR of fetch_valid's complement and the reset.
set fetch_valid_n [[[inst_of {u_merger.fetch_valid$_DFF_P_}] findITerm QN] getNet]
set next_valid [driver [[$back_valid findITerm D] getNet]]
if {![string match NOR2* [master_of $next_valid]]} { fail "back_valid's D is not driven by a NOR2" }
set reset_nets {}
foreach pin {A B} {
  set net [[[$next_valid getInst] findITerm $pin] getNet]
  if {$net ne $fetch_valid_n} { lappend reset_nets $net }
}
if {[llength $reset_nets] != 1} { fail "back_valid's NOR2 does not take fetch_valid's complement" }
set signal(RESET) [lindex $reset_nets 0]

# The reset reaches the merger through a chain of buffers. The change takes
# it from the earliest of them whose driver stands in the band's reach, so
# that its late arrival leaves the counter's clear more time.
set reach_x [expr {$::env(ECO_REACH_X) * 1000}]
while 1 {
  set buffer [driver $signal(RESET)]
  if {$buffer eq "" || ![string match BUF* [master_of $buffer]]} break
  set earlier [[[$buffer getInst] findITerm A] getNet]
  set source [driver $earlier]
  if {$source eq "" || [lindex [center [$source getInst]] 0] < $reach_x} break
  set signal(RESET) $earlier
}

# Not header word 1 (back_kind != 1): an OR2 of back_kind[1], through an
# inverter from its register's QN, and back_kind[0]'s QN.
set kind0_n [[[inst_of {u_merger.back_kind[0]$_DFF_P_}] findITerm QN] getNet]
set kind1_n [[[inst_of {u_merger.back_kind[1]$_DFF_P_}] findITerm QN] getNet]
set header1_n {}
foreach iterm [$kind0_n getITerms] {
  if {![string match OR2x* [master_of $iterm]]} continue
  set gate [$iterm getInst]
  set other [[$gate findITerm [expr {[[$iterm getMTerm] getName] eq "A" ? "B" : "A"}]] getNet]
  set inverter [driver $other]
  if {$inverter eq "" || ![string match INVx* [master_of $inverter]]} continue
  if {[[[$inverter getInst] findITerm A] getNet] ne $kind1_n} continue
  lappend header1_n [[$gate findITerm Y] getNet]
}
if {[llength $header1_n] != 1} { fail "found [llength $header1_n] decodes of back_kind != 1" }
set signal(HEADER1_N) [lindex $header1_n 0]

# The cut: each queue entry and the port register take back_data[k]
# through one AND3, which forms its complement. Its input with the most
# setup slack takes the field's term.
foreach bit {36 37 38 39} {
  set inverters {}
  foreach entry {0 1 2 3} {
    set d [[[inst_of "u_merger.queue_entry\[$entry\].held\[$bit\]\$_DFF_P_"] findITerm D] getNet]
    lappend inverters [driver $d]
  }
  if {[llength [lsort -unique $inverters]] != 1} { fail "queue entries of bit $bit have different drivers" }
  set inverter [lindex $inverters 0]
  if {![string match INVx* [master_of $inverter]]} { fail "bit $bit's queue entries are not driven by an inverter" }
  set complement [[[$inverter getInst] findITerm A] getNet]
  set gate [driver $complement]
  if {![string match AND3x* [master_of $gate]]} { fail "back_data\[$bit\]'s complement is not driven by an AND3" }
  set best ""
  foreach pin {A B C} {
    set slack [get_property [get_pins "[[$gate getInst] getName]/$pin"] slack_max]
    if {$best eq "" || $slack > $best_slack} {
      set best $pin
      set best_slack $slack
    }
  }
  set sink [[$gate getInst] findITerm $best]
  set signal(CUT$bit) [$sink getNet]
  set sink_pin(SINK$bit) $sink
  puts [format "ECO cut: bit %d, complement %s from %s; %s/%s (slack %.1f ps) on net %s from %s" $bit \
    [$complement getName] [[$gate getInst] getName] [[$gate getInst] getName] $best $best_slack \
    [$signal(CUT$bit) getName] [[[driver $signal(CUT$bit)] getInst] getName]]
}
foreach name {BACK_VALID_N RESET HEADER1_N} {
  puts "ECO signal: $name is net [$signal($name) getName] from [[[driver $signal($name)] getInst] getName]"
}

# the change's cells
set cells {}
set handle [open $::env(ECO_CELLS)]
while {[gets $handle line] >= 0} {
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} continue
  if {[lindex $line 0] eq "weight"} {
    foreach net [lrange $line 2 end] { set weight($net) [lindex $line 1] }
    continue
  }
  set name [lindex $line 0]
  lappend cells $name
  set kind($name) [lindex $line 1]
  set pins($name) {}
  foreach pair [lrange $line 2 end] {
    lassign [split $pair =] pin net
    if {$pin eq "in"} {
      set allowed($name) [split $net ,]
      continue
    }
    lappend pins($name) $pin $net
  }
}
close $handle

set back_stage_clock [get_property [get_pins {u_merger.back_valid$_DFF_P_/CLK}] arrival_max_rise]

# spares of the groups in reach, by the suffix of their names
array set suffixes {nand {nand} nor {nor} aoi {aoi} oai {oai} mux {mux} inv {inv_x1 inv_x4} inv_x4 {inv_x4} flop {flop}}
set spares {}
foreach group $::env(ECO_SPARE_GROUPS) {
  foreach suffix {nand nor aoi oai mux inv_x1 inv_x4 flop} {
    set inst [$block findInst "spare_${group}_$suffix"]
    if {$inst eq "NULL"} { fail "no spare_${group}_$suffix" }
    if {[lsearch -exact $::env(ECO_SPARE_EXCLUDE) [$inst getName]] >= 0} continue
    # A flop whose clock leaf arrives far from the back stage's would take
    # that skew out of every counter path.
    if {$suffix eq "flop"} {
      set arrival [get_property [get_pins "[$inst getName]/CLK"] arrival_max_rise]
      set spare_clock($inst) $arrival
      if {abs($arrival - $back_stage_clock) > $::env(ECO_CLOCK_WINDOW)} {
        puts [format "ECO spare: %s left out, its clock arrives at %.1f ps against the back stage's %.1f ps" [$inst getName] $arrival $back_stage_clock]
        continue
      }
    }
    lappend spares $inst
    set spare_group($inst) $group
    set spare_suffix($inst) $suffix
    set spare_xy($inst) [center $inst]
  }
}

# Points that each signal must reach outside the change: a net that gains
# loads is joined at its nearest pin, a cut net at its driver, and a sink
# is the AND3 pin.
proc iterm_xy {iterm} { return [center [$iterm getInst]] }
foreach name [array names signal] {
  set points($name) {}
  if {[string match CUT* $name]} {
    lappend points($name) [iterm_xy [driver $signal($name)]]
  } else {
    foreach iterm [$signal($name) getITerms] { lappend points($name) [iterm_xy $iterm] }
  }
}
foreach name [array names sink_pin] { set points($name) [list [iterm_xy $sink_pin($name)]] }
foreach cell $cells {
  foreach {pin net} $pins($cell) { lappend users($net) $cell }
}

# each signal's driving cell in the change, and the flops' QN nets
foreach cell $cells {
  foreach {pin net} $pins($cell) {
    if {$kind($cell) eq "flop"} {
      if {$pin eq "QN"} { set flop_net($net) $cell }
    } elseif {$pin eq "Y"} {
      set source_cell($net) $cell
    }
  }
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Half perimeter of a net of the change, given where its cells stand. A net
# that gains loads counts from its nearest existing pin.
proc net_cost {net} {
  set xs {}
  set ys {}
  foreach cell $::users($net) {
    if {![info exists ::place($cell)]} continue
    lassign $::spare_xy($::place($cell)) x y
    lappend xs $x
    lappend ys $y
  }
  if {[llength $xs] == 0} { return 0 }
  if {[info exists ::points($net)]} {
    set middle [list [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}] \
                     [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]]
    set nearest [lindex $::points($net) 0]
    foreach point $::points($net) {
      if {[distance $point $middle] < [distance $nearest $middle]} { set nearest $point }
    }
    lappend xs [lindex $nearest 0]
    lappend ys [lindex $nearest 1]
  }
  return [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}

# Placement starts greedy, cells bound to groups first and then those that
# reach the existing netlist, each on the free spare nearest to the points
# it connects. Annealing from fixed seeds then moves and swaps cells while
# the weighted wire falls, each net's half perimeter counted with the
# weight that the cells file gives it.
proc known_points {cell} {
  set found {}
  foreach {pin net} $::pins($cell) {
    if {[info exists ::points($net)]} { lappend found {*}$::points($net) }
    foreach other $::users($net) {
      if {[info exists ::place($other)]} { lappend found $::spare_xy($::place($other)) }
    }
  }
  return $found
}

proc fits {cell inst} {
  if {[info exists ::allowed($cell)] && [lsearch -exact $::allowed($cell) $::spare_group($inst)] < 0} { return 0 }
  return [expr {[lsearch -exact $::suffixes($::kind($cell)) $::spare_suffix($inst)] >= 0}]
}

# Each group takes at most ECO_GROUP_CELLS logic cells, to leave room for
# the wires to its pins.
set group_cap [expr {[info exists ::env(ECO_GROUP_CELLS)] ? $::env(ECO_GROUP_CELLS) : 1000}]
foreach group $::env(ECO_SPARE_GROUPS) { set group_load($group) 0 }
proc load_after {cell inst} {
  set group $::spare_group($inst)
  set load $::group_load($group)
  if {$::kind($cell) ne "flop" && (![info exists ::place($cell)] || $::spare_group($::place($cell)) ne $group)} { incr load }
  return $load
}
proc put {cell inst} {
  if {$::kind($cell) ne "flop"} {
    if {[info exists ::place($cell)]} { incr ::group_load($::spare_group($::place($cell))) -1 }
    incr ::group_load($::spare_group($inst))
  }
  if {[info exists ::place($cell)]} { unset ::owner($::place($cell)) }
  set ::place($cell) $inst
  set ::owner($inst) $cell
}

set order [lsort -command {apply {{a b} {
  set bound [expr {[info exists ::allowed($b)] - [info exists ::allowed($a)]}]
  if {$bound != 0} { return $bound }
  expr {[llength [known_points $b]] - [llength [known_points $a]]}
}}} $cells]
foreach cell $order {
  set found [known_points $cell]
  if {[llength $found] == 0} { fail "cell $cell reaches nothing" }
  set sx 0
  set sy 0
  foreach point $found { incr sx [lindex $point 0]; incr sy [lindex $point 1] }
  set target [list [expr {$sx / [llength $found]}] [expr {$sy / [llength $found]}]]
  set best ""
  foreach inst $spares {
    if {[info exists owner($inst)] || ![fits $cell $inst] || [load_after $cell $inst] > $group_cap} continue
    if {$best eq "" || [distance $spare_xy($inst) $target] < [distance $spare_xy($best) $target]} { set best $inst }
  }
  if {$best eq ""} { fail "no free spare of kind $kind($cell) for $cell in groups $::env(ECO_SPARE_GROUPS)" }
  put $cell $best
}

# A net may span at most a length set by its driver's strength, so that its
# far end keeps the slew limit: the flops' QN nets broke it at 104 to 156 um
# of half perimeter and kept it at 59 um, while four-times inverters kept it
# at 175 um (run revb1-1). Each um over costs a hundred of wire.
proc span_limit {net} {
  if {[info exists ::source_cell($net)]} {
    set suffix $::spare_suffix($::place($::source_cell($net)))
  } elseif {[info exists ::flop_net($net)]} {
    set suffix flop
  } else {
    return 1e9
  }
  switch $suffix {
    flop { return [expr {$::env(ECO_SPAN_FLOP) * 1000}] }
    inv_x4 { return [expr {$::env(ECO_SPAN_STRONG) * 1000}] }
    default { return [expr {$::env(ECO_SPAN_WEAK) * 1000}] }
  }
}

proc total_cost {} {
  set total 0.0
  foreach net [array names ::users] {
    set factor [expr {[info exists ::weight($net)] ? $::weight($net) : 1.0}]
    set length [net_cost $net]
    set total [expr {$total + $factor * $length + 100.0 * max(0.0, $length - [span_limit $net])}]
  }
  return $total
}

proc swap {a b} {
  set pa $::place($a)
  set pb $::place($b)
  set ::place($a) $pb
  set ::place($b) $pa
  set ::owner($pb) $a
  set ::owner($pa) $b
}

# three anneals from the greedy start, each from a seed of its own, and the
# cheapest kept
proc anneal {seed steps temperature} {
  expr {srand($seed)}
  set current [total_cost]
  for {set step 0} {$step < $steps} {incr step} {
    set cell [lindex $::cells [expr {int(rand() * [llength $::cells])}]]
    set inst [lindex $::spares [expr {int(rand() * [llength $::spares])}]]
    if {$inst eq $::place($cell) || ![fits $cell $inst]} continue
    set here $::place($cell)
    if {[info exists ::owner($inst)]} {
      set other $::owner($inst)
      if {![fits $other $here]} continue
      set moved 2
      swap $cell $other
    } else {
      if {[load_after $cell $inst] > $::group_cap} continue
      set moved 1
      put $cell $inst
    }
    set next [total_cost]
    set heat [expr {$temperature * (1.0 - double($step) / $steps) + 0.01}]
    if {$next > $current && rand() >= exp(($current - $next) / $heat)} {
      if {$moved == 2} {
        swap $cell $other
      } else {
        put $cell $here
      }
    } else {
      set current $next
    }
  }
  return $current
}

if {[info exists ::env(ECO_PLACEMENT_IN)] && $::env(ECO_PLACEMENT_IN) ne ""} {
  # the placement that the timer refined in a session of its own
  array unset place
  array unset owner
  foreach group $::env(ECO_SPARE_GROUPS) { set group_load($group) 0 }
  set handle [open $::env(ECO_PLACEMENT_IN)]
  while {[gets $handle line] >= 0} {
    if {[string index $line 0] eq "#" || [llength $line] != 2} continue
    lassign $line cell name
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [lsearch -exact $cells $cell] < 0 || ![fits $cell $inst]} { fail "placement line not valid: $line" }
    put $cell $inst
  }
  close $handle
  foreach cell $cells {
    if {![info exists place($cell)]} { fail "$::env(ECO_PLACEMENT_IN) does not place $cell" }
  }
  set steps 0
} else {
  set steps 60000
  set start [list [array get place] [array get owner] [array get group_load]]
  set best_cost ""
  foreach seed {1 2 3} {
    array unset place
    array unset owner
    array unset group_load
    array set place [lindex $start 0]
    array set owner [lindex $start 1]
    array set group_load [lindex $start 2]
    set cost [anneal $seed $steps 20000.0]
    if {$best_cost eq "" || $cost < $best_cost} {
      set best_cost $cost
      set best [list [array get place] [array get owner] [array get group_load]]
    }
  }
  array unset place
  array unset owner
  array unset group_load
  array set place [lindex $best 0]
  array set owner [lindex $best 1]
  array set group_load [lindex $best 2]
}
set pass [expr {3 * $steps}]

set total 0
foreach net [array names users] { incr total [net_cost $net] }
puts [format "ECO placement: %d cells on spares after %d annealing steps, %.1f um of half-perimeter wire" [llength $cells] $pass [expr {$total / 1000.0}]]

# The timer's refinement, in a session of its own: the change is bound to
# its spares, timed on the timer's placement estimate, and each logic cell
# is tried on every spare that fits it, moved or swapped, while the worst
# setup slack through the change's nets rises or its slowest edge falls
# under the limit. The refined placement is written for the build.
if {[info exists ::env(ECO_REFINE)] && $::env(ECO_REFINE) ne ""} {
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_wire_rc -signal -resistance [expr {3.23151E-02 * $::env(ECO_WIRE_SCALE)}] -capacitance [expr {1.73323E-01 * $::env(ECO_WIRE_SCALE)}]
  estimate_parasitics -placement
  set edge_limit $::env(ECO_EDGE_LIMIT)

  foreach name [array names sink_pin] {
    set field [odb::dbNet_create $block "slice_field[string range $name 4 end]"]
    $sink_pin($name) disconnect
    $sink_pin($name) connect $field
    set signal($name) $field
  }
  foreach cell $cells {
    foreach {pin name} $pins($cell) {
      if {$kind($cell) ne "flop" && $pin eq "Y" && ![info exists signal($name)]} {
        set signal($name) [odb::dbNet_create $block "slice_$name"]
      }
    }
  }
  foreach inst $spares {
    $inst setDoNotTouch 0
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getMTerm] getName] ni {CLK SE SI}} {
        [$iterm getNet] setDoNotTouch 0
        $iterm disconnect
      }
    }
  }
  proc net_of {name} {
    if {[info exists ::signal($name)]} { return $::signal($name) }
    if {[info exists ::flop_net($name)]} { return [[$::place($::flop_net($name)) findITerm QN] getNet] }
    fail "no net for $name"
  }
  proc bind {cell} {
    foreach {pin name} $::pins($cell) {
      if {$::kind($cell) eq "flop" && $pin eq "QN"} continue
      [$::place($cell) findITerm $pin] connect [net_of $name]
    }
  }
  proc unbind {cell} {
    foreach {pin name} $::pins($cell) {
      if {$::kind($cell) eq "flop" && $pin eq "QN"} continue
      [$::place($cell) findITerm $pin] disconnect
    }
  }
  foreach cell $cells { bind $cell }
  proc evaluate {} {
    set worst 1e9
    set slowest 0.0
    foreach name [array names ::users] {
      foreach iterm [[net_of $name] getITerms] {
        set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        if {[$iterm isOutputSignal]} {
          set slack [get_property $pin slack_max]
          if {$slack ne "" && abs($slack) < 1e20 && $slack < $worst} {
            set worst $slack
            set ::refine_worst_net $name
          }
        } else {
          set slew [get_property $pin slew_max]
          if {$slew > $slowest} {
            set slowest $slew
            set ::refine_slowest_pin [get_full_name $pin]
          }
        }
      }
    }
    set ::refine_worst $worst
    set ::refine_slowest $slowest
    return [expr {-$worst + 2.0 * max(0.0, $slowest - $::edge_limit)}]
  }
  # A flop that moves takes its QN's loads to the new flop's QN net.
  proc touched {cells} {
    set all $cells
    foreach cell $cells {
      if {$::kind($cell) ne "flop"} continue
      foreach {pin name} $::pins($cell) {
        if {$pin eq "QN"} { lappend all {*}$::users($name) }
      }
    }
    return [lsort -unique $all]
  }
  proc move {cell inst} {
    set other [expr {[info exists ::owner($inst)] ? $::owner($inst) : ""}]
    set group [touched [concat $cell $other]]
    foreach each $group { unbind $each }
    if {$other ne ""} {
      swap $cell $other
    } else {
      put $cell $inst
    }
    foreach each $group { bind $each }
  }
  set cost [evaluate]
  puts [format "ECO refine: start, worst setup %.1f ps, slowest edge %.1f ps" $refine_worst $refine_slowest]
  for {set round 1} {$round <= $::env(ECO_REFINE)} {incr round} {
    set improved 0
    foreach cell $cells {
      foreach inst $spares {
        if {$inst eq $place($cell) || ![fits $cell $inst]} continue
        if {[info exists owner($inst)]} {
          if {![fits $owner($inst) $place($cell)]} continue
        } elseif {[load_after $cell $inst] > $group_cap} {
          continue
        }
        set here $place($cell)
        move $cell $inst
        set next [evaluate]
        if {$next < $cost - 0.05} {
          set cost $next
          set improved 1
        } else {
          move $cell $here
        }
      }
    }
    evaluate
    puts [format "ECO refine: round %d, worst setup %.1f ps, slowest edge %.1f ps (%s, %s)" $round $refine_worst $refine_slowest $::refine_worst_net $::refine_slowest_pin]
    if {!$improved} break
  }
  set handle [open $::env(ECO_PLACEMENT_OUT) w]
  puts $handle "# Generated by flow/scripts/slice_number_eco.tcl: the change's cells on spares, refined on the timer's placement estimate"
  foreach cell $cells { puts $handle "$cell [$place($cell) getName]" }
  close $handle
  exit 0
}

# connections
set full {}
set taps {}
proc new_net {name} {
  set net [[ord::get_db_block] findNet "slice_$name"]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "slice_$name"]
    lappend ::full $net
  }
  return $net
}

foreach name [array names sink_pin] {
  set cut [$sink_pin($name) getNet]
  $sink_pin($name) disconnect
  lappend full $cut
  assert_low $cut "cut"
}

# Spares and their ties are kept from repair by dont_touch, which the used
# spares give up. The ties keep it for the spares that stay.
set ties {}
foreach cell $cells {
  set inst $place($cell)
  $inst setDoNotTouch 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net isDoNotTouch] && [string match "spare_*" [$net getName]]} {
      $net setDoNotTouch 0
      lappend ties $net
    }
  }
}
set ties [lsort -unique $ties]

foreach cell $cells {
  set inst $place($cell)
  foreach {pin name} $pins($cell) {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { fail "[$inst getName] has no pin $pin" }
    set old [$iterm getNet]
    if {[$iterm isOutputSignal]} {
      if {$kind($cell) eq "flop"} {
        # The QN net is the scan link, which gains the count's loads. It
        # is wired anew where it lies on the change's layers, since its
        # wires cross the group's own cells, and else joined at its nearest
        # pin.
        set signal($name) $old
        if {[held_layer $old] ne ""} {
          lappend taps $old
        } else {
          lappend full $old
        }
      } else {
        if {$old ne "NULL"} { fail "[$inst getName]/$pin is already connected" }
        if {[info exists sink_pin($name)]} {
          set net [new_net "field[string range $name 4 end]"]
          $sink_pin($name) connect $net
        } else {
          set net [new_net $name]
        }
        $iterm connect $net
        set signal($name) $net
      }
      continue
    }
    if {$old ne "NULL"} {
      if {![string match "spare_*" [$old getName]]} { fail "[$inst getName]/$pin is on [$old getName], not a tie" }
      $iterm disconnect
      lappend full $old
      assert_low $old "tie"
    }
  }
}
foreach cell $cells {
  set inst $place($cell)
  foreach {pin name} $pins($cell) {
    set iterm [$inst findITerm $pin]
    if {[$iterm isOutputSignal]} continue
    if {![info exists signal($name)]} { fail "$cell/$pin: nothing drives $name" }
    set net $signal($name)
    $iterm connect $net
    lappend new_loads($net) $iterm
    if {[string match {[A-Z]*} $name] && ![string match CUT* $name]} { lappend taps $net }
  }
  puts [format "ECO cell: %-12s %-5s on %-20s %-22s at %.3f %.3f" $cell $kind($cell) [$inst getName] \
    [[$inst getMaster] getName] [expr {[lindex [$inst getLocation] 0] / 1000.0}] [expr {[lindex [$inst getLocation] 1] / 1000.0}]]
}

foreach net $ties {
  $net setDoNotTouch 1
}

# Nets that are wired anew lose their wires. Nets that only gain loads keep
# them: the router joins the new loads to the nearest existing pin.
set full [lsort -unique $full]
set taps [lsort -unique $taps]
set report [open $::env(ECO_NETS) w]

# the router's window: every pin of the changed nets and 20 um around
set xs {}
set ys {}
foreach net [concat $full $taps] {
  foreach iterm [$net getITerms] {
    lassign [iterm_xy $iterm] x y
    lappend xs $x
    lappend ys $y
  }
}
set margin 20000
puts $report "window [expr {[tcl::mathfunc::min {*}$xs] - $margin}] [expr {[tcl::mathfunc::min {*}$ys] - $margin}] [expr {[tcl::mathfunc::max {*}$xs] + $margin}] [expr {[tcl::mathfunc::max {*}$ys] + $margin}]"

foreach net $full {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  puts $report "full [$net getName]"
}
foreach net $taps {
  set new {}
  set old {}
  foreach iterm [$net getITerms] {
    if {[lsearch -exact $new_loads($net) $iterm] >= 0} {
      lappend new $iterm
    } else {
      lappend old $iterm
    }
  }
  set sx 0
  set sy 0
  foreach iterm $new { lassign [iterm_xy $iterm] x y; incr sx $x; incr sy $y }
  set middle [list [expr {$sx / [llength $new]}] [expr {$sy / [llength $new]}]]
  set nearest ""
  foreach iterm $old {
    if {$nearest eq "" || [distance [iterm_xy $iterm] $middle] < [distance [iterm_xy $nearest] $middle]} { set nearest $iterm }
  }
  set line "tap [$net getName] [[$nearest getInst] getName]/[[$nearest getMTerm] getName]"
  foreach iterm $new { append line " [[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }
  puts $report $line
}
close $report
puts "ECO nets: [llength $full] wired anew, [llength $taps] joined at their nearest pin"

write_def $::env(DEF_OUT)
