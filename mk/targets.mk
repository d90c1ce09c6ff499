# =============================================================================
# targets.mk : cell mix, flat skew and flat timing of the levels
# =============================================================================

TARGETS_OUT     := $(BUILD)/targets
TARGETS_CASES   := tests/cases/targets
TARGETS_KIT      = $(FLOW_HOME)/platforms/asap7
TARGETS_MODES   := func capture mbist shift
TARGETS_BANKS   := u_bank0 u_bank1 u_bank2 u_bank3

# A flat session holds about 2.7 GB and one thread, so three run at once.
TARGETS_JOBS    ?= 3

OPENROAD_RUN    := openroad -no_init -no_splash -threads 1 -exit
STA_RUN         := sta -no_init -no_splash -threads 1 -exit

# Latest stage of a level that has a DEF
targets_stage = $(lastword $(wildcard $(foreach stage,5_place_detail 6_cts 7_route 8_final 9_eco,$(BUILD)/$(1)/$(stage).def)))

TARGETS_DEF_nmc_bank ?= $(call targets_stage,nmc_bank)
TARGETS_DEF_nmc_top  ?= $(call targets_stage,nmc_top)
TARGETS_BANK_LEF     ?= $(firstword $(wildcard $(BUILD)/nmc_bank/nmc_bank.lef) \
                        $(BUILD)/nmc_top/nmc_bank.provisional.lef)
TARGETS_LEFS_nmc_bank = $(TARGETS_KIT)/lef/fakeram_256x128.lef $(TARGETS_KIT)/lef/fakeram_256x64.lef
TARGETS_LEFS_nmc_top  = $(TARGETS_KIT)/lef/fakeram7_256x32.lef $(TARGETS_BANK_LEF)

# Sign-off parasitics of a whole run replace the extracted ones, except for
# the levels in TARGETS_OWN_SPEF
# $(call targets_spef,LEVEL,CORNER)
TARGETS_OWN_SPEF ?=
# The sign-off run whose parasitics stand for a level's
TARGETS_RUN_nmc_bank ?= nmc_bank
TARGETS_RUN_nmc_top  ?= nmc_top
targets_spef = $(if $(filter $(1),$(TARGETS_OWN_SPEF)),$(TARGETS_OUT)/$(1)/$(1).spef,$(or \
    $(wildcard $(BUILD)/signoff/$(TARGETS_RUN_$(1))/parasitics/$(2).spef),$(TARGETS_OUT)/$(1)/$(1).spef))

# Levels whose own extraction gives the vias the kit's resistance, as the
# sign-off extraction does
TARGETS_VIA_RESISTANCE ?=

# $(call targets_note,CORNER) names the stage and parasitics of each level
targets_note = $(foreach level,nmc_bank nmc_top,$(level):$(notdir $(basename $(TARGETS_DEF_$(level)))):$(if \
    $(and $(filter-out $(TARGETS_OWN_SPEF),$(level)),$(wildcard $(BUILD)/signoff/$(TARGETS_RUN_$(level))/parasitics/$(1).spef)),signoff,$(shell sed -n 's/^parasitics *//p' \
    $(TARGETS_OUT)/$(level)/views.txt 2>/dev/null | cut -d' ' -f1 | tr -d ,)))

# Verdicts of every step of a target, then the tally. A step that left no
# verdicts counts as failed.
define targets_tally
	@passed=0; failed=0; \
	for file in $(1); do \
	    if [ -s $$file ]; then \
	        grep -E '^(PASS|FAIL|note) ' $$file; \
	        passed=$$((passed + $$(grep -c '^PASS ' $$file))); \
	        failed=$$((failed + $$(grep -c '^FAIL ' $$file))); \
	    else \
	        echo "FAIL run $$(basename $$file .result):no_verdict verdict"; \
	        failed=$$((failed + 1)); \
	    fi; \
	done; \
	echo "$(2): $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ] && [ $$passed -gt 0 ]
endef

# $(call targets_result,LOG) keeps the verdict lines of a run, and a FAIL
# line when the run stopped without one.
define targets_result
	status=$$?; grep -E '^(PASS|FAIL|note) ' $(1) > $(1:.log=.result) || true; \
	if [ $$status -ne 0 ] && ! grep -q '^FAIL ' $(1:.log=.result); then \
	    echo "FAIL run $(notdir $(1:.log=))_exit_$$status exit_0" >> $(1:.log=.result); \
	fi
endef

# -----------------------------------------------------------------------------
# Cell mix of each level
# -----------------------------------------------------------------------------

# $(call targets_cells,LEVEL,NAME,EXTRA)
define targets_cells
	@mkdir -p $(TARGETS_OUT)/$(1) && rm -f $(TARGETS_OUT)/$(1)/$(2).result
	@TARGET_LEVEL=$(1) TARGET_DEF=$(TARGETS_DEF_$(1)) TARGET_LEFS="$(TARGETS_LEFS_$(1))" \
	    TARGET_OUT=$(TARGETS_OUT)/$(1)/$(2).txt $(3) \
	    $(OPENROAD_RUN) scripts/target_$(2).tcl > $(TARGETS_OUT)/$(1)/$(2).log 2>&1; \
	    $(call targets_result,$(TARGETS_OUT)/$(1)/$(2).log)
endef

.PHONY: targets-nmc_bank targets-nmc_top
targets-nmc_bank:
	@echo "nmc_bank stage: $(notdir $(TARGETS_DEF_nmc_bank))"
	$(call targets_cells,nmc_bank,vt)
	$(call targets_cells,nmc_bank,hold)
	$(call targets_tally,$(TARGETS_OUT)/nmc_bank/vt.result $(TARGETS_OUT)/nmc_bank/hold.result,targets nmc_bank)

# The whole design counts the bank once per instance, from the bank's own
# figures, which are taken again first.
targets-nmc_top: $(foreach corner,SS FF,$(foreach mode,func shift,$(TARGETS_OUT)/nmc_top/skew_$(corner)_$(mode).result))
	@echo "nmc_top stage: $(notdir $(TARGETS_DEF_nmc_top)), bank $(notdir $(TARGETS_DEF_nmc_bank))"
	$(call targets_cells,nmc_bank,vt)
	$(call targets_cells,nmc_top,vt,TARGET_PARTITION=nmc_bank TARGET_PARTITION_FIGURES=$(TARGETS_OUT)/nmc_bank/vt.txt)
	$(call targets_cells,nmc_top,hold)
	$(call targets_tally,$(TARGETS_OUT)/nmc_top/vt.result $(TARGETS_OUT)/nmc_top/hold.result $^,targets nmc_top)

# -----------------------------------------------------------------------------
# Netlists and parasitics from the DEFs
# -----------------------------------------------------------------------------

# $(call targets_views,LEVEL) writes the netlist and parasitics of a level.
# Routed DEFs are extracted, placed ones estimated.
define targets_views
	@mkdir -p $(TARGETS_OUT)/$(1)
	FLAT_STEP=views FLAT_LEVEL=$(1) FLAT_DEF=$(TARGETS_DEF_$(1)) FLAT_LEFS="$(TARGETS_LEFS_$(1))" \
	    FLAT_SDC=constraints/$(1)/func.sdc FLAT_CORNER=SS FLAT_OUT=$@ \
	    FLAT_VIA_RESISTANCE=$(if $(filter $(1),$(TARGETS_VIA_RESISTANCE)),1,0) \
	    $(OPENROAD_RUN) scripts/flat_timing.tcl > $(@D)/views.log 2>&1 \
	    || { grep -E '^(PASS|FAIL)' $(@D)/views.log || tail -5 $(@D)/views.log; rm -f $@; exit 1; }
endef

$(TARGETS_OUT)/nmc_bank/views.txt: $(TARGETS_DEF_nmc_bank) scripts/flat_timing.tcl
	$(call targets_views,nmc_bank)

$(TARGETS_OUT)/nmc_top/views.txt: $(TARGETS_DEF_nmc_top) scripts/flat_timing.tcl
	$(call targets_views,nmc_top)

.PHONY: targets-views
targets-views: $(TARGETS_OUT)/nmc_bank/views.txt $(TARGETS_OUT)/nmc_top/views.txt

# $(call targets_flat_env,CORNER) reads the top with each bank by its path
targets_flat_env = FLAT_TOP=nmc_top FLAT_CORNER=$(1) \
    FLAT_NETLISTS="$(TARGETS_OUT)/nmc_top/nmc_top.v $(TARGETS_OUT)/nmc_bank/nmc_bank.v" \
    FLAT_SPEFS="- $(call targets_spef,nmc_top,$(1)) $(foreach bank,$(TARGETS_BANKS),$(bank) $(call targets_spef,nmc_bank,$(1)))" \
    FLAT_PARTITIONS="$(TARGETS_BANKS)" FLAT_PARASITICS="$(call targets_note,$(1))"

# -----------------------------------------------------------------------------
# Clock skew, flat
# -----------------------------------------------------------------------------

# clk and ring_clk in func, the five shift clocks in shift
$(TARGETS_OUT)/nmc_top/skew_%.result: targets-views FORCE
	@rm -f $@
	@$(call targets_flat_env,$(word 1,$(subst _, ,$*))) FLAT_MODE=$(word 2,$(subst _, ,$*)) \
	    FLAT_SDC=constraints/nmc_top/$(word 2,$(subst _, ,$*)).sdc FLAT_OUT=$(@:.result=.txt) \
	    $(STA_RUN) scripts/target_skew.tcl > $(@:.result=.log) 2>&1; \
	    $(call targets_result,$(@:.result=.log))

# -----------------------------------------------------------------------------
# Timing, flat
# -----------------------------------------------------------------------------

flat_sessions := $(foreach corner,SS FF,$(foreach mode,$(TARGETS_MODES),$(corner)_$(mode)))

# The bank read alone gives the hold figures that the flat run compares
$(TARGETS_OUT)/nmc_bank/flat_%.result: targets-views FORCE
	@rm -f $@
	@FLAT_TOP=nmc_bank FLAT_CORNER=$(word 1,$(subst _, ,$*)) FLAT_MODE=$(word 2,$(subst _, ,$*)) \
	    FLAT_SDC=constraints/nmc_bank/$(word 2,$(subst _, ,$*)).sdc \
	    FLAT_NETLISTS=$(TARGETS_OUT)/nmc_bank/nmc_bank.v \
	    FLAT_SPEFS="- $(call targets_spef,nmc_bank,$(word 1,$(subst _, ,$*)))" FLAT_CHECKS=hold \
	    FLAT_PARASITICS="$(firstword $(call targets_note,$(word 1,$(subst _, ,$*))))" FLAT_OUT=$(@:.result=.txt) \
	    $(STA_RUN) scripts/flat_timing.tcl > $(@:.result=.log) 2>&1; \
	    $(call targets_result,$(@:.result=.log))

.PRECIOUS: $(TARGETS_OUT)/nmc_bank/flat_%.result

# Setup at SS, hold at SS and FF. Outside shift the scan links between the
# banks take their bound in the flat form as well.
flat_sdc = constraints/nmc_top/$(1).sdc $(if $(filter shift,$(1)),,constraints/nmc_top/scan_held_flat.sdc)

$(TARGETS_OUT)/nmc_top/flat_%.result: $(TARGETS_OUT)/nmc_bank/flat_%.result targets-views FORCE
	@rm -f $@
	@$(call targets_flat_env,$(word 1,$(subst _, ,$*))) FLAT_MODE=$(word 2,$(subst _, ,$*)) \
	    FLAT_SDC="$(call flat_sdc,$(word 2,$(subst _, ,$*)))" \
	    FLAT_CHECKS="$(if $(filter SS_%,$*),setup hold,hold)" \
	    FLAT_ALONE=$(TARGETS_OUT)/nmc_bank/flat_$*.txt FLAT_OUT=$(@:.result=.txt) \
	    $(STA_RUN) scripts/flat_timing.tcl > $(@:.result=.log) 2>&1; \
	    $(call targets_result,$(@:.result=.log))

.PHONY: flat-timing flat-timing-sessions
flat-timing-sessions: $(flat_sessions:%=$(TARGETS_OUT)/nmc_top/flat_%.result)

flat-timing: targets-views
	@echo "stages: $(call targets_note,SS)"
	@$(MAKE) --no-print-directory -j$(TARGETS_JOBS) flat-timing-sessions
	$(call targets_tally,$(flat_sessions:%=$(TARGETS_OUT)/nmc_top/flat_%.result),flat timing)

# -----------------------------------------------------------------------------
# Self-test
# -----------------------------------------------------------------------------

# A case passes when its script fails with the listed item and figure, or
# passes outright where the outcome is PASS. Each case's settings are in
# NAME.env beside it.
.PHONY: targets-selftest
targets-selftest:
	@mkdir -p $(TARGETS_OUT)/selftest
	@wrong=0; total=0; \
	while read -r name tool script outcome figure; do \
	    case "$$name" in ''|'#'*) continue ;; esac; \
	    total=$$((total + 1)); \
	    log=$(TARGETS_OUT)/selftest/$$name.log; \
	    case $$tool in openroad) run="$(OPENROAD_RUN)" ;; *) run="$(STA_RUN)" ;; esac; \
	    ( set -a; . $(TARGETS_CASES)/$$name.env; \
	      TARGET_OUT=$(TARGETS_OUT)/selftest/$$name.txt; FLAT_OUT=$$TARGET_OUT; \
	      $$run scripts/$$script.tcl ) > $$log 2>&1; status=$$?; \
	    if [ $$outcome = PASS ]; then \
	        line=$$(grep -E '^(PASS|FAIL) ' $$log | tr -s ' ' | paste -sd ';' -); \
	        if [ $$status -eq 0 ] && ! grep -q '^FAIL ' $$log && grep -q '^PASS ' $$log; then result=ok; else result=WRONG; fi; \
	    else \
	        line=$$(grep -E "^FAIL +$$outcome +$$figure" $$log | head -1 | tr -s ' '); \
	        if [ $$status -ne 0 ] && [ -n "$$line" ]; then result=ok; else result=WRONG; fi; \
	        [ -n "$$line" ] || line=$$(grep -E '^(PASS|FAIL) ' $$log | head -3 | tr -s ' ' | paste -sd ';' -); \
	    fi; \
	    [ $$result = ok ] || wrong=$$((wrong + 1)); \
	    printf '%-5s %-22s %-20s %s\n' $$result $$name $$outcome "$$line"; \
	done < $(TARGETS_CASES)/cases.txt; \
	echo "targets self-test: $$((total - wrong)) passed, $$wrong failed"; \
	[ $$wrong -eq 0 ] && [ $$total -gt 0 ]

# -----------------------------------------------------------------------------
# Flat arrivals of the routed top ahead of its ECO stage
# -----------------------------------------------------------------------------

# The ECO stage sets the clk trim behind the top's multiplexer from the mean
# register arrivals of the top and of each bank, read flat at SS and FF on
# the routed top before any trim. Every level is read with its own
# extraction, so the reading does not depend on whether a sign-off run of
# the bank exists.
# The top is extracted without via resistance because the released
# layouts' trim came from that reading. The banks take the via resistance,
# which makes their parasitics those of the bank's sign-off extraction.
ARRIVALS_OUT := $(BUILD)/nmc_top/arrivals

# Everything that the reading takes, libraries as flat_timing.tcl finds them
ARRIVALS_GROUPS := INVBUF_220122 SIMPLE_211120 AO_211120 OA_211120 SEQ_220123
ARRIVALS_LIBS    = $(foreach corner,SS FF,$(foreach vt,R L SL,$(foreach group,$(ARRIVALS_GROUPS),$(firstword \
    $(wildcard $(TARGETS_KIT)/lib/NLDM/asap7sc7p5t_$(subst _,_$(vt)VT_$(corner)_nldm_,$(group)).lib*))))) \
    $(foreach macro,fakeram_256x128 fakeram_256x64 fakeram7_256x32,$(TARGETS_KIT)/lib/NLDM/$(macro).lib)
ARRIVALS_READS   = $(BUILD)/nmc_top/8_final.def $(BUILD)/nmc_bank/8_final.def $(BUILD)/nmc_bank/nmc_bank.lef \
    $(TARGETS_LEFS_nmc_bank) $(TARGETS_KIT)/lef/fakeram7_256x32.lef \
    $(TARGETS_KIT)/lef/asap7_tech_1x_201209.lef $(foreach vt,R L SL,$(TARGETS_KIT)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
    $(TARGETS_KIT)/rcx_patterns.rules $(TARGETS_KIT)/setRC.tcl $(ARRIVALS_LIBS) \
    $(wildcard constraints/nmc_top/*.sdc constraints/nmc_bank/*.sdc) \
    scripts/flat_timing.tcl scripts/target_skew.tcl mk/targets.mk

$(BUILD)/nmc_top/arrivals.sha: $(BUILD)/nmc_top/8_final.odb $(BUILD)/nmc_bank/8_final.odb \
        $(BUILD)/nmc_bank/nmc_bank.lef FORCE
	$(call content_stamp,$(ARRIVALS_READS),arrivals | own nmc_top nmc_bank | via resistance nmc_bank)

$(ARRIVALS_OUT)/arrivals.txt: $(BUILD)/nmc_top/arrivals.sha
	@rm -rf $(ARRIVALS_OUT)
	$(MAKE) --no-print-directory -j3 TARGETS_OUT=$(ARRIVALS_OUT) \
	    TARGETS_DEF_nmc_top=$(BUILD)/nmc_top/8_final.def TARGETS_DEF_nmc_bank=$(BUILD)/nmc_bank/8_final.def \
	    TARGETS_BANK_LEF=$(BUILD)/nmc_bank/nmc_bank.lef TARGETS_OWN_SPEF="nmc_top nmc_bank" \
	    TARGETS_VIA_RESISTANCE=nmc_bank \
	    $(ARRIVALS_OUT)/nmc_top/skew_SS_func.result $(ARRIVALS_OUT)/nmc_top/skew_FF_func.result
	@for corner in SS FF; do \
	    awk -v corner=$$corner '$$1 == "clock" { clock = $$2 } \
	        clock == "clk" && $$1 ~ /^range_(top|u_bank[0-3])$$/ { sub(/^range_/, "", $$1); print "clk", corner, $$1, $$NF }' \
	        $(ARRIVALS_OUT)/nmc_top/skew_$${corner}_func.txt; \
	done > $@.new
	@test $$(wc -l < $@.new) -eq 10 || { echo "arrivals: expected 10 means in $@.new"; cat $@.new; exit 1; }
	@mv $@.new $@ && cat $@

.PRECIOUS: $(BUILD)/nmc_top/arrivals.sha
