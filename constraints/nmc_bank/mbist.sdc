# =============================================================================
# mbist.sdc : memory BIST mode of nmc_bank
# =============================================================================

set bank_clocks {clk ring_clk}
source [file join [file dirname [info script]] clocks.sdc]

# The BIST runs on the functional clocks, so it is timed as func
set_case_analysis 0 [get_ports test_mode]
# Scan enable held as the mode needs it
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] interface.sdc]
