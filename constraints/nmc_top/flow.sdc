# =============================================================================
# flow.sdc : all modes at once for synthesis and layout
# =============================================================================

set constraints [file dirname [info script]]

# test_mode and scan_en are left free, so that the flow times and repairs
# functional and shift paths in one pass.
source [file join $constraints clocks.sdc]
source [file join $constraints shift_clocks.sdc]

# Functional and shift clocks meet only behind the clock multiplexers, which
# pass exactly one of them at a time.
set_clock_groups -logically_exclusive \
    -group [get_clocks {clk ring_clk}] \
    -group [get_clocks {shift_clk_b0 shift_clk_b1 shift_clk_b2 shift_clk_b3 shift_clk_top}]

source [file join $constraints environment.sdc]
source [file join $constraints ports.sdc]
source [file join $constraints resets.sdc]
source [file join $constraints scan.sdc]
