# =============================================================================
# checks.mk : floorplan and scan checks of the built levels
# =============================================================================

FLOORPLAN_CHECK := scripts/check_floorplan.tcl
FLOORPLAN_CASES := tests/cases/floorplan
SCAN_LINK_PROOF := scripts/scan_link_proof.py
SCAN_LINK_CASES := tests/cases/scan_link

# The bank's utilization band holds for the routed layout
BANK_DEF        ?= $(lastword $(wildcard $(BUILD)/nmc_bank/5_place_detail.def $(BUILD)/nmc_bank/8_final.def))
TOP_DEF         ?= $(BUILD)/nmc_top/5_place_detail.def
BANK_LEF        ?= $(firstword $(wildcard $(BUILD)/nmc_bank/nmc_bank.lef) \
                   $(BUILD)/nmc_top/nmc_bank.provisional.lef)
FLOORPLAN_ITEMS ?=
CHECKS_DIR      ?= $(BUILD)/checks
SCAN_LINK_TOP   ?= $(BUILD)/nmc_top/nmc_top.v

# $(call floorplan_check,LEVEL,DEF,LEFS,ITEMS,LOG)
define floorplan_check
	@mkdir -p $(dir $(5))
	@FLOOR_LEVEL=$(1) FLOOR_DEF=$(2) FLOOR_LEFS="$(3)" FLOOR_ITEMS="$(4)" \
	    openroad -no_init -no_splash -exit $(FLOORPLAN_CHECK) > $(5) 2>&1; status=$$?; \
	    grep -E '^(PASS|FAIL|floorplan check)' $(5) || tail -5 $(5); exit $$status
endef

# -----------------------------------------------------------------------------
# Levels
# -----------------------------------------------------------------------------

# A missing DEF is reported by the script as a failure, so it is no prerequisite
.PHONY: check-floorplan-nmc_bank check-floorplan-nmc_top
check-floorplan-nmc_bank:
	$(call floorplan_check,nmc_bank,$(BANK_DEF),,$(FLOORPLAN_ITEMS),$(CHECKS_DIR)/floorplan_nmc_bank.log)

check-floorplan-nmc_top:
	$(call floorplan_check,nmc_top,$(TOP_DEF),$(BANK_LEF),$(FLOORPLAN_ITEMS),$(CHECKS_DIR)/floorplan_nmc_top.log)

# -----------------------------------------------------------------------------
# Scan links
# -----------------------------------------------------------------------------

# Neither netlist is a prerequisite: the script reports a missing one as a
# failure, and a rule would rebuild the layouts
.PHONY: scan-link-proof
scan-link-proof:
	@mkdir -p $(CHECKS_DIR)
	@log=$(CHECKS_DIR)/scan_link.log; \
	python3 $(SCAN_LINK_PROOF) --bank $(BUILD)/nmc_bank/nmc_bank.v \
	    --top $(SCAN_LINK_TOP) > $$log 2>&1; status=$$?; \
	grep -E '^(PASS|FAIL) ' $$log || tail -5 $$log; \
	[ $$status -eq 0 ] && grep -q '^PASS ' $$log && ! grep -q '^FAIL ' $$log

# -----------------------------------------------------------------------------
# Self-test
# -----------------------------------------------------------------------------

# A case passes when the script fails with the listed item and message, or
# passes outright where the outcome is PASS.
.PHONY: check-floorplan-selftest
check-floorplan-selftest:
	@mkdir -p $(BUILD)/checks/selftest
	@wrong=0; total=0; \
	while read -r name level items outcome message; do \
	    case "$$name" in ''|'#'*) continue ;; esac; \
	    total=$$((total + 1)); \
	    log=$(BUILD)/checks/selftest/$$name.$$outcome.log; \
	    lefs=; [ $$level = nmc_top ] && lefs=$(FLOORPLAN_CASES)/nmc_bank_stub.lef; \
	    [ $$items = all ] && items=; \
	    FLOOR_LEVEL=$$level FLOOR_DEF=$(FLOORPLAN_CASES)/$$name.def FLOOR_LEFS="$$lefs" \
	        FLOOR_ITEMS="$$(echo $$items | tr , ' ')" \
	        openroad -no_init -no_splash -exit $(FLOORPLAN_CHECK) > $$log 2>&1; status=$$?; \
	    if [ $$outcome = PASS ]; then \
	        if [ $$status -eq 0 ]; then result=ok; else result=WRONG; fi; \
	        line=$$(grep '^floorplan check' $$log); \
	    else \
	        line=$$(grep -E "^FAIL +$$outcome +.*$$message" $$log | head -1); \
	        if [ $$status -ne 0 ] && [ -n "$$line" ]; then result=ok; else result=WRONG; fi; \
	        [ -n "$$line" ] || line=$$(grep -E '^(FAIL|floorplan check)' $$log | head -3); \
	    fi; \
	    [ $$result = ok ] || wrong=$$((wrong + 1)); \
	    printf '%-5s %-22s %-11s %s\n' $$result $$name $$outcome "$$line"; \
	done < $(FLOORPLAN_CASES)/cases.txt; \
	echo "floorplan self-test: $$total cases, $$wrong wrong"; \
	[ $$wrong -eq 0 ]

# A case passes when the script fails with the listed item and a figure
# matching the listed expression, or passes outright where the outcome is
# PASS. The item is matched as written, brackets included.
.PHONY: scan-link-selftest
scan-link-selftest:
	@mkdir -p $(BUILD)/checks/selftest/scan_link
	@wrong=0; total=0; \
	while read -r name bank top outcome figure; do \
	    case "$$name" in ''|'#'*) continue ;; esac; \
	    total=$$((total + 1)); \
	    log=$(BUILD)/checks/selftest/scan_link/$$name.log; \
	    python3 $(SCAN_LINK_PROOF) --bank $(SCAN_LINK_CASES)/$$bank \
	        --top $(SCAN_LINK_CASES)/$$top > $$log 2>&1; status=$$?; \
	    passes=$$(grep -c '^PASS ' $$log); failures=$$(grep -c '^FAIL ' $$log); \
	    if [ "$$outcome" = PASS ]; then \
	        if [ $$status -eq 0 ] && [ $$passes -gt 0 ] && [ $$failures -eq 0 ]; then result=ok; else result=WRONG; fi; \
	        line="$$passes PASS, $$failures FAIL"; \
	    else \
	        line=$$(ITEM="$$outcome" FIGURE="$$figure" \
	            awk '$$1 == "FAIL" && $$2 == ENVIRON["ITEM"] && $$3 ~ ("^" ENVIRON["FIGURE"])' $$log | \
	            head -1 | tr -s ' '); \
	        if [ $$status -ne 0 ] && [ -n "$$line" ]; then result=ok; else result=WRONG; fi; \
	        [ -n "$$line" ] || line=$$(grep '^FAIL ' $$log | head -3 | tr -s ' ' | paste -sd ';' -); \
	        [ -n "$$line" ] || line="$$passes PASS, $$failures FAIL"; \
	    fi; \
	    [ $$result = ok ] || wrong=$$((wrong + 1)); \
	    printf '%-5s %-18s %-20s %s\n' $$result $$name "$$outcome" "$$line"; \
	done < $(SCAN_LINK_CASES)/cases.txt; \
	echo "scan link self-test: $$total cases, $$wrong wrong"; \
	[ $$wrong -eq 0 ] && [ $$total -gt 0 ]

# -----------------------------------------------------------------------------
# CI
# -----------------------------------------------------------------------------

# Every item of each level runs on the placed, stitched DEF, but for the
# bank's utilization: its band holds for the routed bank, which CI does not
# build, and make signoff checks it there
.PHONY: ci-floorplan
ci-floorplan: check-floorplan-selftest
	$(MAKE) --no-print-directory check-floorplan-nmc_bank \
	    FLOORPLAN_ITEMS="aspect macros pins layers chains"
	$(MAKE) --no-print-directory check-floorplan-nmc_top \
	    FLOORPLAN_ITEMS="utilization macros channels keepout pins layers chains"
