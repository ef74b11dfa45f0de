# Spare flops off the clock while the tree is built

# Flops on the spare grid lie apart from the logic, and as sinks they drew
# branches of their own (59 more tree buffers in the lane). They join the
# nearest leaf net once the tree is built.
set ::spare_flops {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match spare* [$inst getName]] || ![string match SDFH* [[$inst getMaster] getName]]} continue
  [$inst findITerm CLK] disconnect
  lappend ::spare_flops [$inst getName]
}
puts "spare_clock_off: [llength $::spare_flops] spare flops taken off the clock"
