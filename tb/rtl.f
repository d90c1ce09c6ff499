// =============================================================================
// rtl.f : design, SRAM models and kit cells of nmc_top
// =============================================================================
rtl/common/nmc_pkg.sv
rtl/common/nmc_ecc_pkg.sv
rtl/common/nmc_cdc_command.sv
rtl/common/nmc_clock_gate.sv
rtl/common/nmc_clock_mux.sv
rtl/common/nmc_ecc_correct.sv
rtl/common/nmc_ecc_encode.sv
rtl/common/nmc_ecc_syndrome.sv
rtl/common/nmc_lockup_latch.sv
rtl/common/nmc_march.sv
rtl/common/nmc_march_check.sv
rtl/common/nmc_march_pattern.sv
rtl/common/nmc_reset_sync.sv
rtl/common/nmc_resets.sv
rtl/common/nmc_ring_node.sv
rtl/common/nmc_sram_256x128.sv
rtl/common/nmc_sram_256x32.sv
rtl/common/nmc_sram_256x64.sv
rtl/common/nmc_sync.sv
rtl/bank/nmc_bank.sv
rtl/bank/nmc_bank_array.sv
rtl/bank/nmc_bank_bist.sv
rtl/bank/nmc_bank_correct.sv
rtl/bank/nmc_bank_fill.sv
rtl/bank/nmc_bank_registers.sv
rtl/bank/nmc_bank_table.sv
rtl/top/nmc_top.sv
rtl/top/nmc_top_arbiter.sv
rtl/top/nmc_top_bist.sv
rtl/top/nmc_top_fill.sv
rtl/top/nmc_top_hash.sv
rtl/top/nmc_top_request.sv
rtl/top/nmc_top_ring.sv
rtl/top/nmc_top_skid.sv
rtl/top/nmc_top_spill.sv
model/sram/fakeram7_256x32.v
model/sram/fakeram_256x128.v
model/sram/fakeram_256x64.v
${FLOW_HOME}/platforms/asap7/verilog/stdcell/asap7sc7p5t_AO_RVT_TT_201020.v
${FLOW_HOME}/platforms/asap7/verilog/stdcell/asap7sc7p5t_INVBUF_RVT_TT_201020.v
${FLOW_HOME}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
