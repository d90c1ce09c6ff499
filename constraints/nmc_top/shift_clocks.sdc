# =============================================================================
# shift_clocks.sdc : staggered scan shift clocks
# =============================================================================

# The five shift clocks are copies of one tester clock with edges 0.5 ns
# apart, so they are created as one family and timed together.
set shift_edges {
    shift_clk_b0     0
    shift_clk_b1   500
    shift_clk_b2  1000
    shift_clk_b3  1500
    shift_clk_top 2000
}

foreach {name rise} $shift_edges {
    create_clock -name $name -period 5000 \
        -waveform [list $rise [expr {$rise + 2500}]] [get_ports $name]
    set_clock_uncertainty -setup 30 [get_clocks $name]
    set_clock_uncertainty -hold  8  [get_clocks $name]
}
