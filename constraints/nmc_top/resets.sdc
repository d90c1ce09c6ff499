# =============================================================================
# resets.sdc : asynchronous reset bounds
# =============================================================================

# Asynchronous resets
# rst_n and ring_rst_n are sampled by two-flop synchronizers in every level,
# so they get a bound instead of a clocked budget, and no hold check.
set resets [get_ports {rst_n ring_rst_n}]
set_max_delay 1000 -ignore_clock_latency -from $resets
set_false_path -hold -from $resets
