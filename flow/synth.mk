# Synthesis of each level

BUILD ?= build
SYNTH_LEVELS := tcc_bank tcc_scanner tcc_top

# sources of each level, package first
RTL_COMMON := rtl/tcc_pkg.sv $(sort $(wildcard rtl/lib/*.sv))
RTL_tcc_bank := $(RTL_COMMON) $(sort $(wildcard rtl/bank/*.sv)) rtl/tcc_bank.sv
RTL_tcc_scanner := $(RTL_COMMON) $(sort $(wildcard rtl/scanner/*.sv)) rtl/tcc_scanner.sv
RTL_tcc_top := $(RTL_COMMON) $(sort $(wildcard rtl/top/*.sv)) rtl/tcc_bank.sv rtl/tcc_scanner.sv rtl/tcc_top.sv

# The top is synthesized with its partitions as black boxes, whose netlists are separate.
BOXES_tcc_top := tcc_bank tcc_scanner

define synth_level
$(BUILD)/$(1)/synth/$(1).v: $$(RTL_$(1)) constraints/$(1).func.sdc $$(SYNTH_SCRIPT) tools/tools.mk
	@echo "synth: $(1)"
	@rm -rf $(BUILD)/$(1)/synth
	@mkdir -p $(BUILD)/$(1)/synth
	$$(call synth_run,$(1),$(BUILD)/$(1)/synth,constraints/$(1).func.sdc,$$(BOXES_$(1)),$$(RTL_$(1))) \
	  > $(BUILD)/$(1)/synth/$(1).log 2>&1 || (tail -40 $(BUILD)/$(1)/synth/$(1).log; exit 1)
	@grep -h "FLOW-040\|^synth: [0-9]" $(BUILD)/$(1)/synth/$(1).log

synth-$(1): $(BUILD)/$(1)/synth/$(1).v
.PHONY: synth-$(1)
endef

$(foreach level,$(SYNTH_LEVELS),$(eval $(call synth_level,$(level))))

synth: $(foreach level,$(SYNTH_LEVELS),synth-$(level))
.PHONY: synth
