# launceston-tcc build

BUILD ?= build
LEVELS := tcc_bank tcc_scanner tcc_top
PARTITIONS := tcc_bank tcc_scanner
SIGNOFF ?= signoff
SIGNOFF_JOBS ?= 4
# more options for the sign-off runs of make signoff, such as --record
SIGNOFF_FLAGS ?=

export BUILD

.PHONY: all test model refmodel clean

all: handoff

include tools/tools.mk
include flow/synth.mk
include flow/pnr.mk
-include flow/checks.mk
-include eco/eco.mk
include flow/handoff.mk

# run the testbench and the quick checks of every level
test:
	$(SIGNOFF) run signoff/tcc_top.toml --only lock,design,bench --out $(BUILD)/signoff/test.tcc_top

# protocol models
model:
	command -v rumur > /dev/null || (apt-get update -qq && apt-get install -y -qq rumur)
	$(MAKE) -C model/murphi model

# reference model self-test
refmodel:
	python3 model/ref/run_tests.py
	! python3 model/ref/run_tests.py --self-check-negative > /dev/null

clean:
	rm -rf $(BUILD)/*

# hold a placed level to its constraints, macros and supplies
gate-%: $(BUILD)/%/pnr/2_place.odb flow/stages/gate.tcl
	@echo "gate: $*"
	@LEVEL=$* PNR_SDC=$(BUILD)/$*/pnr/flow.sdc $(call pnr_env,$*) $(call pnr_run,flow/stages/gate.tcl,$(BUILD)/$*/pnr/gate.log)
	@grep "^gate:" $(BUILD)/$*/pnr/gate.log
	@if grep -E "STA-036[0-9]|STA-0471" $(BUILD)/$*/pnr/gate.log; then \
	  echo "gate: FAIL a constraint names something that does not exist"; exit 1; fi

# constraints of every level before routing
early-tcc_bank: $(BUILD)/tcc_bank/pnr/2_place.odb
	$(SIGNOFF) run signoff/tcc_bank.toml -j $(SIGNOFF_JOBS) --early $(BUILD)/tcc_bank/pnr/2_place.def --out $(BUILD)/signoff/early.tcc_bank

early-tcc_scanner: $(BUILD)/tcc_scanner/synth/tcc_scanner.v
	$(SIGNOFF) run signoff/tcc_scanner.toml -j $(SIGNOFF_JOBS) --early $< --out $(BUILD)/signoff/early.tcc_scanner

early-tcc_top: $(BUILD)/tcc_top/synth/tcc_top.v
	$(SIGNOFF) run signoff/tcc_top.toml -j $(SIGNOFF_JOBS) --early $< --out $(BUILD)/signoff/early.tcc_top

early: early-tcc_bank early-tcc_scanner early-tcc_top

# continuous integration: bench, placed main partition and its proof, early constraints
ci: refmodel
	$(SIGNOFF) run signoff/tcc_top.toml -j $(SIGNOFF_JOBS) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/ci.tcc_top
	$(SIGNOFF) run signoff/tcc_bank.toml -j $(SIGNOFF_JOBS) --only lock,design,coverage --out $(BUILD)/signoff/ci.tcc_bank
	$(SIGNOFF) run signoff/tcc_scanner.toml -j $(SIGNOFF_JOBS) --only lock,design,coverage --out $(BUILD)/signoff/ci.tcc_scanner
	$(MAKE) gate-tcc_bank
	$(MAKE) check-placed-tcc_bank
	$(MAKE) check-negative
	$(MAKE) bench-depths
	$(MAKE) equiv-tcc_bank EQUIV_NETLIST_tcc_bank=$(BUILD)/tcc_bank/pnr/2_place.v
	$(MAKE) early

.PHONY: early early-tcc_bank early-tcc_scanner early-tcc_top ci

# hand-off views of both revisions
# The routed top is repaired on the sign-off command's own extraction of it,
# which is taken again only for a new layout, then merged again; the I/O ECO starts from the repaired top.
$(BUILD)/tcc_top/pnr/7_repair.odb: $(BUILD)/tcc_top/pnr/6_final.odb flow/stages/7_repair.tcl \
  $(BUILD)/tcc_top/pnr/settings/repair.tcl
	test $(BUILD)/signoff/repair.tcc_top/parasitics/SS.spef -nt $(BUILD)/tcc_top/pnr/6_final.odb || \
	  $(SIGNOFF) run signoff/tcc_top.toml -j $(SIGNOFF_JOBS) --only parasitics --out $(BUILD)/signoff/repair.tcc_top
	$(MAKE) repair-tcc_top REPAIR_PARASITICS=$(BUILD)/signoff/repair.tcc_top/parasitics
	$(MAKE) pnr-tcc_top

top-repair: $(BUILD)/tcc_top/pnr/7_repair.odb

# the top's hand-off views are written from the repaired layout
$(BUILD)/tcc_top/views/tcc_top.lef $(foreach corner,$(PNR_CORNERS),$(BUILD)/tcc_top/views/tcc_top_$(corner).lib): \
  $(BUILD)/tcc_top/pnr/7_repair.odb

# Build both revisions, check the committed pin orders against the build, then
# copy each revision's files into its own folder under $(BUILD)/handoff.
handoff: pnr views-tcc_bank views-tcc_scanner top-repair eco check-pins handoff-base handoff-eco

# Rebuild every level and the ECO, then run sign-off at every level and the
# project checks, one whole sign-off run at a time. The partitions are built
# first; their runs (SIGNOFF_JOBS_BESIDE jobs each) then go beside the build of
# the top, the ECO and the hand-off folders (the layouts' own thread counts, and
# SIGNOFF_JOBS_BESIDE jobs for the extractions that the repairs read), whose
# output goes to $(BUILD)/signoff-build.log. The top's and the ECO's runs follow
# with SIGNOFF_JOBS jobs and nothing beside them. Every run is made even when an
# earlier one fails, and the target fails if any did.
SIGNOFF_JOBS_BESIDE ?= 6
signoff:
	$(MAKE) pnr-tcc_bank pnr-tcc_scanner views-tcc_bank views-tcc_scanner
	@status=0; \
	echo "signoff: building the top, the ECO and the hand-off folders, log in $(BUILD)/signoff-build.log"; \
	$(MAKE) handoff SIGNOFF_JOBS=$(SIGNOFF_JOBS_BESIDE) > $(BUILD)/signoff-build.log 2>&1 & build=$$!; \
	for config in tcc_bank tcc_scanner; do \
	  $(SIGNOFF) run signoff/$$config.toml -j $(SIGNOFF_JOBS_BESIDE) $(SIGNOFF_FLAGS) || status=1; \
	done; \
	if wait $$build; then echo "signoff: build done"; \
	else status=1; echo "signoff: build FAILED"; tail -40 $(BUILD)/signoff-build.log; fi; \
	for config in tcc_top tcc_top_eco; do \
	  $(SIGNOFF) run signoff/$$config.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) || status=1; \
	done; \
	$(MAKE) checks || status=1; \
	exit $$status

# Release runs: every configuration with the release bars, one at a time. They
# compare their figures with runs/signoff.csv, so they follow a make signoff
# with --record whose record is committed.
release: handoff
	@status=0; \
	for config in tcc_bank tcc_scanner tcc_top tcc_top_eco; do \
	  $(SIGNOFF) run signoff/$$config.toml -j $(SIGNOFF_JOBS) --release || status=1; \
	done; \
	exit $$status

.PHONY: handoff signoff release top-repair
