# =============================================================================
# ports.sdc : functional port budgets by interface
# =============================================================================

source /opt/signoff/sdc.tcl

set outside [at_mean_arrival clk]

# Requests
set request_in [get_ports {req_valid[*] req_node[*] req_unit[*]}]
set_input_delay  {*}$outside -max 400 $request_in
set_input_delay  {*}$outside -min 0   $request_in
set_output_delay {*}$outside -max 400 [get_ports {req_ready[*]}]
set_output_delay {*}$outside -min 0   [get_ports {req_ready[*]}]

# Broadcasts
set broadcast [get_ports {bc_valid[*] bc_node[*] bc_mask[*] bc_data[*] bc_error[*]}]
set_output_delay {*}$outside -max 450 $broadcast
set_output_delay {*}$outside -min 0   $broadcast

# Spill
set spill_in  [get_ports {spill_valid[*] spill_pop[*] spill_wdata[*]}]
set spill_out [get_ports {spill_ready[*] spill_rvalid[*] spill_rdata[*] spill_rerror[*]}]
set_input_delay  {*}$outside -max 400 $spill_in
set_input_delay  {*}$outside -min 0   $spill_in
set_output_delay {*}$outside -max 400 $spill_out
set_output_delay {*}$outside -min 0   $spill_out

# Fill
set fill_in [get_ports {fill_valid fill_node[*] fill_data[*]}]
set_input_delay  {*}$outside -max 550 $fill_in
set_input_delay  {*}$outside -min 0   $fill_in
set_output_delay {*}$outside -max 550 [get_ports fill_ready]
set_output_delay {*}$outside -min 0   [get_ports fill_ready]

# Register ring
set ring [at_mean_arrival ring_clk]
set ring_in  [get_ports {ring_in_valid ring_in_data[*]}]
set ring_out [get_ports {ring_out_valid ring_out_data[*]}]
set_input_delay  {*}$ring -max 4000 $ring_in
set_input_delay  {*}$ring -min 0    $ring_in
set_output_delay {*}$ring -max 4000 $ring_out
set_output_delay {*}$ring -min 0    $ring_out

# Scan ports
# The tester ignores scan_out outside shift. It keeps 40% of the clk period,
# as it keeps 40% of the shift period in shift. scan_in is held by the
# tester outside shift and is bounded as a static input (scan_held.sdc).
set_output_delay {*}$outside -max 400 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0   [get_ports {scan_out[*]}]
