# SRAM clocks onto the register tree, then timing repair

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Trunk nets of the ungated clk tree, which drive the tree's own buffers,
# found from the port through its buffers and inverters, each with the
# place of its driver. Clock gates and registers end the walk.
set trunks {}
set nets [list [[$block findBTerm clk] getNet]]
while {[llength $nets]} {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  set branches 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock]} continue
    if {![$master isSequential] && [regexp {^(BUF|INV|HB)} [$master getName]]} {
      foreach output [[$iterm getInst] getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
          incr branches
        }
      }
    }
  }
  set driver [$net getFirstOutput]
  if {$branches && $driver ne "NULL"} {
    lassign [[$driver getInst] getLocation] x y
    lappend trunks [list $net $x $y]
  }
}
if {![llength $trunks]} {
  utl::error FLW 931 "top_cts_post: no trunk nets found on the clk tree"
}

proc nearest {nets px py dbu} {
  set best {}
  foreach candidate $nets {
    lassign $candidate net x y
    set distance [expr {double(abs($x - $px) + abs($y - $py)) / $dbu}]
    if {![llength $best] || $distance < [lindex $best 1]} { set best [list $net $distance] }
  }
  return $best
}

# Each SRAM takes the trunk net whose driver is nearest its clock pin, one
# level above the leaves. That clocks it a little before the registers
# around it, so that less of its 50 ps of input hold is left to buffers,
# at the cost of setup slack on its write paths. Where the trunk is far, a
# buffer beside the pin drives the SRAM alone.
set far 20.0
set buffer_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
foreach sram_clock $::sram_clocks {
  lassign $sram_clock name pin_name
  set inst [$block findInst $name]

  # A gate from synthesis has the smallest size, too weak for the
  # SRAM's 25 fF clock pin.
  if {$pin_name eq "CLK" && [info exists ::env(SRAM_GATE_MASTER)]} {
    $inst swapMaster [[ord::get_db] findMaster $::env(SRAM_GATE_MASTER)]
  }
  set pin [$inst findITerm $pin_name]
  set box [$pin getBBox]
  set px [expr {([$box xMin] + [$box xMax]) / 2}]
  set py [expr {([$box yMin] + [$box yMax]) / 2}]
  lassign [nearest $trunks $px $py $dbu] net distance
  if {$distance > $far} {
    set buffer [odb::dbInst_create $block $buffer_master "${name}_clock_buffer"]
    set branch [odb::dbNet_create $block "${name}_clock"]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $branch
    $buffer setLocation $px $py
    $buffer setPlacementStatus PLACED
    $pin connect $branch
    $branch setSigType CLOCK
  } else {
    $pin connect $net
  }
  puts [format "top_cts_post: %s/%s on %s, %.1f um from its driver%s" $name $pin_name [$net getName] $distance \
    [expr {$distance > $far ? ", through a buffer" : ""}]]
}
global_connect
detailed_placement

source [file join [file dirname [info script]] scan_reorder.tcl]
source [file join [file dirname [info script]] cts_repair.tcl]
