-include tools/tools.mk

NUM_THREADS ?= 8
BUILD := build
PYTHON ?= python3
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7

LEVELS := chunker hash_lane dedup_top
PARTITIONS := chunker hash_lane

export NUM_THREADS PLATFORM_DIR
export BUILD_DIR := $(BUILD)

STAGE := $(PYTHON) scripts/stage.py
RUN_PNR = env LEVEL=$* $(PNR) -exit -no_init -threads $(NUM_THREADS)
LEVEL_SETUP = flow/setup.tcl flow/levels/$*.tcl flow/levels/common.tcl flow/levels/partition.tcl constraints/$* \
  $(wildcard constraints/*.tcl) $(LAYOUT_HOOKS)

.PHONY: all test ci signoff check-floorplan pictures power-sources handoff scan-lists \
  $(foreach stage,synth floorplan pdn place cts route eco final abstract picture bench early signoff equiv,$(LEVELS:%=$(stage)-%))

all: $(LEVELS:%=final-%) pictures

# SYNTHESIS
$(LEVELS:%=synth-%): synth-%:
	$(STAGE) --name "synth $*" --dir $(BUILD)/$*/synth --outputs $*.v \
	  --inputs rtl macros tools constraints designs/$*.json -- \
	  $(SYNTH) $* $(BUILD)/$*/synth

# FLOORPLAN, POWER GRID AND PLACEMENT
$(LEVELS:%=floorplan-%): floorplan-%: synth-%
	$(STAGE) --name "floorplan $*" --dir $(BUILD)/$*/floorplan --outputs $*.odb $*.def \
	  --inputs flow/floorplan.tcl flow/scan_swap.tcl $(LEVEL_SETUP) $(BLOCK_VIEWS_$*) \
	    $(BUILD)/$*/synth/$*.v -- \
	  $(RUN_PNR) flow/floorplan.tcl

$(LEVELS:%=pdn-%): pdn-%: floorplan-%
	$(STAGE) --name "pdn $*" --dir $(BUILD)/$*/pdn --outputs $*.odb $*.def \
	  --inputs flow/pdn.tcl $(LEVEL_SETUP) $(BLOCK_VIEWS_$*) $(BUILD)/$*/floorplan/$*.odb -- \
	  $(RUN_PNR) flow/pdn.tcl

$(LEVELS:%=place-%): place-%: pdn-%
	$(STAGE) --name "place $*" --dir $(BUILD)/$*/place --outputs $*.odb $*.def $*.v $*.chains \
	  --inputs flow/place.tcl flow/scan_stitch.tcl flow/fanout_tree.tcl $(LEVEL_SETUP) $(BLOCK_VIEWS_$*) \
	    $(BUILD)/$*/pdn/$*.odb -- \
	  $(RUN_PNR) flow/place.tcl

# CLOCK TREE, ROUTING AND FINAL LAYOUT
$(LEVELS:%=cts-%): cts-%: place-%
	$(STAGE) --name "cts $*" --dir $(BUILD)/$*/cts --outputs $*.odb $*.def $*.chains \
	  --inputs flow/cts.tcl flow/scan_order.tcl $(LEVEL_SETUP) $(BLOCK_VIEWS_$*) $(BUILD)/$*/place/$*.odb \
	    $(BUILD)/$*/place/$*.chains -- \
	  $(RUN_PNR) flow/cts.tcl

$(LEVELS:%=route-%): route-%: cts-%
	$(STAGE) --name "route $*" --dir $(BUILD)/$*/route --outputs $*.odb $*.def \
	  --inputs flow/route.tcl $(LEVEL_SETUP) $(BLOCK_VIEWS_$*) $(BUILD)/$*/cts/$*.odb -- \
	  $(RUN_PNR) flow/route.tcl

# At the top, the ECO then takes out the hold buffers that the extracted
# layout shows to be surplus, timed in every mode first.
RECOVERY_dedup_top := flow/hold_slack.tcl flow/hold_recovery.tcl
RECOVERY_COMMAND = && for mode in func scan mbist; do env HOLD_MODE=\$$mode $(RUN_PNR) flow/hold_slack.tcl || exit 1; done \
  && $(RUN_PNR) flow/hold_recovery.tcl

$(LEVELS:%=eco-%): eco-%: route-%
	$(STAGE) --name "eco $*" --dir $(BUILD)/$*/eco --outputs $*.odb $*.def \
	  --inputs flow/eco.tcl flow/eco_scan.tcl flow/flat_reference.tcl $(RECOVERY_$*) $(LEVEL_SETUP) $(BLOCK_VIEWS_$*) $(BUILD)/$*/route/$*.odb -- \
	  sh -c "$(RUN_PNR) flow/eco.tcl && $(RUN_PNR) flow/eco_scan.tcl$(if $(RECOVERY_$*), $(RECOVERY_COMMAND))"

# The SRAMs have no layout in the kit and stay empty cells in the GDS.
$(LEVELS:%=final-%): final-%: eco-%
	$(STAGE) --name "final $*" --dir $(BUILD)/$*/final --outputs $*.odb $*.def $*.v $*.spef $*.gds \
	  --inputs flow/final.tcl scripts/merge_gds.py $(LEVEL_SETUP) $(BLOCK_VIEWS_$*) \
	    $(BLOCK_LAYOUTS_$*) $(BUILD)/$*/eco/$*.odb -- \
	  sh -c "$(RUN_PNR) flow/final.tcl && \
	    klayout -zz -r scripts/merge_gds.py -rd level=$* -rd build=$(BUILD) -rd platform=$(PLATFORM_DIR) \
	      >> $(BUILD)/$*/final/merge.log"

# The top places each partition as a block, from its LEF abstract and one
# timing view per corner, each written from the routed layout. The top's own
# abstract and views are for the chip that places it.
$(LEVELS:%=abstract-%): abstract-%: final-%
	$(STAGE) --name "abstract $*" --dir $(BUILD)/$*/abstract \
	  --outputs $*.lef $*_slow.lib $*_typical.lib $*_fast.lib $*_slow.latency $*_fast.latency $*.registers \
	  --inputs flow/abstract.tcl $(LEVEL_SETUP) $(BUILD)/$*/final/$*.odb -- \
	  sh -c "for corner in slow typical fast; do \
	    env CORNER=\$$corner $(RUN_PNR) flow/abstract.tcl > $(BUILD)/$*/abstract/\$$corner.log 2>&1 || exit 1; done"

BLOCK_VIEWS_dedup_top := $(foreach partition,$(PARTITIONS),$(BUILD)/$(partition)/abstract/$(partition).lef \
  $(foreach corner,slow typical fast,$(BUILD)/$(partition)/abstract/$(partition)_$(corner).lib) \
  $(BUILD)/$(partition)/abstract/$(partition)_slow.latency $(BUILD)/$(partition)/abstract/$(partition)_fast.latency \
  $(BUILD)/$(partition)/abstract/$(partition).registers)
BLOCK_LAYOUTS_dedup_top := $(foreach partition,$(PARTITIONS),$(BUILD)/$(partition)/final/$(partition).gds)
floorplan-dedup_top pdn-dedup_top place-dedup_top: $(PARTITIONS:%=abstract-%)

# The top's bumps, as the power grid stage lays them out, are the sign-off's
# supply sources.
power-sources: pdn-dedup_top
	$(PYTHON) scripts/power_sources.py $(BUILD)/dedup_top/pdn/bumps.tsv signoff/dedup_top.toml

# HAND-OFF VIEWS
# Each level's GDS, netlist, parasitics, scan chain list and constraints by
# mode, and each partition's abstract with its timing views.
handoff: $(LEVELS:%=final-%) $(LEVELS:%=abstract-%)
	rm -rf $(BUILD)/handoff
	for level in $(LEVELS); do \
	  mkdir -p $(BUILD)/handoff/$$level/sdc/$$level && \
	  cp $(BUILD)/$$level/final/$$level.gds $(BUILD)/$$level/final/$$level.v $(BUILD)/$$level/final/$$level.spef \
	    $(BUILD)/$$level/final/$$level.def $(BUILD)/$$level/cts/$$level.chains $(BUILD)/handoff/$$level/ && \
	  cp constraints/*.tcl $(BUILD)/handoff/$$level/sdc/ && \
	  cp constraints/$$level/*.sdc $(BUILD)/handoff/$$level/sdc/$$level/ || exit 1; \
	done
	for level in $(LEVELS); do \
	  cp $(BUILD)/$$level/abstract/$$level.lef $(BUILD)/$$level/abstract/$$level*.lib \
	    $(BUILD)/handoff/$$level/ || exit 1; \
	done

# SCAN CHAIN LISTS
# The tree stage's chain lists (order, clock and flop of every chain
# position), copied into scan/ for the tester's test-mode description.
scan-lists: $(LEVELS:%=cts-%)
	mkdir -p scan
	for level in $(LEVELS); do cp $(BUILD)/$$level/cts/$$level.chains scan/ || exit 1; done

# PICTURES
pictures: $(LEVELS:%=picture-%)

$(LEVELS:%=picture-%): picture-%: final-%
	$(STAGE) --name "picture $*" --dir $(BUILD)/$*/picture --outputs $*.png \
	  --inputs scripts/layout_picture.tcl $(BUILD)/$*/final/$*.def $(BLOCK_VIEWS_$*) -- \
	  sh -c "env LEVEL=$* QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit \
	    -threads $(NUM_THREADS) scripts/layout_picture.tcl && \
	    convert $(BUILD)/$*/picture/$*_full.png -resize 640x -colors 32 PNG8:$(BUILD)/$*/picture/$*.png"

# SIGN-OFF
# Every level to GDS and the whole sign-off run of each, the partitions first,
# because the top's levels check reads their runs, then the project's own
# checks on the final netlists. SIGNOFF_ARGS=--release applies the release
# bars. The top's signoff-LEVEL run needs the partitions' runs in place.
SIGNOFF_ARGS ?=
signoff: all
	for level in $(LEVELS); do \
	  signoff run -j $(NUM_THREADS) signoff/$$level.toml $(SIGNOFF_ARGS) || exit 1; \
	done
	$(MAKE) --no-print-directory checks MBIST_STAGE=final

$(LEVELS:%=signoff-%): signoff-%: final-%
	signoff run -j $(NUM_THREADS) signoff/$*.toml $(SIGNOFF_ARGS)

# CHECKS
$(LEVELS:%=bench-%): bench-%:
	signoff run -j $(NUM_THREADS) signoff/$*.toml --only lock,design,bench,coverage,mutants

# The early run judges the placed layout of the levels that CI places, and the
# synthesized netlist of the others.
EARLY_PLACED ?= hash_lane
EARLY_NETLIST := $(filter-out $(EARLY_PLACED),$(LEVELS))

$(EARLY_PLACED:%=early-%): early-%: place-%
	signoff run -j $(NUM_THREADS) signoff/$*.toml --early $(BUILD)/$*/place/$*.def

$(EARLY_NETLIST:%=early-%): early-%: synth-%
	signoff run -j $(NUM_THREADS) signoff/$*.toml --early $(BUILD)/$*/synth/$*.v

$(LEVELS:%=equiv-%): equiv-%: place-%
	$(EQUIV) $* $(BUILD)/$*/place/$*.v

CHECK_LEVELS ?= $(LEVELS)
check-floorplan:
	$(PYTHON) scripts/check_floorplan.py --build $(BUILD) $(CHECK_LEVELS)

# Own checks of the netlists and the bench, which sign-off does not make
include scripts/checks/checks.mk

ci test:
	$(PYTHON) scripts/ci.py

# MODELS
# The Murphi models run outside CI.
-include model/model.mk
