# =============================================================================
# place_global.tcl : first global placement
# =============================================================================

source flow/lib/common.tcl
load_stage 2_scan_swap
set_routing_layers -signal $signal_layers -clock $clock_layers

set overflow {}
if {[info exists place_overflow]} {
    set overflow [list -overflow $place_overflow]
}
global_placement -timing_driven -density $place_density {*}$overflow

# Moves of the level's own after placement, such as cells off its blocks
if {[info exists place_global_hook]} {
    source $place_global_hook
}

save_stage 3_place_global
estimate_parasitics -placement
report_stage 3_place_global
