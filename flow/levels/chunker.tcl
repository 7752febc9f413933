source flow/levels/partition.tcl

# FLOORPLAN
set aspect 1.0

# MACROS
# The two state SRAMs back to back in the middle, pins facing the logic on
# either side.
set macro_masters {fakeram7_64x28}
set macro_slots {
  {0.5 0.5 R0}
  {0.5 0.5 MY}
}

# PINS
# The page bus arrives from the ingest stage to the west and the marks leave
# the same way. Scan and test pins face the clock root at the south.
set pin_sides {
  left   {clk rst_n page_* mark_* bist_*}
  bottom {test_mode scan_en scan_in* scan_out*}
}

# The top's M5 straps in the channel below stand at half the chunker's
# pitch, so the south pins keep clear of those positions as well.
set pin_gap_pitch 2.7

# SCAN
set scan_chains {clk {0 7}}
