# Verilog models of the kit cells that netlists use, from the Liberty functions
# Usage: tclsh scripts/cell_models.tcl OUT NETLIST... (LIB_FILES, and KEEP
# for cells that have a model of their own)

proc fail {text} {
  puts stderr "cell_models: FAIL: $text"
  exit 1
}

if {$argc < 2} { fail "usage: cell_models.tcl OUT NETLIST..." }
set out [lindex $argv 0]
if {![info exists ::env(LIB_FILES)] || $::env(LIB_FILES) eq ""} { fail "LIB_FILES is not set" }
set keep [expr {[info exists ::env(KEEP)] ? $::env(KEEP) : {}}]

# cells in use
set wanted {}
foreach netlist [lrange $argv 1 end] {
  if {![file readable $netlist]} { fail "cannot read $netlist" }
  set file [open $netlist]
  foreach {-> cell} [regexp -all -inline -line {^\s*(\w+_ASAP7_75t_\w+)\s} [read $file]] {
    if {$cell ni $keep} { dict set wanted $cell 1 }
  }
  close $file
}
if {![dict size $wanted]} { fail "no kit cells in [lrange $argv 1 end]" }

proc expression {text cell} {
  if {![regexp {^[A-Za-z0-9_ ()!*+^]+$} $text]} { fail "$cell: cannot translate the function \"$text\"" }
  string map {! ~ * & + |} $text
}

proc model {cell block} {
  set ports {}
  set body {}
  set outputs {}
  set pins [regexp -all -inline -indices {\n    pin \((\w+)\) \{} $block]
  foreach {whole name} $pins {
    set pin [string range $block {*}$name]
    set start [lindex $whole 1]
    set next [string first "\n    pin (" $block $start]
    set text [string range $block $start [expr {$next < 0 ? "end" : $next}]]
    if {![regexp {direction : (\w+);} $text -> direction]} { fail "$cell/$pin has no direction" }
    if {$direction eq "internal"} continue
    lappend ports $pin
    lappend body "  $direction $pin;"
    if {$direction eq "output" && [regexp {clock_gate_out_pin : true;} $text]} continue
    if {$direction eq "output"} {
      if {![regexp {\n      function : "([^"]*)";} $text -> function]} { fail "$cell/$pin has no function" }
      lappend outputs "  assign $pin = [expression $function $cell];"
    }
  }
  # The kit's own flop models race in a two-state simulator, so that a
  # chain shifts two places in one edge. Here every flop takes a
  # nonblocking assignment.
  if {[regexp {\n    ff \((\w+),\s*(\w+)\) \{([^\}]*)\}} $block -> state inverse group]} {
    if {![regexp {clocked_on : "(\w+)";} $group -> clock]} { fail "$cell: the flop is not clocked on a rising pin" }
    if {![regexp {next_state : "([^"]*)";} $group -> next]} { fail "$cell: the flop has no next state" }
    if {[regexp {clear|preset} $group]} { fail "$cell: flops with a clear or preset are not modelled" }
    lappend body "  reg $state;" "  wire $inverse = ~$state;"
    lappend body "  always @(posedge $clock) $state <= [expression $next $cell];"
  } elseif {[regexp {clock_gating_integrated_cell : latch_posedge_precontrol;} $block]} {
    # integrated clock gate: the enable latch is open while the clock is low
    foreach pin {CLK ENA SE GCLK} {
      if {$pin ni $ports} { fail "$cell: the clock gate has no pin $pin" }
    }
    lappend body "  reg open;" "  always @(CLK or ENA or SE) if (!CLK) open = ENA | SE;"
    lappend outputs "  assign GCLK = CLK & open;"
  } elseif {[regexp {\n    (latch|statetable|clock_gating_integrated_cell)\M} $block -> kind]} {
    fail "$cell: $kind is not modelled, give it a model of its own"
  }
  return "module $cell ([join $ports {, }]);\n[join [concat $body $outputs] \n]\nendmodule\n"
}

set models {}
foreach library $::env(LIB_FILES) {
  if {![file readable $library]} { fail "cannot read $library" }
  if {[string match *.gz $library]} {
    set text [exec zcat $library]
  } else {
    set file [open $library]
    set text [read $file]
    close $file
  }
  dict for {cell -} $wanted {
    if {[dict exists $models $cell]} continue
    set start [string first "\n  cell ($cell) \{" $text]
    if {$start < 0} continue
    set end [string first "\n  cell (" $text [expr {$start + 1}]]
    dict set models $cell [model $cell [string range $text $start [expr {$end < 0 ? "end" : $end}]]]
  }
}

set missing [lmap cell [dict keys $wanted] { if {[dict exists $models $cell]} continue; set cell }]
if {[llength $missing]} { fail "no Liberty cell for [join $missing {, }]" }

file mkdir [file dirname $out]
set file [open $out w]
puts $file "`timescale 1ns/1ps"
dict for {cell text} $models { puts $file $text }
close $file
puts "cell_models: [dict size $models] cells in $out"
