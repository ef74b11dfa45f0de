# SRAM clock arrivals and input hold at one corner of a routed top

foreach lib $::env(LIB_FILES) { read_liberty $lib }
read_db $::env(ODB)
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

set corner $::env(CORNER)
# With MIN_LEAD (ps) set, every SRAM's clock must lead the registers that
# drive its inputs by that much.
set min_lead [expr {[info exists ::env(MIN_LEAD)] ? $::env(MIN_LEAD) : ""}]
set count 0
set short {}
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] || ![string match fakeram* [$master getName]]} continue
  set name [$inst getName]
  set clock_pin [get_pins -of_objects [get_cells $name] -filter "name == clk"]
  set arrival [get_property $clock_pin arrival_max_rise]
  if {$corner eq "FF"} { set arrival [get_property $clock_pin arrival_min_rise] }

  # worst hold slack and the hold buffers on the SRAM's input pins, and
  # the lead of the SRAM's clock over the registers that drive them: the
  # earliest clock arrival among those registers less the SRAM's own
  set worst ""
  set buffers 0
  set lead ""
  set launch ""
  foreach pin [get_pins -of_objects [get_cells $name] -filter "direction == input"] {
    if {[get_property $pin name] eq "clk"} continue
    foreach start [get_fanin -to $pin -startpoints_only -flat] {
      if {[get_property $start direction] ne "input" || ![get_property $start is_clock]} continue
      set start_arrival [get_property $start arrival_min_rise]
      if {$corner ne "FF"} { set start_arrival [get_property $start arrival_max_rise] }
      if {$start_arrival eq "" || $start_arrival > 1e6} continue
      if {$lead eq "" || $start_arrival - $arrival < $lead} {
        set lead [expr {$start_arrival - $arrival}]
        set launch [get_full_name $start]
      }
    }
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
  if {$worst eq ""} { puts "sram_clocks: FAIL: $name has no timed input"; exit 1 }
  if {$lead eq ""} { puts "sram_clocks: FAIL: no register drives an input of $name"; exit 1 }
  puts [format "SRAM %s %s: clock arrival %.1f ps, input hold slack %.1f ps, %d hold buffers on its inputs, lead %.1f ps over %s" \
    $corner $name $arrival $worst $buffers $lead $launch]
  incr count
  if {$min_lead ne "" && $lead < $min_lead} { lappend short $name }
}
if {$count != 10} { puts "sram_clocks: FAIL: $count SRAMs, not 10"; exit 1 }
if {[llength $short]} {
  puts "sram_clocks: FAIL: [llength $short] SRAM clocks lead their input registers by less than $min_lead ps: $short"
  exit 1
}
puts "sram_clocks: done, $count SRAMs"
