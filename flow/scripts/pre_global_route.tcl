source [file join [file dirname [info script]] padding.tcl]
source $::env(FASTROUTE_TCL)
source [file join [file dirname [info script]] trunk_nets.tcl]
