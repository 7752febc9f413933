# WIRE ESTIMATES
# laypnr estimates wires from the layer values of setRC.tcl alone until it is
# given extraction rules. On the top's routed layout, estimates from global
# routes put the clock tree 60 ps later at the fast corner than extraction
# did. With the kit's rules they came within 3 ps.
proc wire_estimates {} {
  set_extraction_rules_file $::platform/rcx_patterns.rules
}

# CROSSTALK CURES
# laypnr's repair also buffers nets into and over hardened blocks, and resets,
# for sharper edges against switching neighbours (RSZ-9972), which no limit of
# sign-off asks for. At the top its tree stage put 10,743 buffers into 8,377
# such nets. The setting is kept in the database, so the stages after the one
# that calls this keep it (flow/setup.tcl, crosstalk_cures).
proc crosstalk_cures_off {} {
  set_signoff_parts -noise_cures 0
}
