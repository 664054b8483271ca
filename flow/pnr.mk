# Layout of each level

BUILD ?= build
PNR_LEVELS := tcc_bank tcc_scanner tcc_top
PNR_PARTITIONS := tcc_bank tcc_scanner
# Each level's layout runs on a pinned thread count, the one of the layouts
# that were signed off, so that a rebuild repeats them: the detailed router's
# result depends on its thread count. PNR_THREADS serves any other level.
PNR_THREADS ?= 6
PNR_THREADS_tcc_bank := 6
PNR_THREADS_tcc_scanner := 4
PNR_THREADS_tcc_top := 8
PNR_CORNERS := slow fast typical
PNR_STAGES := 1_floorplan 2_place 3_cts 4_groute 5_route 6_final

# Settings sections that each stage reads first. A change in an earlier section
# reaches a stage through the database of the stage before it.
PNR_SECTIONS_1_floorplan := macros floorplan power-grid
PNR_SECTIONS_2_place := placement
PNR_SECTIONS_3_cts := clock-tree
PNR_SECTIONS_5_route := detailed-routing
PNR_SECTION_NAMES := macros|floorplan|power grid|placement|clock tree|detailed routing|repair

# scripts that each stage runs besides its own
PNR_SCRIPTS_1_floorplan := flow/floorplan/plan.py flow/floorplan/inventory.tcl flow/floorplan/grid.tcl \
  flow/scan/swap.tcl
PNR_SCRIPTS_2_place := flow/scan/stitch.tcl

# the top reads the partitions' abstracts and timing views
PNR_VIEWS = $(foreach part,$(PNR_PARTITIONS),$(BUILD)/$(part)/views/$(part).lef \
  $(foreach corner,$(PNR_CORNERS),$(BUILD)/$(part)/views/$(part)_$(corner).lib))
PNR_INPUTS_tcc_top = $(PNR_VIEWS)

# PNR_HOOK names a script of the router's own settings, which tools/tools.mk may set
# $(call pnr_env,LEVEL): the environment of a layout script
pnr_env = PNR_THREADS=$(or $(PNR_THREADS_$(1)),$(PNR_THREADS)) BUILD=$(BUILD) PNR_HOOK=$(PNR_HOOK)

# $(call pnr_stage,LEVEL,STAGE): run one stage script in the router
define pnr_stage
	@echo "pnr: $(1) $(2)"
	@start=$$(date +%s) && \
	LEVEL=$(1) PNR_SDC=$(BUILD)/$(1)/pnr/flow.sdc $(call pnr_env,$(1)) \
	  $(call pnr_run,flow/stages/$(2).tcl,$(BUILD)/$(1)/pnr/$(2).log) && \
	echo "pnr: $(1) $(2) done in $$(( $$(date +%s) - start )) s"
	@grep -h "^$(2):\|^[a-z]*: saved\|^route: [0-9]* violations" $(BUILD)/$(1)/pnr/$(2).log || true
endef

# The port budgets count from the registers' mean clock arrival, and the flow's
# copy of a level's constraints shifts its core-clock input delays where that
# mean reads differently from the flow than in sign-off (flow/shift_inputs.py):
# - top: in the flat timing check, with the partitions' registers in the mean,
#   the fast corner's reference lies up to 15 ps earlier than over the top's own
#   registers, and a context-link input to the top's fill buffer missed hold
#   there by 0.5 ps; the next four were within 4.5 ps, all on the link. The
#   link's minimum input delays start 10 ps early, so every stage repairs hold
#   on them with that much in hand. A 15 ps shift on every input put 10,000
#   hold buffers into the top and left the lookup inputs' clock-gate enables
#   36 ps short at global route.
# - bank: sign-off's extraction puts the mean arrival at the slow corner 14 ps
#   later than the router's (285 against 270 ps), and the ans_taken input,
#   +8.4 ps by the router, missed setup by 4.9 ps in sign-off. Maximum input
#   delays end 15 ps late.
PNR_INPUT_SHIFT_tcc_top := --min -10 --ports ctx_
PNR_INPUT_SHIFT_tcc_bank := --max 15

define pnr_level
# The flow's copy of the function-mode constraints leaves scan_en free, so that
# hold on the scan paths is repaired with the rest. Setup from scan_en and
# through the scan ports is left out: they only carry data at the 10 ns shift
# clock, where the shift-mode constraints time them.
$(BUILD)/$(1)/pnr/flow.sdc: constraints/$(1).func.sdc flow/pnr.mk flow/shift_inputs.py
	@mkdir -p $$(@D)
	@sed -e '/set_case_analysis .*scan_en/d' $$< | python3 flow/shift_inputs.py $$(PNR_INPUT_SHIFT_$(1)) > $$@.new
	@echo 'set_false_path -setup -from [get_ports {scan_en scan_in*}]' >> $$@.new
	@echo 'set_false_path -setup -to [get_ports scan_out*]' >> $$@.new
	@cmp -s $$@.new $$@ && rm $$@.new || mv $$@.new $$@

# Views are written from constraints without the driving cells of the ports.
$(BUILD)/$(1)/views/$(1).sdc: constraints/$(1).func.sdc flow/pnr.mk
	@mkdir -p $$(@D)
	@sed -e '/set_driving_cell/d' $$< > $$@.new
	@cmp -s $$@.new $$@ && rm $$@.new || mv $$@.new $$@

# Constraints and settings sections are copied out only when they change, so
# that a stage reruns for its own inputs and not for an edit elsewhere.
$(BUILD)/$(1)/pnr/settings/%.tcl: flow/settings/$(1).tcl FORCE
	@mkdir -p $$(@D)
	@awk -v section="$$(subst -, ,$$*)" '/^# ($$(PNR_SECTION_NAMES))$$$$/ { on = (substr($$$$0, 3) == section) } on' $$< > $$@.new
	@cmp -s $$@.new $$@ && rm $$@.new || mv $$@.new $$@

$(BUILD)/$(1)/pnr/1_floorplan.odb: $(BUILD)/$(1)/synth/$(1).v $$(PNR_INPUTS_$(1))
$(BUILD)/$(1)/pnr/2_place.odb: $(BUILD)/$(1)/pnr/1_floorplan.odb
$(BUILD)/$(1)/pnr/3_cts.odb: $(BUILD)/$(1)/pnr/2_place.odb
$(BUILD)/$(1)/pnr/4_groute.odb: $(BUILD)/$(1)/pnr/3_cts.odb
$(BUILD)/$(1)/pnr/5_route.odb: $(BUILD)/$(1)/pnr/4_groute.odb
$(BUILD)/$(1)/pnr/6_final.odb: $(BUILD)/$(1)/pnr/5_route.odb

$(BUILD)/$(1)/pnr/final.odb $(BUILD)/$(1)/pnr/final.def $(BUILD)/$(1)/pnr/final.v $(BUILD)/$(1)/pnr/final.spef: $(BUILD)/$(1)/pnr/6_final.odb
	@test -f $$@

# merge the kit's cell layouts into the routed design
$(BUILD)/$(1)/pnr/final.gds: $(BUILD)/$(1)/pnr/final.def flow/stages/merge_gds.py
	@echo "pnr: $(1) GDS"
	klayout -zz -rd level=$(1) -rd build=$(BUILD) -r flow/stages/merge_gds.py \
	  > $(BUILD)/$(1)/pnr/merge_gds.log 2>&1 || (tail -20 $(BUILD)/$(1)/pnr/merge_gds.log; exit 1)
	@tail -2 $(BUILD)/$(1)/pnr/merge_gds.log

# draw the layout
$(BUILD)/$(1)/pnr/$(1).png: $(BUILD)/$(1)/pnr/final.def flow/picture.tcl
	LEVEL=$(1) $(call pnr_env,$(1)) PICTURE_DEF=$$< PICTURE_PNG=$$@ PICTURE_WIDTH=1600 QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -no_splash -exit flow/picture.tcl > $(BUILD)/$(1)/pnr/picture.log 2>&1 || (tail -20 $(BUILD)/$(1)/pnr/picture.log; exit 1)

# Repair the routed layout on the extraction of a sign-off run of it
# (REPAIR_PARASITICS, its parasitics folder), and replace the final outputs.
repair-$(1): $(BUILD)/$(1)/pnr/6_final.odb flow/stages/7_repair.tcl flow/stages/edits.tcl \
  $(BUILD)/$(1)/pnr/settings/repair.tcl
	@test -f $$(REPAIR_PARASITICS)/SS.spef || (echo "repair: no sign-off parasitics in '$$(REPAIR_PARASITICS)'"; exit 1)
	@test $$(REPAIR_PARASITICS)/SS.spef -nt $(BUILD)/$(1)/pnr/6_final.odb || (echo "repair: the parasitics are older than the layout"; exit 1)
	@echo "pnr: $(1) 7_repair"
	@LEVEL=$(1) PNR_SDC=$(BUILD)/$(1)/pnr/flow.sdc REPAIR_PARASITICS=$$(REPAIR_PARASITICS) $(call pnr_env,$(1)) \
	  $$(call pnr_run,flow/stages/7_repair.tcl,$(BUILD)/$(1)/pnr/7_repair.log)
	@grep -h "^7_repair\|^repair:\|^route:" $(BUILD)/$(1)/pnr/7_repair.log

place-$(1): $(BUILD)/$(1)/pnr/2_place.odb
groute-$(1): $(BUILD)/$(1)/pnr/4_groute.odb
pnr-$(1): $(BUILD)/$(1)/pnr/final.gds $(BUILD)/$(1)/pnr/$(1).png
.PHONY: place-$(1) groute-$(1) pnr-$(1) repair-$(1)
endef

define pnr_stage_rule
$(BUILD)/$(1)/pnr/$(2).odb: flow/stages/$(2).tcl flow/stages/setup.tcl flow/settings/common.tcl $(PNR_HOOK) \
  $(BUILD)/$(1)/pnr/flow.sdc $(PNR_SCRIPTS_$(2)) \
  $(foreach section,$(PNR_SECTIONS_$(2)),$(BUILD)/$(1)/pnr/settings/$(section).tcl) \
  $(if $(filter 1_floorplan,$(2)),flow/floorplan/$(1).py)
	$$(call pnr_stage,$(1),$(2))
endef

# hand-off views of a level, each corner in a session of its own
define pnr_views
$(BUILD)/$(1)/views/$(1).lef: $(BUILD)/$(1)/pnr/final.def flow/stages/views.tcl $(BUILD)/$(1)/views/$(1).sdc
	@echo "pnr: $(1) abstract"
	@LEVEL=$(1) VIEW=lef PNR_CORNER=slow PNR_SDC=$(BUILD)/$(1)/views/$(1).sdc $(call pnr_env,$(1)) $$(call pnr_run,flow/stages/views.tcl,$(BUILD)/$(1)/views/lef.log)

views-$(1): $(BUILD)/$(1)/views/$(1).lef $(foreach corner,$(PNR_CORNERS),$(BUILD)/$(1)/views/$(1)_$(corner).lib)
.PHONY: views-$(1)
endef

define pnr_view_corner
$(BUILD)/$(1)/views/$(1)_$(2).lib: $(BUILD)/$(1)/pnr/final.def flow/stages/views.tcl $(BUILD)/$(1)/views/$(1).sdc
	@echo "pnr: $(1) $(2) timing view"
	@LEVEL=$(1) VIEW=$(2) PNR_CORNER=$(2) PNR_SDC=$(BUILD)/$(1)/views/$(1).sdc $(call pnr_env,$(1)) $$(call pnr_run,flow/stages/views.tcl,$(BUILD)/$(1)/views/$(2).log)
endef

$(foreach level,$(PNR_LEVELS),$(eval $(call pnr_level,$(level))))
$(foreach level,$(PNR_LEVELS),$(foreach stage,$(PNR_STAGES),$(eval $(call pnr_stage_rule,$(level),$(stage)))))
$(foreach level,$(PNR_LEVELS),$(eval $(call pnr_views,$(level))))
$(foreach level,$(PNR_LEVELS),$(foreach corner,$(PNR_CORNERS),$(eval $(call pnr_view_corner,$(level),$(corner)))))

pnr: $(foreach level,$(PNR_LEVELS),pnr-$(level))
handoff: pnr $(foreach level,$(PNR_PARTITIONS),views-$(level))
# a stage that fails leaves no database behind
.DELETE_ON_ERROR:
FORCE:
.PHONY: pnr handoff FORCE

# the top's GDS holds the partitions' own
$(BUILD)/tcc_top/pnr/final.gds: $(foreach part,$(PNR_PARTITIONS),$(BUILD)/$(part)/pnr/final.gds)
