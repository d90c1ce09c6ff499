# =============================================================================
# func.sdc : functional mode
# =============================================================================

set constraints [file dirname [info script]]

# The clock multiplexers pass clk and ring_clk while test_mode is low.
set_case_analysis 0 [get_ports test_mode]

# Flops capture functional data while scan_en is low.
set_case_analysis 0 [get_ports scan_en]

source [file join $constraints clocks.sdc]
source [file join $constraints environment.sdc]
source [file join $constraints ports.sdc]
source [file join $constraints resets.sdc]
