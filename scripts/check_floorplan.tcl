# Floorplan and scan targets of a placed level

set level $::env(LEVEL)
set failures {}
proc fail {text} {
  global failures
  lappend failures $text
  puts "FAIL: $text"
}
proc pass {text} { puts "ok: $text" }

# flow settings, from the level's config.mk and the files it includes
set settings {}
proc read_settings {path} {
  global settings
  set config [open $path]
  foreach line [split [read $config] \n] {
    if {[regexp {^\s*include\s+(\S+)\s*$} $line -> included]} {
      read_settings $included
    } elseif {[regexp {^\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$} $line -> name value]} {
      dict set settings $name $value
    }
  }
  close $config
}
read_settings $::env(CONFIG)
proc setting {name} {
  global settings
  if {![dict exists $settings $name]} { fail "the flow sets no $name"; return "" }
  return [dict get $settings $name]
}

foreach lef $::env(LEF_FILES) { read_lef $lef }
read_def $::env(DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} { global dbu; expr {double($value) / $dbu} }
set die [$block getDieArea]
set core [$block getCoreArea]

# utilization and keep-outs
set cell_area 0.0
set outside 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match TAPCELL* [$master getName]]} continue
  set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    incr outside
  }
}
if {$outside} { fail "$outside cells lie outside the core" } else { pass "every cell inside the core" }

if {$level eq "lane"} {
  set target [setting TILE_UTILIZATION]
  if {$target != 58} { fail "the tile starts at $target% utilization, not 58%" }
  set utilization [expr {100.0 * $cell_area / ([um [$core dx]] * [um [$core dy]])}]
  # Timing-driven placement and the port buffers add a few points.
  if {$utilization < 57 || $utilization > 63} {
    fail [format "placed utilization %.1f%%, outside 57%% to 63%% for a start of 58%%" $utilization]
  } else {
    pass [format "placed utilization %.1f%% from a start of 58%%" $utilization]
  }
  set margin [setting TILE_MARGIN]
  foreach {edge gap} [list south [expr {[$core yMin] - [$die yMin]}] north [expr {[$die yMax] - [$core yMax]}] \
                           west [expr {[$core xMin] - [$die xMin]}] east [expr {[$die xMax] - [$core xMax]}]] {
    if {[um $gap] + 1e-6 < $margin} { fail "the $edge keep-out is [um $gap] um, under $margin" }
  }
  pass "core keep-out of $margin um at each edge"
}

# threshold voltage mix: SLVT on at most 32% of the cells
set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match TAPCELL* [$master getName]]} continue
  incr cells
  if {[string match *_ASAP7_75t_SL [$master getName]]} { incr slvt }
}
set share [expr {100.0 * $slvt / max($cells, 1)}]
if {$share > 32} { fail [format "SLVT on %.1f%% of the cells, over 32%%" $share] } else { pass [format "SLVT on %.1f%% of the cells" $share] }

# routing layers
set expected [dict create lane {M2 M6 M6} top {M2 M7 M9}]
lassign [dict get $expected $level] low high supply
if {[setting MAX_ROUTING_LAYER] ne $high} { fail "signals route up to [setting MAX_ROUTING_LAYER], not $high" }
if {[setting MIN_ROUTING_LAYER] ne $low} { fail "signals route from [setting MIN_ROUTING_LAYER], not $low" }
set tech [[ord::get_db] getTech]
set supply_level [[$tech findLayer $supply] getRoutingLevel]
set top_supply 0
foreach net [$block getNets] {
  if {![$net isSpecial]} continue
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_supply} { set top_supply [$layer getRoutingLevel] }
    }
  }
}
if {$top_supply != $supply_level} {
  fail "the power grid reaches routing level $top_supply, not $supply ($supply_level)"
} else {
  pass "signals $low-$high, power grid up to $supply"
}
if {$level eq "lane"} {
  foreach name {VDD VSS} {
    set bterm [$block findBTerm $name]
    set layers {}
    if {$bterm ne "NULL"} {
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] { lappend layers [[$box getTechLayer] getName] }
      }
    }
    if {[lsort -unique $layers] ne "M6"} { fail "supply pins of $name on {[lsort -unique $layers]}, not M6" }
  }
  pass "supply pins on M6"
}

# pin sides
proc pin_box {bterm} {
  set boxes {}
  foreach bpin [$bterm getBPins] { lappend boxes {*}[$bpin getBoxes] }
  return [lindex $boxes 0]
}
proc edge_of {box} {
  global die
  if {[$box yMin] <= [$die yMin]} { return south }
  if {[$box yMax] >= [$die yMax]} { return north }
  if {[$box xMin] <= [$die xMin]} { return west }
  if {[$box xMax] >= [$die xMax]} { return east }
  return inside
}
set wrong {}
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  set box [pin_box $bterm]
  if {$box eq ""} { lappend wrong "$name unplaced"; continue }
  set edge [edge_of $box]
  if {$level eq "lane"} {
    set want south
  } elseif {[string match in_* $name]} {
    set want west
  } elseif {[string match out_* $name]} {
    set want east
  } else {
    set want south
  }
  if {$edge ne $want} { lappend wrong "$name on $edge, not $want" }
}
if {[llength $wrong]} { fail "[llength $wrong] pins on the wrong side: [lrange $wrong 0 5]" } else { pass "pins on their edges" }

# top: macros, channels and the pins between the staging SRAMs
if {$level eq "top"} {
  set tiles {}
  set staging {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master eq "rawenc_lane"} { lappend tiles $inst }
    if {$master eq "fakeram_256x128"} { lappend staging $inst }
  }
  set middle [expr {([$die yMin] + [$die yMax]) / 2}]
  foreach tile $tiles {
    set box [$tile getBBox]
    set want [expr {[$box yMin] > $middle ? "R0" : "MX"}]
    if {[$tile getOrient] ne $want} { fail "[$tile getName] is [$tile getOrient], not $want" }
  }
  if {[llength $tiles] != 8} { fail "[llength $tiles] lane tiles, not 8" } else { pass "8 tiles, north row R0, south row MX" }

  foreach sram $staging {
    if {[$sram getOrient] ni {MY R180}} { fail "[$sram getName] is [$sram getOrient], so its pins do not face east" }
  }
  if {[llength $staging] != 2} { fail "[llength $staging] staging SRAMs, not 2" } else { pass "staging SRAMs mirrored, pins east" }

  # channels between tile columns in the north row
  set lefts [lsort -integer [lmap tile $tiles { if {[[$tile getBBox] yMin] > $middle} { [$tile getBBox] xMin } else continue }]]
  set rights [lsort -integer [lmap tile $tiles { if {[[$tile getBBox] yMin] > $middle} { [$tile getBBox] xMax } else continue }]]
  for {set column 1} {$column < [llength $lefts]} {incr column} {
    set channel [um [expr {[lindex $lefts $column] - [lindex $rights [expr {$column - 1}]]}]]
    if {$channel > 12.0} { fail [format "channel %d is %.2f um, over 12" $column $channel] }
  }
  pass "channels of at most 12 um"

  # Keep-outs: no cell centre in a macro or its 1 um halo, and beside the
  # tiles none but in the west region, so that the channels stay plain.
  # Global placement still spreads cells over macros and channels, so this
  # is judged on the legalized placement.
  set macros [lmap inst [$block getInsts] { if {[[$inst getMaster] isBlock]} { $inst getBBox } else continue }]
  set halo [expr {round(1.0 * $dbu)}]
  set band_low [tcl::mathfunc::max {*}[lmap tile $tiles { if {[[$tile getBBox] yMin] < $middle} { [$tile getBBox] yMax } else continue }]]
  set band_high [tcl::mathfunc::min {*}[lmap tile $tiles { if {[[$tile getBBox] yMin] > $middle} { [$tile getBBox] yMin } else continue }]]
  set west_end [tcl::mathfunc::min {*}[lmap tile $tiles { [$tile getBBox] xMin }]]
  set in_halo 0
  set beside 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    foreach macro $macros {
      if {$x > [$macro xMin] - $halo && $x < [$macro xMax] + $halo && $y > [$macro yMin] - $halo && $y < [$macro yMax] + $halo} {
        incr in_halo
        break
      }
    }
    if {($y < $band_low || $y > $band_high) && $x > $west_end} { incr beside }
  }
  if {$in_halo} { fail "$in_halo cells in a macro's halo" }
  if {$beside} { fail "$beside cells beside the tiles outside the west region" }
  if {!$in_halo && !$beside} { pass "macro halos and channels free of cells" }

  set aspect [expr {double([$die dx]) / [$die dy]}]
  if {abs($aspect - 2.0) > 0.02} { fail [format "the die is %.3f:1, not 2:1" $aspect] } else { pass "die 2:1" }

  # the input stream enters between the staging SRAMs
  set boxes [lmap sram $staging { $sram getBBox }]
  set gap_low [tcl::mathfunc::min {*}[lmap box $boxes { $box yMax }]]
  set gap_high [tcl::mathfunc::max {*}[lmap box $boxes { $box yMin }]]
  set between 0
  foreach bterm [$block getBTerms] {
    if {![string match in_* [$bterm getName]]} continue
    set box [pin_box $bterm]
    if {$box ne "" && ([$box yMin] < $gap_low || [$box yMax] > $gap_high)} { incr between }
  }
  if {$between} { fail "$between input pins lie beside a staging SRAM" } else { pass "input pins between the staging SRAMs" }
}

# scan chains
proc is_repeater {inst} {
  set name [[$inst getMaster] getName]
  expr {[string match BUF* $name] || [string match INV* $name] || [string match HB* $name]}
}

# What a net reaches through buffers and inverters: scan inputs of flops,
# ports, and the scan inputs of tiles.
proc reached {net} {
  set found {}
  set nets [list $net]
  set seen {}
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {[dict exists $seen $net]} continue
    dict set seen $net 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} { lappend found [list port [$bterm getName]] }
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {[string match SDF* [[$inst getMaster] getName]] && $pin eq "SI"} {
        lappend found [list flop $inst]
      } elseif {[[$inst getMaster] isBlock] && [string match scan_in* $pin]} {
        lappend found [list tile $iterm]
      } elseif {[is_repeater $inst]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend nets [$output getNet] }
        }
      }
    }
  }
  return $found
}

set not_last [list *first_stage*]
if {[dict exists $settings SCAN_NOT_LAST]} { lappend not_last {*}[dict get $settings SCAN_NOT_LAST] }
set chained {}
set chains 0
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index]} continue
  incr chains
  set net [$bterm getNet]
  set length 0
  set last ""
  set through ""
  set ended ""
  while {$net ne "NULL" && $ended eq ""} {
    set flops {}
    set tiles {}
    foreach stop [reached $net] {
      lassign $stop kind object
      switch $kind {
        flop { lappend flops $object }
        tile { lappend tiles $object }
        port { if {$object eq "scan_out\[$index\]"} { set ended $object } }
      }
    }
    if {[llength $flops] + [llength $tiles] > 1} {
      fail "chain $index forks after [llength $flops] flops and [llength $tiles] tiles"
      break
    }
    if {[llength $flops] == 1} {
      set flop [lindex $flops 0]
      if {[dict exists $chained $flop]} { fail "chain $index loops at [$flop getName]"; break }
      dict set chained $flop $index
      incr length
      set last [$flop getName]
      set net [[$flop findITerm QN] getNet]
      set ended ""
    } elseif {[llength $tiles] == 1} {
      set pin [lindex $tiles 0]
      regsub {scan_in} [[$pin getMTerm] getName] scan_out out_pin
      set through "[[$pin getInst] getName]/$out_pin"
      set net [[[$pin getInst] findITerm $out_pin] getNet]
      set last ""
      set ended ""
    } elseif {$ended eq ""} {
      fail "chain $index stops after $length flops without reaching scan_out\[$index\]"
      break
    }
  }
  if {$length > 2000} { fail "chain $index holds $length flops, over 2000" }
  foreach pattern $not_last {
    if {$last ne "" && [string match $pattern $last]} { fail "chain $index ends on $last, a synchronizer's first stage" }
  }
  puts [format "chain %2d: %4d flops%s" $index $length [expr {$through ne "" ? ", through $through" : ""}]]
}

set loose 0
set plain 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match DFF* $master] || [string match ASYNC_DFF* $master]} { incr plain }
  if {[string match SDF* $master] && ![dict exists $chained $inst]} { incr loose }
}
# Every tile brings four chains to the top, and the flow stitches the rest.
set want [expr {$level eq "lane" ? 0 : 32}]
foreach {clock first count} [setting SCAN_CHAINS] { incr want $count }
if {$chains != $want} { fail "$chains scan chains, not $want" }
if {$plain} { fail "$plain flops without scan" }
if {$loose} { fail "$loose scan flops on no chain" }
if {$chains == $want && !$plain && !$loose} { pass "$chains chains hold every flop" }

# spare cell groups, where the level's flow places them
proc source_port {net} {
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![is_repeater [$driver getInst]]} { return "" }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return ""
}

if {[dict exists $settings SPARE_REGIONS]} {
  set spare_kinds {
    nand NAND2x1_ASAP7_75t_L  aoi AOI21x1_ASAP7_75t_L  tie_high TIEHIx1_ASAP7_75t_L  mux AO22x1_ASAP7_75t_L
    nor NOR2x1_ASAP7_75t_L  oai OAI21x1_ASAP7_75t_L  inv_x1 INVx1_ASAP7_75t_L  inv_x4 INVx4_ASAP7_75t_L
    tie_low TIELOx1_ASAP7_75t_L  buf_x2 BUFx2_ASAP7_75t_L  buf_x4 BUFx4_ASAP7_75t_L
    clock_gate ICGx1_ASAP7_75t_L  flop SDFHx1_ASAP7_75t_L
  }

  # grid points, from the core and the placed tiles
  set tile_boxes [lmap inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "rawenc_lane"} { $inst getBBox } else continue
  }]
  set core_middle [expr {([$core yMin] + [$core yMax]) / 2}]
  if {[llength $tile_boxes]} {
    set spare_band_low [tcl::mathfunc::max {*}[lmap box $tile_boxes { if {[$box yMin] < $core_middle} { $box yMax } else continue }]]
    set spare_band_high [tcl::mathfunc::min {*}[lmap box $tile_boxes { if {[$box yMin] > $core_middle} { $box yMin } else continue }]]
    set spare_west_end [tcl::mathfunc::min {*}[lmap box $tile_boxes { $box xMin }]]
  }
  set points {}
  set grid_text {}
  foreach region [setting SPARE_REGIONS] {columns rows} [setting SPARE_GRID] {
    if {$region ne "core" && ![llength $tile_boxes]} { fail "spare region $region needs the tiles, and the level has none"; continue }
    switch $region {
      core      { set box [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] }
      band      { set box [list [$core xMin] $spare_band_low [$core xMax] $spare_band_high] }
      northwest { set box [list [$core xMin] $spare_band_high $spare_west_end [$core yMax]] }
      southwest { set box [list [$core xMin] [$core yMin] $spare_west_end $spare_band_low] }
      default   { fail "unknown spare region $region"; continue }
    }
    if {![string is integer -strict $columns] || ![string is integer -strict $rows]} {
      fail "SPARE_GRID gives no columns and rows for $region"
      continue
    }
    lassign $box x0 y0 x1 y1
    for {set j 0} {$j < $rows} {incr j} {
      for {set i 0} {$i < $columns} {incr i} {
        lappend points [list [expr {$x0 + ($i + 0.5) * ($x1 - $x0) / $columns}] [expr {$y0 + ($j + 0.5) * ($y1 - $y0) / $rows}]]
      }
    }
    lappend grid_text "$region $columns x $rows"
  }
  set tolerance [setting SPARE_TOLERANCE]

  # Spares that a change took, from its placement file (change's cell,
  # spare), whose reason is the cell that each now holds
  set spares_used [dict create]
  set spares_seen [dict create]
  if {[info exists ::env(SPARES_USED)] && $::env(SPARES_USED) ne ""} {
    set handle [open $::env(SPARES_USED)]
    while {[gets $handle line] >= 0} {
      if {[string index $line 0] eq "#" || [llength $line] == 0} continue
      if {[llength $line] != 2} { fail "unparsed line in $::env(SPARES_USED): $line"; continue }
      dict set spares_used [lindex $line 1] [lindex $line 0]
    }
    close $handle
    if {![dict size $spares_used]} { fail "$::env(SPARES_USED) names no spare" }
  }

  # spare cells by group number and kind
  set groups {}
  set strays {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match spare* $name]} continue
    if {[regexp {^spare_g(\d+)_(\w+)$} $name -> number kind] && [dict exists $spare_kinds $kind]} {
      dict set groups [scan $number %d] $kind $inst
    } else {
      lappend strays $name
    }
  }

  set missing {}
  set wrong_kinds {}
  set off_grid {}
  set loose_cells {}
  set untied {}
  set loaded {}
  set unclocked {}
  set unenabled {}
  set unchained {}
  set count [llength $points]
  foreach number [lsort -integer [dict keys $groups]] {
    if {$number >= $count} { lappend strays [format "spare_g%02d" $number] }
  }
  for {set number 0} {$number < $count} {incr number} {
    set group [format "spare_g%02d" $number]
    if {![dict exists $groups $number]} { lappend missing $group; continue }
    set cells [dict get $groups $number]
    set kinds_found [lsort [dict keys $cells]]
    if {$kinds_found ne [lsort [dict keys $spare_kinds]]} {
      lappend wrong_kinds "$group has {$kinds_found}"
      continue
    }
    dict for {kind inst} $cells {
      if {[[$inst getMaster] getName] ne [dict get $spare_kinds $kind]} { lappend wrong_kinds "[$inst getName] is [[$inst getMaster] getName]" }
      if {[$inst getPlacementStatus] ni {FIRM LOCKED}} { lappend loose_cells [$inst getName] }
    }

    # the group's box against its grid point
    set boxes [lmap inst [dict values $cells] { $inst getBBox }]
    set centre_x [expr {([tcl::mathfunc::min {*}[lmap box $boxes { $box xMin }]] + [tcl::mathfunc::max {*}[lmap box $boxes { $box xMax }]]) / 2.0}]
    set centre_y [expr {([tcl::mathfunc::min {*}[lmap box $boxes { $box yMin }]] + [tcl::mathfunc::max {*}[lmap box $boxes { $box yMax }]]) / 2.0}]
    lassign [lindex $points $number] point_x point_y
    set dx [um [expr {$centre_x - $point_x}]]
    set dy [um [expr {$centre_y - $point_y}]]
    if {abs($dx) > $tolerance || abs($dy) > $tolerance} { lappend off_grid [format "%s by (%.2f, %.2f) um" $group $dx $dy] }

    # inputs on the group's own tie cells, outputs unloaded, but for the
    # spares that a change took
    set ties [list [dict get $cells tie_low] [dict get $cells tie_high]]
    dict for {kind inst} $cells {
      if {$kind in {tie_low tie_high}} continue
      if {[dict exists $spares_used [$inst getName]]} {
        dict set spares_seen [$inst getName] 1
        continue
      }
      foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
        set pin [[$iterm getMTerm] getName]
        set net [$iterm getNet]
        if {$kind eq "flop" && $pin ne "D"} continue
        if {[$iterm isOutputSignal]} {
          if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]])} { lappend loaded "[$inst getName]/$pin" }
          continue
        }
        set driver [expr {$net eq "NULL" ? "NULL" : [$net getFirstOutput]}]
        if {$driver eq "NULL" || [$driver getInst] ni $ties} { lappend untied "[$inst getName]/$pin" }
      }
    }

    # the flop: the ungated clock, scan_en and a chain
    set flop [dict get $cells flop]
    if {[source_port [[$flop findITerm CLK] getNet]] ne "clk"} { lappend unclocked [$flop getName] }
    if {[source_port [[$flop findITerm SE] getNet]] ne "scan_en"} { lappend unenabled [$flop getName] }
    if {![dict exists $chained $flop]} { lappend unchained [$flop getName] }
  }

  if {[dict size $spares_used]} {
    set unseen [lmap name [dict keys $spares_used] { if {[dict exists $spares_seen $name]} continue; set name }]
    if {[llength $unseen]} {
      fail "[llength $unseen] spares listed as used are not spare cells of the grid: [join [lrange $unseen 0 5] {, }]"
    } else {
      pass "[dict size $spares_used] spares taken by the change, each holding one of its cells, left out of the tie and load checks"
    }
  }

  set found [expr {$count - [llength $missing]}]
  if {[llength $missing]} { fail "spare groups: $found of $count, [join $missing {, }] missing" }
  if {[llength $strays]} { fail "[llength $strays] spare cells or groups outside the grid: [join [lrange $strays 0 5] {, }]" }
  if {[llength $wrong_kinds]} { fail "spare groups of the wrong kinds: [join [lrange $wrong_kinds 0 5] {, }]" }
  if {[llength $off_grid]} { fail "[llength $off_grid] spare groups over $tolerance um off their grid points: [join [lrange $off_grid 0 5] {, }]" }
  if {[llength $loose_cells]} { fail "[llength $loose_cells] spare cells not fixed: [join [lrange $loose_cells 0 5] {, }]" }
  if {[llength $untied]} { fail "[llength $untied] spare inputs not on their group's tie cells: [join [lrange $untied 0 5] {, }]" }
  if {[llength $loaded]} { fail "[llength $loaded] spare outputs loaded: [join [lrange $loaded 0 5] {, }]" }
  if {[llength $unclocked]} { fail "[llength $unclocked] spare flops not on the ungated clk: [join [lrange $unclocked 0 5] {, }]" }
  if {[llength $unenabled]} { fail "[llength $unenabled] spare flops not on scan_en: [join [lrange $unenabled 0 5] {, }]" }
  if {[llength $unchained]} { fail "[llength $unchained] spare flops on no chain: [join [lrange $unchained 0 5] {, }]" }
  if {$count && $found == $count && ![llength $strays] && ![llength $wrong_kinds] && ![llength $off_grid] && ![llength $loose_cells]
      && ![llength $untied] && ![llength $loaded] && ![llength $unclocked] && ![llength $unenabled] && ![llength $unchained]} {
    pass "$count spare groups on the grid ([join $grid_text {, }]) within $tolerance um, fixed, tied, flops on clk, scan_en and a chain"
  }
  if {!$count} { fail "the spare grid has no points" }
}

if {[llength $failures]} {
  puts "check_floorplan: [llength $failures] failures"
  exit 1
}
puts "check_floorplan: all targets met"
