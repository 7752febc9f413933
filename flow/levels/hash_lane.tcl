source flow/levels/partition.tcl

# FLOORPLAN
set die_height 117.99     ;# gives the top its 2:1 outline with a 120 um spine

# MACROS
# Two back-to-back pairs of staging buffers, so that every pin edge faces open
# logic. Slots are {x of the pair line, y share, orientation} within the core.
set macro_masters {fakeram_256x128}
set macro_slots {
  {0.36 0.5 R0}
  {0.36 0.5 MY}
  {0.70 0.5 R0}
  {0.70 0.5 MY}
}

# PIN FLOPS
# The input flops of the west pins stay within 6 um of them: with the 0.544 um
# M6 pins, placement left mark_offset_q 16 fF of wire from its pin, and
# sign-off read -11.9 ps on it.
set pin_flop_depth 6.0

# PINS
# The west edge faces the spine in every corner of the top. The north edge
# faces the middle channel, and the scan pins spread along it so that each
# chain ends next to its own output.
set pin_sides {
  left {clk rst_n page_* mark_* grant_* ctx_* desc_* bist_*}
  top  {test_mode scan_en scan_in* scan_out*}
}

# SCAN
set scan_chains {clk {0 31}}
