# =============================================================================
# scan.inc.mk : scan chain tables and shift simulation of the netlists
# =============================================================================

SCAN_DIR      := $(BUILD)/scan
SCAN_SEED     ?= 1
SCAN_THREADS  ?= 4
SCAN_MARGIN   ?= 64
SCAN_WINDOW   ?= 200

# Latest stage at or after the scan stitch, so the routed or final DEF
# wherever it exists
scan_latest    = $(lastword $(sort $(wildcard $(BUILD)/$(1)/[4-9]_*.def)))
SCAN_BANK_DEF ?= $(call scan_latest,nmc_bank)
SCAN_TOP_DEF  ?= $(call scan_latest,nmc_top)
SCAN_BANK_LEF ?= $(firstword $(wildcard $(BUILD)/nmc_bank/nmc_bank.lef) $(BUILD)/nmc_top/nmc_bank.provisional.lef)

scan_cells  = $(wildcard $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_*_RVT_*.v)
scan_models = $(scan_cells) $(wildcard model/sram/*.v)

.PHONY: scan-chains scan-chains-nmc_bank scan-chains-nmc_top scan-sim scan-sim-bank

# -----------------------------------------------------------------------------
# Netlists and chain tables
# -----------------------------------------------------------------------------

# The DEFs are read, never made, so they are no prerequisites: the layout
# rules would otherwise run again from here. The tables are always written
# anew, and the hash of each DEF is kept beside them.
#
# The kit's cell models cover the R cells only. The simulation copy of each
# netlist takes the R cell for every L and SL cell, which has the same
# function, and leaves the written netlist as the layout has it.
define scan_level
	@mkdir -p $(SCAN_DIR)/$(1)
	SCAN_LEVEL=$(1) SCAN_DEF=$(2) SCAN_OUT=$(SCAN_DIR)/$(1) $(3) \
	    openroad -no_init -no_splash -exit scripts/scan_chains.tcl > $(SCAN_DIR)/$(1)/chains.log 2>&1 \
	    || { tail -5 $(SCAN_DIR)/$(1)/chains.log; exit 1; }
	sha256sum $(2) | sed 's|  .*/|  |' > $(SCAN_DIR)/$(1)/source.sha
	sed -E 's/_ASAP7_75t_(L|SL) /_ASAP7_75t_R /' $(SCAN_DIR)/$(1)/$(1).v > $(SCAN_DIR)/$(1)/$(1).sim.v
	@tail -1 $(SCAN_DIR)/$(1)/chains.log
endef

scan-chains-nmc_bank:
	$(call scan_level,nmc_bank,$(SCAN_BANK_DEF))

scan-chains-nmc_top: scan-chains-nmc_bank
	$(call scan_level,nmc_top,$(SCAN_TOP_DEF),SCAN_BANK_LEF=$(SCAN_BANK_LEF) SCAN_BANK_TABLE=$(SCAN_DIR)/nmc_bank/chains.tbl)

scan-chains: scan-chains-nmc_top
	@grep -h "^Chain" $(SCAN_DIR)/nmc_bank/chains.txt $(SCAN_DIR)/nmc_top/chains.txt

# -----------------------------------------------------------------------------
# Shift simulation
# -----------------------------------------------------------------------------

# $(call scan_result,LOG) prints the chains and the verdict, and fails
# unless the log holds SCAN PASS
define scan_result
	@grep -E "^(chain|TIMING|shift|activity|SCAN|FIGURE)|wall" $(1) || true
	@grep -q "^SCAN PASS$$" $(1)
endef

scan-sim: scan-chains-nmc_top
	@mkdir -p $(SCAN_DIR)/sim $(SCAN_DIR)/activity
	-/usr/bin/time -f "wall %e s" $(SIM) sim -nospecify --top nmc_scan_tb --seed $(SCAN_SEED) \
	    --threads $(SCAN_THREADS) --build-threads $(SCAN_THREADS) \
	    $(scan_models) $(SCAN_DIR)/nmc_bank/nmc_bank.sim.v $(SCAN_DIR)/nmc_top/nmc_top.sim.v tb/nmc_scan_tb.sv \
	    +chains=$(SCAN_DIR)/nmc_top/chains.tbl +seed=$(SCAN_SEED) +margin=$(SCAN_MARGIN) \
	    +vcd=$(SCAN_DIR)/activity/nmc_top_shift.vcd +vcd_cycles=$(SCAN_WINDOW) \
	    > $(SCAN_DIR)/sim/nmc_top.log 2>&1
	$(call scan_result,$(SCAN_DIR)/sim/nmc_top.log)

scan-sim-bank: scan-chains-nmc_bank
	@mkdir -p $(SCAN_DIR)/sim
	-/usr/bin/time -f "wall %e s" $(SIM) sim -nospecify +define+SCAN_BANK --top nmc_scan_tb --seed $(SCAN_SEED) \
	    --threads $(SCAN_THREADS) --build-threads $(SCAN_THREADS) \
	    $(scan_models) $(SCAN_DIR)/nmc_bank/nmc_bank.sim.v tb/nmc_scan_tb.sv \
	    +chains=$(SCAN_DIR)/nmc_bank/chains.tbl +seed=$(SCAN_SEED) +margin=$(SCAN_MARGIN) \
	    > $(SCAN_DIR)/sim/nmc_bank.log 2>&1
	$(call scan_result,$(SCAN_DIR)/sim/nmc_bank.log)
