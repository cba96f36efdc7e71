# Appleby-INA build

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:

BUILD ?= build
THREADS ?= 4
FOLD_LANES ?= 16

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
# project's own checks. SIGNOFF_ARGS passes options such as --record.
signoff:
	SIGNOFF_ARGS='$(SIGNOFF_ARGS)' THREADS=$(THREADS) bash scripts/run_signoff.sh

clean:
	rm -rf $(BUILD)/*
