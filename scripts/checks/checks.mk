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

.PHONY: checks check-scan check-reset check-mbist check-select check-select-fault check-flat-timing \
  check-flat-timing-estimated \
  check-measures check-faults

checks: check-scan check-reset check-mbist check-select check-flat-timing check-measures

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
check-faults: check-select-fault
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

# BIST SELECT
# The RTL bench with an assertion bound to each SRAM wrapper: no enable within
# eight cycles of a select change. The broken copy of the BIST sequencer
# starts the March as soon as the block is drained.
check-select:
	$(CHECK_PYTHON) $(CHECK_SCRIPTS)/select_check.py --work $(CHECK_WORK)/select --simulator "$(SIM)"

check-select-fault:
	mkdir -p $(BROKEN)/select
	sed 's/if (drained \&\& quiet == 4.d15) begin/if (drained) begin/' rtl/top/top_bist.sv > $(BROKEN)/select/top_bist.sv
	! cmp -s rtl/top/top_bist.sv $(BROKEN)/select/top_bist.sv
	! $(CHECK_PYTHON) $(CHECK_SCRIPTS)/select_check.py --work $(BROKEN)/work/select --simulator "$(SIM)" \
	  --replace $(BROKEN)/select/top_bist.sv
