source flow/levels/common.tcl

# FLOORPLAN
set core_margin 1.08
set block_masters {}

# POWER
# The M6 straps are the supply pins that the top reaches from above. Sign-off
# feeds a partition's whole current into the middle of each of these pins, from
# where it runs along them to the top's straps, so they are of M6's widest
# allowed width, 0.544 um. A 3.6 um pitch took the lane's M6 to 56% use on
# global routes and its setup to -78 ps, so they keep the 5.4 um pitch.
set supply_pin_layers {M6}
set power_straps [lreplace $power_straps [lsearch -index 0 $power_straps M6] [lsearch -index 0 $power_straps M6] \
  {M6 0.544 0.096 5.4 0.513}]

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

# WIRE ESTIMATES
# Repair in the partitions works on estimates that follow extraction. The top
# keeps the layer values, because its partition padding and the window of
# the ingest inputs in flat timing are balanced on them.
set estimates_follow_extraction 1
