# Project checks beyond sign-off

include tools/checks_tools.mk

CHECKS_OUT = $(BUILD)/checks
CHECK_PYTHON ?= python3
CHECK_PNR ?= $(PNR) $(PNR_FLAGS) {script}
CHECK_LEVELS := tcc_bank tcc_scanner tcc_top
CHECK_PARTITIONS := tcc_bank tcc_scanner

# kit views, referenced in place
KIT_DIR = $(FLOW_HOME)/platforms/asap7
KIT_CELL_MODELS = $(KIT_DIR)/verilog/stdcell
KIT_LIB_DIR = $(KIT_DIR)/lib/NLDM
SRAM_MACROS := fakeram_256x128 fakeram7_128x64 fakeram_32x46 fakeregfile_64x64
SRAM_MODELS := $(foreach macro,$(SRAM_MACROS),models/$(macro).sv)

# $(call check_libs,CORNER): cells of every threshold voltage, then the SRAMs; the
# kit ships two releases of some groups, and the older one is the kit's default
check_libs = $(foreach group,AO INVBUF OA SIMPLE SEQ,$(foreach vt,LVT RVT SLVT,\
  $(firstword $(sort $(wildcard $(KIT_LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_$(1)_nldm_*.lib*))))) \
  $(foreach macro,$(SRAM_MACROS),$(KIT_LIB_DIR)/$(macro).lib)

# abstracts for reading a DEF
CHECK_LEFS_BASE = $(KIT_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,R L SL,$(KIT_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(foreach macro,$(SRAM_MACROS),$(KIT_DIR)/lef/$(macro).lef)
CHECK_LEFS_tcc_bank = $(CHECK_LEFS_BASE)
CHECK_LEFS_tcc_scanner = $(CHECK_LEFS_BASE)
CHECK_LEFS_tcc_top = $(CHECK_LEFS_BASE) $(foreach part,$(CHECK_PARTITIONS),$(BUILD)/$(part)/views/$(part).lef)

# RTL of the whole block, package first
CHECK_RTL = rtl/tcc_pkg.sv $(sort $(wildcard rtl/lib/*.sv)) $(sort $(wildcard rtl/bank/*.sv)) \
  $(sort $(wildcard rtl/scanner/*.sv)) $(sort $(wildcard rtl/top/*.sv)) \
  rtl/tcc_bank.sv rtl/tcc_scanner.sv rtl/tcc_top.sv

# scan ports and netlists of each level
SCAN_CHAINS_tcc_bank := 8
SCAN_CHAINS_tcc_scanner := 8
SCAN_CHAINS_tcc_top := 9
SCAN_CLOCKS_tcc_bank := clk
SCAN_CLOCKS_tcc_scanner := clk
SCAN_CLOCKS_tcc_top := clk,apb_pclk
SCAN_HIGH_tcc_bank := rst_n,scan_en,test_mode
SCAN_HIGH_tcc_scanner := rst_n,scan_en,test_mode
SCAN_HIGH_tcc_top := rst_n,apb_presetn,scan_en,test_mode
SCAN_NETLISTS_tcc_bank = $(BUILD)/tcc_bank/pnr/final.v
SCAN_NETLISTS_tcc_scanner = $(BUILD)/tcc_scanner/pnr/final.v
SCAN_NETLISTS_tcc_top = $(BUILD)/tcc_top/pnr/final.v $(SCAN_NETLISTS_tcc_bank) $(SCAN_NETLISTS_tcc_scanner)

# The context link pins move to the east third of the north edge in the revised floorplan.
LINK_THIRD ?= west

# Flat timing reads the netlist and per-corner parasitics that sign-off writes;
# FLAT_SOURCE=layout takes the layout's own netlist and extraction instead.
# FLAT_TOP names the sign-off run of the top, whose layout and extraction stand
# for the top level, and FLAT_FUNC_SDC its function-mode constraints.
FLAT_SOURCE ?= signoff
FLAT_TOP ?= tcc_top
FLAT_FUNC_SDC ?= constraints/tcc_top.func.sdc
flat_run = $(if $(filter tcc_top,$(1)),$(FLAT_TOP),$(1))
flat_level_signoff = $(1)=$(BUILD)/signoff/$(call flat_run,$(1))/layout/final.v,$(BUILD)/signoff/$(call flat_run,$(1))/parasitics/{corner}.spef
flat_level_layout = $(1)=$(BUILD)/$(1)/pnr/final.v,$(BUILD)/$(1)/pnr/final.spef

# $(call check_targets_run,LEVEL,DATABASE,STAGE,REPORT)
check_targets_run = CHECK_LEVEL=$(1) CHECK_DB=$(2) CHECK_STAGE=$(3) CHECK_REPORT=$(4) \
  CHECK_LEFS="$(CHECK_LEFS_$(1))" CHECK_LINK_THIRD=$(LINK_THIRD) \
  $(subst {script},flow/checks/targets.tcl,$(CHECK_PNR))

define check_level
check-scan-$(1):
	@mkdir -p $(CHECKS_OUT)/scan_shift
	$(CHECK_PYTHON) flow/checks/scan_shift.py --level $(1) --netlist $$(SCAN_NETLISTS_$(1)) \
	  --models $(SRAM_MODELS) --cells $$(KIT_CELL_MODELS) --chains $(SCAN_CHAINS_$(1)) \
	  --clocks $(SCAN_CLOCKS_$(1)) --high $(SCAN_HIGH_$(1)) --sim '$$(CHECK_SIM_NETLIST)' \
	  --out $(CHECKS_OUT)/scan_shift

check-targets-$(1):
	@mkdir -p $(CHECKS_OUT)/targets
	$$(call check_targets_run,$(1),$(BUILD)/$(1)/pnr/final.odb,final,$(CHECKS_OUT)/targets/$(1).rpt) \
	  > $(CHECKS_OUT)/targets/$(1).log 2>&1; status=$$$$?; grep "^targets" $(CHECKS_OUT)/targets/$(1).log; exit $$$$status

check-placed-$(1):
	@mkdir -p $(CHECKS_OUT)/targets
	$$(call check_targets_run,$(1),$(BUILD)/$(1)/pnr/2_place.odb,placed,$(CHECKS_OUT)/targets/$(1).placed.rpt) \
	  > $(CHECKS_OUT)/targets/$(1).placed.log 2>&1; status=$$$$?; grep "^targets" $(CHECKS_OUT)/targets/$(1).placed.log; exit $$$$status

.PHONY: check-scan-$(1) check-targets-$(1) check-placed-$(1)
endef

$(foreach level,$(CHECK_LEVELS),$(eval $(call check_level,$(level))))

check-reset:
	@mkdir -p $(CHECKS_OUT)/reset_x
	$(CHECK_PYTHON) flow/checks/reset_x.py --rtl $(CHECK_RTL) $(SRAM_MODELS) --cells $(KIT_CELL_MODELS) \
	  --sim '$(CHECK_SIM_RTL)' --out $(CHECKS_OUT)/reset_x

check-flat-timing:
	@mkdir -p $(CHECKS_OUT)/flat_timing
	$(CHECK_PYTHON) flow/checks/flat_timing.py \
	  --levels $(foreach level,tcc_top $(CHECK_PARTITIONS),$(call flat_level_$(FLAT_SOURCE),$(level))) \
	  --mode func=$(FLAT_FUNC_SDC) shift=constraints/tcc_top.shift.sdc \
	  --slow-libs $(call check_libs,SS) --fast-libs $(call check_libs,FF) \
	  --partition-sdcs $(foreach part,$(CHECK_PARTITIONS),constraints/$(part).func.sdc constraints/$(part).shift.sdc) \
	  --router '$(CHECK_PNR)' --out $(CHECKS_OUT)/flat_timing

# IR drop summed over the levels, from each level's sign-off run
IR_SUM_TOP ?= tcc_top
check-ir-sum:
	@mkdir -p $(CHECKS_OUT)/ir_sum
	$(CHECK_PYTHON) flow/checks/ir_sum.py --top tcc_top=$(BUILD)/signoff/$(IR_SUM_TOP)/report.json \
	  --partitions $(foreach part,$(CHECK_PARTITIONS),$(part)=$(BUILD)/signoff/$(part)/report.json) \
	  --out $(CHECKS_OUT)/ir_sum/ir_sum.rpt

# Placed cells of every level by class, from the final databases. The whole
# design counts each partition as often as the top places it.
CELL_CLASS_LEVELS = $(foreach level,$(CHECK_LEVELS),$(level)=$(BUILD)/$(level)/pnr/final.odb) \
  tcc_top_eco=$(BUILD)/tcc_top_eco/tcc_top/pnr/final.odb
cell_classes_run = $(CHECK_PYTHON) flow/checks/cell_classes.py --levels $(CELL_CLASS_LEVELS) --top tcc_top \
  --partitions $(CHECK_PARTITIONS) --libs $(call check_libs,SS) --router '$(CHECK_PNR)' --out $(CHECKS_OUT)/cell_classes

cell-classes:
	@mkdir -p $(CHECKS_OUT)/cell_classes
	$(cell_classes_run)

# the same, with the table written into the specification's Levels section
cell-classes-spec:
	@mkdir -p $(CHECKS_OUT)/cell_classes
	$(cell_classes_run) --spec doc/spec.rst

# Run every check on the final results, and list those that failed.
CHECK_ALL := check-reset $(foreach level,$(CHECK_LEVELS),check-scan-$(level) check-targets-$(level)) check-flat-timing \
  check-ir-sum
checks:
	@failed=""; for target in $(CHECK_ALL); do \
	  $(MAKE) --no-print-directory $$target || failed="$$failed $$target"; \
	done; \
	if [ -n "$$failed" ]; then echo "checks: FAIL:$$failed"; exit 1; fi; echo "checks: PASS"

# Testbench runs on misses, evictions, fills and write-backs at every
# write-back buffer depth that the specification allows, each on its own copy
# of the package
BENCH_DEPTHS ?= 1 2 3
BENCH_DEPTH_TESTS ?= misses tag_race resync slots
BENCH_SEEDS ?= 2 3
comma := ,
BENCH_DEPTH_RUNS ?= $(foreach test,$(BENCH_DEPTH_TESTS),test=$(test)) \
  $(foreach seed,$(BENCH_SEEDS),test=random$(comma)seed=$(seed))
BENCH_DEPTH_TIMEOUT ?= 600

bench-depths:
	$(CHECK_PYTHON) tb/bench_depths.py --models $(SRAM_MODELS) --cells $(KIT_CELL_MODELS) --sim '$(CHECK_SIM_RTL)' \
	  --depths $(BENCH_DEPTHS) --runs $(BENCH_DEPTH_RUNS) --timeout $(BENCH_DEPTH_TIMEOUT) --out $(BUILD)/bench_depths

# Show that each check fails on its bad input.
check-negative:
	CHECK_PYTHON=$(CHECK_PYTHON) CHECK_SIM_RTL='$(CHECK_SIM_RTL)' CHECK_SIM_NETLIST='$(CHECK_SIM_NETLIST)' \
	  CHECK_PNR='$(CHECK_PNR)' KIT_CELL_MODELS=$(KIT_CELL_MODELS) CHECK_LEFS="$(CHECK_LEFS_BASE)" \
	  CHECK_SLOW_LIBS="$(call check_libs,SS)" CHECK_FAST_LIBS="$(call check_libs,FF)" \
	  CHECK_NEGATIVE_OUT=$(CHECKS_OUT)/negative bash tests/checks/run_negative.sh

.PHONY: check-reset check-flat-timing check-ir-sum cell-classes cell-classes-spec checks check-negative bench-depths
