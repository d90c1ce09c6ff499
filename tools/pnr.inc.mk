# =============================================================================
# pnr.inc.mk : laypnr stages of each layout level
# =============================================================================

PNR_LEVELS  ?= nmc_bank
pnr_version := $(shell $(PNR) --version 2>/dev/null | head -1)

# Stage, the stage before it, and the scripts it reads beyond its own
pnr_stages := 1_floorplan 2_scan_swap 3_place_global 4_scan_stitch 5_place_detail 6_cts 7_route 8_final

pnr_before.2_scan_swap     := 1_floorplan
pnr_before.3_place_global  := 2_scan_swap
pnr_before.4_scan_stitch   := 3_place_global
pnr_before.5_place_detail  := 4_scan_stitch
pnr_before.6_cts           := 5_place_detail
pnr_before.7_route         := 6_cts
pnr_before.8_final         := 7_route

pnr_reads.1_floorplan := flow/lib/read_design.tcl flow/lib/tapcell.tcl flow/lib/pdn.tcl \
                         floorplan.tcl pdn.tcl
pnr_reads.6_cts       := clock.tcl

# flow/lib/STAGE.tcl runs a numbered stage
pnr_script = flow/lib/$(word 2,$(subst _, ,$(1)))$(if $(word 3,$(subst _, ,$(1))),_$(word 3,$(subst _, ,$(1)))).tcl

# $(call pnr_rules,LEVEL,STAGE)
define pnr_rules
$(BUILD)/$(1)/$(2).sha: $(if $(pnr_before.$(2)),$(BUILD)/$(1)/$(pnr_before.$(2)).odb,$(BUILD)/synth/$(1)/synth.v) FORCE
	$$(call content_stamp,$$(filter-out FORCE,$$^) flow/lib/common.tcl $(call pnr_script,$(2)) \
	    flow/$(1)/setup.tcl $$(wildcard $(filter flow/lib/%,$(pnr_reads.$(2))) \
	    $(addprefix flow/$(1)/,$(filter-out flow/lib/%,$(pnr_reads.$(2))))) \
	    $$(wildcard constraints/$(1)/*.sdc),$(2) | $(THREADS) | $$(pnr_version))

$(BUILD)/$(1)/$(2).odb: $(BUILD)/$(1)/$(2).sha
	LEVEL=$(1) $$(PNR) -threads $(THREADS) -no_init -exit $(call pnr_script,$(2)) \
	    > $(BUILD)/$(1)/$(2).log 2>&1 || { tail -20 $(BUILD)/$(1)/$(2).log; exit 1; }
	@head -6 $(BUILD)/$(1)/reports/$(2).rpt

.PRECIOUS: $(BUILD)/$(1)/$(2).sha $(BUILD)/$(1)/$(2).odb
.PHONY: $(word 2,$(subst _, ,$(2)))$(if $(word 3,$(subst _, ,$(2))),_$(word 3,$(subst _, ,$(2))))-$(1)
$(word 2,$(subst _, ,$(2)))$(if $(word 3,$(subst _, ,$(2))),_$(word 3,$(subst _, ,$(2))))-$(1): $(BUILD)/$(1)/$(2).odb
endef

$(foreach level,$(PNR_LEVELS),$(foreach stage,$(pnr_stages),$(eval $(call pnr_rules,$(level),$(stage)))))

.PHONY: $(addprefix place-,$(PNR_LEVELS)) $(addprefix pnr-,$(PNR_LEVELS))
$(addprefix place-,$(PNR_LEVELS)): place-%: $(BUILD)/%/5_place_detail.odb $(BUILD)/%/place.png
$(addprefix pnr-,$(PNR_LEVELS)): pnr-%: $(BUILD)/%/8_final.odb

# -----------------------------------------------------------------------------
# Checks of a placed layout
# -----------------------------------------------------------------------------

# Timing setup, constraints of every mode, macros and supplies
.PHONY: $(addprefix check-,$(PNR_LEVELS))
$(addprefix check-,$(PNR_LEVELS)): check-%: $(BUILD)/%/4_scan_stitch.odb
	@for sdc in constraints/$*/flow.sdc $(wildcard constraints/$*/func.sdc constraints/$*/capture.sdc \
	        constraints/$*/mbist.sdc constraints/$*/shift.sdc); do \
	    LEVEL=$* CHECK_STAGE=4_scan_stitch CHECK_SDC=$$sdc \
	        $(PNR) -threads $(THREADS) -no_init -exit flow/lib/check.tcl \
	        > $(BUILD)/$*/check_$$(basename $$sdc .sdc).log 2>&1 \
	        || { grep -h "^check" $(BUILD)/$*/check_$$(basename $$sdc .sdc).log; exit 1; }; \
	    grep -h "^check" $(BUILD)/$*/check_$$(basename $$sdc .sdc).log; \
	done

# -----------------------------------------------------------------------------
# Stream and views of a finished level
# -----------------------------------------------------------------------------

view_corners := slow typical fast
gds_version   = $(shell $(PYTHON_EXE) -c 'import klayout; print("klayout", klayout.__version__)' 2>/dev/null)

# KLayout streams the final DEF, with the cells of every Vt. The SRAMs have
# no layout in the kit and stay empty, as in the stock flow.
gds_lefs = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
    $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
    $(foreach macro,$(synth_macros.$(1)),$(PLATFORM_DIR)/lef/$(macro).lef)
gds_cells = $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

# Like the stages, the GDS and each corner's views are redone when the
# content of what they read changes, which a .sha stamp records. The views
# write into VIEW_DIR, so that BUILD can point elsewhere.
define view_rules
$(BUILD)/$(1)/gds.sha: $(BUILD)/$(1)/8_final.odb FORCE
	$$(call content_stamp,$(BUILD)/$(1)/8_final.def flow/lib/gds.py $$(PLATFORM_DIR)/KLayout/asap7.lyt \
	    $$(call gds_lefs,$(1)) $$(gds_cells),gds | $$(gds_version))

$(BUILD)/$(1)/$(1).gds: $(BUILD)/$(1)/gds.sha
	$$(PYTHON_EXE) flow/lib/gds.py --def $(BUILD)/$(1)/8_final.def --tech $$(PLATFORM_DIR)/KLayout/asap7.lyt \
	    $$(addprefix --lef ,$$(call gds_lefs,$(1))) $$(addprefix --gds ,$$(gds_cells)) \
	    --allow-empty 'fakeram*' --output $$@ > $(BUILD)/$(1)/gds.log 2>&1 || { tail -20 $(BUILD)/$(1)/gds.log; exit 1; }
	@tail -1 $(BUILD)/$(1)/gds.log

$(BUILD)/$(1)/insertion.sha: $(foreach corner,$(view_corners),$(BUILD)/$(1)/insertion_$(corner).txt) FORCE
	$$(call content_stamp,$$(filter-out FORCE,$$^),insertion)

$(BUILD)/$(1)/insertion.txt: $(BUILD)/$(1)/insertion.sha
	{ echo "# clock    corner   mean register clock arrival (ps)"; \
	  cat $(foreach corner,$(view_corners),$(BUILD)/$(1)/insertion_$(corner).txt); } > $$@
	@cat $$@

.PRECIOUS: $(BUILD)/$(1)/gds.sha $(BUILD)/$(1)/insertion.sha
.PHONY: gds-$(1) views-$(1)
gds-$(1): $(BUILD)/$(1)/$(1).gds
views-$(1): $(BUILD)/$(1)/insertion.txt
endef

# $(call view_corner_rules,LEVEL,CORNER): one session writes the corner's
# parasitics, timing view and insertion delays together
define view_corner_rules
$(BUILD)/$(1)/views_$(2).sha: $(BUILD)/$(1)/8_final.odb FORCE
	$$(call content_stamp,$(BUILD)/$(1)/8_final.odb flow/lib/common.tcl flow/lib/views.tcl flow/$(1)/setup.tcl \
	    $$(wildcard constraints/$(1)/*.sdc),views $(2) | $$(pnr_version))

$(BUILD)/$(1)/$(1)_$(2).lib $(BUILD)/$(1)/$(1)_$(2).spef $(BUILD)/$(1)/insertion_$(2).txt &: $(BUILD)/$(1)/views_$(2).sha
	LEVEL=$(1) VIEW_CORNER=$(2) VIEW_DIR=$(BUILD)/$(1) $$(PNR) -threads $(THREADS) -no_init -exit flow/lib/views.tcl \
	    > $(BUILD)/$(1)/views_$(2).log 2>&1 || { tail -20 $(BUILD)/$(1)/views_$(2).log; exit 1; }

.PRECIOUS: $(BUILD)/$(1)/views_$(2).sha
endef

$(foreach level,$(PNR_LEVELS),$(eval $(call view_rules,$(level))) \
    $(foreach corner,$(view_corners),$(eval $(call view_corner_rules,$(level),$(corner)))))
