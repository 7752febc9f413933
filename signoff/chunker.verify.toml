# COVERAGE AND MUTANTS
[[coverage.exclude]]
module = "mbist_march"
text = ["default: begin"]
reason = "The controller's clock gate is open only in reset, at a start and while the controller is busy, so no functional clock edge finds it idle. Only scan_en, which opens every gate for shift, reaches this branch."

# SURVIVORS
# These change nothing that the ports can show within a run:
# - clock_gate.sv SE and chunker.sv gate enable stuck at 1: the BIST controller
#   is clocked while idle, where each register reloads the value it holds or
#   feeds only the compare, which compare_valid masks. The SRAM pins do not
#   change either.
