# SRAM clock arrivals and input hold at one corner of a routed top

foreach lib $::env(LIB_FILES) { read_liberty $lib }
read_db $::env(ODB)
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

set corner $::env(CORNER)
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] || ![string match fakeram* [$master getName]]} continue
  set name [$inst getName]
  set clock_pin [get_pins -of_objects [get_cells $name] -filter "name == clk"]
  set arrival [get_property $clock_pin arrival_max_rise]
  if {$corner eq "FF"} { set arrival [get_property $clock_pin arrival_min_rise] }

  # worst hold slack and the hold buffers on the SRAM's input pins
  set worst ""
  set buffers 0
  foreach pin [get_pins -of_objects [get_cells $name] -filter "direction == input"] {
    if {[get_property $pin name] eq "clk"} continue
    set slack [get_property $pin slack_min]
    if {$slack ne "" && $slack < 1e6 && ($worst eq "" || $slack < $worst)} { set worst $slack }
    set net [[sta::sta_to_db_pin $pin] getNet]
    set driver [$net getFirstOutput]
    while {$driver ne "NULL" && [string match hold* [[$driver getInst] getName]]} {
      incr buffers
      set input [[$driver getInst] findITerm A]
      set driver [expr {[$input getNet] eq "NULL" ? "NULL" : [[$input getNet] getFirstOutput]}]
    }
  }
  puts [format "SRAM %s %s: clock arrival %.1f ps, input hold slack %.1f ps, %d hold buffers on its inputs" \
    $corner $name $arrival $worst $buffers]
}
