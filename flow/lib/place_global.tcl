# =============================================================================
# place_global.tcl : first global placement
# =============================================================================

source flow/lib/common.tcl
load_stage 2_scan_swap
set_routing_layers -signal $signal_layers -clock $clock_layers

global_placement -timing_driven -density $place_density

save_stage 3_place_global
estimate_parasitics -placement
report_stage 3_place_global
