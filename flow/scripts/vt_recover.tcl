# SLVT cells back to LVT where their paths keep the margin

# A twin of the other Vt has the same footprint and pins, so the routes
# stand. Timing is read on this stage's own extraction.
set spef [file join $::env(RESULTS_DIR) 5_2_vt_recover.spef]
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $spef
read_spef $spef

set ::clock_tree_built 1
source $::env(LEVEL_SDC)
set_propagated_clock [all_clocks]

set margin $::env(VT_RECOVER_MARGIN)
set db [ord::get_db]
set block [ord::get_db_block]
set slow_cells {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match *_ASAP7_75t_SL $master]} continue
  if {[$inst isDoNotTouch] || [[$inst getMaster] isSequential]} continue
  set twin [$db findMaster [string map {_ASAP7_75t_SL _ASAP7_75t_L} $master]]
  if {$twin eq "NULL"} continue
  lappend slow_cells [list $inst $master [$twin getName]]
}
report_worst_slack -max -digits 1

# All go LVT at once, and each whose output then keeps less than the
# margin goes back, until a round restores none.
foreach cell $slow_cells {
  lassign $cell inst slvt lvt
  replace_cell [get_cells [$inst getName]] $lvt
}
set kept $slow_cells
for {set round 1} {$round <= 20} {incr round} {
  set next {}
  set restored 0
  foreach cell $kept {
    lassign $cell inst slvt lvt
    set short 0
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
      set slack [get_property [sta::db_to_sta_pin $iterm] slack_max]
      if {$slack ne "" && $slack < $margin} { set short 1 }
    }
    if {$short} {
      replace_cell [get_cells [$inst getName]] $slvt
      incr restored
    } else {
      lappend next $cell
    }
  }
  set kept $next
  puts "vt_recover: round $round, [llength $kept] of [llength $slow_cells] SLVT cells LVT, $restored back to SLVT"
  if {$restored == 0} break
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
