# =============================================================================
# flow.sdc : all modes at once, for synthesis and layout
# =============================================================================

# Every clock at once, with test_mode and scan_en left free, so that the
# flow repairs setup and hold of functional and shift paths alike.
# Sign-off times each mode from its own file.
set bank_clocks {clk ring_clk shift_clk}
source [file join [file dirname [info script]] clocks.sdc]

# Behind the two nmc_clock_mux instances shift_clk never runs together with
# clk or ring_clk, so no path between them is timed
set_clock_groups -physically_exclusive -group {clk ring_clk} -group {shift_clk}

source [file join [file dirname [info script]] interface.sdc]

# -----------------------------------------------------------------------------
# Scan ports outside shift
# -----------------------------------------------------------------------------

# The mode files time the scan ports against clk as well, with 20% of the
# period; the same budgets here let the flow repair those paths too
set outside [at_mean_arrival clk]
set_input_delay  {*}$outside -add_delay -max 200 [get_ports scan_in*]
set_input_delay  {*}$outside -add_delay -min 0   [get_ports scan_in*]
set_output_delay {*}$outside -add_delay -max 200 [get_ports scan_out*]
set_output_delay {*}$outside -add_delay -min 0   [get_ports scan_out*]

# -----------------------------------------------------------------------------
# Test controls
# -----------------------------------------------------------------------------

# Plain shift_clk without a reference pin, since both controls reach every
# register clock pin through the clock mux select
set test_controls [get_ports {test_mode scan_en}]
set_input_delay -clock shift_clk -max 2000 $test_controls
set_input_delay -clock shift_clk -min 0    $test_controls

# The mux select moves only while both clocks are stopped, so the gating
# check that the timer infers on the AND-OR cell times a change that never
# happens
set_disable_inferred_clock_gating [get_cells {u_clk_mux.u_mux u_ring_clk_mux.u_mux}]
