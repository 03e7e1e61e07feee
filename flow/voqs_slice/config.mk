# Slice macros

# No hardened block inside the slice
BLACKBOXES :=

MACROS := fakeregfile_128x64 fakeregfile_64x64

# The register files have one typical view, which serves every corner.
FLOW_MACRO_LEFS    := $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
FLOW_MACRO_LIBS_SS := $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
FLOW_MACRO_LIBS_FF := $(FLOW_MACRO_LIBS_SS)
FLOW_MACRO_LIBS_TT := $(FLOW_MACRO_LIBS_SS)

# Thread count, pinned because the placer's result depends on it
THREADS := 8
