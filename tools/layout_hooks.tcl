# WIRE ESTIMATES
# laypnr estimates wires from the layer values of setRC.tcl alone until it is
# given extraction rules. On the top's routed layout, estimates from global
# routes put the clock tree 60 ps later at the fast corner than extraction
# did. With the kit's rules they came within 3 ps.
proc wire_estimates {} {
  set_extraction_rules_file $::platform/rcx_patterns.rules
}
