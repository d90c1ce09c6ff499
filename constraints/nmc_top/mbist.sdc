# =============================================================================
# mbist.sdc : memory BIST mode
# =============================================================================

set constraints [file dirname [info script]]

# The memory BIST runs on the functional clocks with test_mode low.
set_case_analysis 0 [get_ports test_mode]

# Flops capture functional data while scan_en is low.
set_case_analysis 0 [get_ports scan_en]

source [file join $constraints clocks.sdc]
source [file join $constraints environment.sdc]
source [file join $constraints ports.sdc]
source [file join $constraints resets.sdc]
