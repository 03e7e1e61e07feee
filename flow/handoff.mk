# Hand-off views

HANDOFF         := $(BUILD)/handoff
# One thread a session, so that make -j4 runs four sessions on four threads
HANDOFF_THREADS ?= 1
HANDOFF_MODES   := func shift capture bist
HANDOFF_CORNERS := SS TT FF
# Corners whose register clock arrivals widen the top's port delays
# The slice's views keep the delays of its files.
SPREAD_CORNERS_voqs_top := SS FF
SPREAD_CORNERS          := $(SPREAD_CORNERS_$(LEVEL))

# Name the final files by their real path
# make then takes them as they stand and never reaches the layout stages'
# rules for them, which would rebuild the level from its content stamps.
FINAL        := $(realpath $(dir $(RELEASE_FINAL)))/$(notdir $(RELEASE_FINAL))
MACRO_FILES  := $(MACRO_VIEWS) $(FLOW_MACRO_LIBS_TT)

# Parasitics of the views
# The top's views take sign-off's own extraction of the final layout,
# because the router's differs from it by up to 17 ps on some port paths
# and views timed on it read those paths better than sign-off did. The
# slice's views stay on the router's extraction, which its abstract and so
# the top's sign-off used.
HANDOFF_SPEF_voqs_slice := $(FINAL).spef
HANDOFF_SPEF_voqs_top   := $(realpath build)/signoff/$(SIGNOFF_NAME)/parasitics/SS.spef
HANDOFF_SPEF            ?= $(HANDOFF_SPEF_$(LEVEL))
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
                 $(foreach mode,$(HANDOFF_MODES),$(HANDOFF)/$(TOP)_$(mode).sdc) \
                 $(HANDOFF)/$(TOP)_scan_chains.txt

HANDOFF_ARRIVALS = $(foreach corner,$(SPREAD_CORNERS),$(HANDOFF)/logs/arrivals_$(1)_$(corner).txt)

.PHONY: handoff handoff-check handoff-check-fault handoff-sdc-fault handoff-spread-fault
handoff handoff-check handoff-check-fault handoff-sdc-fault handoff-spread-fault $(HANDOFF_FILES): THREADS = $(HANDOFF_THREADS)
HANDOFF_ARRIVAL_FILES := $(foreach mode,$(HANDOFF_MODES),$(call HANDOFF_ARRIVALS,$(mode)))
$(HANDOFF_ARRIVAL_FILES): THREADS = $(HANDOFF_THREADS)
handoff handoff-check handoff-check-fault handoff-sdc-fault handoff-spread-fault $(HANDOFF_FILES) \
  $(HANDOFF_ARRIVAL_FILES): export FLOW_SPEF = $(HANDOFF_SPEF)
.SECONDARY: $(HANDOFF_ARRIVAL_FILES)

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
$(HANDOFF)/$(TOP)_%.lib: $(FINAL).odb $(HANDOFF_SPEF) $(HANDOFF_LIB_TCL) flow/common/abstract_lib.tcl \
                         $(HANDOFF_SDC) $(MACRO_FILES)
	@mkdir -p $(@D)/logs
	FLOW_INPUT=$(FINAL).odb FLOW_OUTPUT=$@ FLOW_CORNER=$* \
	$(PNR_RUN) $(HANDOFF_LIB_TCL) 2>&1 | tee $(@D)/logs/lib_$*.log

# Write the netlist without fill, taps and decap
$(HANDOFF)/$(TOP)_logic.v: $(FINAL).odb flow/handoff/netlist.tcl $(MACRO_FILES)
	@mkdir -p $(@D)/logs
	FLOW_INPUT=$(FINAL).odb FLOW_OUTPUT=$@ \
	$(PNR_RUN) flow/handoff/netlist.tcl 2>&1 | tee $(@D)/logs/netlist.log

# Measure the register clock arrivals of a mode, a corner in each session
# A session that holds several corners times the fast corner wrongly.
$(HANDOFF)/logs/arrivals_%.txt: $(FINAL).odb $(HANDOFF_SPEF) flow/handoff/arrivals.tcl $(HANDOFF_SDC) $(MACRO_FILES)
	@mkdir -p $(@D)
	FLOW_INPUT=$(FINAL).odb FLOW_OUTPUT=$@ FLOW_MODE=$(firstword $(subst _, ,$*)) FLOW_CORNER=$(lastword $(subst _, ,$*)) \
	$(PNR_RUN) flow/handoff/arrivals.tcl 2>&1 | tee $(@D)/arrivals_$*.log

# Write the flat constraints of each mode
# The port delays are widened by the arrivals' spread as the files are read.
# The flat file is read back in a session of its own, and the timer must
# hold exactly what the widened files gave it.
$(HANDOFF)/$(TOP)_%.sdc: $(FINAL).odb $(HANDOFF_SPEF) flow/handoff/sdc.tcl flow/handoff/sdc_read.tcl \
                         $(HANDOFF_SDC) $(MACRO_FILES) $(call HANDOFF_ARRIVALS,%)
	@mkdir -p $(@D)/logs
	FLOW_INPUT=$(FINAL).odb FLOW_OUTPUT=$@ FLOW_MODE=$* FLOW_CORNER="$(HANDOFF_CORNERS)" \
	FLOW_ARRIVALS="$(call HANDOFF_ARRIVALS,$*)" \
	FLOW_READ_SDC=$(@D)/logs/$*_source.sdc $(PNR_RUN) flow/handoff/sdc.tcl 2>&1 | tee $(@D)/logs/sdc_$*.log
	FLOW_INPUT=$(FINAL).odb FLOW_OUTPUT=$@ FLOW_CORNER="$(HANDOFF_CORNERS)" \
	FLOW_READ_SDC=$(@D)/logs/$*_flat.sdc $(PNR_RUN) flow/handoff/sdc_read.tcl 2>&1 | tee -a $(@D)/logs/sdc_$*.log
	@diff $(@D)/logs/$*_source.sdc $(@D)/logs/$*_flat.sdc > $(@D)/logs/sdc_$*.diff \
	  || { echo "sdc: FAIL $@ reads back unlike $(CONSTRAINTS)/$(LEVEL)_$*.sdc, see $(@D)/logs/sdc_$*.diff"; exit 1; }
	@echo "sdc: $@ reads back as $(CONSTRAINTS)/$(LEVEL)_$*.sdc"

# See the flat constraint writer refuse a bad input
# A mode file that sets a constraint inside a proc must be refused, because
# the flat file would leave that constraint out.
HANDOFF_SDC_FAULT ?= tests/cases/voqs_slice_func_proc.sdc
handoff-sdc-fault: $(FINAL).odb
	@mkdir -p $(HANDOFF)/check/fault
	log=$(HANDOFF)/check/fault/sdc.log; \
	FLOW_INPUT=$(FINAL).odb FLOW_OUTPUT=$(HANDOFF)/check/fault/$(TOP)_func.sdc FLOW_MODE=func FLOW_MODE_SDC=$(HANDOFF_SDC_FAULT) \
	FLOW_CORNER="$(HANDOFF_CORNERS)" FLOW_READ_SDC=$(HANDOFF)/check/fault/func_source.sdc \
	  $(PNR_RUN) flow/handoff/sdc.tcl 2>&1 | tee $$log | grep 'sdc:'; \
	if grep -q "sdc: $(HANDOFF_SDC_FAULT):[0-9]*: line not understood" $$log \
	    && [ ! -f $(HANDOFF)/check/fault/$(TOP)_func.sdc ]; then \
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
# Each part is a fresh timer session: each mode's constraints on the netlist
# without its physical cells, then the top as a macro in a wrapper, which
# reads the functional part's figures.
CHECK_PARTS   ?= $(HANDOFF_MODES) macro
CHECK_TIMEOUT ?= 1200
CHECK_MACRO_LIBS_voqs_slice = $(FLOW_MACRO_LIBS_$(1))
CHECK_MACRO_LIBS_voqs_top   = build/voqs_slice/handoff/voqs_slice_$(1).lib
CHECK_MACRO_LEFS_voqs_slice := $(FLOW_MACRO_LEFS)
CHECK_MACRO_LEFS_voqs_top   := build/voqs_slice/handoff/voqs_slice.lef
CHECK_ENV = CHECK_HANDOFF=$(HANDOFF) CHECK_SIGNOFF=build/signoff/$(SIGNOFF_NAME) \
            CHECK_MACRO_LEFS="$(CHECK_MACRO_LEFS_$(LEVEL))" \
            CHECK_MACRO_LIBS_SS="$(call CHECK_MACRO_LIBS_$(LEVEL),SS)" \
            CHECK_MACRO_LIBS_FF="$(call CHECK_MACRO_LIBS_$(LEVEL),FF)"

handoff-check: handoff
	@mkdir -p $(HANDOFF)/check
	status=0; for part in $(CHECK_PARTS); do \
	  log=$(HANDOFF)/check/$$part.log; \
	  CHECK_PART=$$part CHECK_OUT=$(HANDOFF)/check $(CHECK_ENV) \
	    timeout $(CHECK_TIMEOUT) $(PNR_RUN) scripts/handoff_check.tcl 2>&1 | tee $$log | grep '^handoff-check:'; \
	  result=$${PIPESTATUS[0]}; \
	  if [ $$result -ne 0 ] || ! grep -q "^handoff-check: $$part PASS$$" $$log; then \
	    grep -q "^handoff-check: $$part FAIL" $$log || echo "handoff-check: $$part FAIL no verdict, exit $$result, see $$log"; \
	    status=1; \
	  fi; \
	done; \
	if [ $$status -eq 0 ]; then echo "handoff-check: $(LEVEL) PASS"; else echo "handoff-check: $(LEVEL) FAIL"; fi; \
	exit $$status

# See the load check fail on a bad input
# The functional part reads a misnamed port after the hand-off constraints,
# and must fail on that unmatched object.
CHECK_FAULT_SDC ?= tests/cases/voqs_top_func_misnamed.sdc
handoff-check-fault: handoff
	@mkdir -p $(HANDOFF)/check/fault
	log=$(HANDOFF)/check/fault/func.log; \
	CHECK_PART=func CHECK_OUT=$(HANDOFF)/check/fault CHECK_EXTRA_SDC=$(CHECK_FAULT_SDC) $(CHECK_ENV) \
	  timeout $(CHECK_TIMEOUT) $(PNR_RUN) scripts/handoff_check.tcl 2>&1 | tee $$log | grep '^handoff-check:'; \
	if grep -q "^handoff-check: func FAIL read_sdc $(CHECK_FAULT_SDC): .* not found" $$log \
	    && ! grep -q "^handoff-check: func PASS$$" $$log; then \
	  echo "handoff-check-fault: PASS, the check fails on $(CHECK_FAULT_SDC)"; \
	else \
	  echo "handoff-check-fault: FAIL, the check did not fail on $(CHECK_FAULT_SDC) as it must"; exit 1; \
	fi

# See the load check fail on a view without the spread
# The functional constraints are written from the reference registers'
# arrivals alone, so the port delays count from one register as before, and
# sign-off's own reported port paths must time optimistic against it. The
# reference registers are those that the level's own view names.
HANDOFF_SPREAD_FAULT := $(HANDOFF)/check/fault/spread/reference_arrivals.txt
handoff-spread-fault: handoff
	@mkdir -p $(HANDOFF)/check/fault/spread
	grep -o -- '-reference_pin \[get_pins {[^}]*}\]' $(HANDOFF)/$(TOP)_func.sdc | sed 's/.*{\(.*\)}.*/{\1}/' \
	  | sort -u > $(HANDOFF)/check/fault/spread/references.txt
	grep -h -F -f $(HANDOFF)/check/fault/spread/references.txt $(call HANDOFF_ARRIVALS,func) > $(HANDOFF_SPREAD_FAULT)
	@test $$(wc -l < $(HANDOFF_SPREAD_FAULT)) -ge 2 \
	  || { echo "handoff-spread-fault: FAIL, no reference arrivals found for $(HANDOFF)/$(TOP)_func.sdc"; exit 1; }
	FLOW_INPUT=$(FINAL).odb FLOW_OUTPUT=$(HANDOFF)/check/fault/spread/$(TOP)_func.sdc FLOW_MODE=func \
	FLOW_CORNER="$(HANDOFF_CORNERS)" FLOW_ARRIVALS=$(HANDOFF_SPREAD_FAULT) \
	FLOW_READ_SDC=$(HANDOFF)/check/fault/spread/func_source.sdc \
	  $(PNR_RUN) flow/handoff/sdc.tcl > $(HANDOFF)/check/fault/spread/sdc.log 2>&1 \
	  || { echo "handoff-spread-fault: FAIL, no view written from $(HANDOFF_SPREAD_FAULT)"; exit 1; }
	log=$(HANDOFF)/check/fault/spread/func.log; \
	CHECK_PART=func CHECK_OUT=$(HANDOFF)/check/fault/spread CHECK_SDC=$(HANDOFF)/check/fault/spread/$(TOP)_func.sdc \
	$(CHECK_ENV) timeout $(CHECK_TIMEOUT) $(PNR_RUN) scripts/handoff_check.tcl 2>&1 | tee $$log | grep '^handoff-check:'; \
	if grep -q "^handoff-check: func FAIL SS setup.rpt: .* more optimistic than sign-off" $$log \
	    && ! grep -q "^handoff-check: func PASS$$" $$log; then \
	  echo "handoff-spread-fault: PASS, the check fails on the view written from $(HANDOFF_SPREAD_FAULT)"; \
	else \
	  echo "handoff-spread-fault: FAIL, the check did not fail on the view written from $(HANDOFF_SPREAD_FAULT)"; exit 1; \
	fi
