# =============================================================================
# Makefile : Ifrane-NMC build, test and hand-off
# =============================================================================

LEVELS      := nmc_bank nmc_top
BUILD       := build
THREADS     ?= 8

export THREADS

# Release that make handoff names. Only release 1.5 is handed off: releases
# 1.3 and 1.4 carry the reset and register faults that 1.5 mends.
HANDOFF_RELEASE ?= 1.5

.PHONY: all
all: signoff

# Tool bindings and per-area rules
include tools/tools.mk
-include mk/*.mk

.PHONY: clean
clean:
	rm -rf $(BUILD)/*
