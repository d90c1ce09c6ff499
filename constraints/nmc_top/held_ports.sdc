# =============================================================================
# held_ports.sdc : functional port budgets in scan shift
# =============================================================================

source /opt/signoff/sdc.tcl

set top [at_mean_arrival shift_clk_top]

# Functional ports held by the tester
# During shift the tester holds the functional inputs and ignores the
# outputs, and scan_en deselects every flop's functional input. The inputs
# are therefore bounded as static inputs, like the resets, with no hold
# check. Each output still gets the scan budget against the shift clock of
# the level behind it, so that no endpoint is left unconstrained.
set held_in [get_ports {req_valid[*] req_node[*] req_unit[*] spill_valid[*] spill_pop[*]
                        spill_wdata[*] fill_valid fill_node[*] fill_data[*]
                        ring_in_valid ring_in_data[*]}]
set held_out [get_ports {req_ready[*] spill_ready[*] spill_rvalid[*] spill_rdata[*]
                         spill_rerror[*] fill_ready}]
set_max_delay 1000 -ignore_clock_latency -from $held_in
set_false_path -hold -from $held_in
set_output_delay {*}$top -max 2000 $held_out
set_output_delay {*}$top -min 0    $held_out

# The ring leaves through bank 0.
set ring_out [get_ports {ring_out_valid ring_out_data[*]}]
set_output_delay {*}[at_mean_arrival shift_clk_b0] -max 2000 $ring_out
set_output_delay {*}[at_mean_arrival shift_clk_b0] -min 0    $ring_out

# Broadcast bits of bank k are launched on shift_clk_bk.
proc bank_slice {name width bank} {
    set bits {}
    for {set bit [expr {$width * $bank}]} {$bit < $width * ($bank + 1)} {incr bit} {
        lappend bits "$name\[$bit\]"
    }
    return $bits
}

for {set bank 0} {$bank < 4} {incr bank} {
    set ports [get_ports [concat \
        [bank_slice bc_valid 1 $bank] [bank_slice bc_node 10 $bank] \
        [bank_slice bc_mask 16 $bank] [bank_slice bc_data 512 $bank] \
        [bank_slice bc_error 1 $bank]]]
    set launch [at_mean_arrival shift_clk_b$bank]
    set_output_delay {*}$launch -max 2000 $ports
    set_output_delay {*}$launch -min 0    $ports
}
