# =============================================================================
# scan_held.sdc : scan inputs outside shift (func, capture, mbist)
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

# Scan links between banks
# Outside shift scan_en low deselects the scan input of every flop, so the
# link from one bank's scan_out to the next bank's scan_in carries no data.
# The banks' timing views keep the scan input's setup without that
# condition, and the link from the falling-edge lockup latch would bind clk
# at half a cycle. scripts/scan_link_proof.py shows on both netlists that
# these pins reach only scan inputs whose select is scan_en. Some chains
# enter a bank on ring_clk flops, so the links keep the crossing's bound.
set scan_links [get_pins {u_bank0/scan_in[*] u_bank1/scan_in[*] u_bank2/scan_in[*]}]
set_max_delay 1000 -ignore_clock_latency -to $scan_links
set_false_path -hold -to $scan_links
