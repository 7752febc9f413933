set mode mbist
source [file join [file dirname [info script]] .. partition.tcl]

# BIST SELECT
# The March holds its select register at 1, so the BIST paths into and out of
# the four page SRAMs are timed at speed and the functional ones are not. The
# flop has only QN, which is held at 0.
set_case_analysis 0 [get_pins {u_bist.bist_sel*/QN}]
