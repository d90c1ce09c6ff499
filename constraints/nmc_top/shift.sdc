# =============================================================================
# shift.sdc : scan shift on the staggered clocks
# =============================================================================

set constraints [file dirname [info script]]

# Shifting needs test_mode high as well as scan_en.
set_case_analysis 1 [get_ports test_mode]

# scan_en high switches the clock multiplexers to the shift clocks
# and every flop to its scan input.
set_case_analysis 1 [get_ports scan_en]

# The tester stops clk and ring_clk during shift. The banks' clock pins for
# them lie behind the banks' own multiplexers, which the top's case analysis
# does not reach.
set_case_analysis 0 [get_ports {clk ring_clk}]

source [file join $constraints shift_clocks.sdc]
source [file join $constraints environment.sdc]
source [file join $constraints scan.sdc]
source [file join $constraints held_ports.sdc]
source [file join $constraints resets.sdc]
