# Tool commands and options

# synthesis, as $(call synth_run,LEVEL,OUT,SDC,BLACKBOXES,SOURCES)
SYNTH := gatesyn
SYNTH_SCRIPT := tools/synth.tcl
synth_run = $(SYNTH) $(SYNTH_SCRIPT) $(1) $(2) $(3) $(foreach box,$(4),-blackbox $(box)) $(5)

# layout, as $(call pnr_run,SCRIPT,LOG), each script setting its own thread count
PNR := laypnr
PNR_FLAGS := -no_init -exit
PNR_HOOK := tools/pnr_hook.tcl
pnr_run = $(PNR) $(PNR_FLAGS) $(1) > $(2) 2>&1 || (tail -40 $(2); exit 1)

# four-state simulation, as $(SIM_CMD) -f FILELIST --top TOP --seed N [+PLUSARGS], exit 1 on $error
SIM := poppy
SIM_THREADS := 2
SIM_CMD = $(SIM) sim --threads $(SIM_THREADS)

# gate-level simulation takes the kit's cell models without their timing
SIM_NETLIST_FLAGS := -nospecify

# equivalence
EQUIV := eqcheck
EQUIV_THREADS := 4
EQUIV_WALL_S := 3600

include tools/equiv.mk

include tools/proofs.mk
