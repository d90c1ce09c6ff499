# =============================================================================
# shift.sdc : scan shift mode of nmc_bank
# =============================================================================

set bank_clocks {shift_clk}
source [file join [file dirname [info script]] clocks.sdc]

# Shift: both clock muxes pass shift_clk and every flop takes scan_in
set_case_analysis 1 [get_ports test_mode]
# Scan enable held as the mode needs it
set_case_analysis 1 [get_ports scan_en]

source [file join [file dirname [info script]] interface.sdc]
