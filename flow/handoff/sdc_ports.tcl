source [file join [file dirname [info script]] read_timed_top.tcl]
source [file join [file dirname [info script]] port_slacks.tcl]
