# Release comparison of the final GDS with the base layout

# The router routes the changed nets on M2 to M4. Their pin vias add V1 and
# the vias' pads on M1, so those seven layers are the ones that may change.
GDS_BASE          ?= build/voqs_top/12_finish.gds
GDS_CHANGED       ?= $(RELEASE_FINAL).gds
GDS_EXPECT_LAYERS ?= M1,M2,M3,M4,V1,V2,V3
GDS_NETS          ?= $(BUILD)/reports/eco_nets.txt
GDS_REGIONS       ?= $(BUILD)/reports/gds_regions.txt
GDS_FAULTS        ?= $(BUILD)/faults/gds
GDS_COMPARE        = nice $(PYTHON_EXE) scripts/gds_compare.py

.PHONY: gds-compare gds-compare-fault gds-checksum

# Layers, cells and placements of the release's GDS against the base
# Each changed region is written with its nets, for the DRC window list.
gds-compare:
	@mkdir -p $(BUILD)/logs $(dir $(GDS_REGIONS))
	$(GDS_COMPARE) $(GDS_BASE) $(GDS_CHANGED) --expect-layers $(GDS_EXPECT_LAYERS) --nets $(GDS_NETS) \
	  --regions $(GDS_REGIONS) 2>&1 | tee $(BUILD)/logs/gds_compare.log

# Layout checksums with the stream's dates zeroed, one line a file
# With GDS_REFERENCE set to another build folder of the base's commit, each
# file of GDS_SAME must also equal its copy there.
GDS_CHECKSUM  ?= $(RELEASE_FINAL).gds
GDS_REFERENCE ?=
GDS_SAME      ?= voqs_slice/12_finish.gds voqs_slice/12_finish.v \
                 voqs_top/12_finish.odb voqs_top/12_finish.def voqs_top/12_finish.v
gds-checksum:
	$(GDS_COMPARE) --checksum $(GDS_CHECKSUM)
	$(if $(GDS_REFERENCE),status=0; for file in $(GDS_SAME); do \
	  $(GDS_COMPARE) --checksum build/$$file $(GDS_REFERENCE)/$$file || status=1; \
	done; exit $$status)

# The comparison on damaged copies of the base, each of which it must fail
# Every case must fail for its own reason, which the case file names.
GDS_FAULT_CASES := moved-cell removed-wire removed-via stray-wire unlisted-net def-only changed-cell truncated \
                   missing-file
gds-compare-fault:
	@mkdir -p $(GDS_FAULTS)
	nice $(PYTHON_EXE) tests/cases/gds_compare_faults.py $(GDS_BASE) $(GDS_FAULTS)
	status=0; for fault in $(GDS_FAULT_CASES); do \
	  log=$(GDS_FAULTS)/$$fault.log; \
	  $(GDS_COMPARE) $(GDS_BASE) $(GDS_FAULTS)/$$fault.gds --expect-layers $(GDS_EXPECT_LAYERS) \
	    --nets $(GDS_FAULTS)/nets.txt > $$log 2>&1; \
	  grep '^gds-compare: FAIL' $$log; \
	  if grep '^gds-compare: FAIL' $$log | grep -qF -f $(GDS_FAULTS)/$$fault.expect; then \
	    echo "gds-compare-fault: $$fault failed the compare"; \
	  else echo "gds-compare-fault: $$fault was not caught for its reason, see $$log"; status=1; fi; \
	done; \
	log=$(GDS_FAULTS)/checksum-truncated.log; \
	$(GDS_COMPARE) --checksum $(GDS_FAULTS)/truncated.gds > $$log 2>&1; \
	grep '^gds-compare: FAIL' $$log; \
	if grep -qE '^gds-compare: FAIL .*(broken record|without ENDLIB)' $$log; then \
	  echo "gds-compare-fault: checksum-truncated failed the checksum"; \
	else echo "gds-compare-fault: checksum-truncated was not caught, see $$log"; status=1; fi; \
	exit $$status

# DRC windows that hold the release's changed shapes
# Sign-off's DRC judges a draw of the windows that its seed picks, and cuts
# every drawn window before its deck starts. A probe runs a seed only until
# then, stops it and keeps the placed windows, one file a seed in
# DRC_DRAWS. A probe takes one core and about eight minutes at the top.
DRC_PROBE_SEEDS ?= 1 2 3 4
DRC_PROBE_OUT   ?= $(BUILD)/drc_probe
DRC_PROBE_JOBS  ?= 4
DRC_DRAWS       ?= $(BUILD)/drc_draws
DRC_WINDOWS      = $(PYTHON_EXE) scripts/drc_windows.py

.PHONY: drc-probe drc-changed drc-changed-fault
drc-probe:
	$(DRC_WINDOWS) $(RELEASE_FINAL).gds --probe $(DRC_PROBE_SEEDS) --config signoff/$(SIGNOFF_NAME).toml \
	  --out $(DRC_PROBE_OUT) --jobs $(DRC_PROBE_JOBS) --draws $(DRC_DRAWS)

# Changed windows and the draws that hold them, with the fewest seeds
# Whole runs named in DRC_CHANGED_RUNS are placed into DRC_DRAWS as well.
DRC_CHANGED_RUNS ?=
drc-changed:
	$(DRC_WINDOWS) $(RELEASE_FINAL).gds --changed $(GDS_REGIONS) --draws $(DRC_DRAWS) \
	  $(foreach draw,$(wildcard $(DRC_DRAWS)/*.txt),--draw $(draw)) $(DRC_CHANGED_RUNS)

# The changed windows' check on damaged regions and draws
# Each case must fail for its own reason, and 'held' must pass.
DRC_CHANGED_FAULTS := held unheld-window other-layout short-draw other-regions outside-die
DRC_FAULT_DRAW     ?= $(firstword $(wildcard $(DRC_DRAWS)/*.txt))
drc-changed-fault:
	@mkdir -p $(BUILD)/faults
	$(PYTHON_EXE) tests/cases/drc_window_faults.py --changed $(RELEASE_FINAL).gds $(DRC_FAULT_DRAW) \
	  $(GDS_REGIONS) $(BUILD)/faults/drc_changed
	status=0; for fault in $(DRC_CHANGED_FAULTS); do \
	  case=$(BUILD)/faults/drc_changed/$$fault; \
	  $(DRC_WINDOWS) $(RELEASE_FINAL).gds --changed $$case.regions --draw $$case.txt > $$case.log 2>&1; \
	  grep -E '^drc-windows: (FAIL|PASS)' $$case.log; \
	  if grep -E '^drc-windows: (FAIL|PASS)' $$case.log | grep -qF -f $$case.expect; then \
	    echo "drc-changed-fault: $$fault gave its result"; \
	  else echo "drc-changed-fault: $$fault did not give its result, see $$case.log"; status=1; fi; \
	done; exit $$status
