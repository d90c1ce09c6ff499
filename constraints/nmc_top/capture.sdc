# =============================================================================
# capture.sdc : scan capture at speed
# =============================================================================

set constraints [file dirname [info script]]

# test_mode high with scan_en low gives the at-speed capture on clk.
set_case_analysis 1 [get_ports test_mode]

# Flops capture functional data while scan_en is low.
set_case_analysis 0 [get_ports scan_en]

source [file join $constraints clocks.sdc]
source [file join $constraints environment.sdc]
source [file join $constraints ports.sdc]
source [file join $constraints resets.sdc]
