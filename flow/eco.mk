# Release 1.2: a metal-only change on the base layers of release 1.1

ECO_BUILD   := build/voqs_top_1_2
ECO_SOURCE  := $(ECO_BUILD)/src
ECO_PATCHES := $(sort $(wildcard eco/1_2/*.patch))
ECO_TREES   := rtl tb tests constraints
ECO_FILES   := $(sort $(shell find $(ECO_TREES) -type f))

# Sources of 1.2: copies of the trees with the patches applied
# The release's own files are never edited, so 1.1 still builds from them.
$(ECO_BUILD)/stamps/source.stamp: FORCE
	@$(STAMP) $@ $(ECO_PATCHES) $(ECO_FILES) --

$(ECO_SOURCE)/patched: $(ECO_BUILD)/stamps/source.stamp
	rm -rf $(ECO_SOURCE)
	mkdir -p $(ECO_SOURCE)
	cp -r $(ECO_TREES) $(ECO_SOURCE)/
	for patch in $(ECO_PATCHES); do \
	  echo "eco: applying $$patch"; \
	  patch --no-backup-if-mismatch -s -p1 -d $(ECO_SOURCE) < $$patch || exit 1; \
	done
	touch $@

.PHONY: eco-source metal-eco
eco-source: $(ECO_SOURCE)/patched

ifeq ($(LEVEL)-$(RELEASE),voqs_top-1.2)

# Metal-only change on the base's final database
# The base is release 1.1's top, built by make gds LEVEL=voqs_top. The
# stage connects spares, swaps REVISION ties, routes the changed nets with
# every other net held, splices their wiring into the patched DEF and writes
# the final views. A spare whose pins the router cannot reach between the
# held wires is passed over in a new try.
ECO_BASE   := build/voqs_top/12_finish
ECO_STEM   := $(ECO_BUILD)/13_eco
ECO_SCRIPTS := flow/voqs_top/metal_patch.tcl flow/voqs_top/metal_route.tcl flow/voqs_top/metal_finish.tcl \
               flow/common/def_splice.py flow/common/open.tcl flow/common/lefs.tcl flow/common/reports.tcl \
               flow/voqs_top/settings.tcl $(FLOW_ROUTER_TCL)
ECO_TRIES  ?= 4

$(ECO_BUILD)/stamps/metal.stamp: $(ECO_SOURCE)/patched FORCE
	@$(STAMP) $@ $(ECO_BASE).odb $(ECO_SCRIPTS) $(SDC_FILES) $(ECO_SOURCE)/rtl/voqs_pkg.sv $(MACRO_VIEWS) \
	  -- $(THREADS) $(ECO_TRIES)

$(ECO_STEM).odb: $(ECO_BUILD)/stamps/metal.stamp
	@mkdir -p $(ECO_BUILD)/logs $(ECO_BUILD)/reports
	major=$$(grep -o "REVISION_MAJOR *= *8'd[0-9]*" $(ECO_SOURCE)/rtl/voqs_pkg.sv | grep -o '[0-9]*$$'); \
	minor=$$(grep -o "REVISION_MINOR *= *8'd[0-9]*" $(ECO_SOURCE)/rtl/voqs_pkg.sv | grep -o '[0-9]*$$'); \
	revision=$$(printf '0x%02x%02x' $$major $$minor); \
	echo "eco: REVISION $$revision from $(ECO_SOURCE)/rtl/voqs_pkg.sv"; \
	avoid=""; \
	for try in $$(seq $(ECO_TRIES)); do \
	  FLOW_INPUT=$(ECO_BASE).odb FLOW_OUTPUT=$(ECO_BUILD)/13_1_patch ECO_REVISION=$$revision ECO_AVOID="$$avoid" \
	    $(PNR_RUN) flow/voqs_top/metal_patch.tcl 2>&1 | tee $(ECO_BUILD)/logs/13_1_patch_$$try.log || exit 1; \
	  if FLOW_INPUT=$(ECO_BUILD)/13_1_patch.def FLOW_OUTPUT=$(ECO_BUILD)/13_2_route \
	      $(PNR_RUN) flow/voqs_top/metal_route.tcl 2>&1 | tee $(ECO_BUILD)/logs/13_2_route_$$try.log; then \
	    break; \
	  fi; \
	  blocked=$$(cat $(ECO_BUILD)/reports/eco_blocked.txt); \
	  if [ -z "$$blocked" ] || [ $$try -eq $(ECO_TRIES) ]; then \
	    echo "eco: FAIL the changed nets do not route clean"; exit 1; \
	  fi; \
	  avoid="$$avoid $$blocked"; \
	done
	python3 flow/common/def_splice.py $(ECO_BUILD)/13_1_patch.def $(ECO_BUILD)/13_2_route.def \
	  $(ECO_BUILD)/reports/eco_nets.txt $(ECO_BUILD)/13_3_splice.def $(ECO_BUILD)/reports/eco_branches.txt 2>&1 | tee $(ECO_BUILD)/logs/13_3_splice.log
	FLOW_INPUT=$(ECO_BUILD)/13_3_splice.def FLOW_OUTPUT=$(ECO_STEM) \
	  $(PNR_RUN) flow/voqs_top/metal_finish.tcl 2>&1 | tee $(ECO_BUILD)/logs/13_eco.log

$(ECO_STEM).def $(ECO_STEM).v $(ECO_STEM).spef: $(ECO_STEM).odb ;

# Stream the changed layout with the cells' and the slice's layouts
$(ECO_STEM).gds: GDS_CELLS += $(GDS_BLOCKS)
$(ECO_STEM).gds: $(ECO_STEM).odb flow/common/gds.py $(GDS_BLOCKS)
	$(KLAYOUT) -zz -r flow/common/gds.py -rd tech=$(PLATFORM_DIR)/KLayout/asap7.lyt \
	  -rd def_file=$(ECO_STEM).def -rd lefs="$(GDS_LEFS)" -rd cells="$(GDS_CELLS)" \
	  -rd blocks="$(GDS_BLOCKS)" -rd allow_empty='$(GDS_ALLOW_EMPTY)' -rd output=$@ 2>&1 | tee $(ECO_BUILD)/logs/13_gds.log

metal-eco: $(ECO_STEM).odb
gds: $(ECO_STEM).gds

endif
