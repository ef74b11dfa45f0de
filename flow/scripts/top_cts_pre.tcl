# Clock tree preparation at the top

source [file join [file dirname [info script]] clock_wires.tcl]

# The tree builder would put the SRAMs on the tiles' macro tree, which
# clocks them well before the registers that read and write them. Their
# clock pins are taken off here and joined to the register tree after it
# is built.
set ::sram_clocks {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] || ![string match fakeram* [$master getName]]} continue
  set pin [$inst findITerm clk]
  if {[$pin getNet] eq "NULL"} {
    utl::error FLW 930 "top_cts_pre: [$inst getName]/clk is on no net"
  }
  lappend ::sram_clocks [$inst getName]
  $pin disconnect
}
puts "top_cts_pre: [llength $::sram_clocks] SRAM clock pins taken off the tree"
