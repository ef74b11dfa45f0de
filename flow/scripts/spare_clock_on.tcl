# Spare flops onto the nearest leaf net of the clk tree

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Whether a net reaches the clk port through buffers and inverters alone,
# and so carries the ungated clock
proc ungated {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq "clk"} { return 1 }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![regexp {^(BUF|INV)} [[[$driver getInst] getMaster] getName]]} { return 0 }
    set net [[[$driver getInst] findITerm A] getNet]
    if {$net eq "NULL"} { return 0 }
  }
  return 0
}

# leaf nets: nets of the ungated clk tree that clock registers
set leaves {}
foreach net [$block getNets] {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match clkbuf* [[$driver getInst] getName]]} continue
  set registers 0
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "CLK" && [[[$iterm getInst] getMaster] isSequential]} { incr registers }
  }
  if {!$registers} continue
  if {![ungated $net]} continue
  lassign [[$driver getInst] getLocation] x y
  lappend leaves [list $net $x $y]
}
if {![llength $leaves]} { utl::error FLW 960 "spare_clock_on: no leaf net of the ungated clk found" }

foreach name $::spare_flops {
  set inst [$block findInst $name]
  lassign [$inst getLocation] fx fy
  set best {}
  foreach leaf $leaves {
    lassign $leaf net x y
    set distance [expr {abs($x - $fx) + abs($y - $fy)}]
    if {![llength $best] || $distance < [lindex $best 1]} { set best [list $net $distance] }
  }
  lassign $best net distance
  [$inst findITerm CLK] connect $net
  puts [format "spare_clock_on: %s on %s, %.1f um from its driver" $name [$net getName] [expr {double($distance) / $dbu}]]
}
