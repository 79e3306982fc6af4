# Peony-CHAN build

.DEFAULT_GOAL := help
SHELL := /bin/bash
ROOT := $(abspath .)
BUILD := $(ROOT)/build
export PDK_ROOT ?= /opt/pdk
export FLOW_HOME ?= /opt/orfs/flow
# A Python with the klayout module, for the layout checks
PYTHON_EXE ?= python3
NUM_THREADS ?= 4

include $(sort $(wildcard mk/*.mk))

help:
	@echo "targets: $(sort $(HELP_TARGETS))"

.PHONY: help
