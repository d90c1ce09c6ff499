# =============================================================================
# place_detail.tcl : repair and legal placement
# =============================================================================

source flow/lib/common.tcl
load_stage 4_scan_stitch
set_routing_layers -signal $signal_layers -clock $clock_layers

# Sign-off wants a buffer between every input port and its logic. A level
# that buffers its ports earlier sets port_buffers to {}.
if {![info exists port_buffers]} {
    set port_buffers {-inputs}
}
if {[llength $port_buffers]} {
    buffer_ports {*}$port_buffers
}

estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $setup_margin

# Buffers that the timing repair takes out can leave slew misses behind
if {[info exists repair_after_timing] && $repair_after_timing} {
    repair_design
}

detailed_placement
improve_placement
check_placement -verbose

save_stage 5_place_detail
estimate_parasitics -placement
report_stage 5_place_detail
