source flow/levels/common.tcl

# FLOORPLAN
set core_margin 1.08
set block_masters {}

# POWER
# The M6 straps are the supply pins that the top reaches from above.
set supply_pin_layers {M6}

# ROUTING
set signal_layers {M2 M6}
set clock_layers {M4 M6}

# PLACEMENT
set place_density 0.62
