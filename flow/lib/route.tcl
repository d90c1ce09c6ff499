# =============================================================================
# route.tcl : global and detailed routing, fill
# =============================================================================

source flow/lib/common.tcl
load_stage 6_cts
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers 0.25

global_route -congestion_report_file $build_dir/reports/7_congestion.rpt
estimate_parasitics -global_routing
repair_timing -setup -setup_margin $setup_margin
# Delay cells that a level frees for hold repair alone
if {[info exists hold_cells]} {
    unset_dont_use $hold_cells
}
repair_timing -hold -hold_margin $hold_margin
if {[info exists hold_cells]} {
    set_dont_use $hold_cells
}
detailed_placement
global_route -start_incremental
global_route -end_incremental

# A second call goes on from the wires of the first where markers remain
set drc_file $build_dir/reports/7_route_drc.rpt
detailed_route -output_drc $drc_file
if {[file exists $drc_file] && [file size $drc_file] > 0} {
    detailed_route -output_drc $drc_file
}

set fillers {}
foreach vt $vts {
    lappend fillers FILLERxp5_ASAP7_75t_$vt FILLER_ASAP7_75t_$vt DECAPx1_ASAP7_75t_$vt DECAPx2_ASAP7_75t_$vt \
        DECAPx4_ASAP7_75t_$vt DECAPx6_ASAP7_75t_$vt DECAPx10_ASAP7_75t_$vt
}
filler_placement $fillers
global_connect
check_placement

save_stage 7_route
estimate_parasitics -global_routing
report_stage 7_route
