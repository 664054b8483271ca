# launceston-tcc build

BUILD ?= build
LEVELS := tcc_bank tcc_scanner tcc_top
PARTITIONS := tcc_bank tcc_scanner
SIGNOFF ?= signoff
SIGNOFF_JOBS ?= 4

export BUILD

.PHONY: all test ci model signoff handoff clean

all: handoff

include tools/tools.mk
include flow/synth.mk
include flow/pnr.mk
-include flow/checks.mk
-include eco/eco.mk

# run the testbench and the quick checks of every level
test:
	$(SIGNOFF) run signoff/tcc_top.toml --only lock,design,bench --out $(BUILD)/signoff/test.tcc_top

# protocol models
model:
	command -v rumur > /dev/null || (apt-get update -qq && apt-get install -y -qq rumur)
	$(MAKE) -C model/murphi model

clean:
	rm -rf $(BUILD)/*
