# =============================================================================
# mbist.sdc : memory BIST mode
# =============================================================================

set constraints [file dirname [info script]]

# The memory BIST runs on the functional clocks with test_mode low.
set_case_analysis 0 [get_ports test_mode]

# Flops capture functional data while scan_en is low.
set_case_analysis 0 [get_ports scan_en]

# The tester holds the shift clocks low outside shift. The banks' clock pins
# for them lie behind the banks' own multiplexers, which the top's case
# analysis does not reach.
set_case_analysis 0 [get_ports {shift_clk_b0 shift_clk_b1 shift_clk_b2 shift_clk_b3 shift_clk_top}]

source [file join $constraints clocks.sdc]
source [file join $constraints environment.sdc]
source [file join $constraints ports.sdc]
source [file join $constraints resets.sdc]
source [file join $constraints scan_held.sdc]
