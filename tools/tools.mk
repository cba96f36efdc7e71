# Tool commands

# Synthesis: gatesyn, run on the project's own script
GATESYN ?= gatesyn
SYNTH = $(GATESYN) tools/synth.tcl

# Floorplan, placement and views: laypnr, which takes OpenROAD's Tcl
LAYPNR ?= laypnr
PNR = $(LAYPNR) -exit -no_splash -threads $(THREADS)

# Pictures: OpenROAD itself, since laypnr draws none
OPENROAD ?= openroad
DRAW = QT_QPA_PLATFORM=offscreen $(OPENROAD) -exit -no_splash -threads $(THREADS)

# GDS merge: KLayout in batch mode, on the project's script
KLAYOUT ?= klayout
GDS_MERGE = $(KLAYOUT) -zz -r

# Equivalence checks: eqcheck, on a reference written by gatesyn
include tools/equiv.mk

# Simulation: the four-state check of the RTL
include tools/sim.mk

# Simulation: switching activity of the routed engine for the power check
include tools/power.mk
