# Top floorplan: the macros first, then the pins that are placed by them.

source [file join [file dirname [info script]] top_macros.tcl]
source [file join [file dirname [info script]] top_pins.tcl]
