# =============================================================================
# ci.mk : continuous integration sequence
# =============================================================================

CI_OUT      := $(BUILD)/ci

# The top's bench covers the banks too, so mutants and coverage are taken
# there; coverage joined at RTL freeze
CI_FUNCTION_nmc_bank ?= lock,design,bench
CI_FUNCTION_nmc_top  ?= lock,design,bench,mutants,coverage

# Each step runs even when an earlier one failed, and the tally decides
CI_STEPS := ci-function-nmc_bank ci-function-nmc_top ci-flow ci-equiv \
            ci-early-nmc_bank ci-early-nmc_top ci-place-nmc_top ci-checks

.PHONY: ci $(CI_STEPS)
ci:
	@mkdir -p $(CI_OUT)
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	    echo "=== $$step"; \
	    if $(MAKE) --no-print-directory $$step; then \
	        passed=$$((passed + 1)); echo "=== $$step passed"; \
	    else \
	        failed=$$((failed + 1)); echo "=== $$step FAILED"; \
	    fi; \
	done; \
	echo "ci: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

# -----------------------------------------------------------------------------
# Sign-off groups that need only the sources
# -----------------------------------------------------------------------------

$(addprefix ci-function-,$(LEVELS)): ci-function-%: eco-sources
	signoff run signoff/$*.toml --only $(CI_FUNCTION_$*) -j $(THREADS) --out $(CI_OUT)/$*.function

# -----------------------------------------------------------------------------
# Constraints and taps before routing
# -----------------------------------------------------------------------------

CI_EARLY_nmc_bank = $(BUILD)/nmc_bank/3_place_global.def
CI_EARLY_nmc_top  = $(BUILD)/synth/nmc_top/synth.v

ci-early-nmc_bank: ci-flow
ci-early-nmc_top: synth-nmc_top

$(addprefix ci-early-,$(LEVELS)): ci-early-%:
	signoff run signoff/$*.toml --early $(CI_EARLY_$*) -j $(THREADS) --out $(CI_OUT)/$*.early

# -----------------------------------------------------------------------------
# Top placement and the project's own checks
# -----------------------------------------------------------------------------

.PHONY: ci-place-nmc_top ci-checks
ci-place-nmc_top: ci-flow
	$(MAKE) --no-print-directory place-nmc_top TOP_ON_BANK_VIEWS=0

ci-checks: ci-place-nmc_top
	$(MAKE) --no-print-directory ci-floorplan \
	    BANK_DEF=$(BUILD)/nmc_bank/4_scan_stitch.def TOP_DEF=$(BUILD)/nmc_top/5_place_detail.def
	$(MAKE) --no-print-directory targets-selftest
	$(MAKE) --no-print-directory scan-link-selftest
	$(MAKE) --no-print-directory handoff-reports-selftest
	$(MAKE) --no-print-directory xcheck
