# Tool commands

SYNTH   := gatesyn
PNR     := laypnr
SIM     := poppy
EQCHECK := eqcheck

# Synthesis runs the project's script; its inputs come from the environment
SYNTH_RUN = $(SYNTH) tools/synth.tcl

# Place and route takes OpenROAD's command line
PNR_RUN = $(PNR) -exit -no_splash -no_init -threads $(THREADS)

# Router commands that OpenROAD lacks, which the metal-only change calls by
# the procedures of this file
export FLOW_ROUTER_TCL := tools/eco_route.tcl

# Pictures and DEF reading by the open tool
VIEW_RUN = QT_QPA_PLATFORM=offscreen openroad -exit -no_splash -no_init -threads $(THREADS)

# Timing of the hand-off views by the open tool, whose timer sign-off runs
STA_RUN = openroad -exit -no_splash -no_init -threads $(THREADS)

SIM_RUN     = $(SIM) sim
EQCHECK_RUN = $(EQCHECK) --config

# Simulation of a file list by the project's checks
# The checks fill in {files}, {top} and {seed}. Netlists add the second
# variable, which turns the cells' specify blocks off.
SIM_CHECK_RUN     = $(SIM) sim -f {files} --top {top} --seed {seed}
SIM_NETLIST_FLAGS = -nospecify

# Equivalence of the final netlist with the RTL
include tools/equiv.mk
include tools/mutant_proof.mk
