# Tile outline from the synthesized area

set block [ord::get_db_block]
set db [ord::get_db]

# Flops count at the size of their scan twin, which replaces them after
# the floorplan.
set scan_master [$db findMaster SDFHx1_ASAP7_75t_L]
set scan_area [expr {[$scan_master getWidth] * [$scan_master getHeight]}]

set cell_area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match DFFHQNx* [$master getName]]} {
    set cell_area [expr {$cell_area + $scan_area}]
  } else {
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight]}]
  }
}
set dbu [$block getDbUnitsPerMicron]
set cell_area [expr {double($cell_area) / ($dbu * $dbu)}]

foreach lib [$db getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if {$site ne "NULL"} break
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]
set margin $::env(TILE_MARGIN)
set utilization [expr {$::env(TILE_UTILIZATION) / 100.0}]

# The tile is square, which with two rows of four gives the top its 2:1
# outline. An even row count puts one rail at both edges, so a mirrored
# copy keeps its rails on the top's.
set core_area [expr {$cell_area / $utilization}]
set rows [expr {2 * int(round(sqrt($core_area) / $row_height / 2))}]
set core_height [expr {$rows * $row_height}]
set sites [expr {int(ceil($core_area / $core_height / $site_width))}]

# A later build of the same tile keeps the released die.
if {[info exists ::env(TILE_DIE)]} {
  lassign $::env(TILE_DIE) die_width die_height
  set rows [expr {int(round(($die_height - 2 * $margin) / $row_height))}]
  set sites [expr {int(round(($die_width - 2 * $margin) / $site_width))}]
  set core_height [expr {$rows * $row_height}]
  if {$rows % 2 != 0 || abs($core_height + 2 * $margin - $die_height) > 0.001} {
    error "TILE_DIE $::env(TILE_DIE) is not an even number of rows inside the margin"
  }
}
set core_width [expr {$sites * $site_width}]
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]

set ::env(DIE_AREA) [list 0 0 $die_width $die_height]
set ::env(CORE_AREA) [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
puts [format "Tile: %.1f um2 of cells with scan flops, core %.3f x %.3f um (%d rows), die %.3f x %.3f um, %.2f%% utilization" \
  $cell_area $core_width $core_height $rows $die_width $die_height [expr {100.0 * $cell_area / ($core_width * $core_height)}]]
