# =============================================================================
# equiv.inc.mk : eqcheck of a level's placed netlist against its RTL
# =============================================================================

EQUIV_LEVELS ?= nmc_bank
EQUIV_STAGE  ?= 5_place_detail
EQUIV_WALL   ?= 1800

equiv_libraries = $(foreach vt,R L SL,$(addprefix $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_, \
    INVBUF_$(vt)VT_SS_nldm_220122.lib.gz SIMPLE_$(vt)VT_SS_nldm_211120.lib.gz \
    AO_$(vt)VT_SS_nldm_211120.lib.gz OA_$(vt)VT_SS_nldm_211120.lib.gz SEQ_$(vt)VT_SS_nldm_220123.lib))

equiv_macros = $(addprefix $(PLATFORM_DIR)/lib/NLDM/,$(addsuffix .lib,$(synth_macros.$(1))))

# eqcheck refuses paths through links and inputs in its own folder, so it
# runs in the real build folder with everything one folder below
equiv_dir = $(realpath $(BUILD))/$(1)/equiv

.PHONY: $(addprefix equiv-,$(EQUIV_LEVELS))
$(addprefix equiv-,$(EQUIV_LEVELS)): equiv-%: $(BUILD)/%/$(EQUIV_STAGE).odb $(BUILD)/synth/%/synth.v
	rm -rf $(call equiv_dir,$*) && mkdir -p $(call equiv_dir,$*)/inputs
	LEVEL=$* NETLIST_STAGE=$(EQUIV_STAGE) NETLIST_DROP_PORTS="scan_out*" \
	NETLIST_FILE=$(call equiv_dir,$*)/inputs/net.v \
	    $(PNR) -threads $(THREADS) -no_init -exit flow/lib/write_netlist.tcl > $(BUILD)/$*/equiv_netlist.log 2>&1
	$(SYNTH) ref --top $* $(addprefix --lib ,$(equiv_libraries) $(call equiv_macros,$*)) \
	    --remove-port scan_out --threads $(THREADS) \
	    -o $(call equiv_dir,$*)/inputs/ref.v --findings $(call equiv_dir,$*)/inputs/findings.txt \
	    $(call synth_files,$*) > $(BUILD)/$*/equiv_ref.log 2>&1
	cp -r $(BUILD)/synth/$*/stages $(call equiv_dir,$*)/inputs/stages
	{ echo "input_paths:"; \
	  echo "  - ['inputs/ref.v', 'inputs/ref.v.boxes']"; \
	  echo "  - ['inputs/net.v', 'inputs/ref.v.boxes']"; \
	  echo "verilog_design1_top: '$*'"; \
	  echo "verilog_design2_top: '$*'"; \
	  echo "liberty_files: [$(subst $(eval) ,$(comma) ,$(foreach lib,$(equiv_libraries) $(call equiv_macros,$*),'$(lib)'))]"; \
	  echo "mode: replace"; \
	  echo "golden_x: dont_care"; \
	  echo "coarse_cells: true"; \
	  echo "clock: ['clk', 'ring_clk', 'shift_clk']"; \
	  echo "control_rule: off"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "hints: ['inputs/stages']"; \
	  echo "threads: $(THREADS)"; \
	  echo "budget_wall_s: $(EQUIV_WALL)"; \
	  echo "report_json: report.json"; \
	  echo "log_file: eqcheck.log"; \
	} > $(call equiv_dir,$*)/job.yaml
	cd $(call equiv_dir,$*) && $(EQUIV) --config job.yaml > run.log 2>&1; \
	    status=$$?; tail -5 run.log; echo "equivalence of $* ($(EQUIV_STAGE)): exit $$status"; exit $$status

comma := ,
