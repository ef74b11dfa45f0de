# Spare cell groups on a grid

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# A group's cells, west to east in one row, each tie cell beside its
# loads. Both constants are in every group, so that a fix finds either
# close by. The library has no 2:1 mux cell: AO22x1 with inv_x1 on its
# select makes one.
set spare_group {
  nand       NAND2x1_ASAP7_75t_L  {A high B high}
  aoi        AOI21x1_ASAP7_75t_L  {A1 high A2 high B high}
  tie_high   TIEHIx1_ASAP7_75t_L  {}
  mux        AO22x1_ASAP7_75t_L   {A1 high A2 high B1 high B2 high}
  nor        NOR2x1_ASAP7_75t_L   {A low B low}
  oai        OAI21x1_ASAP7_75t_L  {A1 low A2 low B low}
  inv_x1     INVx1_ASAP7_75t_L    {A low}
  inv_x4     INVx4_ASAP7_75t_L    {A low}
  tie_low    TIELOx1_ASAP7_75t_L  {}
  buf_x2     BUFx2_ASAP7_75t_L    {A low}
  buf_x4     BUFx4_ASAP7_75t_L    {A low}
  clock_gate ICGx1_ASAP7_75t_L    {CLK low ENA low SE low}
  flop       SDFHx1_ASAP7_75t_L   {D low}
}
set group_width 0
foreach {kind master_name ties} $spare_group {
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} { utl::error FLW 950 "spare_cells: no master $master_name" }
  set group_width [expr {$group_width + [$master getWidth]}]
}

set clock_net [[$block findBTerm clk] getNet]
set scan_enable_net [[$block findBTerm scan_en] getNet]
if {$clock_net eq "NULL" || $scan_enable_net eq "NULL"} { utl::error FLW 951 "spare_cells: clk or scan_en is on no net" }

# tile rows, band and channels at the top
set tiles [lmap inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "rawenc_lane"} { $inst getBBox } else continue
}]
set middle [expr {([$core yMin] + [$core yMax]) / 2}]
set north [lmap box $tiles { if {[$box yMin] > $middle} { set box } else continue }]
set south [lmap box $tiles { if {[$box yMin] < $middle} { set box } else continue }]
if {[llength $tiles]} {
  set band_low [tcl::mathfunc::max {*}[lmap box $south { $box yMax }]]
  set band_high [tcl::mathfunc::min {*}[lmap box $north { $box yMin }]]
  set west_end [tcl::mathfunc::min {*}[lmap box $tiles { $box xMin }]]
}

# Keep-outs: macros with their halo, and at the top the mouth of each
# channel across the band, where the channel's wires come in.
set keepouts {}
lassign $::env(MACRO_PLACE_HALO) halo_x halo_y
set halo_x [expr {round($halo_x * $dbu)}]
set halo_y [expr {round($halo_y * $dbu)}]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lappend keepouts [list [expr {[$box xMin] - $halo_x}] [expr {[$box yMin] - $halo_y}] \
    [expr {[$box xMax] + $halo_x}] [expr {[$box yMax] + $halo_y}]]
}
set lefts [lsort -integer [lmap box $north { $box xMin }]]
set rights [lsort -integer [lmap box $north { $box xMax }]]
for {set column 1} {$column < [llength $lefts]} {incr column} {
  lappend keepouts [list [lindex $rights [expr {$column - 1}]] $band_low [lindex $lefts $column] $band_high]
}

# SPARE_REGIONS names the regions, and SPARE_GRID gives columns and rows
# for each in turn.
set points {}
foreach region $::env(SPARE_REGIONS) {columns rows} $::env(SPARE_GRID) {
  switch $region {
    core      { set box [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] }
    band      { set box [list [$core xMin] $band_low [$core xMax] $band_high] }
    northwest { set box [list [$core xMin] $band_high $west_end [$core yMax]] }
    southwest { set box [list [$core xMin] [$core yMin] $west_end $band_low] }
    default   { utl::error FLW 952 "spare_cells: unknown region $region" }
  }
  lassign $box x0 y0 x1 y1
  for {set j 0} {$j < $rows} {incr j} {
    for {set i 0} {$i < $columns} {incr i} {
      lappend points [list [expr {$x0 + ($i + 0.5) * ($x1 - $x0) / $columns}] [expr {$y0 + ($j + 0.5) * ($y1 - $y0) / $rows}]]
    }
  }
}

# free spans of each row, between the taps already placed
set occupied {}
foreach inst [$block getInsts] {
  if {![$inst isPlaced] || [[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  dict lappend occupied [$box yMin] [list [$box xMin] [$box xMax]]
}

proc free_spans {row_box taken keepouts} {
  set spans {}
  foreach keepout $keepouts {
    lassign $keepout x0 y0 x1 y1
    if {$y0 < [$row_box yMax] && $y1 > [$row_box yMin]} { lappend taken [list $x0 $x1] }
  }
  set x [$row_box xMin]
  foreach span [lsort -integer -index 0 $taken] {
    lassign $span from to
    if {$from > $x} { lappend spans [list $x [expr {min($from, [$row_box xMax])}]] }
    set x [expr {max($x, $to)}]
  }
  if {$x < [$row_box xMax]} { lappend spans [list $x [$row_box xMax]] }
  return $spans
}

# Each group takes the legal place nearest its grid point, within
# SPARE_TOLERANCE in x and in y.
set tolerance [expr {round($::env(SPARE_TOLERANCE) * $dbu)}]
set group 0
set worst 0
foreach point $points {
  lassign $point px py
  set best {}
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    set dy [expr {abs(([$row_box yMin] + [$row_box yMax]) / 2.0 - $py)}]
    if {$dy > $tolerance} continue
    set site [[$row getSite] getWidth]
    set origin [$row_box xMin]
    set taken [expr {[dict exists $occupied [$row_box yMin]] ? [dict get $occupied [$row_box yMin]] : {}}]
    foreach span [free_spans $row_box $taken $keepouts] {
      lassign $span from to
      set low [expr {$origin + int(ceil(double($from - $origin) / $site)) * $site}]
      set high [expr {$origin + int(floor(double($to - $group_width - $origin) / $site)) * $site}]
      if {$high < $low} continue
      set x [expr {$origin + round(($px - $group_width / 2.0 - $origin) / $site) * $site}]
      set x [expr {min(max($x, $low), $high)}]
      set dx [expr {abs($x + $group_width / 2.0 - $px)}]
      if {$dx > $tolerance} continue
      if {$best eq "" || $dx + $dy < [lindex $best 0]} { set best [list [expr {$dx + $dy}] $row $x $dx $dy] }
    }
  }
  set name [format "spare_g%02d" $group]
  if {$best eq ""} {
    utl::error FLW 953 [format "spare_cells: no legal place for $name within %s um of (%.2f, %.2f)" \
      $::env(SPARE_TOLERANCE) [expr {$px / $dbu}] [expr {$py / $dbu}]]
  }
  lassign $best cost row x dx dy
  set worst [expr {max($worst, $dx, $dy)}]
  set row_box [$row getBBox]
  dict lappend occupied [$row_box yMin] [list $x [expr {$x + $group_width}]]

  set tie(low) [odb::dbNet_create $block ${name}_low]
  set tie(high) [odb::dbNet_create $block ${name}_high]
  foreach {kind master_name ties} $spare_group {
    set master [$db findMaster $master_name]
    set inst [odb::dbInst_create $block $master ${name}_$kind]
    $inst setOrient [$row getOrient]
    $inst setLocation $x [$row_box yMin]
    $inst setPlacementStatus FIRM
    set x [expr {$x + [$master getWidth]}]
    foreach {pin value} $ties { [$inst findITerm $pin] connect $tie($value) }
    switch $kind {
      tie_low  { [$inst findITerm L] connect $tie(low) }
      tie_high { [$inst findITerm H] connect $tie(high) }
    }

    # The flop stays free of dont_touch, which would stop the tree
    # builder. It is clocked from the ungated clock and joins a chain when
    # the chains are stitched.
    if {$kind eq "flop"} {
      [$inst findITerm CLK] connect $clock_net
      [$inst findITerm SE] connect $scan_enable_net
    } else {
      $inst setDoNotTouch 1
    }
  }
  $tie(low) setDoNotTouch 1
  $tie(high) setDoNotTouch 1
  incr group
}

global_connect
puts [format "spare_cells: %d groups of %d cells, each within %.2f um of its grid point" \
  $group [expr {[llength $spare_group] / 3}] [expr {$worst / $dbu}]]
