set mode mbist
source [file join [file dirname [info script]] .. top.tcl]

# BIST SELECT
# The March holds its select register at 1, so the BIST paths into and out of
# the context SRAMs are timed at speed and the functional ones are not. The
# flop has only QN, which is held at 0.
set_case_analysis 0 [get_pins {u_context_store.u_march.bist_sel*/QN}]
