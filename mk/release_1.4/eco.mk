# =============================================================================
# eco.mk : release 1.4 functional ECO of the routed release 1.3 top
# =============================================================================

# Kept outside the build, which release 1.5 lays out anew. These rules run
# at commit 6430948, where make includes them.

# -----------------------------------------------------------------------------
# Patch of the routed top
# -----------------------------------------------------------------------------

# Every Vt of the slow corner, the spill SRAM and the bank's slow view give
# the cells' functions and pins
ECO_LIBERTY = $(foreach vt,R L SL,$(foreach group,INVBUF_$(vt)VT_SS_nldm_220122.lib.gz SIMPLE_$(vt)VT_SS_nldm_211120.lib.gz \
    AO_$(vt)VT_SS_nldm_211120.lib.gz OA_$(vt)VT_SS_nldm_211120.lib.gz SEQ_$(vt)VT_SS_nldm_220123.lib, \
    $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group))) \
    $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib $(BUILD)/nmc_bank/nmc_bank_slow.lib

# The cones of the changed points are copied from the patched synthesis or
# mended in place, down to nets of the routed top; matches on random patterns
# are proved by an SMT solver before they are taken.
$(BUILD)/nmc_top_eco/patch.tcl: $(BUILD)/nmc_top_eco/start.v $(BUILD)/eco/synth/synth.v \
        $(BUILD)/eco/points/points.txt scripts/eco_cones.py
	python3 scripts/eco_cones.py --routed $(BUILD)/nmc_top_eco/start.v --patched $(BUILD)/eco/synth/synth.v \
	    --changed $(BUILD)/eco/points/points.txt --inserted-port 'scan_out*' --match function --rewire \
	    $(addprefix --liberty ,$(ECO_LIBERTY)) --tcl $@.new --report $(BUILD)/nmc_top_eco/patch.txt \
	    > $(BUILD)/nmc_top_eco/patch.log 2>&1 || { tail -5 $(BUILD)/nmc_top_eco/patch.log; exit 1; }
	@grep -E "^eco cones: [0-9]+ (cells|endpoints)" $(BUILD)/nmc_top_eco/patch.log
	@mv $@.new $@

# -----------------------------------------------------------------------------
# Stream and picture of the ECO top
# -----------------------------------------------------------------------------

$(BUILD)/nmc_top_eco/gds.sha: $(BUILD)/nmc_top_eco/2_repair.odb $(TOP_DIR)/nmc_bank.route.lef \
        $(BUILD)/nmc_bank/nmc_bank.gds FORCE
	$(call content_stamp,$(BUILD)/nmc_top_eco/2_repair.def flow/lib/gds.py $(PLATFORM_DIR)/KLayout/asap7.lyt \
	    $(TOP_GDS_LEFS) $(TOP_GDS_CELLS),gds | $(gds_version))

$(BUILD)/nmc_top_eco/nmc_top.gds: $(BUILD)/nmc_top_eco/gds.sha
	$(PYTHON_EXE) flow/lib/gds.py --def $(BUILD)/nmc_top_eco/2_repair.def --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
	    $(addprefix --lef ,$(TOP_GDS_LEFS)) $(addprefix --gds ,$(TOP_GDS_CELLS)) \
	    --allow-empty 'fakeram*' --output $@ > $(BUILD)/nmc_top_eco/gds.log 2>&1 \
	    || { tail -20 $(BUILD)/nmc_top_eco/gds.log; exit 1; }
	@tail -1 $(BUILD)/nmc_top_eco/gds.log

$(BUILD)/nmc_top_eco/final.png: $(BUILD)/nmc_top_eco/2_repair.odb flow/lib/picture.tcl
	cd $(BUILD)/nmc_top_eco && PICTURE_DEF=2_repair.def PICTURE_PNG=final.png \
	    PICTURE_LEFS="$(CURDIR)/$(TOP_DIR)/nmc_bank.route.lef" \
	    QT_QPA_PLATFORM=offscreen timeout 600 openroad -no_init -no_splash -threads $(THREADS) -exit \
	    $(CURDIR)/flow/lib/picture.tcl > final_picture.log 2>&1

.PRECIOUS: $(BUILD)/nmc_top_eco/gds.sha

.PHONY: eco-nmc_top gds-nmc_top_eco
eco-nmc_top: $(BUILD)/nmc_top_eco/2_repair.odb $(BUILD)/nmc_top_eco/final.png
gds-nmc_top_eco: $(BUILD)/nmc_top_eco/nmc_top.gds

# -----------------------------------------------------------------------------
# Own checks of the ECO top
# -----------------------------------------------------------------------------

# The release's own checks, read on the ECO top and the patched sources,
# each in a folder of its own; flat timing takes the parasitics of the
# ECO's sign-off run where it exists
ECO_CHECK_VARS = TOP_DEF=$(BUILD)/nmc_top_eco/2_repair.def CHECKS_DIR=$(BUILD)/checks_eco \
    TARGETS_OUT=$(BUILD)/targets_eco TARGETS_DEF_nmc_top=$(BUILD)/nmc_top_eco/2_repair.def \
    TARGETS_RUN_nmc_top=nmc_top_eco \
    SCAN_DIR=$(BUILD)/scan_eco SCAN_TOP_DEF=$(BUILD)/nmc_top_eco/2_repair.def \
    IR_SHIFT_DIR=$(BUILD)/ir_shift_eco IR_SHIFT_TOP_DEF=$(BUILD)/nmc_top_eco/2_repair.def \
    IR_SHIFT_VCD=$(BUILD)/scan_eco/activity/nmc_top_shift.vcd \
    SCAN_LINK_TOP=$(BUILD)/nmc_top_eco/nmc_top.v BENCH_DIR=$(BUILD)/bench_eco XCHECK_ROOT=$(BUILD)/eco/src

ECO_CHECKS := check-floorplan-nmc_top targets-nmc_top flat-timing scan-sim ir-shift xcheck scan-link-proof eco-equiv \
              eco-gatesim

.PHONY: own-checks-eco
own-checks-eco: gds-nmc_top_eco eco-sources
	@failed=""; \
	for check in $(ECO_CHECKS); do \
	    $(MAKE) --no-print-directory $$check $(ECO_CHECK_VARS) || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "own checks of the ECO top failed:$$failed"; exit 1; fi; \
	echo "own checks of the ECO top: all passed"
