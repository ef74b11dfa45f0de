# After global placement of revision B's top: port buffers beside their
# pins, then the placement report

source [file join [file dirname [info script]] port_buffers.tcl]
source [file join [file dirname [info script]] placed_report.tcl]
