# PROJECT CHECKS
# The sign-off command does not run these. Each prints one verdict line per
# level or run and exits non-zero on a failure.
CHECK_SCRIPTS = scripts/checks
CHECK_WORK = $(BUILD)/work/checks
# No bytecode folders in the source tree
CHECK_PYTHON = $(PYTHON) -B
FINAL_NETLISTS = $(wildcard $(foreach level,$(LEVELS),$(BUILD)/$(level)/final/$(level).v))

# The final netlists once every level has one, the placed ones before that.
CHECK_STAGE ?= $(if $(filter $(words $(LEVELS)),$(words $(FINAL_NETLISTS))),final,place)
RESET_STAGES ?= rtl synth $(CHECK_STAGE)
MBIST_STAGE ?= synth
FLAT_STAGE ?= final
# %CORNER% stands for SS or FF, as sign-off names its files.
FLAT_SPEF ?= $(BUILD)/signoff/%LEVEL%/parasitics/%CORNER%.spef

.PHONY: checks check-scan check-reset check-mbist check-assertions check-assertions-fault check-flat-timing \
  check-flat-timing-estimated \
  check-measures check-faults

checks: check-scan check-reset check-mbist check-assertions check-flat-timing check-measures

check-scan:
	$(CHECK_PYTHON) $(CHECK_SCRIPTS)/scan_shift.py --build $(BUILD) --work $(CHECK_WORK)/scan \
	  --stage $(CHECK_STAGE) --simulator "$(SIM)" $(LEVELS)

check-reset:
	$(CHECK_PYTHON) $(CHECK_SCRIPTS)/reset_check.py --build $(BUILD) --work $(CHECK_WORK)/reset \
	  --stages "$(RESET_STAGES)" --simulator "$(SIM)" $(LEVELS)

check-mbist:
	$(CHECK_PYTHON) $(CHECK_SCRIPTS)/mbist_netlist.py --build $(BUILD) --work $(CHECK_WORK)/mbist \
	  --stage $(MBIST_STAGE) --simulator "$(SIM)"

check-flat-timing:
	$(CHECK_PYTHON) $(CHECK_SCRIPTS)/flat_timing.py --build $(BUILD) --work $(CHECK_WORK)/flat \
	  --stage $(FLAT_STAGE) --spef "$(FLAT_SPEF)" --pnr "$(PNR)"

# Before routing, the placed netlists with parasitics estimated from the placement
check-flat-timing-estimated:
	$(CHECK_PYTHON) $(CHECK_SCRIPTS)/flat_timing.py --build $(BUILD) --work $(CHECK_WORK)/flat \
	  --stage $(CHECK_STAGE) --estimate --pnr "$(PNR)"

check-measures:
	$(CHECK_PYTHON) $(CHECK_SCRIPTS)/measures.py --build $(BUILD) --stage $(CHECK_STAGE) $(LEVELS)

# BROKEN COPIES
# Each check runs once on a copy of the chunker or the block with a fault put
# in, and must fail there.
BROKEN = $(CHECK_WORK)/broken
check-faults: check-assertions-fault
	$(CHECK_PYTHON) tests/checks/break_netlists.py --build $(BUILD) --out $(BROKEN)
	! $(CHECK_PYTHON) $(CHECK_SCRIPTS)/scan_shift.py --build $(BROKEN)/scan_crossed --work $(BROKEN)/work/scan \
	  --stage place --simulator "$(SIM)" chunker
	! $(CHECK_PYTHON) $(CHECK_SCRIPTS)/reset_check.py --build $(BROKEN)/reset_unknown --work $(BROKEN)/work/reset \
	  --stages synth --simulator "$(SIM)" chunker
	! $(CHECK_PYTHON) $(CHECK_SCRIPTS)/mbist_netlist.py --build $(BROKEN)/mbist_read_stuck --work $(BROKEN)/work/mbist \
	  --stage synth --simulator "$(SIM)"
	! $(CHECK_PYTHON) $(CHECK_SCRIPTS)/flat_timing.py --build $(BUILD) --work $(BROKEN)/work/flat \
	  --stage $(CHECK_STAGE) --spef "$(BROKEN)/no_parasitics/%LEVEL%/%CORNER%.spef" --pnr "$(PNR)"
	! $(CHECK_PYTHON) $(CHECK_SCRIPTS)/flat_timing.py --build $(BUILD) --work $(BROKEN)/work/flat \
	  --stage $(CHECK_STAGE) --spef "$(BROKEN)/stale_parasitics/%LEVEL%/parasitics/%CORNER%.spef" --pnr "$(PNR)"
	! $(CHECK_PYTHON) $(CHECK_SCRIPTS)/measures.py --build $(BROKEN)/measures_slvt_mux --stage place chunker
	@echo "check-faults: every check failed on its broken copy"

# ASSERTIONS
# The RTL bench with the project's assertions bound into the design: no SRAM
# enable within eight cycles of a BIST select change, and each handshake
# register low when its reset gate opens. The broken copies start the March
# as soon as the block is drained, and let s_axis_tready rise with the reset.
check-assertions:
	$(CHECK_PYTHON) $(CHECK_SCRIPTS)/assertion_check.py --work $(CHECK_WORK)/assertions --simulator "$(SIM)"

check-assertions-fault:
	mkdir -p $(BROKEN)/assertions
	sed 's/if (drained \&\& quiet == 4.d15) begin/if (drained) begin/' rtl/top/top_bist.sv > $(BROKEN)/assertions/top_bist.sv
	! cmp -s rtl/top/top_bist.sv $(BROKEN)/assertions/top_bist.sv
	! $(CHECK_PYTHON) $(CHECK_SCRIPTS)/assertion_check.py --work $(BROKEN)/work/assertions --simulator "$(SIM)" \
	  --replace $(BROKEN)/assertions/top_bist.sv
	sed 's/^\( *\)ready <= 1.b0;/\1ready <= 1'"'"'b1;/' rtl/top/top_ingest.sv > $(BROKEN)/assertions/top_ingest.sv
	! cmp -s rtl/top/top_ingest.sv $(BROKEN)/assertions/top_ingest.sv
	! $(CHECK_PYTHON) $(CHECK_SCRIPTS)/assertion_check.py --work $(BROKEN)/work/assertions --simulator "$(SIM)" \
	  --replace $(BROKEN)/assertions/top_ingest.sv
