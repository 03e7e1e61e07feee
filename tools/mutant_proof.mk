# Proof of a surviving mutant against the RTL

# Top mutant 4 holds the grant check's queue compare of port stage 2 at 0.
# The copy with that change is proved equal to the arbiter register by
# register, and the copy without the lane stage 2 compare must be told apart.
PROOF_DIR    ?= build/mutant_proof
PROOF_TOP    := voqs_pipeline_arbiter
PROOF_COPIES := port_stage_2 lane_stage_2

# Lower a reference to Yosys's gate cells, which the checker takes as a candidate
PROOF_GATES = yosys -q -p "read_verilog -sv -icells $(1); hierarchy -top $(PROOF_TOP); proc; flatten; techmap; \
              opt_clean; write_verilog -noattr -noexpr $(2)"

define PROOF_JOB
input_paths:
  - ['in/design.v', 'in/design.v.boxes']
  - ['in/$(1).v', 'in/$(1).v.boxes']
verilog_design1_top: $(PROOF_TOP)
verilog_design2_top: $(PROOF_TOP)
clock: [clk]
registers: paired
coarse_cells: true
fine_cells: both
report_json: $(1).json
log_file: $(1).log
budget_wall_s: 300
threads: 1
endef
export PROOF_JOB_port_stage_2 = $(call PROOF_JOB,port_stage_2)
export PROOF_JOB_lane_stage_2 = $(call PROOF_JOB,lane_stage_2)

.PHONY: mutant-proof

mutant-proof:
	@echo "mutant-proof: $(PROOF_TOP) against copies without one queue compare"
	rm -rf $(PROOF_DIR)
	mkdir -p $(PROOF_DIR)/in
	$(SYNTH) ref --top $(PROOF_TOP) --threads 1 -o $(PROOF_DIR)/in/design.v rtl/voqs_pkg.sv rtl/$(PROOF_TOP).sv
	for copy in $(PROOF_COPIES); do \
	  $(SYNTH) ref --top $(PROOF_TOP) --threads 1 -o $(PROOF_DIR)/$$copy.v rtl/voqs_pkg.sv \
	    tests/cases/$(PROOF_TOP)_$$copy.sv || exit 1; \
	  cp $(PROOF_DIR)/$$copy.v.boxes $(PROOF_DIR)/in/$$copy.v.boxes; \
	done
	$(call PROOF_GATES,$(PROOF_DIR)/port_stage_2.v,$(PROOF_DIR)/in/port_stage_2.v)
	$(call PROOF_GATES,$(PROOF_DIR)/lane_stage_2.v,$(PROOF_DIR)/in/lane_stage_2.v)
	printf '%s\n' "$$PROOF_JOB_port_stage_2" > $(PROOF_DIR)/port_stage_2.yaml
	printf '%s\n' "$$PROOF_JOB_lane_stage_2" > $(PROOF_DIR)/lane_stage_2.yaml

# Run in the real folder, because the checker refuses a path through a link
	cd $$(realpath $(PROOF_DIR)) && $(EQCHECK_RUN) port_stage_2.yaml 2>&1 | tee port_stage_2.out
	grep -q 'Verdict: EQUIVALENT (exit 0)' $(PROOF_DIR)/port_stage_2.out
	cd $$(realpath $(PROOF_DIR)) && ! $(EQCHECK_RUN) lane_stage_2.yaml > lane_stage_2.out 2>&1
	grep -q 'Verdict: NOT-EQUIVALENT (exit 1)' $(PROOF_DIR)/lane_stage_2.out
	@echo "mutant-proof: top mutant 4 equals the arbiter, and the lane stage 2 copy was told apart"
