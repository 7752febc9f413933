set mode scan
source [file join [file dirname [info script]] .. top.tcl]
