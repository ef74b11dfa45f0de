# Worst slack through each net that a metal-only change touched, at one
# corner, on sign-off's netlist and extraction

foreach lib $::env(LIB_FILES) { read_liberty $lib }
read_verilog $::env(NETLIST)
link_design $::env(DESIGN)
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

set check $::env(CHECK)
set out [open $::env(OUT) w]
puts $out "net\tdriver\t${check}_slack_ps"
set handle [open $::env(NETS)]
set missing 0
while {[gets $handle line] >= 0} {
  lassign $line what name
  if {$what ne "full" && $what ne "tap"} continue
  set net [get_nets -quiet $name]
  if {$net eq ""} {
    puts $out "$name\t-\t-"
    incr missing
    continue
  }
  set driver ""
  foreach pin [get_pins -quiet -of_objects $net] {
    if {[get_property $pin direction] eq "output"} { set driver $pin }
  }
  if {$driver eq ""} {
    puts $out "$name\t-\t-"
    continue
  }
  set slack [get_property $driver slack_$check]
  set text [expr {$slack eq "" || abs($slack) > 1e20 ? "unconstrained" : [format %.1f $slack]}]
  puts $out "$name\t[get_full_name $driver]\t$text"
}
close $handle
close $out
puts "eco_paths: $::env(OUT) written, $missing nets not in this netlist"
