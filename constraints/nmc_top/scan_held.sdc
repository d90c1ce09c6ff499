# =============================================================================
# scan_held.sdc : scan_in outside shift (func, capture and mbist)
# =============================================================================

# Held scan inputs
# Outside shift the tester holds scan_in, and scan_en low deselects the scan
# input of every flop, bank 3's first stages included, so the ports carry no
# data into either clock domain. They are bounded like the
# asynchronous resets, with no hold check. A clocked budget here would tie
# the ports to clk and bound them against bank 3's ring_clk stages, which
# leaves no room for the delay that shift hold into bank 3 needs.
set held_scan [get_ports {scan_in[*]}]
set_max_delay 1000 -ignore_clock_latency -from $held_scan
set_false_path -hold -from $held_scan
