# =============================================================================
# flow.mk : content stamps, layout pictures and CI targets
# =============================================================================

PLATFORM_DIR    ?= $(FLOW_HOME)/platforms/asap7
SIGNOFF_SDC_DIR ?= /opt/signoff

export PLATFORM_DIR SIGNOFF_SDC_DIR

.PHONY: FORCE
FORCE:

# -----------------------------------------------------------------------------
# Content stamps
# -----------------------------------------------------------------------------

# $(call content_stamp,FILES,SETTINGS) writes the target only when the hashes
# of FILES or the SETTINGS text differ from the last run, so that a step
# redoes on a change of content and never on a new date alone.
define content_stamp
	@mkdir -p $(@D)
	@{ sha256sum $(sort $(1)) | sed 's|  $(CURDIR)/|  |'; echo "$(strip $(2))"; } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; echo "inputs changed: $@"; fi
endef

# -----------------------------------------------------------------------------
# Layout picture
# -----------------------------------------------------------------------------

# The layout tool draws no picture, so OpenROAD renders the placed DEF
$(BUILD)/%/place.png: $(BUILD)/%/5_place_detail.def flow/lib/picture.tcl
	cd $(BUILD)/$* && LEVEL=$* PICTURE_DEF=5_place_detail.def PICTURE_PNG=place.png \
	    QT_QPA_PLATFORM=offscreen timeout 300 openroad -no_init -no_splash -threads $(THREADS) -exit \
	    $(CURDIR)/flow/lib/picture.tcl > picture.log 2>&1

.PHONY: picture-%
picture-%: $(BUILD)/%/place.png ;

# -----------------------------------------------------------------------------
# CI
# -----------------------------------------------------------------------------

# The bank goes through global placement and the scan stitch that follows
# it, which the checks and the equivalence proof both take
ci_flow_stage := 4_scan_stitch

.PHONY: ci-flow ci-equiv
ci-flow: synth-nmc_bank synth-nmc_top scan_stitch-nmc_bank
	$(MAKE) --no-print-directory check-nmc_bank

ci-equiv: ci-flow
	$(MAKE) --no-print-directory equiv-nmc_bank EQUIV_STAGE=$(ci_flow_stage)
