# Constraints, supplies and macros of a placed level

foreach lef $::env(LEF_FILES) { read_lef $lef }
foreach lib $::env(LIB_FILES) { read_liberty $lib }
read_def $::env(DEF)

# The committed constraints, not the flow's copy, so that a name that
# matches nothing is told. The make rule fails on those messages and on
# the warnings of check_setup.
read_sdc $::env(SDC)
check_setup -verbose

# supplies
foreach net {VDD VSS} { check_power_grid -floorplanning -net $net }
set block [ord::get_db_block]
set floating {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend floating "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
if {[llength $floating]} {
  utl::error FLW 910 "[llength $floating] supply pins on no net, such as [lrange $floating 0 4]"
}

# macros: fixed, inside the core, apart from each other
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  if {![$inst isFixed]} {
    utl::error FLW 911 "macro [$inst getName] is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    utl::error FLW 912 "macro [$inst getName] lies outside the core"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      utl::error FLW 913 "macros [$inst getName] and [$other getName] overlap"
    }
  }
  lappend macros $inst
}
puts "ci_checks: [llength $macros] macros, supplies joined"
