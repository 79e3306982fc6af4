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

# Outline
# DIE_OUTLINE=compact builds the compact outline in build/compact. The
# variable is not called OUTLINE, because the top's config.mk uses that name
# for its outline script and a command-line value would override it there.
DIE_OUTLINE ?= release
ifeq ($(filter release compact,$(DIE_OUTLINE)),)
$(error DIE_OUTLINE must be release or compact, not '$(DIE_OUTLINE)')
endif
include mk/outline/$(DIE_OUTLINE).mk

include $(sort $(wildcard mk/*.mk))

help:
	@echo "targets: $(sort $(HELP_TARGETS))"

.PHONY: help
