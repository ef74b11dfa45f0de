# Top macros

source [file join [file dirname [info script]] top_plan.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set sram_width 16.72
set staging_height 84.0
set code_height 21.6

# Instances of a master as {index name instance}, the index being the
# lane or buffer number in the name.
proc numbered {block master} {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $master} continue
    set name [string map {\\ ""} [$inst getName]]
    if {[regexp {^(?:lane|stage)\[(\d+)\]} $name -> index]} { lappend found [list $index $name $inst] }
  }
  return $found
}

# Lane k stands in column k mod 4, north (R0) for k < 4 and south (MX) for
# the rest, so that every tile pin faces the band.
foreach tile [numbered $block rawenc_lane] {
  lassign $tile lane name inst
  set x [lindex $column_x [expr {$lane % 4}]]
  if {$lane < 4} {
    place_macro -macro_name $name -location [list $x $north_y] -orientation R0
  } else {
    place_macro -macro_name $name -location [list $x 0] -orientation MX
  }
  $inst setPlacementStatus FIRM
}

# staging SRAMs at the west edge, above and below the band, pins east
foreach sram [numbered $block fakeram_256x128] {
  lassign $sram buffer name inst
  set y [expr {$buffer == 0 ? $band_high : $band_low - $staging_height}]
  place_macro -macro_name $name -location [list 0 $y] -orientation MY
  $inst setPlacementStatus FIRM
}

# A column's two lane SRAMs stand back to back in the band with their pins
# facing out, a little east of the middle, where the tiles' word_ pins are.
foreach sram [numbered $block fakeram7_128x64] {
  lassign $sram lane name inst
  set middle [expr {[lindex $column_x [expr {$lane % 4}]] + 0.6 * $tile_width}]
  set y [expr {$band_low + ($::env(TOP_BAND) - $code_height) / 2}]
  if {$lane < 4} {
    place_macro -macro_name $name -location [list [expr {$middle - 1 - $sram_width}] $y] -orientation R0
  } else {
    place_macro -macro_name $name -location [list [expr {$middle + 1}] $y] -orientation MY
  }
  $inst setPlacementStatus FIRM
}

# Beside the tiles only the west region takes cells: rows at the height
# of a tile row end where the first tile column begins, so the channels and
# the east strip stay plain and no short row is left without taps.
set west_end [expr {round([lindex $column_x 0] * $dbu)}]
set band_bottom [expr {round($band_low * $dbu)}]
set band_top [expr {round($band_high * $dbu)}]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] >= $band_bottom && [$box yMax] <= $band_top} continue
  lassign [$row getOrigin] x y
  set site [$row getSite]
  set sites [expr {($west_end - $x) / [$site getWidth]}]
  set name [$row getName]
  set orient [$row getOrient]
  set spacing [$row getSpacing]
  odb::dbRow_destroy $row
  odb::dbRow_create $block $name $site $x $y $orient HORIZONTAL $sites $spacing
}
