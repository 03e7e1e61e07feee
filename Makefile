# VOQ transmit scheduler build

LEVEL   ?= voqs_slice
THREADS ?= 4

SIGNOFF_NAME  ?= $(LEVEL)
DESIGN        ?= designs/$(LEVEL).json
BUILD         ?= build/$(LEVEL)
SOURCE        ?= .
CONSTRAINTS   ?= constraints
RELEASE_FINAL ?= $(BUILD)/12_finish

SHELL       := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7

include tools/tools.mk
include flow/$(LEVEL)/config.mk

STAMP        := flow/common/stamp.sh
TOP          := $(shell python3 flow/common/design_files.py $(DESIGN) top)
RTL_FILES    := $(shell python3 flow/common/design_files.py $(DESIGN) files)
LAYOUT_SDC   := $(CONSTRAINTS)/$(LEVEL)_layout.sdc
SDC_FILES    := $(patsubst constraints/%,$(CONSTRAINTS)/%,$(wildcard constraints/$(LEVEL)*.sdc))
COMMON_TCL   := flow/common/open.tcl flow/common/lefs.tcl flow/common/scan_swap.tcl flow/common/scan_chain.tcl \
                flow/common/reports.tcl flow/common/spare_cells.tcl flow/common/spare_mix.tcl
LEVEL_TCL    := $(wildcard flow/$(LEVEL)/settings.tcl)
MACRO_VIEWS   = $(sort $(FLOW_MACRO_LEFS) $(FLOW_MACRO_LIBS_SS) $(FLOW_MACRO_LIBS_FF))

export FLOW_LEVEL     := $(LEVEL)
export FLOW_TOP       := $(TOP)
export FLOW_BUILD     := $(BUILD)
export FLOW_THREADS   := $(THREADS)
export FLOW_PLATFORM  := $(PLATFORM_DIR)
export FLOW_SDC       := $(LAYOUT_SDC)
export FLOW_MACRO_LEFS
export FLOW_MACRO_LIBS_SS
export FLOW_MACRO_LIBS_FF
export FLOW_MACRO_LIBS_TT

# What the project's checks read: the release's sources, design and final layout
export FLOW_CONSTRAINTS := $(CONSTRAINTS)
export CHECK_NAME       := $(SIGNOFF_NAME)
export CHECK_SOURCE     := $(SOURCE)
export CHECK_DESIGN     := $(DESIGN)
export CHECK_FINAL      := $(RELEASE_FINAL)

.PHONY: all synth floorplan pdn scan place stitch cts groute route fill eco finish gds abstract check picture clean FORCE
all: place

# Synthesis
$(BUILD)/stamps/synth.stamp: FORCE
	@$(STAMP) $@ $(DESIGN) $(RTL_FILES) tools/synth.tcl $(SDC_FILES) $(FLOW_MACRO_LIBS_SS) -- $(BLACKBOXES)

$(BUILD)/1_synth.v: $(BUILD)/stamps/synth.stamp
	@mkdir -p $(BUILD)/logs $(BUILD)/reports
	SYNTH_TOP=$(TOP) SYNTH_FILES="$(RTL_FILES)" SYNTH_SDC=$(LAYOUT_SDC) \
	SYNTH_MACRO_LIBS="$(FLOW_MACRO_LIBS_SS)" SYNTH_BLACKBOXES="$(BLACKBOXES)" SYNTH_NETLIST=$@ \
	SYNTH_REPORT=$(BUILD)/reports/synth.rpt \
	$(SYNTH_RUN) 2>&1 | tee $(BUILD)/logs/1_synth.log

synth: $(BUILD)/1_synth.v

# Layout stages: NUMBER, NAME, INPUT CHECKPOINT
# Each stage is flow/LEVEL/NAME.tcl and writes build/LEVEL/NUMBER_NAME.odb and .def.
define stage
$(BUILD)/stamps/$(2).stamp: $(3) FORCE
	@$(STAMP) $$@ $(3) flow/$(LEVEL)/$(2).tcl $(COMMON_TCL) $(LEVEL_TCL) $(SDC_FILES) $(MACRO_VIEWS) \
	  -- $(THREADS)

$(BUILD)/$(1)_$(2).odb: $(BUILD)/stamps/$(2).stamp
	@mkdir -p $(BUILD)/logs $(BUILD)/reports
	FLOW_INPUT=$(3) FLOW_OUTPUT=$(BUILD)/$(1)_$(2) FLOW_STAGE=$(2) \
	$(PNR_RUN) flow/$(LEVEL)/$(2).tcl 2>&1 | tee $(BUILD)/logs/$(1)_$(2).log

$(2): $(BUILD)/$(1)_$(2).odb
endef

# Layout stream: the final DEF with the cells' own layouts
# The register files have no layout and stay black boxes with their pins.
KLAYOUT         ?= klayout
GDS_CELLS       := $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
GDS_ALLOW_EMPTY ?= fakeregfile_.*
GDS_LEFS        := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
                   $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(FLOW_MACRO_LEFS)

$(eval $(call stage,2,floorplan,$(BUILD)/1_synth.v))
$(eval $(call stage,3,pdn,$(BUILD)/2_floorplan.odb))
$(eval $(call stage,4,scan,$(BUILD)/3_pdn.odb))
$(eval $(call stage,5,place,$(BUILD)/4_scan.odb))
$(eval $(call stage,6,stitch,$(BUILD)/5_place.odb))
$(eval $(call stage,7,cts,$(BUILD)/6_stitch.odb))
$(eval $(call stage,8,groute,$(BUILD)/7_cts.odb))
$(eval $(call stage,9,route,$(BUILD)/8_groute.odb))
$(eval $(call stage,10,fill,$(BUILD)/9_route.odb))
$(eval $(call stage,11,eco,$(BUILD)/10_fill.odb))
$(eval $(call stage,12,finish,$(BUILD)/11_eco.odb))

$(BUILD)/12_finish.gds: $(BUILD)/12_finish.odb flow/common/gds.py
	$(KLAYOUT) -zz -r flow/common/gds.py -rd tech=$(PLATFORM_DIR)/KLayout/asap7.lyt \
	  -rd def_file=$(BUILD)/12_finish.def -rd lefs="$(GDS_LEFS)" -rd cells="$(GDS_CELLS)" \
	  -rd blocks="$(GDS_BLOCKS)" -rd allow_empty='$(GDS_ALLOW_EMPTY)' -rd output=$@ 2>&1 | tee $(BUILD)/logs/12_gds.log

gds: $(BUILD)/12_finish.gds

# Hardened blocks' layouts, which a level's config.mk names in GDS_BLOCKS
$(BUILD)/12_finish.gds: GDS_CELLS += $(GDS_BLOCKS)
$(BUILD)/12_finish.gds: $(GDS_BLOCKS)

# Shift clock group arrivals of a level, one corner a session
# The database is named by its real path, so that make takes it as it stands
# and never runs the stage that wrote it again for the check's thread count.
.PHONY: groups
GROUPS_FROM ?= $(RELEASE_FINAL).odb
groups: $(realpath $(GROUPS_FROM))
	@mkdir -p $(BUILD)/reports
	status=0; for corner in SS FF; do \
	  FLOW_INPUT=$(GROUPS_FROM) FLOW_CORNER=$$corner $(PNR_RUN) flow/$(LEVEL)/shift_groups.tcl 2>&1 \
	    | tee $(BUILD)/reports/groups_$$corner.txt | grep '^groups:' || status=1; \
	done; exit $$status

# Abstract for the level above: LEF and one timing view a corner
# Each corner is written in a session of its own, because a session with
# several corners gives every view the slow clock-to-output.
ABSTRACT_FROM ?= $(BUILD)/12_finish.odb
CORNERS       := SS FF TT

$(BUILD)/stamps/abstract.stamp: $(ABSTRACT_FROM) FORCE
	@$(STAMP) $@ $(ABSTRACT_FROM) flow/common/abstract_lef.tcl flow/common/abstract_lib.tcl \
	  $(COMMON_TCL) $(SDC_FILES) $(MACRO_VIEWS) $(FLOW_MACRO_LIBS_TT) -- $(THREADS)

$(BUILD)/abstract/$(TOP).lef: $(BUILD)/stamps/abstract.stamp
	@mkdir -p $(BUILD)/abstract $(BUILD)/logs
	FLOW_INPUT=$(ABSTRACT_FROM) FLOW_OUTPUT=$@ \
	$(PNR_RUN) flow/common/abstract_lef.tcl 2>&1 | tee $(BUILD)/logs/abstract_lef.log

$(BUILD)/abstract/$(TOP)_%.lib: $(BUILD)/stamps/abstract.stamp
	@mkdir -p $(BUILD)/abstract $(BUILD)/logs
	FLOW_INPUT=$(ABSTRACT_FROM) FLOW_OUTPUT=$@ FLOW_CORNER=$* \
	$(PNR_RUN) flow/common/abstract_lib.tcl 2>&1 | tee $(BUILD)/logs/abstract_$*.log

abstract: $(BUILD)/abstract/$(TOP).lef $(foreach corner,$(CORNERS),$(BUILD)/abstract/$(TOP)_$(corner).lib)

# A stage writes its DEF beside its database
$(BUILD)/%.def: $(BUILD)/%.odb ;

# Floorplan and scan targets of the placed and stitched level, by its own script
CHECK_FROM ?= $(BUILD)/6_stitch.def
check: $(CHECK_FROM)
	FLOW_INPUT=$(CHECK_FROM) $(VIEW_RUN) flow/$(LEVEL)/check.tcl

# Layout picture
PICTURE_FROM ?= $(BUILD)/5_place.def
PICTURE      ?= $(BUILD)/place.png
picture: $(PICTURE_FROM)
	FLOW_INPUT=$(PICTURE_FROM) FLOW_OUTPUT=$(PICTURE) \
	$(VIEW_RUN) flow/common/picture.tcl

# Picture of the final layout with its spare cells marked
SPARE_PICTURE ?= $(BUILD)/spares.png
SPARE_PICTURE_LEFS := $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
                      $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef \
                      $(FLOW_MACRO_LEFS)
# A metal change marks the spares that it used (SPARE_PICTURE_USED)
export SPARE_PICTURE_USED SPARE_PICTURE_WINDOW
.PHONY: spare-picture
spare-picture: flow/common/spare_picture.py
	$(PYTHON_EXE) flow/common/spare_picture.py $(realpath $(dir $(RELEASE_FINAL)))/$(notdir $(RELEASE_FINAL)).def $(SPARE_PICTURE) spare_ $(SPARE_PICTURE_LEFS)

# Full sign-off of both levels from their sources
# Builds the slice, its abstract and the top to GDS, then signs off each
# level with its project checks and its shift case of power and IR drop
# beside it. Each part prints one verdict line, kept in
# build/signoff/summary.txt.
.PHONY: signoff
signoff:
	SIGNOFF_FLAGS="$(SIGNOFF_FLAGS)" scripts/signoff_all.sh

clean:
	rm -rf $(BUILD)

FORCE:
include flow/checks.mk
include flow/handoff.mk
