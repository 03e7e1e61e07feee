# Project checks on the final layout and netlists

# Every check runs on four threads at most, whatever the level's layout uses
CHECK_THREADS ?= 4
CHECK_TARGETS := gate gate-fault scan-shift reset-outputs netlist-bist slvt-share flat scan-enable bench-rules spares \
                 spares-fault spares-eco-fault groups
$(CHECK_TARGETS): THREADS = $(CHECK_THREADS)

export SIM_CHECK_RUN
export SIM_NETLIST_FLAGS

.PHONY: $(CHECK_TARGETS) checks drc-seeds drc-windows drc-windows-fault

# Flow gate on the last stage reached, or on GATE_STAGE (5_place, 9_route...)
GATE_STAGE ?= $(basename $(notdir $(lastword $(sort $(wildcard $(BUILD)/[2-9]_*.odb)) \
                $(sort $(wildcard $(BUILD)/1[0-9]_*.odb)))))
gate:
	@mkdir -p $(BUILD)/logs
	FLOW_STAGE=$(GATE_STAGE) FLOW_SDC=$(LAYOUT_SDC) \
	$(PNR_RUN) scripts/flow_gate.tcl 2>&1 | tee $(BUILD)/logs/gate.log

# The gate on the layout constraints with one endpoint left without a delay
# Its constrained item must fail on that endpoint alone.
GATE_FAULT_SDC_voqs_top := tests/cases/voqs_top_layout_undelayed.sdc
GATE_FAULT_SDC          ?= $(GATE_FAULT_SDC_$(LEVEL))
GATE_FAULT_PORT         ?= ahb_rdata[0]
gate-fault:
	@mkdir -p $(BUILD)/faults
	@test -n "$(GATE_FAULT_SDC)" || { echo "gate-fault: FAIL no fault case for $(LEVEL)"; exit 1; }
	log=$(BUILD)/faults/gate_undelayed.log; \
	FLOW_STAGE=$(GATE_STAGE) FLOW_SDC=$(GATE_FAULT_SDC) $(PNR_RUN) scripts/flow_gate.tcl > $$log 2>&1; \
	grep '^gate:' $$log; \
	if grep -E '^gate: FAIL +constrained ' $$log | grep -qF '1 unconstrained endpoints ($(GATE_FAULT_PORT)'; then \
	  echo "gate-fault: PASS, the constrained item fails on $(GATE_FAULT_PORT) alone"; \
	else \
	  echo "gate-fault: FAIL, the constrained item did not fail on $(GATE_FAULT_PORT) alone, see $$log"; exit 1; \
	fi

# Scan shift through every chain of the final netlist
scan-shift:
	python3 scripts/scan_shift.py $(LEVEL)

# Control outputs known after reset, on the RTL and the final netlist
RESET_VIEWS_voqs_slice := rtl,netlist
RESET_VIEWS_voqs_top   := rtl,netlist
RESET_VIEWS ?= $(RESET_VIEWS_$(LEVEL))
reset-outputs:
	python3 scripts/reset_outputs.py $(LEVEL) --views $(RESET_VIEWS)

# Memory BIST on the final netlist
netlist-bist:
	python3 scripts/netlist_bist.py $(LEVEL)

# Bench runs with the internal rules bound into the RTL
bench-rules:
	python3 scripts/bench_rules.py $(LEVEL)

# SLVT share of the final database
slvt-share:
	FLOW_INPUT=$(RELEASE_FINAL).odb $(PNR_RUN) scripts/slvt_share.tcl

checks: gate scan-shift reset-outputs netlist-bist slvt-share flat scan-enable bench-rules spares

# Spare cells of the final database: the whole mix in every cluster, inputs
# tied, outputs open, and every cell within reach of each kind
# A metal change lists the spares that it used, which are then held to the
# list and left out of the reach that the others still give. The base's
# netlist names the nets of the revision bits that the change moved.
SPARES_FROM ?= $(RELEASE_FINAL).odb
SPARES_USED ?= $(wildcard $(BUILD)/reports/eco_spares.txt)
SPARES_BASE ?= $(or $(ECO_BASE),build/$(LEVEL)/12_finish).v
SPARES_ENV   = $(if $(SPARES_USED),SPARES_USED=$(SPARES_USED) SPARES_BASE=$(SPARES_BASE))
spares:
	@mkdir -p $(BUILD)/logs $(BUILD)/reports
	FLOW_INPUT=$(SPARES_FROM) $(SPARES_ENV) $(PNR_RUN) scripts/spare_cells.tcl 2>&1 | tee $(BUILD)/logs/spares.log \
	  | grep '^spares:'
	@grep -q '^spares: $(LEVEL) PASS' $(BUILD)/logs/spares.log

# The spare check on damaged copies of the final database, each of which it must fail
# The database is named by its real path, so that make takes it as it stands.
# The check's own thread count would otherwise read as a new input of the
# stage that wrote it, and make would run that stage again.
SPARE_FAULTS := missing-kind driven-output open-input lost-cluster lone-revision-tie
spares-fault: $(realpath $(SPARES_FROM))
	@mkdir -p $(BUILD)/faults
	@test -f $(SPARES_FROM) || { echo "spares-fault: FAIL no database $(SPARES_FROM)"; exit 1; }
	status=0; for fault in $(SPARE_FAULTS); do \
	  copy=$(BUILD)/faults/spares_$$fault.odb; log=$(BUILD)/faults/spares_$$fault.log; \
	  FLOW_INPUT=$(SPARES_FROM) FLOW_OUTPUT=$$copy SPARE_FAULT=$$fault \
	    $(PNR_RUN) tests/cases/spare_faults.tcl 2>&1 | grep '^case:' || status=1; \
	  FLOW_INPUT=$$copy $(SPARES_ENV) $(PNR_RUN) scripts/spare_cells.tcl > $$log 2>&1; \
	  grep '^spares: FAIL' $$log; \
	  if grep -q '^spares: $(LEVEL) FAIL' $$log; then echo "spares-fault: $$fault failed the check"; \
	  else echo "spares-fault: $$fault was not caught, see $$log"; status=1; fi; \
	done; exit $$status

# The spare check on damaged inputs of a metal change, each of which it must fail
# The first leaves a used spare out of the change's list, which the check
# must then find connected on the final database. The second flips a
# revision bit on a copy of the final database.
SPARE_ECO_FAULTS := unlisted-spare wrong-revision
spares-eco-fault: $(realpath $(SPARES_FROM))
	@mkdir -p $(BUILD)/faults
	@test -f $(SPARES_FROM) || { echo "spares-eco-fault: FAIL no database $(SPARES_FROM)"; exit 1; }
	@test -n "$(SPARES_USED)" \
	  || { echo "spares-eco-fault: FAIL no list of used spares in $(BUILD)/reports/eco_spares.txt"; exit 1; }
	status=0; for fault in $(SPARE_ECO_FAULTS); do \
	  log=$(BUILD)/faults/spares_$$fault.log; database=$(SPARES_FROM); list=$(SPARES_USED); \
	  if [ $$fault = unlisted-spare ]; then list=$(BUILD)/faults/spares_$$fault.txt; copy=$$list; \
	  else database=$(BUILD)/faults/spares_$$fault.odb; copy=$$database; fi; \
	  FLOW_INPUT=$(SPARES_FROM) FLOW_OUTPUT=$$copy SPARES_USED=$(SPARES_USED) SPARE_FAULT=$$fault \
	    $(PNR_RUN) tests/cases/spare_faults.tcl 2>&1 | grep '^case:' || status=1; \
	  FLOW_INPUT=$$database SPARES_USED=$$list SPARES_BASE=$(SPARES_BASE) \
	    $(PNR_RUN) scripts/spare_cells.tcl > $$log 2>&1; \
	  grep '^spares: FAIL' $$log; \
	  if grep -q '^spares: $(LEVEL) FAIL' $$log; then echo "spares-eco-fault: $$fault failed the check"; \
	  else echo "spares-eco-fault: $$fault was not caught, see $$log"; status=1; fi; \
	done; exit $$status

# Sign-off's DRC with further window draws, each run in a folder of its own,
# because a run empties its folder and build/signoff/LEVEL is read by the
# levels check and the hand-off check
DRC_SEEDS    ?= 1 2 3 4
DRC_SEED_OUT ?= build/drc_seed
DRC_CORES    ?= 12
drc-seeds:
	status=0; for seed in $(DRC_SEEDS); do \
	  signoff run signoff/$(SIGNOFF_NAME).toml --only drc --seed $$seed -j $(DRC_CORES) \
	    --out $(DRC_SEED_OUT)/$(SIGNOFF_NAME)_$$seed | tail -1 || status=1; \
	done; exit $$status

# Windows that the default draw and the seed runs covered together
DRC_RUNS ?= build/signoff/$(SIGNOFF_NAME) $(foreach seed,$(DRC_SEEDS),$(DRC_SEED_OUT)/$(SIGNOFF_NAME)_$(seed))
drc-windows:
	$(PYTHON_EXE) scripts/drc_windows.py $(RELEASE_FINAL).gds $(DRC_RUNS)

# The window count on damaged copies of the default draw, each of which it must fail
DRC_WINDOW_FAULTS := missing-window repeated-window empty-window
drc-windows-fault:
	@mkdir -p $(BUILD)/faults
	$(PYTHON_EXE) tests/cases/drc_window_faults.py build/signoff/$(SIGNOFF_NAME) $(BUILD)/faults/drc
	status=0; for fault in $(DRC_WINDOW_FAULTS); do \
	  log=$(BUILD)/faults/drc_$$fault.log; \
	  $(PYTHON_EXE) scripts/drc_windows.py $(RELEASE_FINAL).gds $(BUILD)/faults/drc/$$fault > $$log 2>&1; \
	  grep '^drc-windows: FAIL' $$log; \
	  if grep -q '^drc-windows: FAIL' $$log; then echo "drc-windows-fault: $$fault failed the check"; \
	  else echo "drc-windows-fault: $$fault was not caught, see $$log"; status=1; fi; \
	done; exit $$status

# Flat timing of every mode and corner, the slices linked from their final netlist
# The slice's abstract is not read: each instance gets the slice's netlist and
# its own copy of the slice's parasitics.
FLAT_MODES         ?= func shift capture bist
FLAT_CORNERS       ?= SS FF
FLAT_REPORTS       ?= $(BUILD)/reports
FLAT_SLICE_NETLIST ?= build/voqs_slice/12_finish.v
FLAT_SLICE_SPEF    ?= build/voqs_slice/12_finish.spef
FLAT_TOP_NETLIST   ?= $(RELEASE_FINAL).v
FLAT_TOP_SPEF      ?= $(RELEASE_FINAL).spef
FLAT_MACRO_LIBS    ?= $(foreach macro,fakeregfile_128x64 fakeregfile_64x64,$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
FLAT_TIMEOUT       ?= 1200
export FLAT_SLICE_NETLIST FLAT_SLICE_SPEF FLAT_TOP_NETLIST FLAT_TOP_SPEF FLAT_MACRO_LIBS FLAT_SDC

flat:
	@mkdir -p $(FLAT_REPORTS)
	status=0; for mode in $(FLAT_MODES); do for corner in $(FLAT_CORNERS); do \
	  log=$(FLAT_REPORTS)/flat_$${mode}_$$corner.log; \
	  FLAT_MODE=$$mode FLOW_CORNER=$$corner FLAT_REPORT=$(FLAT_REPORTS)/flat_$${mode}_$$corner.txt \
	    timeout $(FLAT_TIMEOUT) $(PNR_RUN) scripts/flat_timing.tcl 2>&1 | tee $$log | grep '^flat:'; \
	  result=$${PIPESTATUS[0]}; \
	  if [ $$result -ne 0 ] || ! grep -qE "^flat: $(LEVEL) $$mode $$corner (PASS|pending) " $$log; then \
	    grep -qE "^flat: $(LEVEL) $$mode $$corner FAIL " $$log \
	      || echo "flat: $(LEVEL) $$mode $$corner FAIL no verdict, exit $$result, see $$log"; \
	    status=1; \
	  fi; \
	done; done; exit $$status

# Scan enable tree and the functional inputs' endpoints in shift
SCAN_ENABLE_FROM ?= $(RELEASE_FINAL).odb
scan-enable:
	FLOW_INPUT=$(SCAN_ENABLE_FROM) timeout $(FLAT_TIMEOUT) $(PNR_RUN) scripts/scan_enable.tcl
