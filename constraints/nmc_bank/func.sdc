# =============================================================================
# func.sdc : functional mode of nmc_bank
# =============================================================================

set bank_clocks {clk ring_clk}
source [file join [file dirname [info script]] clocks.sdc]

# Test controls low: both clock muxes pass clk and ring_clk
set_case_analysis 0 [get_ports test_mode]
# Scan enable held as the mode needs it
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] interface.sdc]
