# =============================================================================
# handoff.mk : hand-off views of both levels, each read back once
# =============================================================================

HANDOFF_DIR     := $(BUILD)/handoff
HANDOFF_RESULTS := $(HANDOFF_DIR)/results
HANDOFF_MODES   := func capture mbist shift
HANDOFF_CORNERS := slow typical fast

# A top session with its parasitics holds about 0.8 GB and one thread
HANDOFF_JOBS    ?= 3

handoff_tag.slow    := SS
handoff_tag.typical := TT
handoff_tag.fast    := FF

handoff_macros.nmc_bank := fakeram_256x128 fakeram_256x64
handoff_macros.nmc_top  := fakeram7_256x32
handoff_clocks.nmc_bank := clk ring_clk shift_clk
handoff_clocks.nmc_top  := clk ring_clk shift_clk_b0 shift_clk_b1 shift_clk_b2 shift_clk_b3 shift_clk_top

# Database, sign-off run, flat timing and shift drop of each level
handoff_dir.nmc_bank      := $(BUILD)/nmc_bank
handoff_stage.nmc_bank    := 8_final
handoff_run.nmc_bank      := $(BUILD)/signoff/nmc_bank
handoff_targets.nmc_bank  := $(BUILD)/targets
handoff_dir.nmc_top       := $(BUILD)/nmc_top
handoff_stage.nmc_top     := 9_eco
handoff_run.nmc_top       := $(BUILD)/signoff/nmc_top
handoff_targets.nmc_top   := $(BUILD)/targets
handoff_ir_shift.nmc_top  := $(BUILD)/ir_shift
handoff_ir_shift.nmc_bank := $(BUILD)/ir_shift

ifneq ($(HANDOFF_RELEASE),1.5)
$(error HANDOFF_RELEASE is '$(HANDOFF_RELEASE)', and only release 1.5 is handed off)
endif

# Kit LEFs of a level, then the abstracts it reads
handoff_kit_lefs = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
    $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
    $(foreach macro,$(handoff_macros.$(1)),$(PLATFORM_DIR)/lef/$(macro).lef)
handoff_lefs.nmc_bank = $(call handoff_kit_lefs,nmc_bank) $(HANDOFF_DIR)/nmc_bank/nmc_bank.lef
handoff_lefs.nmc_top  = $(call handoff_kit_lefs,nmc_top) $(HANDOFF_DIR)/nmc_bank/nmc_bank.lef \
    $(HANDOFF_DIR)/nmc_top/nmc_top.lef

# $(call handoff_libs,LEVEL,CORNER): the kit's cells of every Vt and the
# SRAMs, and at the top the bank's hand-off view of the same corner
handoff_libs = $(foreach vt,R L SL,$(foreach group,INVBUF:220122 SIMPLE:211120 AO:211120 OA:211120 SEQ:220123,$(firstword \
    $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(word 1,$(subst :, ,$(group)))_$(vt)VT_$(handoff_tag.$(2))_nldm_$(word \
    2,$(subst :, ,$(group))).lib*)))) $(foreach macro,$(handoff_macros.$(1)),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib) \
    $(if $(filter nmc_top,$(1)),$(HANDOFF_DIR)/nmc_bank/nmc_bank_$(2).lib)

OPENROAD_READ := openroad -no_init -no_splash -threads 1 -exit
STA_READ      := sta -no_init -no_splash -threads 1 -exit

# $(call handoff_result,LOG) keeps the verdict lines of a step, and a FAIL
# line when the step stopped without one
define handoff_result
	status=$$?; grep -E '^(PASS|FAIL|note) ' $(1) > $(1:.log=.result) || true; \
	if [ $$status -ne 0 ] && ! grep -q '^FAIL ' $(1:.log=.result); then \
	    echo "FAIL run                      $(notdir $(1:.log=)) exited with $$status" >> $(1:.log=.result); \
	fi
endef

# -----------------------------------------------------------------------------
# Views built by the flow
# -----------------------------------------------------------------------------

# GDS, netlists and timing views, each redone only when the content of its
# inputs changes. The reads below depend on none of them. In a copy of the
# final files elsewhere (BUILD=DIR) every content stamp names the files by
# their place in the project's build/, so each view would be redone. Such a
# copy is handed off with make's -o for the final databases and for each
# view in HANDOFF_VIEWS but the netlists, and a view missing from it fails
# in the collect step.
HANDOFF_VIEWS = $(BUILD)/nmc_bank/nmc_bank.gds $(handoff_dir.nmc_top)/nmc_top.gds $(BUILD)/nmc_bank/insertion.txt \
    $(foreach corner,$(HANDOFF_CORNERS),$(handoff_dir.nmc_top)/nmc_top_$(corner).lib) \
    $(foreach level,$(LEVELS),$(HANDOFF_DIR)/$(level)/$(level).v) $(BUILD)/nmc_top/nmc_bank.route.lef

# -----------------------------------------------------------------------------
# Copies, abstracts and pin tables
# -----------------------------------------------------------------------------

# The bank's abstract is written again by the generator of the top's routing
# copy, and checked to be that copy
$(HANDOFF_RESULTS)/nmc_bank.collect.result: FORCE
	@mkdir -p $(@D)
	@{ python3 scripts/nmc_top_bank_route_lef.py --lef $(BUILD)/nmc_bank/nmc_bank.lef \
	      --def $(BUILD)/nmc_bank/8_final.def --output $(HANDOFF_DIR)/nmc_bank/nmc_bank.lef \
	  && python3 scripts/handoff_pins.py --def $(BUILD)/nmc_bank/8_final.def --level nmc_bank \
	      --output $(HANDOFF_DIR)/nmc_bank/nmc_bank_pins.csv \
	  && python3 scripts/handoff_collect.py level --level nmc_bank --build $(BUILD) --dir $(handoff_dir.nmc_bank) \
	      --final $(handoff_stage.nmc_bank) --run $(handoff_run.nmc_bank) --out $(HANDOFF_DIR)/nmc_bank --modes $(HANDOFF_MODES) \
	      --routed $(BUILD)/nmc_top/nmc_bank.route.lef --stamp $(BUILD)/nmc_top/1_floorplan.sha; \
	} > $(@:.result=.log) 2>&1; \
	$(call handoff_result,$(@:.result=.log))

handoff_top_def = $(handoff_dir.nmc_top)/$(handoff_stage.nmc_top).def

$(HANDOFF_RESULTS)/nmc_top.collect.result: FORCE
	@mkdir -p $(@D)
	@{ python3 scripts/nmc_top_abstract.py --def $(handoff_top_def) --output $(HANDOFF_DIR)/nmc_top/nmc_top.lef \
	  && python3 scripts/handoff_pins.py --def $(handoff_top_def) --level nmc_top \
	      --output $(HANDOFF_DIR)/nmc_top/nmc_top_pins.csv \
	  && python3 scripts/handoff_collect.py level --level nmc_top --build $(BUILD) --dir $(handoff_dir.nmc_top) \
	      --final $(handoff_stage.nmc_top) --run $(handoff_run.nmc_top) --out $(HANDOFF_DIR)/nmc_top --modes $(HANDOFF_MODES) \
	      --blocks nmc_bank:4; \
	} > $(@:.result=.log) 2>&1; \
	$(call handoff_result,$(@:.result=.log))

# -----------------------------------------------------------------------------
# Read-back
# -----------------------------------------------------------------------------

# Abstracts, netlist and pin table as the router reads them; the netlist
# with fill, decap and taps is linked in a session of its own
$(HANDOFF_RESULTS)/%.layout.result: $(HANDOFF_RESULTS)/%.collect.result $(HANDOFF_RESULTS)/nmc_bank.collect.result FORCE
	@HANDOFF_STEP=layout HANDOFF_LEVEL=$* HANDOFF_LEFS="$(handoff_lefs.$*)" \
	    HANDOFF_ABSTRACTS=$(HANDOFF_DIR)/$*/$*.lef HANDOFF_NETLIST=$(HANDOFF_DIR)/$*/$*.v HANDOFF_PHYSICAL=0 \
	    HANDOFF_PINS=$(HANDOFF_DIR)/$*/$*_pins.csv \
	    $(OPENROAD_READ) scripts/handoff_read.tcl > $(@:.result=.log) 2>&1; \
	    $(call handoff_result,$(@:.result=.log))

$(HANDOFF_RESULTS)/%.physical.result: $(HANDOFF_RESULTS)/%.collect.result $(HANDOFF_RESULTS)/nmc_bank.collect.result FORCE
	@HANDOFF_STEP=layout HANDOFF_LEVEL=$* HANDOFF_LEFS="$(handoff_lefs.$*)" \
	    HANDOFF_ABSTRACTS= HANDOFF_NETLIST=$(HANDOFF_DIR)/$*/$*.phys.v HANDOFF_PHYSICAL=1 \
	    $(OPENROAD_READ) scripts/handoff_read.tcl > $(@:.result=.log) 2>&1; \
	    $(call handoff_result,$(@:.result=.log))

# $(call handoff_timing_rules,LEVEL,CORNER,MODE): the netlist with the
# corner's parasitics and the mode's SDC
define handoff_timing_rules
$(HANDOFF_RESULTS)/$(1).timing_$(2)_$(3).result: $(HANDOFF_RESULTS)/$(1).collect.result \
        $(if $(filter nmc_top,$(1)),$(HANDOFF_RESULTS)/nmc_bank.collect.result) FORCE
	@HANDOFF_STEP=timing HANDOFF_LEVEL=$(1) HANDOFF_CORNER=$(2) HANDOFF_MODE=$(3) \
	    HANDOFF_LIBS="$$(call handoff_libs,$(1),$(2))" HANDOFF_NETLIST=$(HANDOFF_DIR)/$(1)/$(1).v \
	    HANDOFF_SPEF=$(HANDOFF_DIR)/$(1)/$(1)_$(2).spef \
	    HANDOFF_SDC=$(HANDOFF_DIR)/$(1)/sdc/$(3).sdc HANDOFF_PORTS=$(HANDOFF_RESULTS)/$(1).ports_$(2)_$(3).rpt \
	    $(STA_READ) scripts/handoff_read.tcl > $$(@:.result=.log) 2>&1; \
	    $$(call handoff_result,$$(@:.result=.log))
endef

handoff_sessions := $(foreach corner,$(HANDOFF_CORNERS),$(corner)_func) $(foreach mode,capture mbist shift,slow_$(mode))
$(foreach level,$(LEVELS),$(foreach session,$(handoff_sessions),$(eval $(call \
    handoff_timing_rules,$(level),$(word 1,$(subst _, ,$(session))),$(word 2,$(subst _, ,$(session)))))))

# $(call handoff_model_rules,LEVEL,CORNER): the Liberty view in a wrapper of
# one instance
define handoff_model_rules
$(HANDOFF_RESULTS)/$(1).model_$(2).result: $(HANDOFF_RESULTS)/$(1).collect.result FORCE
	@HANDOFF_STEP=model HANDOFF_LEVEL=$(1) HANDOFF_CORNER=$(2) HANDOFF_MODEL=$(HANDOFF_DIR)/$(1)/$(1)_$(2).lib \
	    HANDOFF_NETLIST=$(HANDOFF_DIR)/$(1)/$(1).v HANDOFF_WORK=$(HANDOFF_RESULTS) HANDOFF_CLOCKS="$(handoff_clocks.$(1))" \
	    $(STA_READ) scripts/handoff_read.tcl > $$(@:.result=.log) 2>&1; \
	    $$(call handoff_result,$$(@:.result=.log))
endef

$(foreach level,$(LEVELS),$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_model_rules,$(level),$(corner)))))

# $(call handoff_reports_rules,LEVEL): the sign-off's figures with the
# timing sessions' read-back beside them, flat timing and the drop in shift,
# each with its limit and source
define handoff_reports_rules
$(HANDOFF_RESULTS)/$(1).reports.result: $(foreach session,$(handoff_sessions),$(HANDOFF_RESULTS)/$(1).timing_$(session).result) FORCE
	@python3 scripts/handoff_reports.py --level $(1) --build $(BUILD) --out $(HANDOFF_DIR)/$(1) \
	    --run $(handoff_run.$(1)) --targets $(handoff_targets.$(1)) --ir-shift $(handoff_ir_shift.$(1)) \
	    --results $(HANDOFF_RESULTS) --modes $(HANDOFF_MODES) --sessions $(handoff_sessions) \
	    $(if $(filter nmc_bank,$(1)),--places $$(IR_SHIFT_BANKS)) > $$(@:.result=.log) 2>&1; \
	    $$(call handoff_result,$$(@:.result=.log))
endef

$(foreach level,$(LEVELS),$(eval $(call handoff_reports_rules,$(level))))

HANDOFF_STEPS = $(foreach level,$(LEVELS),$(level).collect $(level).layout $(level).physical \
    $(foreach session,$(handoff_sessions),$(level).timing_$(session)) \
    $(foreach corner,$(HANDOFF_CORNERS),$(level).model_$(corner)) $(level).reports)

# -----------------------------------------------------------------------------
# Hand-off
# -----------------------------------------------------------------------------

.PHONY: handoff handoff-reads
handoff-reads: $(HANDOFF_STEPS:%=$(HANDOFF_RESULTS)/%.result)

handoff: $(HANDOFF_VIEWS)
	@rm -rf $(HANDOFF_RESULTS)
	@$(MAKE) --no-print-directory -j$(HANDOFF_JOBS) handoff-reads
	@{ echo "# Hand-off of release $(HANDOFF_RELEASE), nmc_bank and nmc_top, written by make handoff (scripts/handoff_collect.py record)"; \
	  echo "# The top is $(notdir $(handoff_dir.nmc_top))/$(handoff_stage.nmc_top), signed off in signoff/$(notdir $(handoff_run.nmc_top))."; \
	  echo "# Each view in handoff/LEVEL was read back once: the abstracts, netlists and pin tables by"; \
	  echo "# OpenROAD (read_lef, read_verilog, link_design), the GDS by KLayout, the parasitics, mode"; \
	  echo "# constraints and Liberty views by sta (read_liberty, read_verilog, link_design, read_spef,"; \
	  echo "# read_sdc, report_checks). Not read back: the typical and fast parasitics in the test modes"; \
	  echo "# (slow only), insertion.txt, and the sign-off helper that the SDCs source by its path."; \
	  echo "# A driver on a net without a load (the unused CON output of a full adder) has no wire, so"; \
	  echo "# the extraction writes no parasitics for it. The spef lines count such drivers apart."; \
	  echo "# handoff/LEVEL/reports holds the sign-off's timing and drop reports, flat timing and the"; \
	  echo "# drop in scan shift. Its summary.txt lists each figure with the specification's limit and"; \
	  echo "# its source, the sign-off run (report.json) or the project's own check (make flat-timing,"; \
	  echo "# make ir-shift). The figures are judged by the sign-off and the own checks alone, whose"; \
	  echo "# verdicts are quoted as written. Beside the sign-off's setup and hold stands the worst"; \
	  echo "# slack of the hand-off's own timing session, as a read-back without a limit."; \
	  echo; } > $(HANDOFF_DIR)/handoff.head
	@python3 scripts/handoff_collect.py record --output $(HANDOFF_DIR)/handoff.txt --head $(HANDOFF_DIR)/handoff.head \
	    $(HANDOFF_STEPS:%=$(HANDOFF_RESULTS)/%.result)

# -----------------------------------------------------------------------------
# Self-test of the summary
# -----------------------------------------------------------------------------

HANDOFF_CASES := tests/cases/handoff_reports

# A case copies the cut-down build, removes one file or edits it with sed,
# and passes when the summary fails with the listed item and text, or
# passes outright where the outcome is PASS
.PHONY: handoff-reports-selftest
handoff-reports-selftest:
	@rm -rf $(HANDOFF_DIR)/selftest; mkdir -p $(HANDOFF_DIR)/selftest
	@wrong=0; total=0; \
	while read -r name file edit outcome message; do \
	    case "$$name" in ''|'#'*) continue ;; esac; \
	    total=$$((total + 1)); \
	    work=$(HANDOFF_DIR)/selftest/$$name; log=$$work.log; \
	    mkdir -p $$work; cp -r $(HANDOFF_CASES)/tree $(HANDOFF_CASES)/results $$work; \
	    case "$$edit" in -) ;; delete) rm $$work/$$file ;; *) sed -i "$$edit" $$work/$$file ;; esac; \
	    python3 scripts/handoff_reports.py --level nmc_top --build $$work/tree --out $$work/handoff \
	        --results $$work/results --modes func --sessions slow_func > $$log 2>&1; status=$$?; \
	    if [ "$$outcome" = PASS ]; then \
	        line=$$(grep -E '^(PASS|FAIL) ' $$log | head -3 | tr -s ' ' | paste -sd ';' -); \
	        if [ $$status -eq 0 ] && ! grep -q '^FAIL ' $$log && grep -q '^PASS summary ' $$log \
	            && grep -q '^summary complete' $$work/handoff/reports/summary.txt; then result=ok; else result=WRONG; fi; \
	    else \
	        line=$$(ITEM="$$outcome" TEXT="$$message" \
	            awk '$$1 == "FAIL" && $$2 == ENVIRON["ITEM"] && index($$0, ENVIRON["TEXT"])' $$log | head -1 | tr -s ' '); \
	        if [ $$status -ne 0 ] && [ -n "$$line" ] && grep -q '^FAIL summary ' $$log; then result=ok; else result=WRONG; fi; \
	        [ -n "$$line" ] || line=$$(grep '^FAIL ' $$log | head -3 | tr -s ' ' | paste -sd ';' -); \
	    fi; \
	    [ $$result = ok ] || wrong=$$((wrong + 1)); \
	    printf '%-5s %-20s %-20s %s\n' $$result $$name "$$outcome" "$$line"; \
	done < $(HANDOFF_CASES)/cases.txt; \
	echo "handoff reports self-test: $$total cases, $$wrong wrong"; \
	[ $$wrong -eq 0 ] && [ $$total -gt 0 ]
