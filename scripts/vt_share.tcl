# Threshold voltage mix of one level's netlist
# Usage: tclsh scripts/vt_share.tcl NETLIST

proc fail {text} {
  puts "vt_share: FAIL: $text"
  exit 1
}

if {$argc != 1} { fail "usage: vt_share.tcl NETLIST" }
set netlist [lindex $argv 0]
if {![file readable $netlist]} { fail "cannot read $netlist" }
set limit 32.0

set file [open $netlist]
set text [read $file]
close $file
regsub -all {//[^\n]*} $text {} text
regsub -all {/\*.*?\*/} $text {} text

# Macros and the tile are counted apart, and physical-only cells not at all.
set macros {fakeram* rawenc_lane}
set physical {TAPCELL* FILLER* DECAP* TIEHI* TIELO*}
set flavours {L LVT R RVT SL SLVT SRAM SRAM}

set modules 0
set left_out [dict create macro 0 physical 0]
set counts [dict create LVT 0 RVT 0 SLVT 0 SRAM 0]
foreach statement [split $text ";"] {
  set statement [string trim $statement]
  if {$statement eq ""} continue
  if {[regexp {^module\s} $statement]} {
    incr modules
    continue
  }
  regsub {^endmodule\s*} $statement {} statement
  if {$statement eq ""} continue
  if {[regexp {^(input|output|inout|wire|reg|assign|supply0|supply1|tri)\M} $statement]} continue
  if {![regexp {^([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(} $statement -> cell instance]} {
    fail "cannot read the statement: [string range $statement 0 80]"
  }
  set kind ""
  foreach pattern $macros {
    if {[string match $pattern $cell]} { set kind macro }
  }
  foreach pattern $physical {
    if {[string match $pattern $cell]} { set kind physical }
  }
  if {$kind ne ""} {
    dict incr left_out $kind
    continue
  }
  if {![regexp {_ASAP7_75t_(L|R|SL|SRAM)$} $cell -> suffix]} { fail "$instance is a $cell, of no known flavour" }
  dict incr counts [dict get $flavours $suffix]
}

if {$modules != 1} { fail "$netlist holds $modules modules, not one flat level" }
set cells [tcl::mathop::+ {*}[dict values $counts]]
if {$cells == 0} { fail "no standard cells in $netlist" }

dict for {flavour count} $counts {
  puts [format "vt_share: %-5s %7d cells  %5.1f%%" $flavour $count [expr {100.0 * $count / $cells}]]
}
puts "vt_share: $cells cells counted, [dict get $left_out macro] macros and [dict get $left_out physical] physical-only cells left out"
set share [expr {100.0 * [dict get $counts SLVT] / $cells}]
puts [format "FIGURE slvt_share_pct %.2f" $share]
if {$share > $limit} { fail [format "SLVT is %.2f%% of the cells, over %.0f%%" $share $limit] }
puts "vt_share: PASS"
