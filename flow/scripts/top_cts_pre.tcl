# Clock tree preparation at the top

source [file join [file dirname [info script]] clock_wires.tcl]

# The tree builder would put the SRAMs on the tiles' macro tree, which
# clocks them well before the registers that read and write them. Their
# clock pins are taken off here and joined to the register tree after it
# is built. Where a clock gate drives an SRAM alone, the gate's clock pin
# is taken off instead, and the gate stays with its SRAM.
set ::sram_clocks {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] || ![string match fakeram* [$master getName]]} continue
  set pin [$inst findITerm clk]
  set net [$pin getNet]
  if {$net eq "NULL"} {
    utl::error FLW 930 "top_cts_pre: [$inst getName]/clk is on no net"
  }
  set driver [$net getFirstOutput]
  if {$driver ne "NULL" && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
    if {[llength [$net getITerms]] != 2} {
      utl::error FLW 932 "top_cts_pre: the clock gate of [$inst getName] drives other pins too"
    }
    set pin [[$driver getInst] findITerm CLK]
  }
  lappend ::sram_clocks [list [[$pin getInst] getName] [[$pin getMTerm] getName]]
  $pin disconnect
}
puts "top_cts_pre: [llength $::sram_clocks] SRAM clock pins taken off the tree"

# Timing repair after the tree may rebuild the logic behind a port and take
# its buffer with it, which leaves the port on bare logic (out_ready once
# did). The buffer next to each signal port is kept as placed.
set kept 0
foreach bterm [[ord::get_db_block] getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
  set iterms [$net getITerms]
  if {[llength $iterms] != 1} continue
  set inst [[lindex $iterms 0] getInst]
  if {![regexp {^BUF} [[$inst getMaster] getName]]} continue
  $inst setDoNotTouch 1
  incr kept
}
puts "top_cts_pre: $kept port buffers kept"
