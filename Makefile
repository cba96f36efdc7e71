# Appleby-INA build

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:

BUILD ?= build
THREADS ?= 4
FOLD_LANES ?= 16

include tools/tools.mk
include flow/common.mk
include flow/ina_lane.mk
include flow/ina_engine.mk
include model/model.mk

.PHONY: all test model clean

all: place

clean:
	rm -rf $(BUILD)/*
