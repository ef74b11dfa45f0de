# Clock tree preparation at revision B's top

source [file join [file dirname [info script]] top_cts_pre.tcl]

set block [ord::get_db_block]

proc sta_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}

# registers behind each clock gate still on the tree
set gates {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  if {[[$inst findITerm CLK] getNet] eq "NULL"} continue
  set gated [[$inst findITerm GCLK] getNet]
  if {$gated eq "NULL"} continue
  set registers {}
  foreach iterm [$gated getITerms] {
    if {[[[$iterm getInst] getMaster] isSequential] && [[$iterm getMTerm] getName] eq "CLK"} {
      lappend registers [[$iterm getInst] getName]
    }
  }
  set gate_of([$gated getName]) [$inst getName]
  lappend gates [$inst getName]
  set registers_of([$inst getName]) $registers
  set clock_of([$inst getName]) [lmap clock [get_property [get_pins [sta_name [$inst getName]]/CLK] clocks] {get_name $clock}]
}

# Registers behind two different gates that pass data to each other need
# the gates clocked alike. Each gate's launching registers are found from
# the data inputs of its own, through logic only.
foreach gate $gates {
  set group($gate) $gate
}
foreach gate $gates {
  set data_pins {}
  foreach name $registers_of($gate) {
    lappend data_pins {*}[get_pins -quiet [sta_name $name]/D]
  }
  if {![llength $data_pins]} continue
  foreach start [get_fanin -to $data_pins -startpoints_only -flat] {
    set pin [sta::sta_to_db_pin $start]
    if {$pin eq "NULL" || [[$pin getMTerm] getName] ne "CLK"} continue
    set net [$pin getNet]
    if {$net eq "NULL" || ![info exists gate_of([$net getName])]} continue
    set other $gate_of([$net getName])
    if {$group($other) eq $group($gate) || $clock_of($other) ne $clock_of($gate)} continue
    set old $group($other)
    foreach member [array names group] {
      if {$group($member) eq $old} { set group($member) $group($gate) }
    }
  }
}

# Each such group has its gates placed side by side at the centre of its
# registers, so that the tree takes them as one sink.
set ::exchange_groups {}
foreach gate $gates {
  lappend members_of($group($gate)) $gate
}
foreach {leader members} [array get members_of] {
  if {[llength $members] < 2} continue
  set sum_x 0
  set sum_y 0
  set count 0
  foreach gate $members {
    foreach name $registers_of($gate) {
      lassign [[$block findInst $name] getLocation] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      incr count
    }
  }
  set x [expr {$sum_x / $count}]
  set y [expr {$sum_y / $count}]
  foreach gate $members {
    set inst [$block findInst $gate]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    set x [expr {$x + [[$inst getMaster] getWidth]}]
  }
  lappend ::exchange_groups $members
  puts "top_revb_cts_pre: [join $members {, }] exchange data, placed side by side ($count registers)"
}
detailed_placement

# The merger's registers and clock gates take the clock from one buffer at
# their centre, below which the tree builds one branch for them all. Split
# between two halves of the tree, the merger's control registers were
# clocked 34 to 38 ps (SS, derating and common path counted) after the
# output word they feed, and that path set the top's setup slack.
set clock_net [[$block findBTerm clk] getNet]
set merger_pins {}
set sum_x 0
set sum_y 0
foreach inst [$block getInsts] {
  if {![string match u_merger.* [$inst getName]]} continue
  set pin [$inst findITerm CLK]
  if {$pin eq "NULL" || [$pin getNet] ne $clock_net} continue
  lappend merger_pins $pin
  lassign [$inst getLocation] x y
  set sum_x [expr {$sum_x + $x}]
  set sum_y [expr {$sum_y + $y}]
}
if {![llength $merger_pins]} {
  utl::error FLW 974 "top_revb_cts_pre: no clock pin of the merger on [$clock_net getName]"
}
set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12_ASAP7_75t_L] merger_clock_buffer]
set branch [odb::dbNet_create $block merger_clock]
$branch setSigType CLOCK
[$buffer findITerm A] connect $clock_net
[$buffer findITerm Y] connect $branch
foreach pin $merger_pins {
  $pin disconnect
  $pin connect $branch
}
$buffer setLocation [expr {$sum_x / [llength $merger_pins]}] [expr {$sum_y / [llength $merger_pins]}]
$buffer setPlacementStatus PLACED
puts "top_revb_cts_pre: [llength $merger_pins] clock pins of the merger on merger_clock"
detailed_placement

source [file join [file dirname [info script]] spare_clock_off.tcl]
