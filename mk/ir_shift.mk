# =============================================================================
# ir_shift.mk : static drop of each level in scan shift
# =============================================================================

IR_SHIFT_DIR      := $(BUILD)/ir_shift
IR_SHIFT_SCRIPT   := scripts/ir_shift.tcl
IR_SHIFT_CASES    := tests/cases/ir_shift
IR_SHIFT_VCD      ?= $(BUILD)/scan/activity/nmc_top_shift.vcd
IR_SHIFT_BANKS    := u_bank0 u_bank1 u_bank2 u_bank3

# Latest stage of each level, every one of which holds the grid
ir_shift_latest    = $(lastword $(sort $(wildcard $(BUILD)/$(1)/[1-9]_*.def)))
IR_SHIFT_BANK_DEF ?= $(call ir_shift_latest,nmc_bank)
IR_SHIFT_TOP_DEF  ?= $(call ir_shift_latest,nmc_top)
IR_SHIFT_BANK_LEF ?= $(firstword $(wildcard $(BUILD)/nmc_bank/nmc_bank.lef) $(BUILD)/nmc_top/nmc_bank.provisional.lef)
IR_SHIFT_BUMPS    ?= flow/nmc_top/bumps.toml

# $(call ir_shift_run,SETTINGS,LOG)
define ir_shift_run
	@mkdir -p $(dir $(2))
	@$(1) IR_SHIFT_VCD=$(IR_SHIFT_VCD) IR_SHIFT_OUT=$(IR_SHIFT_DIR) \
	    openroad -no_init -no_splash -exit $(IR_SHIFT_SCRIPT) > $(2) 2>&1; status=$$?; \
	    grep -E '^(scope|stage|PASS|FAIL|POWER|unscaled)' $(2) || tail -5 $(2); exit $$status
endef

# The activity was simulated on the netlists of build/scan, so a note is
# printed for a layout that has changed since then.
define ir_shift_source
	@sha=$$(sha256sum $(2) 2>/dev/null | cut -c1-64); \
	    grep -qs "^$$sha " $(BUILD)/scan/$(1)/source.sha \
	    || echo "NOTE activity simulated on another layout than $(2)"
endef

# -----------------------------------------------------------------------------
# Levels
# -----------------------------------------------------------------------------

# Each bank place takes its own activity from the hierarchy's VCD. Its power
# file feeds the top, so a stale one is removed first.
IR_SHIFT_BANK_RUNS := $(addprefix ir-shift-nmc_bank-,$(IR_SHIFT_BANKS))

.PHONY: ir-shift-nmc_bank $(IR_SHIFT_BANK_RUNS)
ir-shift-nmc_bank: $(IR_SHIFT_BANK_RUNS)

$(IR_SHIFT_BANK_RUNS): ir-shift-nmc_bank-%:
	@rm -f $(IR_SHIFT_DIR)/nmc_bank.$*.power
	$(call ir_shift_source,nmc_bank,$(IR_SHIFT_BANK_DEF))
	$(call ir_shift_run,IR_SHIFT_LEVEL=nmc_bank IR_SHIFT_DEF=$(IR_SHIFT_BANK_DEF) \
	    IR_SHIFT_SCOPE=nmc_scan_tb/dut/$* IR_SHIFT_INSTANCE=$*,$(IR_SHIFT_DIR)/nmc_bank.$*.log)

# The banks draw the power of their own runs
.PHONY: ir-shift-nmc_top
ir-shift-nmc_top:
	$(call ir_shift_source,nmc_top,$(IR_SHIFT_TOP_DEF))
	$(call ir_shift_run,IR_SHIFT_LEVEL=nmc_top IR_SHIFT_DEF=$(IR_SHIFT_TOP_DEF) \
	    IR_SHIFT_LEFS=$(IR_SHIFT_BANK_LEF) IR_SHIFT_SCOPE=nmc_scan_tb/dut IR_SHIFT_BUMPS=$(IR_SHIFT_BUMPS) \
	    IR_SHIFT_BLOCK_POWER="$(foreach bank,$(IR_SHIFT_BANKS),$(IR_SHIFT_DIR)/nmc_bank.$(bank).power)",$(IR_SHIFT_DIR)/nmc_top.log)

.PHONY: ir-shift
ir-shift: ir-shift-nmc_bank
	@$(MAKE) --no-print-directory ir-shift-nmc_top

# -----------------------------------------------------------------------------
# Self-test
# -----------------------------------------------------------------------------

# A case passes when the script exits with 1 and prints the expected FAIL
# line. The bank is used throughout, since it reads fastest.
.PHONY: ir-shift-selftest
ir-shift-selftest:
	@mkdir -p $(IR_SHIFT_DIR)/selftest
	@wrong=0; total=0; \
	while read -r name item message settings; do \
	    case "$$name" in ''|'#'*) continue ;; esac; \
	    total=$$((total + 1)); \
	    log=$(IR_SHIFT_DIR)/selftest/$$name.log; \
	    env IR_SHIFT_LEVEL=nmc_bank IR_SHIFT_DEF=$(IR_SHIFT_BANK_DEF) IR_SHIFT_VCD=$(IR_SHIFT_VCD) \
	        IR_SHIFT_SCOPE=nmc_scan_tb/dut/u_bank0 IR_SHIFT_OUT=$(IR_SHIFT_DIR)/selftest/$$name \
	        $$settings openroad -no_init -no_splash -exit $(IR_SHIFT_SCRIPT) > $$log 2>&1; status=$$?; \
	    line=$$(grep -E "^FAIL +$$item +$$message" $$log | head -1); \
	    if [ $$status -eq 1 ] && [ -n "$$line" ]; then result=ok; else result=WRONG; fi; \
	    [ -n "$$line" ] || line=$$(grep -E '^(PASS|FAIL)' $$log | head -3); \
	    [ $$result = ok ] || wrong=$$((wrong + 1)); \
	    printf '%-5s %-14s %s\n' $$result $$name "$$line"; \
	done < $(IR_SHIFT_CASES)/cases.txt; \
	echo "ir shift self-test: $$total cases, $$wrong wrong"; \
	[ $$wrong -eq 0 ]
