# Equivalence of a level's netlist with its RTL

BUILD ?= build
EQUIV_LEVELS := tcc_bank tcc_scanner tcc_top
EQUIV_LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
EQUIV_LIBS := $(foreach vt,LVT RVT SLVT,$(foreach group,AO INVBUF OA SEQ SIMPLE,$(wildcard $(EQUIV_LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib*))) \
  $(EQUIV_LIB_DIR)/fakeram_256x128.lib $(EQUIV_LIB_DIR)/fakeram7_128x64.lib \
  $(EQUIV_LIB_DIR)/fakeram_32x46.lib $(EQUIV_LIB_DIR)/fakeregfile_64x64.lib

# a make list as a quoted YAML list
comma := ,
empty :=
space := $(empty) $(empty)
yaml_list = [$(subst $(space),$(comma)$(space),$(strip $(foreach item,$(1),'$(item)')))]

# clocks of each level
EQUIV_CLOCKS_tcc_bank := clk
EQUIV_CLOCKS_tcc_scanner := clk
EQUIV_CLOCKS_tcc_top := clk apb_pclk

# The synthesized netlist is proved by default. Give EQUIV_NETLIST_LEVEL=FILE for a later one.
define equiv_level
EQUIV_NETLIST_$(1) ?= $(BUILD)/$(1)/synth/$(1).v

equiv-$(1): $$(EQUIV_NETLIST_$(1))
	@echo "equiv: $(1), $$(EQUIV_NETLIST_$(1)) against the RTL"
	@rm -rf $(BUILD)/$(1)/equiv
	@mkdir -p $(BUILD)/$(1)/equiv/in
	$(SYNTH) ref --top $(1) $$(foreach lib,$(EQUIV_LIBS),--lib $$(lib)) $$(foreach box,$$(BOXES_$(1)),--blackbox $$(box)) \
	  --remove-port scan_out --findings $(BUILD)/$(1)/equiv/in/ref.findings -o $(BUILD)/$(1)/equiv/in/ref.v \
	  $$(RTL_$(1)) > $(BUILD)/$(1)/equiv/ref.log 2>&1 || (tail -20 $(BUILD)/$(1)/equiv/ref.log; exit 1)
	@if grep -q '^\(x\|undriven\|full_case\|parallel_case\) ' $(BUILD)/$(1)/equiv/in/ref.findings; then \
	  echo "equiv: the RTL leaves values open, so an x of the RTL may take any value:"; \
	  grep '^\(x\|undriven\|full_case\|parallel_case\|warning\) ' $(BUILD)/$(1)/equiv/in/ref.findings; fi
	python3 tools/equiv_netlist.py $$(EQUIV_NETLIST_$(1)) $(1) $(BUILD)/$(1)/equiv/in/net.v --drop scan_out \
	  $$(foreach box,$$(BOXES_$(1)),--tie $$(box).scan_in)
	@if [ -d $(BUILD)/$(1)/synth/stages ]; then cp -r $(BUILD)/$(1)/synth/stages $(BUILD)/$(1)/equiv/in/stages; fi
	@{ echo "input_paths:"; \
	   echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	   echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	   echo "verilog_design1_top: '$(1)'"; \
	   echo "verilog_design2_top: '$(1)'"; \
	   echo "liberty_files: $$(call yaml_list,$(EQUIV_LIBS))"; \
	   echo "mode: replace"; \
	   if grep -q '^\(x\|undriven\|full_case\|parallel_case\) ' $(BUILD)/$(1)/equiv/in/ref.findings; then \
	     echo "golden_x: dont_care"; else echo "golden_x: free"; fi; \
	   echo "coarse_cells: true"; \
	   echo "clock: $$(call yaml_list,$(EQUIV_CLOCKS_$(1)))"; \
	   $$(if $$(word 2,$(EQUIV_CLOCKS_$(1))),echo "control_rule: off";) \
	   echo "constants: {scan_en: 0}"; \
	   if [ -d $(BUILD)/$(1)/equiv/in/stages ]; then echo "hints: ['in/stages']"; fi; \
	   echo "threads: $(EQUIV_THREADS)"; \
	   echo "budget_wall_s: $(EQUIV_WALL_S)"; \
	   echo "report_json: report.json"; \
	   echo "log_file: eqcheck.log"; } > $(BUILD)/$(1)/equiv/job.yaml
	cd $$$$(realpath $(BUILD)/$(1)/equiv) && $(EQUIV) --config job.yaml > run.log 2>&1; \
	  status=$$$$?; tail -5 run.log; \
	  if [ $$$$status -eq 0 ]; then echo "equiv: $(1) PASS"; else echo "equiv: $(1) FAIL (eqcheck exit $$$$status)"; exit 1; fi

.PHONY: equiv-$(1)
endef

$(foreach level,$(EQUIV_LEVELS),$(eval $(call equiv_level,$(level))))
