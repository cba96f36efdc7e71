# Appleby-INA build

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:

# Release 1.3: SPARE=1 builds both levels again from synthesis in build/spare, with release 1.2's
# function, release 1.0's outline and clusters of spare cells at both levels (the plan, section
# Spare cells). The top's RTL is the copy that ECO 1's patches make.
SPARE ?=
ifeq ($(SPARE),1)
ifneq ($(GRADE)$(ECO),)
$(error SPARE=1 builds release 1.3 on release 1.0's constraints, so it takes neither GRADE nor ECO)
endif
BUILD ?= build/spare
CONFIG_SUFFIX := _spare
LANE_CORE_ROWS ?= 380
ENGINE_SPINE_WIDTH ?= 61.344
SPARE_CELLS := 1
# Leaves of at most 25 registers give the partition's tree the seven levels of 1.0's, whose
# insertion the arrival match then trims to 1.0's.
LANE_CTS_CLUSTER ?= 25
ENGINE_SYNTH_RTL := $(addprefix $(BUILD)/eco1/rtl/,$(notdir $(sort $(wildcard rtl/*.v))))
ENGINE_SYNTH_INCLUDES := $(addprefix $(BUILD)/eco1/rtl/,$(notdir $(sort $(wildcard rtl/*.vh))))
ENGINE_SYNTH_SOURCES := $(BUILD)/eco1/sources.done
XCHECK_FILES := $(BUILD)/eco1/xcheck.f
XCHECK_DESIGN := designs/ina_engine_spare.json
else ifneq ($(SPARE),)
$(error SPARE is empty for the releases as released or 1 for release 1.3, not '$(SPARE)')
endif

# The reset and crossing repairs: REPAIR=1 builds release 1.3's function with the repairs of
# eco/repair, the partition again as in release 1.3 and the top from synthesis, in build/repair
# (the plan, section Reset and crossing repairs). The top's RTL is the copy that ECO 1's patches
# and then the repair's make.
REPAIR ?=
ifeq ($(REPAIR),1)
ifneq ($(GRADE)$(ECO)$(SPARE),)
$(error REPAIR=1 builds on release 1.3's settings, so it takes no GRADE, ECO or SPARE)
endif
BUILD ?= build/repair
CONFIG_SUFFIX := _repair
LANE_CORE_ROWS ?= 380
ENGINE_SPINE_WIDTH ?= 61.344
SPARE_CELLS := 1
LANE_CTS_CLUSTER ?= 25
ENGINE_SYNTH_RTL := $(addprefix $(BUILD)/repair/rtl/,$(notdir $(sort $(wildcard rtl/*.v))))
ENGINE_SYNTH_INCLUDES := $(addprefix $(BUILD)/repair/rtl/,$(notdir $(sort $(wildcard rtl/*.vh))))
ENGINE_SYNTH_SOURCES := $(BUILD)/repair/sources.done
XCHECK_FILES := $(BUILD)/repair/xcheck.f
XCHECK_DESIGN := designs/ina_engine_repair.json
else ifneq ($(REPAIR),)
$(error REPAIR is empty for the releases as released or 1 for the repairs, not '$(REPAIR)')
endif

# Speed grade: without GRADE every target builds release 1.0 at 1.5625 GHz;
# GRADE=1750 builds the 1.75 GHz grade in build/1750 with its own constraints
# (the plan, section Speed grade 1.75 GHz)
GRADE ?=
ifeq ($(GRADE),)
GRADE_SUFFIX :=
BUILD ?= build
else ifeq ($(GRADE),1750)
GRADE_SUFFIX := _1750
CONFIG_SUFFIX := _1750
BUILD ?= build/1750
# Synthesis maps to RVT and LVT as in 1.0; from placement on, timing repair may also swap
# SLVT in by slack, which keeps each cell's footprint and pins.
VT_TAGS ?= RVT LVT SLVT
SYNTH_VT_TAGS ?= RVT LVT
# The partition keeps 1.0's outline, 77.76 x 103.14 um, whatever synthesis gives.
LANE_CORE_ROWS ?= 380
# Its control inputs get a port buffer, since their hold cells are gone.
LANE_BUFFERED_INPUTS ?= ctl_*
# Its clock arrivals must stay within 5 ps of 1.0's, so setup repair moves no clock.
LANE_FIXED_CLOCK ?= 1
# The top keeps 1.0's spine width, and so its die and pins, whatever synthesis gives.
ENGINE_SPINE_WIDTH ?= 61.344
# The top's ECO also mends setup on the spine's pipe outputs as flat timing sees it.
ENGINE_PORT_SETUP_OFFSET ?= 45
else
$(error GRADE is empty for release 1.0 or 1750 for the 1.75 GHz grade, not '$(GRADE)')
endif
THREADS ?= 4
FOLD_LANES ?= 16

# ECO 1, the counter clear of release 1.2: ECO=1 points the project's checks and the hand-off
# views at the ECO's layout in build/eco1, which flow/eco1.mk makes from release 1.0's routed
# top. Release 1.0's own results stay where they are.
ECO ?=
ifeq ($(ECO),1)
ifneq ($(GRADE),)
$(error ECO 1 is made on release 1.0 only, so ECO=1 takes no GRADE)
endif
ECO_LAYOUT := $(BUILD)/eco1
FLAT_TOP := $(ECO_LAYOUT)
FLAT := $(ECO_LAYOUT)/flat
CLOCKS_LAYOUT := $(ECO_LAYOUT)
CLOCKS := $(ECO_LAYOUT)/clocks
CLOCKS_SELFTEST := $(ECO_LAYOUT)/clocks_selftest
POWER := $(ECO_LAYOUT)/power_idle
POWER_TOP_NETLIST := $(ECO_LAYOUT)/6_final.v
POWER_TOP_SPEF := $(ECO_LAYOUT)/6_final_ss.spef
ENGINE_TARGETS_DEF := $(ECO_LAYOUT)/6_final.def
ENGINE_FLOORPLAN_DEF := $(ECO_LAYOUT)/6_final.def
SCAN_TOP_DIR := $(ECO_LAYOUT)/scanshift_top
SCAN_TOP_NETLIST := $(ECO_LAYOUT)/6_final.v
XCHECK_DIR := $(ECO_LAYOUT)/xcheck
XCHECK_FILES := $(ECO_LAYOUT)/xcheck.f
XCHECK_DESIGN := designs/ina_engine_eco1.json
HANDOFF := $(ECO_LAYOUT)/handoff
HANDOFF_TOP := $(ECO_LAYOUT)
LIBERTY_CHECK := $(ECO_LAYOUT)/liberty_check
else ifneq ($(ECO),)
$(error ECO is empty for the releases as released or 1 for ECO 1, not '$(ECO)')
endif

include tools/tools.mk
include flow/common.mk
include flow/grid.mk
include flow/ina_lane.mk
include flow/ina_engine.mk
include flow/checks.mk
include flow/targets.mk
include flow/flat.mk
include flow/power.mk
include flow/clocks.mk
include flow/handoff.mk
include flow/grade.mk
include flow/dropin.mk
include flow/eco1.mk
include flow/spares.mk
include flow/repair.mk
include flow/repair_tests.mk
include model/model.mk

.PHONY: all place test signoff clean

all: place

place: lane-place lane-views top-place

# Checks that CI runs: sign-off of function and constraints, the flow at full
# size, equivalence and the floorplan targets
SIGNOFF_FUNCTION ?= lock,design,bench,coverage,mutants

test:
	SIGNOFF_FUNCTION=$(SIGNOFF_FUNCTION) THREADS=$(THREADS) bash scripts/run_checks.sh

# Every level rebuilt to GDS, the sign-off command on each, whole, and the
# project's own checks, for release 1.0, with GRADE=1750 for the grade, which
# is also compared with 1.0, with ECO=1 for ECO 1 on release 1.0's routed
# top, or with SPARE=1 for release 1.3, also compared with 1.0. SIGNOFF_ARGS
# passes options such as --record.
signoff:
	GRADE='$(GRADE)' ECO='$(ECO)' SPARE='$(SPARE)' REPAIR='$(REPAIR)' SIGNOFF_ARGS='$(SIGNOFF_ARGS)' THREADS=$(THREADS) bash scripts/run_signoff.sh

clean:
	rm -rf $(BUILD)/*
