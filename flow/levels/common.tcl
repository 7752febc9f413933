# FLOORPLAN
set utilization 0.52
set macro_halo 1.0
set hold_room 5.0         ;# about five hold buffers deep in front of the pins

# PINS
set pin_layers {M4 M5}
set spread_sides {}

# POWER
# M1 and M2 rails under M5 and M6 straps at every level, and M4 to M5 vias into
# the SRAM supply pins.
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
set macro_power_connects {{M4 M5}}

# SCAN
set scan_chain_limit 350
set sync_first_stages {*.meta*}
