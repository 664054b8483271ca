# I/O ECO of the top level

BUILD ?= build
ECO := $(BUILD)/tcc_top_eco
ECO_BASE := $(BUILD)/tcc_top/pnr
ECO_PNR := $(ECO)/tcc_top/pnr
ECO_THREADS := 4
ECO_SDC_PATCH := eco/constraints/tcc_top.func.sdc.patch

# Patches go to standard output, since patch refuses to write through the build
# link, and a hunk that does not match exactly fails instead of landing elsewhere.
ECO_PATCH := patch -s -F 0 -r - -o -

# The ECO's tree stands beside the base's and links to the partitions' own
# folders, so that the base's finishing stage and GDS merge run on it unchanged.
ECO_ENV = LEVEL=tcc_top BUILD=$(ECO) PNR_THREADS=$(ECO_THREADS) PNR_SDC=$(ECO_PNR)/flow.sdc

# Each patched copy must carry the revised response budget of the ECO's limits,
# so a patch that misses its line stops the build here.
ECO_RESPONSE_OUTPUT_PS := 587
ECO_RESPONSE_LINE := ^set_output_delay {\*}\$$core -max $(ECO_RESPONSE_OUTPUT_PS) \[get_ports {rx_rsp_\* tx_rsp_\*}\]$$
eco_sdc_check = grep -q '$(ECO_RESPONSE_LINE)' $(1) || (echo "eco: $(1) has no $(ECO_RESPONSE_OUTPUT_PS) ps response budget"; exit 1)

# revised constraints: the committed ones with the revised response budget
$(ECO)/constraints/tcc_top.func.sdc: constraints/tcc_top.func.sdc $(ECO_SDC_PATCH)
	@mkdir -p $(@D)
	$(ECO_PATCH) $< $(ECO_SDC_PATCH) > $@
	@$(call eco_sdc_check,$@)

# the layout's copy of the constraints, patched alike
$(ECO_PNR)/flow.sdc: $(ECO_BASE)/flow.sdc $(ECO_SDC_PATCH)
	@mkdir -p $(@D)
	$(ECO_PATCH) $< $(ECO_SDC_PATCH) > $@
	@$(call eco_sdc_check,$@)

# revised pin order, from the one that the base floorplan wrote
$(ECO)/pins/pin_placement.tcl $(ECO)/pins/pin_order.csv &: eco/pins.py $(ECO_BASE)/1_floorplan.odb
	@mkdir -p $(@D)
	python3 eco/pins.py $(ECO_BASE)/pin_order.csv $(ECO_BASE)/pin_placement.tcl \
	  $(FLOW_HOME)/platforms/asap7/openRoad/make_tracks.tcl $(@D)

# links to the partitions and to the base synthesis
$(ECO)/tcc_bank $(ECO)/tcc_scanner:
	@mkdir -p $(@D)
	ln -sfn ../$(notdir $@) $@

$(ECO)/tcc_top/synth:
	@mkdir -p $(@D)
	ln -sfn ../../tcc_top/synth $@

# move the link's pins and port buffers on the routed base, and repair what the move breaks
$(ECO_PNR)/5_route.odb: $(ECO_BASE)/final.odb $(ECO_BASE)/7_repair.odb eco/io_move.tcl $(ECO)/pins/pin_placement.tcl $(ECO_PNR)/flow.sdc \
  flow/stages/setup.tcl flow/settings/common.tcl flow/settings/tcc_top.tcl | $(ECO)/tcc_bank $(ECO)/tcc_scanner
	@echo "eco: tcc_top I/O move"
	@start=$$(date +%s) && \
	$(ECO_ENV) ECO_BASE=$(ECO_BASE)/final.odb ECO_BASE_PINS=$(ECO_BASE)/pin_placement.tcl \
	  ECO_PINS=$(ECO)/pins/pin_placement.tcl \
	  $(call pnr_run,eco/io_move.tcl,$(ECO_PNR)/io_move.log) && \
	echo "eco: tcc_top I/O move done in $$(( $$(date +%s) - start )) s"
	@grep -h "^eco:" $(ECO_PNR)/io_move.log

# finish with the base's own stage: fill, extraction, reports, netlist and DEF
$(ECO_PNR)/6_final.odb: $(ECO_PNR)/5_route.odb flow/stages/6_final.tcl
	@echo "eco: tcc_top finishing"
	@$(ECO_ENV) $(call pnr_run,flow/stages/6_final.tcl,$(ECO_PNR)/6_final.log)
	@grep -h "^6_final:\|^final:" $(ECO_PNR)/6_final.log

# Repair the finished ECO once on the sign-off command's own extraction of it,
# as the base's repair stage does, since sign-off reads the long link nets
# slower than the router's extraction.
$(ECO_PNR)/7_repair.odb: $(ECO_PNR)/6_final.odb flow/stages/7_repair.tcl flow/stages/edits.tcl \
  flow/settings/tcc_top.tcl $(ECO)/constraints/tcc_top.func.sdc
	$(SIGNOFF) run signoff/tcc_top_eco.toml -j $(SIGNOFF_JOBS) --only parasitics --out $(BUILD)/signoff/repair.tcc_top_eco
	@echo "eco: tcc_top repair"
	@$(ECO_ENV) REPAIR_PARASITICS=$(BUILD)/signoff/repair.tcc_top_eco/parasitics \
	  $(call pnr_run,flow/stages/7_repair.tcl,$(ECO_PNR)/7_repair.log)
	@grep -h "^7_repair\|^repair:\|^route:" $(ECO_PNR)/7_repair.log

$(ECO_PNR)/final.odb $(ECO_PNR)/final.def $(ECO_PNR)/final.v $(ECO_PNR)/final.spef: $(ECO_PNR)/7_repair.odb
	@test -f $@

# merge the cell and partition layouts, as the base does
$(ECO_PNR)/final.gds: $(ECO_PNR)/final.def flow/stages/merge_gds.py
	@echo "eco: tcc_top GDS"
	klayout -zz -rd level=tcc_top -rd build=$(ECO) -r flow/stages/merge_gds.py \
	  > $(ECO_PNR)/merge_gds.log 2>&1 || (tail -20 $(ECO_PNR)/merge_gds.log; exit 1)
	@tail -2 $(ECO_PNR)/merge_gds.log

# Hand-off views of the revised top, as the base writes its own: each corner in
# a session of its own, from constraints without the ports' driving cells.
ECO_VIEWS := $(ECO)/tcc_top/views
ECO_VIEW_ENV = LEVEL=tcc_top BUILD=$(ECO) PNR_THREADS=$(ECO_THREADS) PNR_SDC=$(ECO_VIEWS)/tcc_top.sdc

$(ECO_VIEWS)/tcc_top.sdc: $(ECO)/constraints/tcc_top.func.sdc
	@mkdir -p $(@D)
	sed -e '/set_driving_cell/d' $< > $@

$(ECO_VIEWS)/tcc_top.lef: $(ECO_PNR)/final.def flow/stages/views.tcl $(ECO_VIEWS)/tcc_top.sdc
	@echo "eco: tcc_top abstract"
	@$(ECO_VIEW_ENV) VIEW=lef PNR_CORNER=slow $(call pnr_run,flow/stages/views.tcl,$(ECO_VIEWS)/lef.log)

$(ECO_VIEWS)/tcc_top_%.lib: $(ECO_PNR)/final.def flow/stages/views.tcl $(ECO_VIEWS)/tcc_top.sdc
	@echo "eco: tcc_top $* timing view"
	@$(ECO_VIEW_ENV) VIEW=$* PNR_CORNER=$* $(call pnr_run,flow/stages/views.tcl,$(ECO_VIEWS)/$*.log)

eco-views: $(ECO_VIEWS)/tcc_top.lef $(foreach corner,$(PNR_CORNERS),$(ECO_VIEWS)/tcc_top_$(corner).lib)

# prove the ECO's netlist equal to the frozen RTL with the equivalence job, in the ECO's tree
eco-equiv: $(ECO_PNR)/final.v | $(ECO)/tcc_top/synth
	$(MAKE) --no-print-directory -f tools/tools.mk -f flow/synth.mk equiv-tcc_top \
	  BUILD=$(ECO) EQUIV_NETLIST_tcc_top=$(ECO_PNR)/final.v

# project checks on the ECO: pin sides with the link in the east third, scan
# shift through the ECO's netlist, flat timing with the revised budgets, and
# the IR sum over the ECO's top
ECO_CHECKS_OUT := $(ECO)/checks
eco-checks: $(ECO)/constraints/tcc_top.func.sdc
	@failed=""; \
	$(MAKE) --no-print-directory check-targets-tcc_top BUILD=$(ECO) LINK_THIRD=east CHECKS_OUT=$(ECO_CHECKS_OUT) || failed="$$failed targets"; \
	$(MAKE) --no-print-directory check-scan-tcc_top BUILD=$(ECO) CHECKS_OUT=$(ECO_CHECKS_OUT) || failed="$$failed scan"; \
	$(MAKE) --no-print-directory check-flat-timing FLAT_TOP=tcc_top_eco FLAT_FUNC_SDC=$(ECO)/constraints/tcc_top.func.sdc \
	  CHECKS_OUT=$(ECO_CHECKS_OUT) || failed="$$failed flat-timing"; \
	$(MAKE) --no-print-directory check-ir-sum IR_SUM_TOP=tcc_top_eco CHECKS_OUT=$(ECO_CHECKS_OUT) || failed="$$failed ir-sum"; \
	if [ -n "$$failed" ]; then echo "eco-checks: FAIL:$$failed"; exit 1; fi; echo "eco-checks: PASS"

CHECK_ALL += eco-checks

eco-pins: $(ECO)/pins/pin_placement.tcl
eco: $(ECO_PNR)/final.gds $(ECO)/constraints/tcc_top.func.sdc
.PHONY: eco eco-pins eco-equiv eco-checks eco-views
