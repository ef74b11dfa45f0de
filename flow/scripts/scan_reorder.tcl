# Scan chains reordered by clock leaf after the tree

# The chains were stitched by location before the tree existed. Links
# between flops on different leaf nets of the tree need hold buffers at
# the fast corner wherever the two leaves are skewed, and links within one
# leaf net never do. Each chain keeps its flops, its first and its last
# flop, and visits the flops of one leaf net in a row.

set block [ord::get_db_block]

# Buffers, delay cells and inverters, through which repair may have taken
# a scan input from its predecessor's output.
proc scan_repeater {inst} {
  return [regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]
}

# What drives a net, seen through repeaters: {pin ITERM}, {port NET} or
# {}. An odd count of inverters on the way is an error.
proc scan_driver_root {net} {
  set inverters 0
  set root {}
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      set root [expr {[llength [$net getBTerms]] ? [list port $net] : {}}]
      break
    }
    set inst [$driver getInst]
    if {![scan_repeater $inst]} {
      set root [list pin $driver]
      break
    }
    if {[string match INV* [[$inst getMaster] getName]]} { incr inverters }
    set net [[$inst findITerm A] getNet]
    if {$net eq "NULL"} { return {} }
  }
  if {$inverters % 2} {
    utl::error FLW 943 "scan_reorder: odd inverter count ahead of [$net getName]"
  }
  return $root
}

# chain length from place to place
proc scan_length {order} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set length 0
  lassign [[lindex $order 0] getLocation] last_x last_y
  foreach inst [lrange $order 1 end] {
    lassign [$inst getLocation] x y
    set length [expr {$length + abs($x - $last_x) + abs($y - $last_y)}]
    set last_x $x
    set last_y $y
  }
  return [expr {double($length) / $dbu}]
}

# predecessor of every scan flop: another flop's QN, or a port net
array unset successor
array unset head
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm SI] getNet]
  if {$net eq "NULL"} continue
  lassign [scan_driver_root $net] kind root
  if {$kind eq "port"} {
    foreach bterm [$root getBTerms] { set head([$bterm getName]) $inst }
  } elseif {$kind eq "pin" && [[$root getMTerm] getName] eq "QN"} {
    set successor([[$root getInst] getName]) $inst
  }
}

set relinked 0
set old_nets {}
set report {}

foreach {clock first count} $::env(SCAN_CHAINS) {
  for {set port $first} {$port < $first + $count} {incr port} {
    set name "scan_in\[$port\]"
    if {![info exists head($name)]} {
      utl::error FLW 940 "scan_reorder: no flop behind $name"
    }

    # the chain as stitched
    set order [list $head($name)]
    while {[info exists successor([[lindex $order end] getName])]} {
      lappend order $successor([[lindex $order end] getName])
      if {[llength $order] > 100000} { utl::error FLW 941 "scan_reorder: chain $port does not end" }
    }
    set length [llength $order]

    # The walk goes from the first flop to the leaf net whose flops' centre
    # is nearest, through its flops nearest first, and on from the last.
    array unset members
    foreach inst [lrange $order 1 end-1] {
      set leaf [[[$inst findITerm CLK] getNet] getName]
      lassign [$inst getLocation] x y
      lappend members($leaf) [list $inst $x $y]
    }
    set leaves [array names members]
    array unset centre
    foreach leaf $leaves {
      set sum_x 0
      set sum_y 0
      foreach member $members($leaf) {
        set sum_x [expr {$sum_x + [lindex $member 1]}]
        set sum_y [expr {$sum_y + [lindex $member 2]}]
      }
      set size [llength $members($leaf)]
      set centre($leaf) [list [expr {$sum_x / $size}] [expr {$sum_y / $size}]]
    }
    lassign [[lindex $order 0] getLocation] here_x here_y
    set middle {}
    set left $leaves
    while {[llength $left]} {
      set best -1
      set best_distance 0
      set index 0
      foreach leaf $left {
        lassign $centre($leaf) x y
        set distance [expr {abs($x - $here_x) + abs($y - $here_y)}]
        if {$best < 0 || $distance < $best_distance} {
          set best $index
          set best_distance $distance
        }
        incr index
      }
      set leaf [lindex $left $best]
      set left [lreplace $left $best $best]
      set flops $members($leaf)
      while {[llength $flops]} {
        set best -1
        set index 0
        foreach member $flops {
          lassign $member inst x y
          set distance [expr {abs($x - $here_x) + abs($y - $here_y)}]
          if {$best < 0 || $distance < $best_distance} {
            set best $index
            set best_distance $distance
          }
          incr index
        }
        lassign [lindex $flops $best] inst here_x here_y
        lappend middle $inst
        set flops [lreplace $flops $best $best]
      }
    }
    set new_order [concat [list [lindex $order 0]] $middle [list [lindex $order end]]]
    if {[llength $new_order] != $length} {
      utl::error FLW 942 "scan_reorder: chain $port lost flops ([llength $new_order] of $length)"
    }

    # SDFH has only QN, so a scan input whose predecessor changes joins the
    # new one's QN net. The others keep their connection.
    for {set i 1} {$i < $length} {incr i} {
      set inst [lindex $new_order $i]
      set predecessor [lindex $new_order [expr {$i - 1}]]
      if {[lindex $order [expr {[lsearch -exact $order $inst] - 1}]] eq $predecessor} continue
      set previous [[$predecessor findITerm QN] getNet]
      set si [$inst findITerm SI]
      if {[$si getNet] ne $previous} {
        lappend old_nets [[$si getNet] getName]
        $si disconnect
        $si connect $previous
        incr relinked
      }
    }
    lappend report [format "chain %d (%s): %d flops on %d leaf nets, links %.0f um, before %.0f um" \
      $port $clock $length [llength $leaves] [scan_length $new_order] [scan_length $order]]
  }
}

# Repeaters that only fed a scan input are left without loads.
set removed 0
while {[llength $old_nets]} {
  set net [$block findNet [lindex $old_nets 0]]
  set old_nets [lrange $old_nets 1 end]
  if {$net eq "NULL"} continue
  if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]]} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![scan_repeater [$driver getInst]]} continue
  set buffer [$driver getInst]
  set input [[$buffer findITerm A] getNet]
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $net
  incr removed
  if {$input ne "NULL"} { lappend old_nets [$input getName] }
}
puts "scan_reorder: $relinked scan inputs relinked, $removed unloaded buffers removed\n[join $report \n]"
