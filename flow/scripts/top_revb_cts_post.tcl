# Revision B's top after the clock tree

set block [ord::get_db_block]

# Registers below a clock net, through the tree's buffers and inverters
proc clock_sinks {net} {
  set sinks {}
  set nets [list $net]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[is_register $inst]} {
        lappend sinks [register_pin $inst]
      } elseif {![$master isBlock] && [regexp {^(BUF|INV)} [$master getName]]} {
        set output [$inst findITerm Y]
        if {[$output getNet] ne "NULL"} { lappend nets [$output getNet] }
      }
    }
  }
  return $sinks
}

# Clock nets above a register up to the port, lowest first. Nets behind a
# clock gate are left out, since a tap there would be gated.
proc ungated_ancestors {pin} {
  set nets {}
  set net [[sta::sta_to_db_pin $pin] getNet]
  while {$net ne "NULL"} {
    lappend nets $net
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set master [[$driver getInst] getMaster]
    if {[string match ICG* [$master getName]]} {
      set nets {}
      set net [[$driver getInst] findITerm CLK]
    } elseif {[regexp {^(BUF|INV)} [$master getName]]} {
      set net [[$driver getInst] findITerm A]
    } else {
      break
    }
    set net [$net getNet]
  }
  return $nets
}

# With both corners loaded, the earliest arrival is the fast corner's and
# the latest the slow corner's.
proc arrival {pins kind} {
  set values {}
  foreach pin $pins {
    set value [get_property $pin arrival_${kind}_rise]
    if {$value ne "" && $value < 1e6} { lappend values $value }
  }
  return $values
}

proc register_pin {inst} {
  return [get_pins [sta_name [$inst getName]]/CLK]
}

proc is_register {inst} {
  return [regexp {^(SDF|DFF)} [[$inst getMaster] getName]]
}

# register clock pins, and the tiles' clock pins
proc clock_pin {inst} {
  set master [$inst getMaster]
  if {[$master isBlock] && [$master getName] eq "rawenc_lane"} {
    return [get_pins [sta_name [$inst getName]]/clk]
  }
  if {[is_register $inst]} { return [register_pin $inst] }
  return {}
}

proc mean {values} {
  if {![llength $values]} { return 0 }
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

estimate_parasitics -placement

proc group_means {groups} {
  return [lmap {name pins} $groups {format %.1f [mean [arrival $pins min]]}]
}

# worst hold slack at FF between a group's own registers
proc worst_hold {clock_pins data_pins} {
  estimate_parasitics -placement
  set paths [find_timing_paths -from $clock_pins -to $data_pins -path_delay min -group_path_count 1]
  if {![llength $paths]} { return 1e9 }
  return [get_property [lindex $paths 0] slack]
}

# every choice of one size for each buffer
proc size_choices {buffers sizes} {
  set choices {{}}
  foreach buffer $buffers {
    set longer {}
    foreach choice $choices {
      foreach size $sizes { lappend longer [concat $choice [list $size]] }
    }
    set choices $longer
  }
  return $choices
}

# Gates whose registers exchange data go on one net of the tree, so that
# only the gates and their own branches are apart. The branches below them
# still differ by a few ps, which the hold check of a copy between them
# cannot spare (a 3 ps skew cost 63 hold buffers on the configuration copy
# in a trial). The net, and the size of the first buffer below each gate,
# are therefore chosen for hold slack at FF between the group's registers:
# the closest means among the choices that leave 10 ps, the repair's margin
# and some room for routing, or else the best slack.
set buffer_sizes {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set hold_wanted 10.0
foreach exchange_gates $::exchange_groups {
  set groups {}
  set nets {}
  set roots {}
  set data_pins {}
  set clock_pins {}
  foreach gate $exchange_gates {
    set inst [$block findInst $gate]
    set gated [[$inst findITerm GCLK] getNet]
    set sinks [clock_sinks $gated]
    lappend groups $gate $sinks
    lappend clock_pins {*}$sinks
    foreach sink $sinks {
      lappend data_pins {*}[get_pins -quiet [sta_name [[[sta::sta_to_db_pin $sink] getInst] getName]]/D]
    }
    lappend nets [[$inst findITerm CLK] getNet]
    foreach iterm [$gated getITerms] {
      set load [$iterm getInst]
      if {[$iterm isInputSignal] && [lsearch -exact $buffer_sizes [[$load getMaster] getName]] >= 0} { lappend roots $load }
    }
  }
  puts [format "top_revb_cts_post: %s as built: hold %.1f ps at FF, mean clock %s ps" \
    [join $exchange_gates {, }] [worst_hold $clock_pins $data_pins] [join [group_means $groups] " and "]]

  set best {}
  foreach net [lsort -unique $nets] {
    foreach gate $exchange_gates {
      set pin [[$block findInst $gate] findITerm CLK]
      $pin disconnect
      $pin connect $net
    }
    foreach choice [size_choices $roots $buffer_sizes] {
      foreach root $roots size $choice {
        $root swapMaster [[ord::get_db] findMaster $size]
      }
      set worst [worst_hold $clock_pins $data_pins]
      set means [group_means $groups]
      set spread [expr {[tcl::mathfunc::max {*}$means] - [tcl::mathfunc::min {*}$means]}]
      set trial [list $net $choice $worst $spread]
      if {![llength $best]} {
        set best $trial
      } elseif {$worst >= $hold_wanted} {
        if {[lindex $best 2] < $hold_wanted || $spread < [lindex $best 3]} { set best $trial }
      } elseif {$worst > [lindex $best 2]} {
        set best $trial
      }
    }
  }
  lassign $best net choice
  foreach gate $exchange_gates {
    set pin [[$block findInst $gate] findITerm CLK]
    $pin disconnect
    $pin connect $net
  }
  foreach root $roots size $choice {
    $root swapMaster [[ord::get_db] findMaster $size]
  }
  puts [format "top_revb_cts_post: on %s with %s: hold %.1f ps at FF, mean clock %s ps" [$net getName] \
    [join [lmap root $roots size $choice {string cat [$root getName] " " $size}] ", "] [worst_hold $clock_pins $data_pins] [join [group_means $groups] " and "]]
}

# A branch from a tap net to a gate's clock pin: a buffer of MASTER beside
# the tap's driver and one every SPACING um on the way, across first and
# then up or down, on the tap net's wiring rule. Returns the buffers.
proc tap_branch {net pin name spacing master} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  lassign [[[$net getFirstOutput] getInst] getLocation] x0 y0
  lassign [[$pin getInst] getLocation] x1 y1
  set across [expr {abs($x1 - $x0)}]
  set length [expr {$across + abs($y1 - $y0)}]
  set buffers {}
  set input $net
  set count [expr {max(1, int(ceil(double($length) / ($spacing * $dbu))))}]
  for {set k 0} {$k < $count} {incr k} {
    set along [expr {$length * $k / $count}]
    if {$along <= $across} {
      set x [expr {$x0 + ($x1 > $x0 ? $along : -$along)}]
      set y $y0
    } else {
      set x $x1
      set y [expr {$y0 + ($y1 > $y0 ? 1 : -1) * ($along - $across)}]
    }
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] "${name}_tap_$k"]
    set output [odb::dbNet_create $block "${name}_tap_net_$k"]
    $output setSigType CLOCK
    if {[$net getNonDefaultRule] ne "NULL"} { $output setNonDefaultRule [$net getNonDefaultRule] }
    [$buffer findITerm A] connect $input
    [$buffer findITerm Y] connect $output
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    lappend buffers $buffer
    set input $output
  }
  if {[$pin getNet] ne "NULL"} { $pin disconnect }
  $pin connect $input
  return $buffers
}

proc remove_branch {buffers} {
  foreach buffer $buffers {
    set output [[$buffer findITerm Y] getNet]
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $output
  }
}

# Latest arrival at every clock pin before the SRAM gates load the tree
array unset latest_before
foreach inst [$block getInsts] {
  set pin [clock_pin $inst]
  if {![llength $pin]} continue
  set latest_before([$inst getName]) [get_property $pin arrival_max_rise]
}

# Each SRAM's gate is tapped from the tree so that the macro's clock leads
# its input registers by the macro's 50 ps input hold and the 8 ps hold
# uncertainty at FF. Of the nets above those registers, the latest one
# that gives that lead, as measured with the gate and its branch in
# place, is taken: an earlier tap only takes setup time from the write
# paths. The lead is measured here on placement estimates. Routed and
# extracted, it came out up to 4.4 ps shorter on most SRAMs in a trial and
# 14 ps shorter on one, so 6 ps more is asked for.
#
# Such a tap lies four or more levels above the leaves, and its driver can
# be 100 um or more from the SRAM. A long wire on a net that high would
# delay every register below it (up to 80 ps at SS in a trial), and so
# would a large gate's own clock pin on a lightly loaded net (17 ps for an
# ICGx8DC), so every gate is driven through buffers that start beside the
# tap's driver. The gate itself stands at the macro's clock pin: the
# synthesized gate was placed by its enable logic, on a staging SRAM 67 um
# from the pin.
set lead_needed 64.0

# A slow branch can trim a lead that is too long, but its edge at the gate
# is kept within sign-off's 60 ps clock slew, here at SS.
set slew_limit 60.0
set branch_drives {
  150 BUFx16f_ASAP7_75t_L
  120 BUFx16f_ASAP7_75t_L
  90 BUFx16f_ASAP7_75t_L
  150 BUFx12_ASAP7_75t_L
  100 BUFx12_ASAP7_75t_L
  100 BUFx8_ASAP7_75t_L
  100 BUFx4_ASAP7_75t_L
  100 BUFx2_ASAP7_75t_L
  40 BUFx4_ASAP7_75t_L
  40 BUFx2_ASAP7_75t_L
}
foreach sram_clock $::sram_clocks {
  lassign $sram_clock name pin_name
  set inst [$block findInst $name]
  set pin [$inst findITerm $pin_name]
  if {$pin_name ne "CLK"} {
    utl::error FLW 970 "top_revb_cts_post: [$inst getName] has no clock gate"
  }
  $inst swapMaster [[ord::get_db] findMaster $::env(SRAM_GATE_MASTER)]
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} { set macro [$iterm getInst] }
  }
  set macro_clock [get_pins [sta_name [$macro getName]]/clk]
  set gate_clock [get_pins [sta_name $name]/CLK]
  set box [[$macro findITerm clk] getBBox]
  $inst setLocation [$box xMax] [$box yMin]
  $inst setPlacementStatus PLACED

  # the macro's input registers, and the ungated nets above them
  set inputs [get_pins -of_objects [get_cells [sta_name [$macro getName]]] -filter "direction == input"]
  set inputs [lsearch -all -inline -not -exact $inputs $macro_clock]
  set sources {}
  foreach start [get_fanin -to $inputs -startpoints_only -flat] {
    if {[get_property $start is_port]} continue
    if {![is_register [[sta::sta_to_db_pin $start] getInst]]} continue
    lappend sources $start
  }
  if {![llength $sources]} {
    utl::error FLW 971 "top_revb_cts_post: no input registers found for [$macro getName]"
  }
  set earliest [tcl::mathfunc::min {*}[arrival $sources min]]
  array unset candidate
  foreach source $sources {
    foreach net [ungated_ancestors $source] {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} continue
      set driver_pin [get_pins [sta_name [[$driver getInst] getName]]/[[$driver getMTerm] getName]]
      set candidate([$net getName]) [lindex [arrival $driver_pin min] 0]
    }
  }

  # Latest candidates first, each with the fastest branch first. One whose
  # own arrival is already too late for the lead is skipped without a
  # trial. The first net that gives the lead
  # is then tried with slower branches too, and the least lead that still
  # meets the rule is kept: a lead well beyond it makes the macro's read
  # data arrive early at the registers that take it, which costs them hold.
  set order [lsort -real -decreasing -stride 2 -index 1 [array get candidate]]
  set chosen {}
  set best {}
  set buffers {}
  foreach {net_name net_arrival} $order {
    if {$net_arrival > $earliest - $lead_needed} continue
    set net [$block findNet $net_name]
    foreach {spacing master} $branch_drives {
      remove_branch $buffers
      set buffers [tap_branch $net $pin $name $spacing $master]
      estimate_parasitics -placement
      set macro_arrival [lindex [arrival $macro_clock min] 0]
      set register_arrival [tcl::mathfunc::min {*}[arrival $sources min]]
      set lead [expr {$register_arrival - $macro_arrival}]
      set trial [list $net_name [llength $buffers] $master $spacing $macro_arrival $register_arrival $lead]
      if {[get_property $gate_clock slew_max] > $slew_limit} continue
      if {![llength $best] || $lead > [lindex $best end]} { set best $trial }
      if {$lead >= $lead_needed && (![llength $chosen] || $lead < [lindex $chosen end])} { set chosen $trial }
      if {$lead < $lead_needed && ![llength $chosen]} break
    }
    if {[llength $chosen]} break
  }
  if {![llength $best]} {
    utl::error FLW 973 "top_revb_cts_post: no tap of [$macro getName] keeps its gate's clock slew within $slew_limit ps"
  }
  if {![llength $chosen]} {
    utl::warn FLW 972 "top_revb_cts_post: no tap gives [$macro getName] a lead of $lead_needed ps, best [format %.1f [lindex $best end]] ps on [lindex $best 0]"
    set chosen $best
  }
  lassign $chosen net_name count master spacing
  remove_branch $buffers
  set buffers [tap_branch [$block findNet $net_name] $pin $name $spacing $master]
  estimate_parasitics -placement
  puts [format "top_revb_cts_post: %s on %s through %d %s: clock %.1f ps at FF, input registers from %.1f ps, lead %.1f ps" \
    [$macro getName] $net_name $count $master {*}[lrange $chosen 4 6]]
}

# What the SRAM gates' taps did to the rest of the tree at SS
array unset shifts
foreach name [array names latest_before] {
  set before $latest_before($name)
  set after [get_property [clock_pin [$block findInst $name]] arrival_max_rise]
  if {$before eq "" || $after eq "" || abs($before) > 1e6 || abs($after) > 1e6} continue
  set unit [lindex [split $name .] 0]
  regsub {\\?\[[0-9]+\\?\]} $unit {} unit
  if {[string match *u_lane $name]} { set unit tiles }
  lappend shifts($unit) [expr {$after - $before}]
}
foreach unit [lsort [array names shifts]] {
  puts [format "top_revb_cts_post: SRAM taps move %s clock pins by %+.1f ps on average at SS, %+.1f to %+.1f" $unit \
    [mean $shifts($unit)] [tcl::mathfunc::min {*}$shifts($unit)] [tcl::mathfunc::max {*}$shifts($unit)]]
}

global_connect
detailed_placement

source [file join [file dirname [info script]] revb_cts_post.tcl]
