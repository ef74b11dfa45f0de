# Top outline from the tile size

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tile [[ord::get_db] findMaster rawenc_lane]
set tile_width [expr {double([$tile getWidth]) / $dbu}]
set tile_height [expr {double([$tile getHeight]) / $dbu}]

# Two rows of tiles about the band, and the die twice as wide as high. The
# width holds the west region, four tile columns and three channels, and
# what is left is the east strip.
set die_height [expr {2 * $tile_height + $::env(TOP_BAND)}]
set die_width [expr {2 * $die_height}]
set east [expr {$die_width - $::env(TOP_WEST) - 4 * $tile_width - 2 * $::env(TOP_CHANNEL) - $::env(TOP_CENTRE_CHANNEL)}]
if {$east < 0} {
  utl::error FLW 920 [format "top_size: the tiles need %.2f um more than a 2:1 die gives" [expr {-$east}]]
}

set ::env(DIE_AREA) [list 0 0 $die_width $die_height]
set ::env(CORE_AREA) [list 0 0 $die_width $die_height]
puts [format "Top: die %.3f x %.3f um, tiles %.3f x %.3f um, east strip %.3f um" \
  $die_width $die_height $tile_width $tile_height $east]
