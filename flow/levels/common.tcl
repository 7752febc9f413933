# FLOORPLAN
set utilization 0.52
set macro_halo 1.0
set strap_halo 0.4
set hold_room 5.0         ;# about five hold buffers deep in front of the pins

# PINS
set pin_layers {M4 M5}
set pin_strap_clearance 0.1
set spread_sides {}

# POWER
# M1 and M2 rails under M5 and M6 straps at every level. Over the SRAMs the M5
# straps are closer, with M4 to M5 vias into their supply pins.
set power_straps {
  {M1 followpins 0.018}
  {M2 followpins 0.018}
  {M5 0.12 0.072 5.4 0.300}
  {M6 0.288 0.096 5.4 0.513}
}
set power_connects {
  {M1 M2}
  {M2 M5}
  {M5 M6}
}
set macro_power_straps {{M5 0.12 0.36 0.96 0.30}}
set macro_power_connects {{M4 M5} {M5 M6}}

# SCAN
set scan_chain_limit 350
# scan_en's tree: up to 16 scan flops on each leaf buffer and 4 buffers on
# each buffer above, stronger towards the root, so that 8,000 flops sit five
# stages deep.
set scan_enable_tree {16 BUFx4_ASAP7_75t_R 4 {BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R BUFx16f_ASAP7_75t_R}}
set sync_first_stages {*.meta*}

# PORTS
set port_buffer BUFx4_ASAP7_75t_R
set scan_enable_port_buffer $port_buffer

# CLOCK TREE
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set sram_clock_buffer BUFx12f_ASAP7_75t_L
set clock_max_skew 20.0   ;# ps, tree and routing reserve
set clock_max_slew 50.0   ;# ps at the slow corner, for 60 at typical
set clock_cluster_span 20.0   ;# um, so that every leaf buffer can sit among its registers

# REPAIR
set setup_margin 10.0
set hold_margin 10.0

# ROUTING
set route_adjustment 0.25
set route_slack_floor -50.0   ;# ps on global routes, about 5% of the period

# FILL
# Rows take the threshold flavour of their cells, so every flavour needs its
# own fillers.
set fill_cells {}
foreach flavor {R L SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_cells ${cell}_ASAP7_75t_$flavor
  }
}

# ECO
set eco_setup_margin 5.0
set eco_hold_margin 5.0
