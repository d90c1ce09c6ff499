# =============================================================================
# eco.inc.mk : gatesyn, eqcheck and laypnr steps of the release 1.4 ECO
# =============================================================================

# Kept outside the build, which release 1.5 lays out anew. These rules run
# at commit 6430948, where make includes them.

ECO_TOP      := $(BUILD)/nmc_top_eco
ECO_SYNTH    := $(BUILD)/eco/synth
ECO_POINTS   := $(BUILD)/eco/points
ECO_LAYOUT   := LEVEL=nmc_top_eco $(PNR) -threads $(THREADS) -no_init -exit
ECO_FLOW     := flow/lib/common.tcl flow/nmc_top/setup.tcl flow/nmc_top_eco/setup.tcl
ECO_WALL     ?= 1800

# Repair reads OpenROAD's extraction, so its version is part of the stamp
rcx_version = $(shell openroad -version 2>/dev/null | head -1)

# Libraries of the equivalence runs: the cells, the spill SRAM and the bank's
# slow view, whose pins stand for the bank
eco_equiv_libraries = $(equiv_libraries) $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib \
    $(realpath $(BUILD))/nmc_bank/nmc_bank_slow.lib
eco_equiv_list = [$(subst $(eval) ,$(comma) ,$(foreach lib,$(eco_equiv_libraries),'$(lib)'))]
eco_equiv_clocks := ['clk', 'ring_clk', 'shift_clk_top', 'shift_clk_b0', 'shift_clk_b1', 'shift_clk_b2', 'shift_clk_b3']

# -----------------------------------------------------------------------------
# Synthesis of the patched RTL, as the release was synthesized
# -----------------------------------------------------------------------------

eco_synth_files = $(shell tclsh flow/lib/design_files.tcl nmc_top_eco)

$(ECO_SYNTH)/inputs.sha: $(BUILD)/eco/src/.patched FORCE
	$(call content_stamp,tools/synth.tcl designs/nmc_top_eco.json $(eco_synth_files) \
	    $(wildcard constraints/nmc_top/*.sdc),$(synth_macros.nmc_top) | $(synth_blackbox.nmc_top) \
	    | $(shell $(SYNTH) --version | head -1))

$(ECO_SYNTH)/synth.v: $(ECO_SYNTH)/inputs.sha
	@rm -rf $(@D)/stages
	SYNTH_TOP=nmc_top SYNTH_OUT=$(@D) SYNTH_SDC=constraints/nmc_top/flow.sdc \
	SYNTH_MACROS="$(synth_macros.nmc_top)" SYNTH_BLACKBOX="$(synth_blackbox.nmc_top)" \
	SYNTH_FILES="$(eco_synth_files)" \
	    $(SYNTH) tools/synth.tcl > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }

.PRECIOUS: $(ECO_SYNTH)/inputs.sha $(ECO_SYNTH)/synth.v

# -----------------------------------------------------------------------------
# Changed points: the patched against the frozen synthesis, register by
# register, with the new registers cut to inputs of both
# -----------------------------------------------------------------------------

$(ECO_POINTS)/points.txt: $(ECO_SYNTH)/synth.v $(BUILD)/synth/nmc_top/synth.v scripts/eco_points.py \
        $(BUILD)/nmc_bank/nmc_bank_slow.lib
	rm -rf $(realpath $(BUILD))/eco/points && mkdir -p $(realpath $(BUILD))/eco/points/inputs
	python3 scripts/eco_points.py prepare --frozen $(BUILD)/synth/nmc_top/synth.v --patched $(ECO_SYNTH)/synth.v \
	    --golden $(ECO_POINTS)/inputs/patched.v --candidate $(ECO_POINTS)/inputs/frozen.v --new $(ECO_POINTS)/new.txt
	{ echo "input_paths: ['inputs/patched.v', 'inputs/frozen.v']"; \
	  echo "verilog_design1_top: 'nmc_top'"; \
	  echo "verilog_design2_top: 'nmc_top'"; \
	  echo "liberty_files: $(eco_equiv_list)"; \
	  echo "registers: paired"; \
	  echo "clock: $(eco_equiv_clocks)"; \
	  echo "control_rule: off"; \
	  echo "search: points"; \
	  echo "max_reported_differences: 1000"; \
	  echo "threads: $(THREADS)"; \
	  echo "budget_wall_s: $(ECO_WALL)"; \
	  echo "report_json: report.json"; \
	  echo "log_file: eqcheck.log"; \
	} > $(ECO_POINTS)/job.yaml
	-cd $(realpath $(BUILD))/eco/points && $(EQUIV) --config job.yaml > run.log 2>&1
	python3 scripts/eco_points.py points --report $(ECO_POINTS)/report.json --points $@

# -----------------------------------------------------------------------------
# Layout stages on the routed release 1.3 top
# -----------------------------------------------------------------------------

# Netlist of the routed release 1.3 top, from its database
$(ECO_TOP)/start.v: $(BUILD)/nmc_top/9_eco.odb flow/lib/write_netlist.tcl
	@mkdir -p $(@D)
	LEVEL=nmc_top NETLIST_STAGE=9_eco NETLIST_DROP_PORTS="" NETLIST_FILE=$@ \
	    $(PNR) -threads $(THREADS) -no_init -exit flow/lib/write_netlist.tcl > $(ECO_TOP)/start_netlist.log 2>&1 \
	    || { tail -5 $(ECO_TOP)/start_netlist.log; exit 1; }

# $(call eco_stage,STAGE,INPUTS,SCRIPT)
define eco_stage
$(ECO_TOP)/$(1).sha: $(2) FORCE
	$$(call content_stamp,$$(filter-out FORCE,$$^) $(ECO_FLOW) $(3) flow/lib/via_resistance.tcl flow/lib/extract_rcx.tcl \
	    $$(wildcard constraints/nmc_top/*.sdc),$(1) | $(THREADS) | $$(pnr_version) | $$(rcx_version))

$(ECO_TOP)/$(1).odb: $(ECO_TOP)/$(1).sha
	$$(ECO_LAYOUT) $(3) > $(ECO_TOP)/$(1).log 2>&1 || { tail -20 $(ECO_TOP)/$(1).log; exit 1; }
	@grep -E "^eco: (cells|[0-9]+ cells)" $(ECO_TOP)/$(1).log || true

.PRECIOUS: $(ECO_TOP)/$(1).sha $(ECO_TOP)/$(1).odb
endef

$(eval $(call eco_stage,1_function,$(BUILD)/nmc_top/9_eco.odb $(ECO_TOP)/patch.tcl,flow/nmc_top_eco/function.tcl))
$(eval $(call eco_stage,2_repair,$(ECO_TOP)/1_function.odb,flow/nmc_top_eco/repair.tcl))

$(ECO_TOP)/2_repair.def $(ECO_TOP)/nmc_top.v: $(ECO_TOP)/2_repair.odb ;

# -----------------------------------------------------------------------------
# The ECO netlist against the patched synthesis
# -----------------------------------------------------------------------------

# Register by register, in functional mode, with the scan outputs off both
.PHONY: eco-equiv
eco-equiv: $(ECO_TOP)/2_repair.odb $(ECO_SYNTH)/synth.v scripts/eco_points.py
	rm -rf $(realpath $(BUILD))/nmc_top_eco/equiv && mkdir -p $(realpath $(BUILD))/nmc_top_eco/equiv/inputs
	LEVEL=nmc_top_eco NETLIST_STAGE=2_repair NETLIST_DROP_PORTS="scan_out*" \
	NETLIST_FILE=$(realpath $(BUILD))/nmc_top_eco/equiv/inputs/net.v \
	    $(PNR) -threads $(THREADS) -no_init -exit flow/lib/write_netlist.tcl > $(ECO_TOP)/equiv_netlist.log 2>&1
	python3 scripts/eco_points.py unscan --netlist $(ECO_SYNTH)/synth.v --port scan_out \
	    --output $(ECO_TOP)/equiv/inputs/golden.v
	{ echo "input_paths: ['inputs/golden.v', 'inputs/net.v']"; \
	  echo "verilog_design1_top: 'nmc_top'"; \
	  echo "verilog_design2_top: 'nmc_top'"; \
	  echo "liberty_files: $(eco_equiv_list)"; \
	  echo "registers: paired"; \
	  echo "clock: $(eco_equiv_clocks)"; \
	  echo "control_rule: off"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "threads: $(THREADS)"; \
	  echo "budget_wall_s: $(ECO_WALL)"; \
	  echo "report_json: report.json"; \
	  echo "log_file: eqcheck.log"; \
	} > $(ECO_TOP)/equiv/job.yaml
	cd $(realpath $(BUILD))/nmc_top_eco/equiv && $(EQUIV) --config job.yaml > run.log 2>&1; \
	    status=$$?; tail -2 run.log; echo "equivalence of the ECO top with the patched synthesis: exit $$status"; \
	    exit $$status

# -----------------------------------------------------------------------------
# Hold readings of three extractions
# -----------------------------------------------------------------------------

# Hold at FF on the worst hold endpoints of the ECO's sign-off run in each
# mode, read with the router's extraction (cuts at 0 ohm and at the kit's
# values) and with OpenROAD's, beside the sign-off's own figure
ECO_READINGS      := $(ECO_TOP)/readings
ECO_READING_MODES := shift func capture mbist

.PHONY: eco-readings
eco-readings: $(ECO_TOP)/2_repair.odb
	@for mode in $(ECO_READING_MODES); do \
	    mkdir -p $(ECO_READINGS)/$$mode; \
	    python3 scripts/eco_readings.py endpoints --report $(BUILD)/signoff/nmc_top_eco/timing/$$mode/FF/hold.rpt \
	        --count 10 --output $(ECO_READINGS)/$$mode/endpoints.txt || exit 1; \
	    LEVEL=nmc_top_eco READINGS_ODB=$(ECO_TOP)/2_repair.odb READINGS_MODE=$$mode \
	    READINGS_PINS="$$(cut -f2 $(ECO_READINGS)/$$mode/endpoints.txt)" READINGS_OUT=$(ECO_READINGS)/$$mode/readings.txt \
	        $(PNR) -threads $(THREADS) -no_init -exit scripts/eco_readings.tcl > $(ECO_READINGS)/$$mode/readings.log 2>&1 \
	        || { tail -5 $(ECO_READINGS)/$$mode/readings.log; exit 1; }; \
	done
	python3 scripts/eco_readings.py table --folder $(ECO_READINGS) --modes $(ECO_READING_MODES) \
	    --output $(ECO_READINGS)/table.txt
	@cat $(ECO_READINGS)/table.txt

# -----------------------------------------------------------------------------
# Testbench runs on the ECO netlist
# -----------------------------------------------------------------------------

# The patched testbench on the layout netlists of the ECO top and the bank,
# four-state from an unknown start and without cell delays. The kit's cell
# models cover the R cells only, so the L and SL cells take the R model of
# the same function. ECO_GATESIM_TOP names another top netlist, such as the
# release 1.3 one, on which the spill runs must fail.
ECO_GATESIM       := $(BUILD)/eco/gatesim
ECO_GATESIM_TOP   ?= $(ECO_TOP)/nmc_top.v
ECO_GATESIM_TESTS ?= spill_bist spill_hash spill_start spill_reset mbist workload reset_clk reset_ring

.PHONY: eco-gatesim
eco-gatesim: eco-sources
	@mkdir -p $(ECO_GATESIM)
	sed -E 's/_ASAP7_75t_(L|SL) /_ASAP7_75t_R /' $(ECO_GATESIM_TOP) > $(ECO_GATESIM)/nmc_top.sim.v
	sed -E 's/_ASAP7_75t_(L|SL) /_ASAP7_75t_R /' $(BUILD)/nmc_bank/nmc_bank.v > $(ECO_GATESIM)/nmc_bank.sim.v
	@failed=""; for test in $(ECO_GATESIM_TESTS); do \
	    $(SIM) sim -nospecify --top nmc_tb --seed $(BENCH_SEED) --threads 4 --build-threads 4 \
	        $(scan_models) $(ECO_GATESIM)/nmc_bank.sim.v $(ECO_GATESIM)/nmc_top.sim.v \
	        $(addprefix $(ECO_SRC)/tb/,nmc_ref_model.sv nmc_ring_agent.sv nmc_tb.sv) \
	        +test=$$test +seed=$(BENCH_SEED) $(BENCH_PERIOD) > $(ECO_GATESIM)/$$test.log 2>&1; \
	    if grep -q '^BENCH PASS$$' $(ECO_GATESIM)/$$test.log; then \
	        echo "$$test: pass on $(notdir $(ECO_GATESIM_TOP)) $$(grep -m1 "^INFO $$test seed" $(ECO_GATESIM)/$$test.log | cut -d: -f2)"; \
	    else \
	        echo "$$test: FAIL"; grep -m3 '^ERROR' $(ECO_GATESIM)/$$test.log | sed 's/^/    /'; failed="$$failed $$test"; \
	    fi; \
	done; \
	if [ -n "$$failed" ]; then echo "ECO netlist runs failed:$$failed"; exit 1; fi
