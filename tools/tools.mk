# SYNTHESIS
# $(SYNTH) LEVEL OUTDIR writes OUTDIR/LEVEL.v, OUTDIR/cells.txt and OUTDIR/synth.log.
SYNTH = tools/synth.sh

# PLACE AND ROUTE
# The Makefile adds -exit, -no_init and -threads, which may not be given twice.
PNR = laypnr -no_splash
OPENROAD_EXE = $(shell command -v laypnr)
# Procedures that the flow scripts call where they are defined.
export LAYOUT_HOOKS = tools/layout_hooks.tcl

# SIMULATION
SIM = poppy sim --threads 4

# EQUIVALENCE
# $(EQUIV) LEVEL [NETLIST] proves the netlist, by default build/LEVEL/synth/LEVEL.v, against the RTL.
EQCHECK = eqcheck
EQUIV = tools/equiv.sh
