# Port buffers beside their pins, after global placement

# Timing-driven placement weights nets by their slack, and a scan output
# has none in the functional mode, so its port buffer can follow its driver
# far from the pin and leave the whole wire to the pin unbuffered (up to
# 594 ps of transition at the port on a trial of revision B's top). Each
# buffer that lies farther than PORT_BUFFER_REACH um from its pin is put at
# the nearest point of the core to the pin; detailed placement then gives
# it a legal site, and repair buffers the wire behind it.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reach [expr {[info exists ::env(PORT_BUFFER_REACH)] ? $::env(PORT_BUFFER_REACH) : 20} * $dbu]
set core [$block getCoreArea]
set moved 0
set buffers 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
  set pin [$bterm getBBox]
  set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![string match input* [$inst getName]] && ![string match output* [$inst getName]]} continue
    if {[[$inst getMaster] isBlock] || [$inst isFixed]} continue
    incr buffers
    set box [$inst getBBox]
    set width [expr {[$box xMax] - [$box xMin]}]
    set height [expr {[$box yMax] - [$box yMin]}]
    set x [expr {min(max($pin_x - $width / 2, [$core xMin]), [$core xMax] - $width)}]
    set y [expr {min(max($pin_y - $height / 2, [$core yMin]), [$core yMax] - $height)}]
    set distance [expr {abs([$box xMin] - $x) + abs([$box yMin] - $y)}]
    if {$distance <= $reach} continue
    $inst setLocation [expr {int($x)}] [expr {int($y)}]
    incr moved
  }
}
if {$buffers == 0} {
  puts "port_buffers: FAIL: no port buffer found"
  exit 1
}
puts "port_buffers: $moved of $buffers port buffers moved beside their pins"
