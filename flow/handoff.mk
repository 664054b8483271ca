# Hand-off folders of both revisions

BUILD ?= build
HANDOFF := $(BUILD)/handoff
HANDOFF_SCRIPT := flow/handoff.py
HANDOFF_PYTHON ?= python3

# Each corner's SPEF is a copy of the layout's one extraction, which is right
# only while the kit's rules hold a single process corner. The script checks it.
HANDOFF_RC_RULES ?= $(FLOW_HOME)/platforms/asap7/rcx_patterns.rules

# the floorplan stage writes each level's pin order
$(foreach level,$(PNR_LEVELS),$(BUILD)/$(level)/pnr/pin_order.csv): $(BUILD)/%/pnr/pin_order.csv: $(BUILD)/%/pnr/1_floorplan.odb
	@test -f $@

# committed pin orders, each with the build's copy that it must match
PINS_DIR := doc/pins
PINS_PAIRS = $(foreach level,$(PNR_LEVELS),$(PINS_DIR)/$(level).csv=$(BUILD)/$(level)/pnr/pin_order.csv) \
  $(PINS_DIR)/tcc_top_eco.csv=$(ECO)/pins/pin_order.csv
PINS_BUILT = $(foreach pair,$(PINS_PAIRS),$(lastword $(subst =, ,$(pair))))

# refresh the committed copies after a floorplan change
pins: $(PINS_BUILT)
	$(HANDOFF_PYTHON) $(HANDOFF_SCRIPT) pins --write $(PINS_PAIRS)

check-pins: $(PINS_BUILT) $(HANDOFF_SCRIPT)
	@$(HANDOFF_PYTHON) $(HANDOFF_SCRIPT) pins --check $(PINS_PAIRS)

# Each level is LEVEL=PNR_DIR:VIEW_DIR:PIN_ORDER. The partitions are the same in
# both revisions.
HANDOFF_PARTITIONS = $(foreach part,$(PNR_PARTITIONS),$(part)=$(BUILD)/$(part)/pnr:$(BUILD)/$(part)/views:$(BUILD)/$(part)/pnr/pin_order.csv)
HANDOFF_LEVELS_base = tcc_top=$(BUILD)/tcc_top/pnr:$(BUILD)/tcc_top/views:$(BUILD)/tcc_top/pnr/pin_order.csv $(HANDOFF_PARTITIONS)
HANDOFF_LEVELS_eco = tcc_top=$(ECO_PNR):$(ECO)/tcc_top/views:$(ECO)/pins/pin_order.csv $(HANDOFF_PARTITIONS)

# constraints of each mode as signed off, the ECO's function mode patched
HANDOFF_SDC_PARTITIONS = $(foreach part,$(PNR_PARTITIONS),$(foreach mode,func shift,$(part).$(mode)=constraints/$(part).$(mode).sdc))
HANDOFF_SDC_base = tcc_top.func=constraints/tcc_top.func.sdc tcc_top.shift=constraints/tcc_top.shift.sdc $(HANDOFF_SDC_PARTITIONS)
HANDOFF_SDC_eco = tcc_top.func=$(ECO)/constraints/tcc_top.func.sdc tcc_top.shift=constraints/tcc_top.shift.sdc $(HANDOFF_SDC_PARTITIONS)

# $(call handoff_sources,REVISION): every file that the revision's folder copies
handoff_level_sources = $(word 2,$(1))/final.v $(word 2,$(1))/final.spef $(word 3,$(1))/$(word 1,$(1)).lef \
  $(foreach corner,$(PNR_CORNERS),$(word 3,$(1))/$(word 1,$(1))_$(corner).lib) $(word 4,$(1))
handoff_sources = $(foreach level,$(HANDOFF_LEVELS_$(1)),$(call handoff_level_sources,$(subst =, ,$(subst :, ,$(level))))) \
  $(foreach sdc,$(HANDOFF_SDC_$(1)),$(lastword $(subst =, ,$(sdc))))

# $(call handoff_run,REVISION): copy the folder's files that changed and list them all
handoff_run = $(HANDOFF_PYTHON) $(HANDOFF_SCRIPT) assemble --revision $(1) --out $(HANDOFF)/$(1) --top tcc_top \
  --corners $(PNR_CORNERS) --rc-rules $(HANDOFF_RC_RULES) --levels $(HANDOFF_LEVELS_$(1)) --sdc $(HANDOFF_SDC_$(1))

# The base folder waits for the top's repair, which rewrites its final layout.
handoff-base: check-pins $(HANDOFF_SCRIPT) $(BUILD)/tcc_top/pnr/7_repair.odb \
  $(addprefix $(BUILD)/tcc_top/pnr/final.,odb def gds) $(call handoff_sources,base)
	@$(call handoff_run,base)

handoff-eco: check-pins $(HANDOFF_SCRIPT) $(addprefix $(ECO_PNR)/final.,odb def gds) $(call handoff_sources,eco)
	@$(call handoff_run,eco)

.PHONY: pins check-pins handoff-base handoff-eco
