source [file join [file dirname [file normalize [info script]]] rc_corners_133.tcl]
source [file join [file dirname [file normalize [info script]]] place_repair.tcl]
