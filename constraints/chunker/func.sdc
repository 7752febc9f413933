set mode func
source [file join [file dirname [info script]] .. partition.tcl]
