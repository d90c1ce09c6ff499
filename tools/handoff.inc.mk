# =============================================================================
# handoff.inc.mk : laypnr steps of the hand-off views
# =============================================================================

# Final database of each level, and the view corners
handoff_dir.nmc_bank   := $(BUILD)/nmc_bank
handoff_final.nmc_bank := 8_final
handoff_dir.nmc_top    := $(BUILD)/nmc_top
handoff_final.nmc_top  := 9_eco
handoff_corners        := slow typical fast

# -----------------------------------------------------------------------------
# Netlists of the final databases
# -----------------------------------------------------------------------------

# $(call handoff_netlist_rules,LEVEL)
define handoff_netlist_rules
$(BUILD)/handoff/$(1)/netlist.sha: $(handoff_dir.$(1))/$(handoff_final.$(1)).odb FORCE
	$$(call content_stamp,$(handoff_dir.$(1))/$(handoff_final.$(1)).odb flow/lib/handoff_netlist.tcl,netlist | $$(pnr_version))

$(BUILD)/handoff/$(1)/$(1).v $(BUILD)/handoff/$(1)/$(1).phys.v &: $(BUILD)/handoff/$(1)/netlist.sha
	LEVEL=$(1) NETLIST_DB=$(handoff_dir.$(1))/$(handoff_final.$(1)).odb NETLIST_DIR=$(BUILD)/handoff/$(1) \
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
# port drivers, with the bank's own view of the same corner. The ECO top is
# timed as the top it patches.
# $(call handoff_top_views,CORNER,FOLDER,STAGE)
define handoff_top_views
$(2)/views_$(1).sha: $(2)/$(3).odb $(BUILD)/nmc_bank/nmc_bank_$(1).lib FORCE
	$$(call content_stamp,$$(filter-out FORCE,$$^) flow/lib/common.tcl flow/lib/views.tcl flow/nmc_top/setup.tcl \
	    $$(wildcard constraints/nmc_top/*.sdc),views $(1) | $$(pnr_version))

$(2)/nmc_top_$(1).lib $(2)/nmc_top_$(1).spef $(2)/insertion_$(1).txt &: \
        $(2)/views_$(1).sha
	LEVEL=nmc_top VIEW_CORNER=$(1) VIEW_STAGE=$(3) VIEW_DIR=$(2) VIEW_LIBS=$(BUILD)/nmc_bank/nmc_bank_$(1).lib \
	    $$(PNR) -threads $(THREADS) -no_init -exit flow/lib/views.tcl > $(2)/views_$(1).log 2>&1 \
	    || { tail -20 $(2)/views_$(1).log; exit 1; }

.PRECIOUS: $(2)/views_$(1).sha
endef

$(foreach corner,$(handoff_corners),$(eval $(call handoff_top_views,$(corner),$(BUILD)/nmc_top,9_eco)))

.PHONY: views-nmc_top
views-nmc_top: $(foreach corner,$(handoff_corners),$(BUILD)/nmc_top/nmc_top_$(corner).lib)
