# Proofs that two mutations of the scanner's start port change nothing behind the top's arbiter

# The context holds the top's resync arbiter, the scanner's reset register and its start
# port, with the slot lookup's answers free. Its netlist is proved equal to its RTL, and
# then to the RTL of each mutation, after a reset and with later resets free. The first
# reads the ready register as 1 (sign-off mutant 4). The second drops the reset of the
# request register (mutant 90). In test mode a reset of one cycle lets a start through it,
# so that job holds test_mode at 0.
PROOF_DIR := $(BUILD)/proof/request
PROOF_TOP := request_context
PROOF_PORT := rtl/scanner/tcc_scanner_request.sv
PROOF_SOURCES := rtl/tcc_pkg.sv rtl/top/tcc_top_round_robin.sv rtl/top/tcc_top_resync.sv
PROOF_CONTEXT := tests/proofs/request_context.sv
PROOF_EDIT_ready := -e "s/request_valid <= rs_valid && ready;/request_valid <= rs_valid \&\& 1'b1;/" \
  -e "s/assign rs_ready = ready;/assign rs_ready = 1'b1;/"
PROOF_EDIT_unreset := -e "s/request_valid <= 1'b0;/request_valid <= rs_valid \&\& ready;/"
PROOF_EDIT_link := -e ""
PROOF_CONSTANTS_link := {}
PROOF_CONSTANTS_ready := {}
PROOF_CONSTANTS_unreset := {test_mode: 0}

$(PROOF_DIR)/synth/$(PROOF_TOP).v: $(PROOF_SOURCES) $(PROOF_PORT) $(PROOF_CONTEXT) $(SYNTH_SCRIPT)
	@mkdir -p $(PROOF_DIR)
	@printf 'create_clock -name core_clk -period 1067 [get_ports clk]\n' > $(PROOF_DIR)/context.sdc
	$(call synth_run,$(PROOF_TOP),$(PROOF_DIR)/synth,$(PROOF_DIR)/context.sdc,,$(PROOF_SOURCES) $(PROOF_PORT) $(PROOF_CONTEXT)) \
	  > $(PROOF_DIR)/synth.log 2>&1 || (tail -20 $(PROOF_DIR)/synth.log; exit 1)

# One job: the reference of the context with the port file given, against the netlist.
define proof_job
proof-request-$(1): $(PROOF_DIR)/synth/$(PROOF_TOP).v
	@rm -rf $(PROOF_DIR)/$(1)
	@mkdir -p $(PROOF_DIR)/$(1)/in
	sed $$(PROOF_EDIT_$(1)) $(PROOF_PORT) > $(PROOF_DIR)/$(1)/port.sv
	@if [ "$(1)" != link ] && cmp -s $(PROOF_PORT) $(PROOF_DIR)/$(1)/port.sv; then \
	  echo "proof: the edit $(1) changed nothing"; exit 1; fi
	$(SYNTH) ref --top $(PROOF_TOP) $$(foreach lib,$$(EQUIV_LIBS),--lib $$(lib)) \
	  --findings $(PROOF_DIR)/$(1)/in/ref.findings -o $(PROOF_DIR)/$(1)/in/ref.v \
	  $(PROOF_SOURCES) $(PROOF_DIR)/$(1)/port.sv $(PROOF_CONTEXT) > $(PROOF_DIR)/$(1)/ref.log 2>&1 \
	  || (tail -20 $(PROOF_DIR)/$(1)/ref.log; exit 1)
	cp $(PROOF_DIR)/synth/$(PROOF_TOP).v $(PROOF_DIR)/$(1)/in/net.v
	cp -r $(PROOF_DIR)/synth/stages $(PROOF_DIR)/$(1)/in/stages
	@{ echo "input_paths:"; \
	   echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	   echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	   echo "verilog_design1_top: '$(PROOF_TOP)'"; \
	   echo "verilog_design2_top: '$(PROOF_TOP)'"; \
	   echo "liberty_files: $$(call yaml_list,$$(EQUIV_LIBS))"; \
	   echo "mode: reset"; \
	   echo "reset: {rst_n: 0}"; \
	   echo "reset_cycles: 3"; \
	   echo "golden_x: free"; \
	   echo "coarse_cells: true"; \
	   echo "clock: ['clk']"; \
	   echo "constants: $$(PROOF_CONSTANTS_$(1))"; \
	   echo "hints: ['in/stages']"; \
	   echo "threads: $(EQUIV_THREADS)"; \
	   echo "budget_wall_s: 600"; \
	   echo "trace_vcd: trace.vcd"; \
	   echo "report_json: report.json"; \
	   echo "log_file: eqcheck.log"; } > $(PROOF_DIR)/$(1)/job.yaml
	cd $$$$(realpath $(PROOF_DIR)/$(1)) && $(EQUIV) --config job.yaml > run.log 2>&1; \
	  status=$$$$?; tail -1 run.log; \
	  if [ $$$$status -eq 0 ]; then echo "proof: $(1) PASS"; else echo "proof: $(1) FAIL (eqcheck exit $$$$status)"; exit 1; fi

.PHONY: proof-request-$(1)
endef

$(foreach job,link ready unreset,$(eval $(call proof_job,$(job))))

proof-request: proof-request-link proof-request-ready proof-request-unreset

.PHONY: proof-request
