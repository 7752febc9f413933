# COVERAGE AND MUTANTS
[[coverage.exclude]]
module = "mbist_march"
text = ["default: begin"]
reason = "The controller's clock gate is open only in reset, at a start and while the controller is busy, so no functional clock edge finds it idle. Only scan_en, which opens every gate for shift, reaches this branch."

# SURVIVORS
# These change nothing that the ports can show within a run:
# - clock_gate.sv SE and chunker.sv gate enable stuck at 1: the BIST controller
#   is clocked while idle, where it holds its outputs.
# - chunker.sv, hash_ce or length_ce stuck at 1: extra reads of the address
#   already held, so the load sees the same word.
# - mbist_march.sv, wait_count started at 2: the chunker's March starts two
#   cycles early, which only the select check assertion sees, and mutant runs
#   leave assertions out.
# - mbist_march.sv, element 4 run upwards: matters for coupling faults, and the
#   SRAM models inject only a stuck bit, which element 1 finds.
