# =============================================================================
# Makefile : Ifrane-NMC build, test and hand-off
# =============================================================================

LEVELS      := nmc_bank nmc_top
BUILD       := build
THREADS     ?= 8

export THREADS

.PHONY: all
all: signoff

# Tool bindings and per-area rules
include tools/tools.mk
-include mk/*.mk

.PHONY: clean
clean:
	rm -rf $(BUILD)/*
