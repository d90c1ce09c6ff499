# =============================================================================
# scan_held_flat.sdc : scan links between banks, for the flat read
# =============================================================================

# scan_held.sdc bounds the links with -to the banks' scan_in pins, which are
# endpoints while the banks are read as blocks. Read flat, the pins are
# hierarchical, the timer drops that bound as no valid endpoint, and the
# links are timed as half-cycle clk paths that no data takes outside shift.
# The same bound goes through the pins here.
set scan_links [get_pins {u_bank0/scan_in[*] u_bank1/scan_in[*] u_bank2/scan_in[*]}]
set_max_delay 1000 -ignore_clock_latency -through $scan_links
set_false_path -hold -through $scan_links
