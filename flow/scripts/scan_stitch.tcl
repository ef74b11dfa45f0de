# Scan chains by location

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# The flow skips its own first placement when every pin is placed, so the
# chains are ordered on a placement of this step's own.
set unplaced 0
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} { incr unplaced }
}
if {$unplaced} {
  global_placement -density [place_density_with_lb_addon] \
    -pad_left $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT) \
    -pad_right $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT)
}

proc port_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} { utl::error FLW 903 "scan_stitch: no port $name" }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "${name}_net"]
    $bterm connect $net
  }
  return $net
}

# One strip runs in bands of two rows, up its west half and down its east
# half, so that the chain starts and ends at the south edge, near the scan
# pins.
proc strip_order {flops} {
  set xs [lsort -real [lmap flop $flops { lindex $flop 1 }]]
  set middle [lindex $xs [expr {[llength $xs] / 2}]]
  set band [expr {2 * 0.27}]
  set up {}
  set down {}
  foreach flop $flops {
    lassign $flop inst x y
    set row [expr {int($y / $band)}]
    if {$x < $middle} {
      lappend up [list $inst [expr {$row % 2 ? -$x : $x}] $row]
    } else {
      lappend down [list $inst [expr {$row % 2 ? $x : -$x}] $row]
    }
  }
  set up [lsort -integer -index 2 [lsort -real -index 1 $up]]
  set down [lsort -integer -decreasing -index 2 [lsort -real -index 1 $down]]
  return [lmap flop [concat $up $down] { lindex $flop 0 }]
}

set not_last [expr {[info exists ::env(SCAN_NOT_LAST)] ? $::env(SCAN_NOT_LAST) : {}}]
set report {}

# SCAN_CHAINS holds clock, first chain and chain count, in threes. Each
# clock's flops are cut into that many vertical strips, one chain a strip.
foreach {clock first count} $::env(SCAN_CHAINS) {
  set flops {}
  foreach cell [all_registers -clock $clock -cells] {
    set inst [$block findInst [get_full_name $cell]]
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    lassign [$inst getLocation] x y
    lappend flops [list $inst [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  }
  set flops [lsort -real -index 1 $flops]
  set total [llength $flops]

  for {set chain 0} {$chain < $count} {incr chain} {
    set from [expr {$chain * $total / $count}]
    set to [expr {($chain + 1) * $total / $count - 1}]
    set order [strip_order [lrange $flops $from $to]]

    # no synchronizer first stage at the end
    set last [lindex $order end]
    foreach pattern $not_last {
      if {[string match $pattern [$last getName]]} {
        set order [linsert [lrange $order 0 end-1] end-1 $last]
        break
      }
    }

    # SDFH has only QN, so the chain inverts at every stage.
    set port [expr {$first + $chain}]
    set previous [port_net $block "scan_in\[$port\]"]
    foreach inst $order {
      [$inst findITerm SI] connect $previous
      set output [$inst findITerm QN]
      set previous [$output getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "[$inst getName]_scan"]
        $output connect $previous
      }
    }

    # The RTL ties scan_out low: the port leaves its tie cell for the chain.
    set bterm [$block findBTerm "scan_out\[$port\]"]
    set old [$bterm getNet]
    $bterm disconnect
    $bterm connect $previous
    if {$old ne "NULL" && [llength [$old getBTerms]] == 0 && [llength [$old getITerms]] <= 1} {
      foreach iterm [$old getITerms] {
        set driver [$iterm getInst]
        if {[string match TIE* [[$driver getMaster] getName]]} { odb::dbInst_destroy $driver }
      }
      if {[llength [$old getITerms]] == 0} { odb::dbNet_destroy $old }
    }
    lappend report "chain $port ($clock): [llength $order] flops, last [[lindex $order end] getName]"
  }
}
puts "scan_stitch:\n[join $report \n]"
