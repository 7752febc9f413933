set mode scan
source [file join [file dirname [info script]] .. partition.tcl]
