# Vt recovery and the last hold repair on the routed tile

source [file join [file dirname [info script]] vt_recover.tcl]
source $::env(ROUTE_ECO_TCL)
