# Top plan geometry in um, for the floorplan scripts

set plan_block [ord::get_db_block]
set plan_dbu [$plan_block getDbUnitsPerMicron]
set plan_die [$plan_block getDieArea]
set die_width [expr {double([$plan_die dx]) / $plan_dbu}]
set die_height [expr {double([$plan_die dy]) / $plan_dbu}]
set plan_tile [[ord::get_db] findMaster rawenc_lane]
set tile_width [expr {double([$plan_tile getWidth]) / $plan_dbu}]
set tile_height [expr {double([$plan_tile getHeight]) / $plan_dbu}]

set band_low $tile_height
set band_high [expr {$tile_height + $::env(TOP_BAND)}]
set north_y [expr {$die_height - $tile_height}]

# left edge of each tile column, west to east; the centre channel is wider
set column_x {}
set x $::env(TOP_WEST)
foreach gap [list $::env(TOP_CHANNEL) $::env(TOP_CENTRE_CHANNEL) $::env(TOP_CHANNEL) 0] {
  lappend column_x $x
  set x [expr {$x + $tile_width + $gap}]
}
set centre_channel_low [expr {[lindex $column_x 1] + $tile_width}]
set centre_channel_high [lindex $column_x 2]
