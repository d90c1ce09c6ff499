# =============================================================================
# handoff.inc.mk : laypnr steps of the hand-off views
# =============================================================================

# Final database of each level, and the view corners
handoff_final.nmc_bank := 8_final
handoff_final.nmc_top  := 9_eco
handoff_corners        := slow typical fast

# -----------------------------------------------------------------------------
# Netlists of the final databases
# -----------------------------------------------------------------------------

# $(call handoff_netlist_rules,LEVEL)
define handoff_netlist_rules
$(BUILD)/handoff/$(1)/netlist.sha: $(BUILD)/$(1)/$(handoff_final.$(1)).odb FORCE
	$$(call content_stamp,$(BUILD)/$(1)/$(handoff_final.$(1)).odb flow/lib/handoff_netlist.tcl,netlist | $$(pnr_version))

$(BUILD)/handoff/$(1)/$(1).v $(BUILD)/handoff/$(1)/$(1).phys.v &: $(BUILD)/handoff/$(1)/netlist.sha
	LEVEL=$(1) NETLIST_DB=$(BUILD)/$(1)/$(handoff_final.$(1)).odb NETLIST_DIR=$(BUILD)/handoff/$(1) \
	    $$(PNR) -threads $(THREADS) -no_init -exit flow/lib/handoff_netlist.tcl > $(BUILD)/handoff/$(1)/netlist.log 2>&1 \
	    || { tail -20 $(BUILD)/handoff/$(1)/netlist.log; exit 1; }
	@grep "^netlists:" $(BUILD)/handoff/$(1)/netlist.log

.PRECIOUS: $(BUILD)/handoff/$(1)/netlist.sha
endef

$(foreach level,$(LEVELS),$(eval $(call handoff_netlist_rules,$(level))))

# -----------------------------------------------------------------------------
# Timing views of the top
# -----------------------------------------------------------------------------

# As the bank's: one session a corner from views.sdc, which leaves out the
# port drivers, with the bank's own view of the same corner
define handoff_top_views
$(BUILD)/nmc_top/views_$(1).sha: $(BUILD)/nmc_top/9_eco.odb $(BUILD)/nmc_bank/nmc_bank_$(1).lib FORCE
	$$(call content_stamp,$$(filter-out FORCE,$$^) flow/lib/common.tcl flow/lib/views.tcl flow/nmc_top/setup.tcl \
	    $$(wildcard constraints/nmc_top/*.sdc),views $(1) | $$(pnr_version))

$(BUILD)/nmc_top/nmc_top_$(1).lib $(BUILD)/nmc_top/nmc_top_$(1).spef $(BUILD)/nmc_top/insertion_$(1).txt &: \
        $(BUILD)/nmc_top/views_$(1).sha
	LEVEL=nmc_top VIEW_CORNER=$(1) VIEW_STAGE=9_eco VIEW_DIR=$(BUILD)/nmc_top VIEW_LIBS=$(BUILD)/nmc_bank/nmc_bank_$(1).lib \
	    $$(PNR) -threads $(THREADS) -no_init -exit flow/lib/views.tcl > $(BUILD)/nmc_top/views_$(1).log 2>&1 \
	    || { tail -20 $(BUILD)/nmc_top/views_$(1).log; exit 1; }

.PRECIOUS: $(BUILD)/nmc_top/views_$(1).sha
endef

$(foreach corner,$(handoff_corners),$(eval $(call handoff_top_views,$(corner))))

.PHONY: views-nmc_top
views-nmc_top: $(foreach corner,$(handoff_corners),$(BUILD)/nmc_top/nmc_top_$(corner).lib)
