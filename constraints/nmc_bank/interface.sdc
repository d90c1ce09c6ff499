# =============================================================================
# interface.sdc : port budgets and crossings of nmc_bank
# =============================================================================

# -----------------------------------------------------------------------------
# Drivers and loads
# -----------------------------------------------------------------------------

# The timing views are written without drivers (views.sdc), since the
# model would count the driving cell into every arc
if {![info exists bank_drivers] || $bank_drivers} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl

# -----------------------------------------------------------------------------
# clk interface
# -----------------------------------------------------------------------------

if {"clk" in $bank_clocks} {
    set outside [at_mean_arrival clk]

    set lane_inputs [get_ports {lane_valid* lane_node* lane_unit* bist_start}]
    set_input_delay {*}$outside -max 520 $lane_inputs
    set_input_delay {*}$outside -min 0   $lane_inputs

    set fill_inputs [get_ports {fill_valid fill_addr* fill_data*}]
    set_input_delay {*}$outside -max 550 $fill_inputs
    set_input_delay {*}$outside -min 0   $fill_inputs

    set broadcast [get_ports {bc_valid bc_node* bc_mask* bc_data* bc_error}]
    set_output_delay {*}$outside -max 500 $broadcast
    set_output_delay {*}$outside -min 0   $broadcast

    set status_outputs [get_ports {lane_credit* bist_busy fill_ready}]
    set_output_delay {*}$outside -max 500 $status_outputs
    set_output_delay {*}$outside -min 0   $status_outputs

    # The reset is asynchronous and only meets the two reset synchronizers
    set_input_delay {*}$outside 0 [get_ports rst_n]

    # Scan ports stay idle outside shift but still reach registers. The
    # lockup latches open in the low phase of clk and pass scan_out half a
    # cycle late, so both sides keep 20% of the period.
    if {"shift_clk" ni $bank_clocks} {
        set_input_delay  {*}$outside -max 200 [get_ports scan_in*]
        set_input_delay  {*}$outside -min 0   [get_ports scan_in*]
        set_output_delay {*}$outside -max 200 [get_ports scan_out*]
        set_output_delay {*}$outside -min 0   [get_ports scan_out*]
    }
}

# -----------------------------------------------------------------------------
# ring_clk interface
# -----------------------------------------------------------------------------

if {"ring_clk" in $bank_clocks} {
    set outside [at_mean_arrival ring_clk]

    set ring_inputs [get_ports {ring_in_valid ring_in_data* bank_id*}]
    set_input_delay {*}$outside -max 4000 $ring_inputs
    set_input_delay {*}$outside -min 0    $ring_inputs

    set ring_outputs [get_ports {ring_out_valid ring_out_data*}]
    set_output_delay {*}$outside -max 4000 $ring_outputs
    set_output_delay {*}$outside -min 0    $ring_outputs

    set_input_delay {*}$outside 0 [get_ports ring_rst_n]
}

# -----------------------------------------------------------------------------
# shift_clk interface
# -----------------------------------------------------------------------------

if {"shift_clk" in $bank_clocks} {
    set outside [at_mean_arrival shift_clk]

    set_input_delay {*}$outside -max 2000 [get_ports scan_in*]
    set_input_delay {*}$outside -min 0    [get_ports scan_in*]
    set_output_delay {*}$outside -max 2000 [get_ports scan_out*]
    set_output_delay {*}$outside -min 0    [get_ports scan_out*]
}

# Functional ports idle while the chains shift, held to the shift budget
if {$bank_clocks eq "shift_clk"} {
    set idle_inputs [get_ports {lane_valid* lane_node* lane_unit* fill_valid fill_addr* fill_data* bist_start ring_in_* bank_id*}]
    set_input_delay {*}$outside -max 2000 $idle_inputs
    set_input_delay {*}$outside -min 0    $idle_inputs
    # The resets stay asynchronous, bounded below as in the other modes
    set_input_delay {*}$outside 0 [get_ports {rst_n ring_rst_n}]
    set idle_outputs [get_ports {lane_credit* bc_* fill_ready bist_busy ring_out_*}]
    set_output_delay {*}$outside -max 2000 $idle_outputs
    set_output_delay {*}$outside -min 0    $idle_outputs
}

# -----------------------------------------------------------------------------
# Crossings and asynchronous resets
# -----------------------------------------------------------------------------

if {"clk" in $bank_clocks && "ring_clk" in $bank_clocks} {
    # Register transfers between clk and ring_clk pass nmc_sync stages or
    # held words, so each path is bounded to one clk period, not timed
    set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
    # Hold is not checked where the clocks are asynchronous
    set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
    # Same bound from ring_clk to clk
    set_max_delay 1000 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
    # Hold is not checked where the clocks are asynchronous
    set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
}

# Both resets enter nmc_reset_sync stages, which take them asynchronously,
# in every mode
set_max_delay 1000 -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
# No hold check on an asynchronous reset
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]
