# =============================================================================
# pnr_top.inc.mk : laypnr layout stages of nmc_top
# =============================================================================

TOP_DIR     := $(BUILD)/nmc_top
TOP_LAYOUT  := LEVEL=nmc_top $(PNR) -threads $(THREADS) -exit
TOP_FLOW    := $(wildcard flow/lib/common.tcl flow/lib/read_design.tcl) flow/nmc_top/setup.tcl

# The bank's floorplan gives the provisional abstract its outline and pins.
# The top is laid out on the bank's own abstract and views, which the
# bank's final stage and views rules write, so a clean build makes the bank
# first.
# TOP_ON_BANK_VIEWS=0 places the top on the provisional abstract alone, as
# CI does before the bank is laid out.
TOP_ON_BANK_VIEWS ?= 1
BANK_FLOORPLAN := $(wildcard $(BUILD)/nmc_bank/1_floorplan.def)
ifeq ($(TOP_ON_BANK_VIEWS),1)
BANK_VIEWS     := $(TOP_DIR)/nmc_bank.route.lef $(BUILD)/nmc_bank/nmc_bank.lef \
    $(foreach corner,slow typical fast,$(BUILD)/nmc_bank/nmc_bank_$(corner).lib)
else
BANK_VIEWS     :=
endif

$(BUILD)/nmc_bank/nmc_bank.lef $(BUILD)/nmc_bank/8_final.def: $(BUILD)/nmc_bank/8_final.odb ;

$(TOP_DIR)/nmc_bank.provisional.lef: scripts/nmc_top_bank_abstract.py doc/interface.rst $(BANK_FLOORPLAN)
	@mkdir -p $(@D)
	python3 scripts/nmc_top_bank_abstract.py $(if $(BANK_FLOORPLAN),--def $(BANK_FLOORPLAN)) \
	    --output $@ --liberty $(TOP_DIR)/nmc_bank.provisional.lib

# The router's copy of the bank's own abstract, with the pins reachable
$(TOP_DIR)/nmc_bank.route.lef: scripts/nmc_top_bank_route_lef.py $(BUILD)/nmc_bank/nmc_bank.lef $(BUILD)/nmc_bank/8_final.def
	@mkdir -p $(@D)
	python3 scripts/nmc_top_bank_route_lef.py --lef $(BUILD)/nmc_bank/nmc_bank.lef \
	    --def $(BUILD)/nmc_bank/8_final.def --output $@

# $(call top_stage,STAGE,INPUTS,SCRIPT,READS): the stage is redone when the
# content of its inputs, its script, what it reads or the constraints change
define top_stage
$(TOP_DIR)/$(1).sha: $(2) FORCE
	$$(call content_stamp,$$(filter-out FORCE,$$^) $(TOP_FLOW) $(3) $(4) \
	    $$(wildcard constraints/nmc_top/*.sdc),$(1) | $(THREADS) | $$(pnr_version))

$(TOP_DIR)/$(1).odb: $(TOP_DIR)/$(1).sha
	$$(TOP_LAYOUT) $(3) > $(TOP_DIR)/$(1).log 2>&1 || { tail -20 $(TOP_DIR)/$(1).log; exit 1; }

.PRECIOUS: $(TOP_DIR)/$(1).sha $(TOP_DIR)/$(1).odb
endef

$(eval $(call top_stage,1_floorplan,$(BUILD)/synth/nmc_top/synth.v $(TOP_DIR)/nmc_bank.provisional.lef \
    $(BANK_VIEWS),flow/lib/floorplan.tcl,\
    flow/lib/tapcell.tcl flow/lib/pdn.tcl flow/nmc_top/floorplan.tcl flow/nmc_top/pdn.tcl))
$(eval $(call top_stage,2_scan_swap,$(TOP_DIR)/1_floorplan.odb,flow/lib/scan_swap.tcl))
$(eval $(call top_stage,3_place_global,$(TOP_DIR)/2_scan_swap.odb,flow/lib/place_global.tcl))
$(eval $(call top_stage,4_scan_stitch,$(TOP_DIR)/3_place_global.odb,flow/nmc_top/scan_stitch.tcl))
$(eval $(call top_stage,5_place_detail,$(TOP_DIR)/4_scan_stitch.odb,flow/lib/place_detail.tcl))
$(eval $(call top_stage,6_cts,$(TOP_DIR)/5_place_detail.odb $(BUILD)/nmc_bank/insertion.txt,flow/lib/cts.tcl,\
    flow/nmc_top/clock.tcl flow/nmc_top/clock_tree.tcl flow/nmc_top/scan_order.tcl))
$(eval $(call top_stage,7_route,$(TOP_DIR)/6_cts.odb,flow/lib/route.tcl))
$(eval $(call top_stage,8_final,$(TOP_DIR)/7_route.odb,flow/lib/final.tcl))
$(eval $(call top_stage,9_eco,$(TOP_DIR)/8_final.odb $(BUILD)/nmc_bank/insertion.txt $(TOP_DIR)/arrivals/arrivals.txt,flow/nmc_top/eco.tcl,\
    flow/nmc_top/clock_trim.tcl flow/nmc_top/ring_trim.tcl flow/nmc_top/hold_trim.tcl))

# The banks' cells come from the bank's own GDS. The spill SRAMs have no
# layout in the kit and stay empty. The stream is redone when the content of
# what it reads changes, as the stages are.
TOP_GDS_LEFS  = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
    $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
    $(PLATFORM_DIR)/lef/fakeram7_256x32.lef $(TOP_DIR)/nmc_bank.route.lef
TOP_GDS_CELLS = $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds) \
    $(BUILD)/nmc_bank/nmc_bank.gds

$(TOP_DIR)/gds.sha: $(TOP_DIR)/9_eco.odb $(TOP_DIR)/nmc_bank.route.lef $(BUILD)/nmc_bank/nmc_bank.gds FORCE
	$(call content_stamp,$(TOP_DIR)/9_eco.def flow/lib/gds.py $(PLATFORM_DIR)/KLayout/asap7.lyt \
	    $(TOP_GDS_LEFS) $(TOP_GDS_CELLS),gds | $(gds_version))

$(TOP_DIR)/nmc_top.gds: $(TOP_DIR)/gds.sha
	$(PYTHON_EXE) flow/lib/gds.py --def $(TOP_DIR)/9_eco.def --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
	    $(addprefix --lef ,$(TOP_GDS_LEFS)) $(addprefix --gds ,$(TOP_GDS_CELLS)) \
	    --allow-empty 'fakeram*' --output $@ > $(TOP_DIR)/gds.log 2>&1 || { tail -20 $(TOP_DIR)/gds.log; exit 1; }
	@tail -1 $(TOP_DIR)/gds.log

.PRECIOUS: $(TOP_DIR)/gds.sha

# Picture of the routed top
$(TOP_DIR)/final.png: $(TOP_DIR)/9_eco.odb flow/lib/picture.tcl
	cd $(TOP_DIR) && PICTURE_DEF=9_eco.def PICTURE_PNG=final.png \
	    PICTURE_LEFS="$(CURDIR)/$(TOP_DIR)/nmc_bank.route.lef" \
	    QT_QPA_PLATFORM=offscreen timeout 600 openroad -no_init -no_splash -threads $(THREADS) -exit \
	    $(CURDIR)/flow/lib/picture.tcl > final_picture.log 2>&1

# Strip utilization, timing in each sign-off mode and the grid's own drop
.PHONY: reports-nmc_top
reports-nmc_top: $(TOP_DIR)/5_place_detail.odb
	$(TOP_LAYOUT) flow/nmc_top/regions.tcl > $(TOP_DIR)/regions.log 2>&1
	for mode in func capture mbist shift; do \
	    MODE=$$mode $(TOP_LAYOUT) flow/nmc_top/report_modes.tcl > $(TOP_DIR)/report_$$mode.log 2>&1 || exit 1; \
	done
	grep -h "^modes:" $(TOP_DIR)/report_*.log
	$(TOP_LAYOUT) flow/nmc_top/ir.tcl > $(TOP_DIR)/ir.log 2>&1
	grep -E "^Net|Percentage drop" $(TOP_DIR)/ir.log

# Supply bump sources for the sign-off drop analysis, from the floorplan's grid
.PHONY: bumps-nmc_top
bumps-nmc_top: $(TOP_DIR)/1_floorplan.odb flow/nmc_top/bumps.tcl
	$(TOP_LAYOUT) flow/nmc_top/bumps.tcl > $(TOP_DIR)/bumps.log 2>&1 || { tail -20 $(TOP_DIR)/bumps.log; exit 1; }

# The committed bump file must be the one that the floorplan gives
.PHONY: bumps-check-nmc_top
bumps-check-nmc_top: $(TOP_DIR)/1_floorplan.odb flow/nmc_top/bumps.tcl
	@BUMPS_OUT=$(TOP_DIR)/bumps.check.toml $(TOP_LAYOUT) flow/nmc_top/bumps.tcl > $(TOP_DIR)/bumps_check.log 2>&1 \
	    || { tail -5 $(TOP_DIR)/bumps_check.log; echo "FAIL bumps_file the generator stopped"; exit 1; }
	@if cmp -s $(TOP_DIR)/bumps.check.toml flow/nmc_top/bumps.toml; then \
	    echo "PASS bumps_file flow/nmc_top/bumps.toml is the one that the floorplan gives"; \
	else \
	    diff flow/nmc_top/bumps.toml $(TOP_DIR)/bumps.check.toml | head -6; \
	    echo "FAIL bumps_file flow/nmc_top/bumps.toml differs from the floorplan's, make bumps-nmc_top writes it"; \
	    exit 1; \
	fi

.PHONY: floorplan-nmc_top place_global-nmc_top place-nmc_top cts-nmc_top route-nmc_top final-nmc_top gds-nmc_top
floorplan-nmc_top: $(TOP_DIR)/1_floorplan.odb
place_global-nmc_top: $(TOP_DIR)/3_place_global.odb
place-nmc_top: $(TOP_DIR)/5_place_detail.odb
cts-nmc_top: $(TOP_DIR)/6_cts.odb
route-nmc_top: $(TOP_DIR)/7_route.odb
final-nmc_top: $(TOP_DIR)/9_eco.odb $(TOP_DIR)/final.png
gds-nmc_top: $(TOP_DIR)/nmc_top.gds
