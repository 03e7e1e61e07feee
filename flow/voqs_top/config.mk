# Top macros

# The slices are hardened once and enter as their abstract: one LEF and a
# timing view a corner, written by make abstract LEVEL=voqs_slice.
SLICE_ABSTRACT ?= build/voqs_slice/abstract

FLOW_MACRO_LEFS    := $(SLICE_ABSTRACT)/voqs_slice.lef
FLOW_MACRO_LIBS_SS := $(SLICE_ABSTRACT)/voqs_slice_SS.lib
FLOW_MACRO_LIBS_FF := $(SLICE_ABSTRACT)/voqs_slice_FF.lib
FLOW_MACRO_LIBS_TT := $(SLICE_ABSTRACT)/voqs_slice_TT.lib

# Synthesis keeps the slices as instances of their timing view
BLACKBOXES := voqs_slice

# Thread count, pinned because the placer's result depends on it
THREADS := 6

# The slice's routed layout goes into the top's stream
GDS_BLOCKS := build/voqs_slice/12_finish.gds
