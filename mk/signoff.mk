# =============================================================================
# signoff.mk : every level to GDS, whole sign-off runs, own checks
# =============================================================================

SIGNOFF_CHECKS := check-floorplan-nmc_bank check-floorplan-nmc_top targets-nmc_bank targets-nmc_top \
                  flat-timing scan-sim ir-shift xcheck scan-link-proof bumps-check-nmc_top gatesim-extra

# The bank's whole run comes first: the top's levels check reads it. Only
# one whole run goes at a time. SIGNOFF_FLAGS=--record renews the figures in
# runs/signoff.csv after a change that moves them.
SIGNOFF_FLAGS ?=

.PHONY: signoff signoff-nmc_bank signoff-nmc_bank-current signoff-nmc_top own-checks
signoff: signoff-nmc_top
	$(MAKE) --no-print-directory own-checks

signoff-nmc_bank: gds-nmc_bank views-nmc_bank eco-sources
	signoff run signoff/nmc_bank.toml -j $(THREADS) $(SIGNOFF_FLAGS)
	@python3 scripts/signoff_current.py nmc_bank --build $(BUILD) --stamp

# The top needs the bank's run, which is repeated only when an input that
# the run recorded, or its configuration, has changed since, or when flags
# are given
signoff-nmc_bank-current: gds-nmc_bank views-nmc_bank
	@if [ -n "$(SIGNOFF_FLAGS)" ] || ! python3 scripts/signoff_current.py nmc_bank --build $(BUILD); then \
	    $(MAKE) --no-print-directory signoff-nmc_bank; \
	fi

signoff-nmc_top: signoff-nmc_bank-current gds-nmc_top eco-sources
	signoff run signoff/nmc_top.toml -j $(THREADS) $(SIGNOFF_FLAGS)

# Every own check runs, and a miss fails the target at the end, whether or
# not it stands in signoff/pending
own-checks:
	@failed=""; \
	for check in $(SIGNOFF_CHECKS); do \
	    $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "own checks failed:$$failed"; exit 1; fi; \
	echo "own checks: all passed"
