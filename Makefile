# =============================================================================
# Makefile : Ifrane-NMC build, test and hand-off
# =============================================================================

LEVELS      := nmc_bank nmc_top
BUILD       := build
THREADS     ?= 8

export THREADS

# Release whose top make handoff takes, 1.3 or 1.4. The hand-off netlist rules
# read it as they are parsed, so it is set ahead of the includes.
HANDOFF_RELEASE ?= 1.4

.PHONY: all
all: signoff

# Tool bindings and per-area rules
include tools/tools.mk
-include mk/*.mk

.PHONY: clean
clean:
	rm -rf $(BUILD)/*
