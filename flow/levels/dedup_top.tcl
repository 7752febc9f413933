source flow/levels/common.tcl

# FLOORPLAN
set core_margin 0.0
set channel 11.9          ;# widest channel between partitions, less the lanes' snap to the tracks
set strip_width 10.0      ;# east strip for the descriptor output stage
set spine_for_routing 120.0
set partition_core_margin 1.08   ;# the partitions' own core_margin

# PARTITIONS
# Each lane is mirrored so that its west (bus) edge faces the spine.
set block_masters {hash_lane chunker}
set block_slots {
  u_lane0   hash_lane NW R180
  u_lane1   hash_lane NE MX
  u_lane2   hash_lane SW MY
  u_lane3   hash_lane SE R0
  u_chunker chunker   C  R0
}
set strip_instances {u_desc_out.*}
set ingest_ports {s_axis_*}
set ingest_depth 12.0

# MACROS
# Context SRAMs 0 and 1 at the north end of the spine, 2 and 3 at the south
# end, each pair back to back with its pins towards the lanes. Both pairs stand
# off the die edge to leave the pin slots and the clock root free.
set macro_masters {fakeram7_64x256}
set macro_slots {
  {0.5 0.92 R0}
  {0.5 0.92 MY}
  {0.5 0.08 R0}
  {0.5 0.08 MY}
}
set spine_macro_width 66.5

# PINS
# The descriptor pins spread over the whole east edge, each beside its flop
# in the output stage.
set spread_sides {right}
set pin_sides {
  left:west_channel {s_axis_*}
  top:spine         {cfg_*}
  right             {desc_*}
  bottom:spine      {clk rst_n test_mode scan_en scan_in* scan_out*}
}

# POWER
# M9 lies under the bump columns, 50 um apart, with VDD and VSS bumps in a
# checkerboard.
# The partitions' M6 pins join the grid through the M7 straps over them.
set supply_pin_layers {}
# The spine draws most of the top's current on thin M1 and M2 rails, whose
# drop grows with the square of the distance to the next M5 strap, so its
# M5 straps stand at half the partitions' pitch.
set power_straps [lreplace $power_straps [lsearch -index 0 $power_straps M5] [lsearch -index 0 $power_straps M5] \
  {M5 0.12 0.072 2.7 0.300}]
# Each lane draws about 77 mA through the top grid. M8 and M9 carry no
# signals, so both are nearly solid in straps of their 2 um maximum width:
# four M9 straps under each bump pad, VSS, VDD, VDD, VSS, and M8 on a 6 um
# pitch.
lappend power_straps {M7 0.544 1.6 10.8 2.0} {M8 2.0 1.0 6.0 4.0}
set bump_pitch 50.0
set bump_pad 16.0
set bump_strap_width 2.0
set bump_strap_spacing 1.2
set bump_strap_nets {VSS VDD VDD VSS}
lappend power_connects {M6 M7 {0.34 0.08}} {M7 M8} {M8 M9 0.114}
# Sign-off feeds a partition's current into its M6 pins at their middles,
# from where it must climb to M8 to spread, so the M7 straps over the
# partitions stand on a 2.7 um pitch, a pair for every half of the
# partitions' strap pitch.
set block_power_straps {{M7 0.544 0.8 2.7 2.0}}
set block_power_connects {{M6 M7 {0.34 0.08}} {M7 M8}}

# ROUTING
set signal_layers {M2 M7}
set clock_layers {M4 M7}

# SCAN
# Chains 0 to 135 belong to the partitions and pass the top unstitched.
set scan_chains {clk {136 155} cfg_clk {156 156}}
# The pin's buffer drives the top stage of scan_en's tree, whose buffers sit
# at the centres of the die's halves, up to 190 um away. A BUFx4 left 400 ps
# of slew there at the slow corner.
set scan_enable_port_buffer BUFx16f_ASAP7_75t_R

# PLACEMENT
set place_density 0.55

# CLOCK TREE
set padded_clocks {cfg_clk clk}
set crossing_delay_pins {u_regs.u_req_sync.meta*/D u_cfg_port.u_done_sync.meta*/D}
set crossing_delay_cells 3
set crossing_delay_cell BUFx2_ASAP7_75t_R
set scan_hold_clocks {clk cfg_clk}
set insertion_tolerance 10.0
set insertion_buffer BUFx4_ASAP7_75t_L

# REPAIR AFTER THE TREE
# The top's tree came out 60 ps later on global routes than the placement
# estimate that the tree stage repaired against, and hold repair on the
# routes then put 4,182 buffers into paths that setup repair had already
# closed (the ingest inputs went to -110 ps). The tree stage therefore routes
# globally first and repairs on those estimates, as the routing stage does.
set repair_on_global_routes 1

# PARTITION CLOCK PINS
# Each partition pads its tree to a mean latency of about 300 ps at the slow
# corner (flow/levels/partition.tcl); the ECO stage pads each partition's
# clock pin to bring its registers to the top's mean, in steps of one delay
# cell, about 23 ps at the slow corner. It counts with the mean latency that
# the partition's routed layout has, as its abstract stage measures it: the
# reduced lane came out at 287 ps, and counted at 300 ps its registers stood
# 23 ps before the top's, which cost the ingest inputs 10 ps of flat hold.
# Its setup margin covers the 8 ps by which flat timing read the lanes' paths
# to the scan outputs worse than the top did.
set padded_partitions {hash_lane chunker}
set partition_pad_step 23.0
set eco_setup_margin 15.0

# INGEST INPUTS
# Flat timing counts the ingest inputs' budgets from the register nearest the
# mean over every level's registers, a lane's, which parts from the top's own
# reference by a different amount at each corner. The ECO stage times them
# against both references (flow/flat_reference.tcl), with the budget that the
# constraints keep in ingest_budget. With guards of 5 ps flat timing read their
# hold at +5.9 ps, 4 ps short of what the ECO had aimed at, so the hold guard
# is 10 ps.
set flat_reference_ports {s_axis_* ingest_budget}
set flat_hold_guard 10.0
set flat_setup_guard 5.0

# ROUTING LIMITS
# The worst ends on global routes are the SRAM inputs behind the BIST select
# tree, which the func constraints time at the core period. The ECO stage
# repairs them on extracted wires, so detailed routing starts further out.
set route_slack_floor -80.0

# CROSSTALK CURES
# From the tree stage on, the layout tool buffers no nets against crosstalk on
# its own (flow/setup.tcl). Those cures had put 10,743 buffers into the
# top's long buses, which no limit asks for.
set crosstalk_cures 0
