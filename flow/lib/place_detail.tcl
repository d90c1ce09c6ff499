# =============================================================================
# place_detail.tcl : repair and legal placement
# =============================================================================

source flow/lib/common.tcl
load_stage 4_scan_stitch
set_routing_layers -signal $signal_layers -clock $clock_layers

# Sign-off wants a buffer between every input port and its logic
buffer_ports -inputs

estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $setup_margin

detailed_placement
improve_placement
check_placement -verbose

save_stage 5_place_detail
estimate_parasitics -placement
report_stage 5_place_detail
