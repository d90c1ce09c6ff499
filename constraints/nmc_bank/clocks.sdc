# =============================================================================
# clocks.sdc : clocks, uncertainty and derates of nmc_bank
# =============================================================================

# ps and fF, as in the ASAP7 libraries
set clock_period(clk)       1000
set clock_period(ring_clk)  10000
set clock_period(shift_clk) 5000

foreach clock $bank_clocks {
    create_clock -name $clock -period $clock_period($clock) [get_ports $clock]
}

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# -----------------------------------------------------------------------------
# On-chip variation
# -----------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM views are typical only, so they carry twice the derate
set sram_cells [get_lib_cells {*/fakeram_256x128 */fakeram_256x64}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late  1.10 -cell_delay $sram_cells
