# =============================================================================
# scan.sdc : scan chain port budgets
# =============================================================================

source /opt/signoff/sdc.tcl

# Scan chains
# Every chain enters bank 3 first and leaves through the top's own segment.
# The delays are added, so that the flow keeps the clk budget beside them.
set entry [at_mean_arrival shift_clk_b3]
set top   [at_mean_arrival shift_clk_top]
set_input_delay  {*}$entry -max 2000 -add_delay [get_ports {scan_in[*]}]
set_input_delay  {*}$entry -min 0    -add_delay [get_ports {scan_in[*]}]
set_output_delay {*}$top   -max 2000 -add_delay [get_ports {scan_out[*]}]
set_output_delay {*}$top   -min 0    -add_delay [get_ports {scan_out[*]}]
