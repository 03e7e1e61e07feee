# Hand-off views

HANDOFF         := $(BUILD)/handoff
# One thread a session, so that make -j4 runs four sessions on four threads
HANDOFF_THREADS ?= 1
HANDOFF_MODES   := func shift capture bist
HANDOFF_CORNERS := SS TT FF

# Name the final files by their real path
# make then takes them as they stand and never reaches the layout stages'
# rules for them, which would rebuild the level from its content stamps.
FINAL        := $(realpath $(dir $(RELEASE_FINAL)))/$(notdir $(RELEASE_FINAL))
MACRO_FILES  := $(MACRO_VIEWS) $(FLOW_MACRO_LIBS_TT)

# Parasitics and reference registers of the views
# Both levels' netlist views are timed on sign-off's own extraction of the
# final layout, because the router's differs from it by up to 17 ps on
# some port paths, and their constraints count the port delays from the
# registers that sign-off's timer counted them from at each corner. So the
# views need the level's sign-off run first. The slice's timing view stays
# on the router's extraction, as the abstract that the top's layout and
# sign-off used; the top's takes sign-off's.
HANDOFF_SIGNOFF         := $(realpath build)/signoff/$(SIGNOFF_NAME)
HANDOFF_SPEF            ?= $(HANDOFF_SIGNOFF)/parasitics/SS.spef
HANDOFF_LIB_SPEF_voqs_slice := $(FINAL).spef
HANDOFF_LIB_SPEF_voqs_top   := $(HANDOFF_SPEF)
HANDOFF_LIB_SPEF        := $(HANDOFF_LIB_SPEF_$(LEVEL))
HANDOFF_REFERENCES       = $(HANDOFF_SIGNOFF)/timing/$(1)/$(2)/effective.sdc
HANDOFF_SDC  := $(SDC_FILES) /opt/signoff/sdc.tcl

# Drop the top's drivers for its timing view in a script of its own
HANDOFF_LIB_TCL_voqs_slice := flow/common/abstract_lib.tcl
HANDOFF_LIB_TCL_voqs_top   := flow/handoff/top_lib.tcl
HANDOFF_LIB_TCL            := $(HANDOFF_LIB_TCL_$(LEVEL))

# Trace the slice's chains first, because the top's chains run through them
HANDOFF_SLICE_CHAINS_voqs_top := build/voqs_slice/handoff/voqs_slice_scan_chains.txt
HANDOFF_SLICE_CHAINS          := $(HANDOFF_SLICE_CHAINS_$(LEVEL))

HANDOFF_FILES := $(HANDOFF)/$(TOP).gds $(HANDOFF)/$(TOP).lef \
                 $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(TOP)_$(corner).lib) \
                 $(HANDOFF)/$(TOP).v $(HANDOFF)/$(TOP)_logic.v $(HANDOFF)/$(TOP).spef \
                 $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(TOP)_$(mode)_$(corner).sdc)) \
                 $(HANDOFF)/$(TOP)_scan_chains.txt

.PHONY: handoff handoff-check handoff-check-fault handoff-sdc-fault handoff-reference-fault
handoff handoff-check handoff-check-fault handoff-sdc-fault handoff-reference-fault $(HANDOFF_FILES): THREADS = $(HANDOFF_THREADS)
handoff handoff-check handoff-check-fault handoff-sdc-fault handoff-reference-fault $(HANDOFF_FILES): \
  export FLOW_SPEF = $(HANDOFF_SPEF)

handoff: $(HANDOFF)/manifest.txt

$(HANDOFF)/manifest.txt: $(HANDOFF_FILES) flow/handoff/manifest.py FORCE
	python3 flow/handoff/manifest.py $(LEVEL) $(HANDOFF) $(notdir $(HANDOFF_FILES))

# Copy the stream and netlist that the final stage wrote, and sign-off's parasitics
# The kit has one extraction corner, so one SPEF serves the maximum and the
# minimum RC corner, as in sign-off.
$(HANDOFF)/$(TOP).gds: $(FINAL).gds
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/$(TOP).v: $(FINAL).v
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/$(TOP).spef: $(HANDOFF_SPEF)
	@mkdir -p $(@D)
	cp $< $@

# Write the abstract LEF
$(HANDOFF)/$(TOP).lef: $(FINAL).odb flow/common/abstract_lef.tcl $(MACRO_FILES)
	@mkdir -p $(@D)/logs
	FLOW_INPUT=$(FINAL).odb FLOW_OUTPUT=$@ \
	$(PNR_RUN) flow/common/abstract_lef.tcl 2>&1 | tee $(@D)/logs/lef.log

# Write a timing view a corner, each in a session of its own
$(HANDOFF)/$(TOP)_%.lib: $(FINAL).odb $(HANDOFF_LIB_SPEF) $(HANDOFF_LIB_TCL) flow/common/abstract_lib.tcl \
                         $(HANDOFF_SDC) $(MACRO_FILES)
	@mkdir -p $(@D)/logs
	FLOW_INPUT=$(FINAL).odb FLOW_OUTPUT=$@ FLOW_CORNER=$* FLOW_SPEF=$(HANDOFF_LIB_SPEF) \
	$(PNR_RUN) $(HANDOFF_LIB_TCL) 2>&1 | tee $(@D)/logs/lib_$*.log

# Write the netlist without fill, taps and decap
$(HANDOFF)/$(TOP)_logic.v: $(FINAL).odb flow/handoff/netlist.tcl $(MACRO_FILES)
	@mkdir -p $(@D)/logs
	FLOW_INPUT=$(FINAL).odb FLOW_OUTPUT=$@ \
	$(PNR_RUN) flow/handoff/netlist.tcl 2>&1 | tee $(@D)/logs/netlist.log

# Write the flat constraints of each mode at each corner
# The flat file is read back in a session of its own, and the timer must
# hold exactly what the mode's files, counted from sign-off's registers,
# gave it.
HANDOFF_MODE   = $(firstword $(subst _, ,$(1)))
HANDOFF_CORNER = $(lastword $(subst _, ,$(1)))
$(HANDOFF)/$(TOP)_%.sdc: $(FINAL).odb $(HANDOFF_SPEF) flow/handoff/sdc.tcl flow/handoff/sdc_read.tcl \
                         $(HANDOFF_SDC) $(MACRO_FILES)
	@mkdir -p $(@D)/logs
	FLOW_INPUT=$(FINAL).odb FLOW_OUTPUT=$@ FLOW_MODE=$(call HANDOFF_MODE,$*) FLOW_CORNER=$(call HANDOFF_CORNER,$*) \
	FLOW_REFERENCES=$(call HANDOFF_REFERENCES,$(call HANDOFF_MODE,$*),$(call HANDOFF_CORNER,$*)) \
	FLOW_READ_SDC=$(@D)/logs/$*_source.sdc $(PNR_RUN) flow/handoff/sdc.tcl 2>&1 | tee $(@D)/logs/sdc_$*.log
	FLOW_INPUT=$(FINAL).odb FLOW_OUTPUT=$@ FLOW_CORNER=$(call HANDOFF_CORNER,$*) \
	FLOW_READ_SDC=$(@D)/logs/$*_flat.sdc $(PNR_RUN) flow/handoff/sdc_read.tcl 2>&1 | tee -a $(@D)/logs/sdc_$*.log
	@diff $(@D)/logs/$*_source.sdc $(@D)/logs/$*_flat.sdc > $(@D)/logs/sdc_$*.diff \
	  || { echo "sdc: FAIL $@ reads back unlike $(CONSTRAINTS)/$(LEVEL)_$(call HANDOFF_MODE,$*).sdc, see $(@D)/logs/sdc_$*.diff"; exit 1; }
	@echo "sdc: $@ reads back as $(CONSTRAINTS)/$(LEVEL)_$(call HANDOFF_MODE,$*).sdc"

# See the flat constraint writer refuse a bad input
# A mode file that sets a constraint inside a proc must be refused, because
# the flat file would leave that constraint out.
HANDOFF_SDC_FAULT ?= tests/cases/voqs_slice_func_proc.sdc
handoff-sdc-fault: $(FINAL).odb
	@mkdir -p $(HANDOFF)/check/fault
	log=$(HANDOFF)/check/fault/sdc.log; \
	FLOW_INPUT=$(FINAL).odb FLOW_OUTPUT=$(HANDOFF)/check/fault/$(TOP)_func_SS.sdc FLOW_MODE=func FLOW_MODE_SDC=$(HANDOFF_SDC_FAULT) \
	FLOW_CORNER=SS FLOW_REFERENCES=$(call HANDOFF_REFERENCES,func,SS) FLOW_READ_SDC=$(HANDOFF)/check/fault/func_SS_source.sdc \
	  $(PNR_RUN) flow/handoff/sdc.tcl 2>&1 | tee $$log | grep 'sdc:'; \
	if grep -q "sdc: $(HANDOFF_SDC_FAULT):[0-9]*: line not understood" $$log \
	    && [ ! -f $(HANDOFF)/check/fault/$(TOP)_func_SS.sdc ]; then \
	  echo "handoff-sdc-fault: PASS, the flat constraints are refused on $(HANDOFF_SDC_FAULT)"; \
	else \
	  echo "handoff-sdc-fault: FAIL, the flat constraints were written from $(HANDOFF_SDC_FAULT)"; exit 1; \
	fi

# Trace the scan chains in shift order
$(HANDOFF)/$(TOP)_scan_chains.txt: $(FINAL).odb flow/handoff/scan_chains.tcl $(HANDOFF_SDC) $(MACRO_FILES) \
                                   $(HANDOFF_SLICE_CHAINS)
	@mkdir -p $(@D)/logs
	FLOW_INPUT=$(FINAL).odb FLOW_OUTPUT=$@ FLOW_SLICE_CHAINS=$(HANDOFF_SLICE_CHAINS) \
	$(PNR_RUN) flow/handoff/scan_chains.tcl 2>&1 | tee $(@D)/logs/scan_chains.log

# Load the views as an integrator does
# Each part is a fresh session of the timer that sign-off runs, with one
# corner: each mode's constraints of that corner on the netlist without its
# physical cells, then the level as a macro in a wrapper, which reads the
# functional part's figures. A session that holds several corners times a
# generated clock's latency at the fast corner with the slow one's delays.
CHECK_PARTS   ?= $(HANDOFF_MODES) macro
CHECK_CORNERS ?= SS FF
CHECK_RUNS    := $(foreach part,$(filter-out macro,$(CHECK_PARTS)),$(foreach corner,$(CHECK_CORNERS),$(part)_$(corner))) \
                 $(filter macro,$(CHECK_PARTS))
CHECK_TIMEOUT ?= 1200
CHECK_MACRO_LIBS_voqs_slice = $(FLOW_MACRO_LIBS_$(1))
CHECK_MACRO_LIBS_voqs_top   = build/voqs_slice/handoff/voqs_slice_$(1).lib
CHECK_MACRO_LEFS_voqs_slice := $(FLOW_MACRO_LEFS)
CHECK_MACRO_LEFS_voqs_top   := build/voqs_slice/handoff/voqs_slice.lef
CHECK_ENV = CHECK_HANDOFF=$(HANDOFF) CHECK_SIGNOFF=build/signoff/$(SIGNOFF_NAME) CHECK_SEQ_LIBS=$(CHECK_SEQ_LIBS) \
            CHECK_MACRO_LEFS="$(CHECK_MACRO_LEFS_$(LEVEL))" \
            CHECK_MACRO_LIBS_SS="$(call CHECK_MACRO_LIBS_$(LEVEL),SS)" \
            CHECK_MACRO_LIBS_FF="$(call CHECK_MACRO_LIBS_$(LEVEL),FF)"

# Sequential cells for the check's timer
# The kit's clock gates give their clock-to-output arcs an enable
# condition, and the timer that sign-off runs passes no clock edge through
# such an arc, so the check reads run-time copies without it.
CHECK_SEQ_LIBS  := build/liberty
CHECK_SEQ_FILES := $(foreach vt,LVT RVT SLVT,$(foreach corner,$(CHECK_CORNERS),$(CHECK_SEQ_LIBS)/asap7sc7p5t_SEQ_$(vt)_$(corner)_nldm_220123.lib))
$(CHECK_SEQ_LIBS)/%.lib: $(PLATFORM_DIR)/lib/NLDM/%.lib scripts/clock_gate_liberty.py
	@mkdir -p $(@D)
	python3 scripts/clock_gate_liberty.py $< $@

handoff-check: handoff $(CHECK_SEQ_FILES)
	@mkdir -p $(HANDOFF)/check
	status=0; for run in $(CHECK_RUNS); do \
	  part=$${run%_*}; corner=$${run#$$part}; corner=$${corner#_}; label="$$part$${corner:+ $$corner}"; \
	  log=$(HANDOFF)/check/$$run.log; \
	  CHECK_PART=$$part CHECK_CORNER=$$corner CHECK_OUT=$(HANDOFF)/check $(CHECK_ENV) \
	    timeout $(CHECK_TIMEOUT) $(STA_RUN) scripts/handoff_check.tcl 2>&1 | tee $$log | grep '^handoff-check:'; \
	  result=$${PIPESTATUS[0]}; \
	  if [ $$result -ne 0 ] || ! grep -q "^handoff-check: $$label PASS$$" $$log; then \
	    grep -q "^handoff-check: $$label FAIL" $$log || echo "handoff-check: $$label FAIL no verdict, exit $$result, see $$log"; \
	    status=1; \
	  fi; \
	done; \
	if [ $$status -eq 0 ]; then echo "handoff-check: $(LEVEL) PASS"; else echo "handoff-check: $(LEVEL) FAIL"; fi; \
	exit $$status

# See the load check fail on a bad input
# The functional part reads a misnamed port after the hand-off constraints,
# and must fail on that unmatched object.
CHECK_FAULT_SDC ?= tests/cases/voqs_top_func_misnamed.sdc
handoff-check-fault: handoff $(CHECK_SEQ_FILES)
	@mkdir -p $(HANDOFF)/check/fault
	log=$(HANDOFF)/check/fault/func_SS.log; \
	CHECK_PART=func CHECK_CORNER=SS CHECK_OUT=$(HANDOFF)/check/fault CHECK_EXTRA_SDC=$(CHECK_FAULT_SDC) $(CHECK_ENV) \
	  timeout $(CHECK_TIMEOUT) $(STA_RUN) scripts/handoff_check.tcl 2>&1 | tee $$log | grep '^handoff-check:'; \
	if grep -q "^handoff-check: func SS FAIL read_sdc $(CHECK_FAULT_SDC): .* not found" $$log \
	    && ! grep -q "^handoff-check: func SS PASS$$" $$log; then \
	  echo "handoff-check-fault: PASS, the check fails on $(CHECK_FAULT_SDC)"; \
	else \
	  echo "handoff-check-fault: FAIL, the check did not fail on $(CHECK_FAULT_SDC) as it must"; exit 1; \
	fi

# See the load check fail on a view counted from the other corner's registers
# The functional constraints at SS are written with the registers that
# sign-off counted from at FF, which lie off the mean at SS, and the check
# must find port paths that time more optimistic than sign-off.
HANDOFF_REFERENCE_FAULT := $(HANDOFF)/check/fault/reference
handoff-reference-fault: handoff $(CHECK_SEQ_FILES)
	@mkdir -p $(HANDOFF_REFERENCE_FAULT)
	FLOW_INPUT=$(FINAL).odb FLOW_OUTPUT=$(HANDOFF_REFERENCE_FAULT)/$(TOP)_func_SS.sdc FLOW_MODE=func FLOW_CORNER=SS \
	FLOW_REFERENCES=$(call HANDOFF_REFERENCES,func,FF) FLOW_READ_SDC=$(HANDOFF_REFERENCE_FAULT)/func_SS_source.sdc \
	  $(PNR_RUN) flow/handoff/sdc.tcl > $(HANDOFF_REFERENCE_FAULT)/sdc.log 2>&1 \
	  || { echo "handoff-reference-fault: FAIL, no view written with the FF registers"; exit 1; }
	log=$(HANDOFF_REFERENCE_FAULT)/func_SS.log; \
	CHECK_PART=func CHECK_CORNER=SS CHECK_OUT=$(HANDOFF_REFERENCE_FAULT) CHECK_SDC=$(HANDOFF_REFERENCE_FAULT)/$(TOP)_func_SS.sdc \
	$(CHECK_ENV) timeout $(CHECK_TIMEOUT) $(STA_RUN) scripts/handoff_check.tcl 2>&1 | tee $$log | grep '^handoff-check:'; \
	if grep -q "^handoff-check: func SS FAIL .* more optimistic" $$log \
	    && ! grep -q "^handoff-check: func SS PASS$$" $$log; then \
	  echo "handoff-reference-fault: PASS, the check fails on the view counted from the FF registers"; \
	else \
	  echo "handoff-reference-fault: FAIL, the check did not fail on the view counted from the FF registers"; exit 1; \
	fi
