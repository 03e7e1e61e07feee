# Equivalence of the final netlist with the RTL

EQUIV_NETLIST ?= $(RELEASE_FINAL).v
EQUIV_DIR     ?= $(BUILD)/equiv
EQUIV_THREADS ?= 4
EQUIV_BUDGET  ?= 2400
EQUIV_REMOVED := scan_out
EQUIV_HELD    := scan_en=0

# Slow corner of every threshold flavour, and the register files as cells
EQUIV_LIBS = $(foreach vt,LVT RVT SLVT,\
               $(foreach group,AO_$(vt)_SS_nldm_211120 INVBUF_$(vt)_SS_nldm_220122 \
                               OA_$(vt)_SS_nldm_211120 SIMPLE_$(vt)_SS_nldm_211120,\
                 $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group).lib.gz) \
               $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib) \
             $(EQUIV_MACRO_LIBS_$(LEVEL))
EQUIV_MACRO_LIBS_voqs_slice = $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)

# Hold the reset for the specification's minimum at the top (four fab_clk
# cycles). The slice takes the top's synchronized reset, so one cycle is the
# strongest claim there.
EQUIV_RESET_CYCLES_voqs_slice := 1
EQUIV_RESET_CYCLES_voqs_top   := 4

# Compare the top through its synthesized netlist
# A direct search from the RTL to the routed top found no answer in 22 minutes.
# The synthesized netlist is proved against the RTL from reset, and the final
# netlist against it register by register, so the two proofs chain.
EQUIV_THROUGH_voqs_top := $(BUILD)/1_synth.v
EQUIV_THROUGH          ?= $(EQUIV_THROUGH_$(LEVEL))

EQUIV_JOB = python3 tools/equiv_job.py $(DESIGN) $(addprefix --lib ,$(EQUIV_LIBS)) \
            $(addprefix --constant ,$(EQUIV_HELD)) --budget $(EQUIV_BUDGET) --threads $(EQUIV_THREADS)

# Keep the flow's default target, because this file is read before it
.DEFAULT_GOAL := all

.PHONY: equiv equiv-fault

equiv:
	@echo "equiv: $(LEVEL), $(EQUIV_NETLIST) against the RTL"
	rm -rf $(EQUIV_DIR)
	mkdir -p $(EQUIV_DIR)/in

# Write the reference from the RTL, black boxes and scan outputs removed
	$(SYNTH) ref --top $(TOP) $(addprefix --lib ,$(EQUIV_LIBS)) \
	  $(addprefix --blackbox ,$(MACROS) $(BLACKBOXES)) $(addprefix --remove-port ,$(EQUIV_REMOVED)) \
	  --findings $(EQUIV_DIR)/in/ref.findings --threads $(EQUIV_THREADS) -o $(EQUIV_DIR)/in/ref.v \
	  $(RTL_FILES) 2>&1 | tee $(EQUIV_DIR)/ref.log

# Copy the netlists without fill, taps and scan outputs
	python3 tools/equiv_netlist.py $(EQUIV_NETLIST) $(EQUIV_DIR)/in/net.v $(addprefix --remove-port ,$(EQUIV_REMOVED))
ifeq ($(EQUIV_THROUGH),)
	$(EQUIV_JOB) --golden in/ref.v --candidate in/net.v \
	  --reset-cycles $(EQUIV_RESET_CYCLES_$(LEVEL)) $(EQUIV_DIR)/rtl.yaml
else
	python3 tools/equiv_netlist.py $(EQUIV_THROUGH) $(EQUIV_DIR)/in/synth.v $(addprefix --remove-port ,$(EQUIV_REMOVED))
	$(EQUIV_JOB) --golden in/ref.v --candidate in/synth.v \
	  --reset-cycles $(EQUIV_RESET_CYCLES_$(LEVEL)) $(EQUIV_DIR)/rtl.yaml
	$(EQUIV_JOB) --golden in/synth.v --candidate in/net.v --paired $(EQUIV_DIR)/netlist.yaml
endif

# Run each job in the real folder, because the checker refuses a path through a link
	cd $$(realpath $(EQUIV_DIR)) && $(EQCHECK_RUN) rtl.yaml 2>&1 | tee rtl.out
ifneq ($(EQUIV_THROUGH),)
	cd $$(realpath $(EQUIV_DIR)) && $(EQCHECK_RUN) netlist.yaml 2>&1 | tee netlist.out
endif
	@echo "equiv: $(LEVEL) proved equal to the RTL"

# Break the slice's shaper write data in a copy of its netlist
# The check passes only when the checker proves the copy different.
EQUIV_FAULT_DIR := $(BUILD)/equiv/fault
equiv-fault:
	@echo "equiv-fault: $(LEVEL), a netlist with one macro pin tied low"
	python3 tests/cases/netlist_faults.py $(EQUIV_NETLIST) $(EQUIV_FAULT_DIR)/fault.v shaper_data_stuck
	! $(MAKE) --no-print-directory equiv EQUIV_NETLIST=$(EQUIV_FAULT_DIR)/fault.v EQUIV_DIR=$(EQUIV_FAULT_DIR)/equiv
	grep -q 'Verdict: NOT-EQUIVALENT (exit 1)' $(EQUIV_FAULT_DIR)/equiv/rtl.out
	@echo "equiv-fault: the faulty netlist was told apart from the RTL"
