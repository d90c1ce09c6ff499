# =============================================================================
# floorplan.tcl : outline, macros, pins, taps and power grid
# =============================================================================

source flow/lib/common.tcl
source flow/lib/read_design.tcl

set outline [list 0 0 $die_width $die_height]
initialize_floorplan -die_area $outline -core_area $outline -site $site
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# Macros, pins and blockages of the level, ahead of the grid
source flow/$level/floorplan.tcl

source flow/lib/tapcell.tcl
source flow/lib/pdn.tcl

save_stage 1_floorplan
report_stage 1_floorplan
