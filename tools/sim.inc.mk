# =============================================================================
# sim.inc.mk : Poppy and Verilator runs of the testbench
# =============================================================================

BENCH_TESTS   := workload fill_rate latency merge credits fill_order spill ecc \
                 ring mbist reset_clk reset_ring
EXTRA_TESTS   := spill_bist spill_hash spill_start spill_reset block_start_hash \
                 inject_ring_reset reset_overlap
BENCH_DIR     := $(BUILD)/bench
BENCH_ROOT    := $(BUILD)/eco/src
bench_log      = $(abspath $(BENCH_DIR))
BENCH_SEED    ?= 1
BENCH_PERIOD  := +period_ns=1
BENCH_JOBS    ?= 4
VERILATOR     ?= verilator

bench_sources := $(BENCH_ROOT)/.patched

# $(call bench_summary,DIR) prints one line per run and fails on any run
# whose log does not end in BENCH PASS.
define bench_summary
	@failed=0; for t in $(BENCH_TESTS) $(EXTRA_TESTS); do \
	    log=$(1)/$$t.log; \
	    if [ -f $$log ] && grep -q '^BENCH PASS$$' $$log; then \
	        echo "$$t: pass $$(grep '^FIGURE' $$log | tr '\n' ' ')"; \
	    else \
	        echo "$$t: FAIL"; grep -m5 '^ERROR' $$log 2>/dev/null | sed 's/^/    /'; failed=1; \
	    fi; \
	done; exit $$failed
endef

.PHONY: bench bench-bank bench-verilator xcheck

# -----------------------------------------------------------------------------
# Poppy, four states, one compile and run per test, on the patched copy
# -----------------------------------------------------------------------------

bench: $(BENCH_TESTS:%=$(BENCH_DIR)/poppy/%.run) $(EXTRA_TESTS:%=$(BENCH_DIR)/poppy/%.run)
	$(call bench_summary,$(BENCH_DIR)/poppy)

$(BENCH_DIR)/poppy/%.run: $(BENCH_ROOT)/.patched FORCE
	@mkdir -p $(@D)
	-cd $(BENCH_ROOT) && $(SIM) sim -f tb/files.f --top nmc_tb --seed $(BENCH_SEED) --threads 1 --build-threads 1 \
	    +test=$* +seed=$(BENCH_SEED) $(BENCH_PERIOD) > $(bench_log)/poppy/$*.log 2>&1

# -----------------------------------------------------------------------------
# Poppy, bank testbench at the bank's own ports
# -----------------------------------------------------------------------------

BANK_TESTS   := reset traffic ecc mbist
bank_sources := tb/nmc_ref_model.sv tb/nmc_ring_agent.sv tb/nmc_bank_tb.sv

bench-bank: $(BENCH_ROOT)/.patched
	@mkdir -p $(BENCH_DIR)/bank
	@failed=0; for t in $(BANK_TESTS); do \
	    log=$(bench_log)/bank/$$t.log; \
	    (cd $(BENCH_ROOT) && $(SIM) sim -f tb/rtl.f $(bank_sources) --top nmc_bank_tb --seed $(BENCH_SEED) --threads 1 \
	        --build-threads 1 +test=$$t +seed=$(BENCH_SEED) $(BENCH_PERIOD) > $$log 2>&1); \
	    if grep -q '^BENCH PASS$$' $$log; then echo "bank $$t: pass"; \
	    else echo "bank $$t: FAIL"; grep -m5 '^ERROR' $$log | sed 's/^/    /'; failed=1; fi; \
	done; exit $$failed

# -----------------------------------------------------------------------------
# Verilator, as the sign-off runs the bench
# -----------------------------------------------------------------------------

$(BENCH_DIR)/verilator/obj/nmc_tb: $(bench_sources)
	@mkdir -p $(BENCH_DIR)/verilator
	cd $(BENCH_ROOT) && $(VERILATOR) --binary --timing -Wno-fatal -j $(BENCH_JOBS) --top nmc_tb \
	    -Mdir $(abspath $(@D)) -o nmc_tb -f tb/files.f > $(bench_log)/verilator/build.log 2>&1 \
	    || { grep -m20 '%Error' $(BENCH_DIR)/verilator/build.log; exit 1; }

bench-verilator: $(BENCH_DIR)/verilator/obj/nmc_tb
	@for t in $(BENCH_TESTS) $(EXTRA_TESTS); do \
	    /usr/bin/time -f "$$t: %e s" $< +test=$$t +seed=$(BENCH_SEED) $(BENCH_PERIOD) \
	        > $(BENCH_DIR)/verilator/$$t.log 2>&1; \
	    tail -1 $(BENCH_DIR)/verilator/$$t.log; \
	done
	$(call bench_summary,$(BENCH_DIR)/verilator)

# -----------------------------------------------------------------------------
# Four-state reset check
# -----------------------------------------------------------------------------

# The second run leaves req_valid unknown and must fail, which shows that
# the check can see an unknown control output.
# XCHECK_ROOT names another copy of the sources, such as the patched one
XCHECK_ROOT ?= $(BENCH_ROOT)
xcheck_log   = $(abspath $(BENCH_DIR))/xcheck

xcheck: $(BENCH_ROOT)/.patched
	@mkdir -p $(BENCH_DIR)/xcheck
	cd $(XCHECK_ROOT) && $(SIM) sim -f tb/rtl.f tb/nmc_xcheck_tb.sv --top nmc_xcheck_tb --threads 1 --build-threads 1 \
	    > $(xcheck_log)/idle.log 2>&1 || { tail -20 $(xcheck_log)/idle.log; exit 1; }
	@grep -q '^XCHECK PASS$$' $(BENCH_DIR)/xcheck/idle.log
	@if cd $(XCHECK_ROOT) && $(SIM) sim -f tb/rtl.f tb/nmc_xcheck_tb.sv --top nmc_xcheck_tb --threads 1 \
	    --build-threads 1 +leave_x=req_valid > $(xcheck_log)/leave_x.log 2>&1; then \
	    echo "xcheck: an unknown req_valid went unseen"; exit 1; fi
	@grep -q '^XCHECK FAIL$$' $(BENCH_DIR)/xcheck/leave_x.log
	@echo "xcheck: pass (an unknown req_valid is caught)"

# -----------------------------------------------------------------------------
# Extra runs on the layout netlists
# -----------------------------------------------------------------------------

# The sign-off's gate simulation takes the twelve runs of the design bench,
# so the extra runs and a few released ones go through the final netlists of
# both levels here, four-state from an unknown start and without cell
# delays. The kit's cell models cover the R cells only, so the L and SL cells
# take the R model of the same function.
GATESIM_DIR   := $(BUILD)/gatesim
GATESIM_TOP   ?= $(BUILD)/nmc_top/nmc_top.v
GATESIM_BANK  ?= $(BUILD)/nmc_bank/nmc_bank.v
GATESIM_TESTS ?= $(EXTRA_TESTS) mbist workload reset_clk reset_ring

.PHONY: gatesim-extra
gatesim-extra: $(BENCH_ROOT)/.patched
	@mkdir -p $(GATESIM_DIR)
	sed -E 's/_ASAP7_75t_(L|SL) /_ASAP7_75t_R /' $(GATESIM_TOP) > $(GATESIM_DIR)/nmc_top.sim.v
	sed -E 's/_ASAP7_75t_(L|SL) /_ASAP7_75t_R /' $(GATESIM_BANK) > $(GATESIM_DIR)/nmc_bank.sim.v
	@failed=""; for test in $(GATESIM_TESTS); do \
	    $(SIM) sim -nospecify --top nmc_tb --seed $(BENCH_SEED) --threads 4 --build-threads 4 \
	        $(scan_models) $(GATESIM_DIR)/nmc_bank.sim.v $(GATESIM_DIR)/nmc_top.sim.v \
	        $(addprefix $(BENCH_ROOT)/tb/,nmc_ref_model.sv nmc_ring_agent.sv nmc_tb.sv) \
	        +test=$$test +seed=$(BENCH_SEED) $(BENCH_PERIOD) > $(GATESIM_DIR)/$$test.log 2>&1; \
	    if grep -q '^BENCH PASS$$' $(GATESIM_DIR)/$$test.log; then \
	        echo "$$test: pass on the layout netlists"; \
	    else \
	        echo "$$test: FAIL"; grep -m3 '^ERROR' $(GATESIM_DIR)/$$test.log | sed 's/^/    /'; failed="$$failed $$test"; \
	    fi; \
	done; \
	if [ -n "$$failed" ]; then echo "runs on the layout netlists failed:$$failed"; exit 1; fi
