# =============================================================================
# synth.inc.mk : gatesyn synthesis of each level
# =============================================================================

synth_macros.nmc_bank  := fakeram_256x128 fakeram_256x64
synth_macros.nmc_top   := fakeram7_256x32
synth_blackbox.nmc_top := nmc_bank

synth_files = $(shell tclsh flow/lib/design_files.tcl $(1))

.PHONY: $(addprefix synth-,$(LEVELS))
$(addprefix synth-,$(LEVELS)): synth-%: $(BUILD)/synth/%/synth.v

.PRECIOUS: $(BUILD)/synth/%/inputs.sha $(BUILD)/synth/%/synth.v

# Patched sources, constraints, script, settings and tool version
$(BUILD)/synth/%/inputs.sha: $(BUILD)/eco/src/.patched FORCE
	$(call content_stamp,tools/synth.tcl flow/lib/design_files.tcl \
	    $(wildcard designs/$*.json) $(call synth_files,$*) $(wildcard constraints/$*/*.sdc), \
	    $(synth_macros.$*) | $(synth_blackbox.$*) | $(shell $(SYNTH) --version | head -1))

$(BUILD)/synth/%/synth.v: $(BUILD)/synth/%/inputs.sha
	@rm -rf $(@D)/stages
	SYNTH_TOP=$* SYNTH_OUT=$(@D) SYNTH_SDC=constraints/$*/flow.sdc \
	SYNTH_MACROS="$(synth_macros.$*)" SYNTH_BLACKBOX="$(synth_blackbox.$*)" \
	SYNTH_FILES="$(call synth_files,$*)" \
	    $(SYNTH) tools/synth.tcl > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }
	@grep -E "FLOW-040|FLOW-042" $(@D)/synth.log || true
