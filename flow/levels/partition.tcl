source flow/levels/common.tcl

# FLOORPLAN
set core_margin 1.08
set block_masters {}

# POWER
# The M6 straps are the supply pins that the top reaches from above.
set supply_pin_layers {M6}

# CLOCK TREE
# Both partitions pad their trees to one mean latency at the slow corner,
# which the top balances its own registers against. The lane's tree reaches
# about 285 ps unpadded.
set insertion_target 300.0
set insertion_tolerance 10.0
set insertion_buffer BUFx4_ASAP7_75t_L

# ROUTING
set signal_layers {M2 M6}
set clock_layers {M4 M6}

# PLACEMENT
set place_density 0.62
