# Project checks on the final layout and netlists

# Every check runs on four threads at most, whatever the level's layout uses
CHECK_THREADS ?= 4
CHECK_TARGETS := gate scan-shift reset-outputs netlist-bist slvt-share
$(CHECK_TARGETS): THREADS = $(CHECK_THREADS)

export SIM_CHECK_RUN
export SIM_NETLIST_FLAGS

.PHONY: $(CHECK_TARGETS) checks

# Flow gate on the last stage reached, or on GATE_STAGE (5_place, 9_route...)
GATE_STAGE ?= $(basename $(notdir $(lastword $(sort $(wildcard $(BUILD)/[2-9]_*.odb)) \
                $(sort $(wildcard $(BUILD)/1[0-9]_*.odb)))))
gate:
	@mkdir -p $(BUILD)/logs
	FLOW_STAGE=$(GATE_STAGE) FLOW_SDC=$(LAYOUT_SDC) \
	$(PNR_RUN) scripts/flow_gate.tcl 2>&1 | tee $(BUILD)/logs/gate.log

# Scan shift through every chain of the final netlist
scan-shift:
	python3 scripts/scan_shift.py $(LEVEL)

# Control outputs known after reset, on the RTL and the final netlist
RESET_VIEWS_voqs_slice := rtl,netlist
RESET_VIEWS_voqs_top   := rtl
RESET_VIEWS ?= $(RESET_VIEWS_$(LEVEL))
reset-outputs:
	python3 scripts/reset_outputs.py $(LEVEL) --views $(RESET_VIEWS)

# Memory BIST on the final netlist
netlist-bist:
	python3 scripts/netlist_bist.py $(LEVEL)

# SLVT share of the final database
slvt-share:
	FLOW_INPUT=$(BUILD)/12_finish.odb $(PNR_RUN) scripts/slvt_share.tcl

checks: gate scan-shift reset-outputs netlist-bist slvt-share
