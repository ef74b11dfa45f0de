# Clock tree preparation of revision B's lane

source [file join [file dirname [info script]] clock_wires.tcl]
source [file join [file dirname [info script]] spare_clock_off.tcl]
