# COVERAGE AND MUTANTS
[[coverage.exclude]]
module = "mbist_march"
text = ["default: begin"]
reason = "The controller's clock gate is open only in reset, at a start and while the controller is busy, so no functional clock edge finds it idle. Only scan_en, which opens every gate for shift, reaches this branch."

# SURVIVORS
# These change nothing that the ports can show within a run:
# - clock_gate.sv SE stuck at 1 on a read gate: the read register also loads
#   in cycles after no read, but the engines and the BIST compare take it
#   only two cycles after a read, when it holds that read's word.
# - lane_staging.sv, HASH state bit 2 never written: buffer 3 looks free while
#   hashed, but a page takes the lowest free buffer, and while buffers 0 to 2
#   are busy as well the top has no credit to send one.
# - sha_engine.sv, read_valid without reset: one extra SRAM read in the first
#   reset cycle, whose data no engine uses.
# - clock_gate.sv SE stuck at 1 on the BIST gate: the idle controller is
#   clocked, and each of its registers reloads the value it holds.
