// =============================================================================
// files.f : sources of the nmc_top testbench, in compile order
// =============================================================================
-f tb/rtl.f
tb/nmc_ref_model.sv
tb/nmc_ring_agent.sv
tb/nmc_tb.sv
