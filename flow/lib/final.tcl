# =============================================================================
# final.tcl : filled database, abstract and netlist
# =============================================================================

source flow/lib/common.tcl
load_stage 7_route
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]

# Row fill
set fillers {}
foreach vt $vts {
    lappend fillers FILLERxp5_ASAP7_75t_$vt FILLER_ASAP7_75t_$vt DECAPx1_ASAP7_75t_$vt DECAPx2_ASAP7_75t_$vt \
        DECAPx4_ASAP7_75t_$vt DECAPx6_ASAP7_75t_$vt DECAPx10_ASAP7_75t_$vt
}
filler_placement $fillers
global_connect
check_placement -verbose

# Every site of every row must be covered, or the layout decks see gaps
set block [ord::get_db_block]
set covered 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    incr covered [expr {([$box xMax] - [$box xMin]) * ([$box yMax] - [$box yMin])}]
}
set sites 0
foreach row [$block getRows] {
    set box [$row getBBox]
    incr sites [expr {([$box xMax] - [$box xMin]) * ([$box yMax] - [$box yMin])}]
}
set dbu [$block getDbUnitsPerMicron]
puts [format "final: rows %.1f um2, cells, taps and fill %.1f um2" \
    [expr {double($sites) / $dbu / $dbu}] [expr {double($covered) / $dbu / $dbu}]]

save_stage 8_final

# Views of the bank for the level above
write_abstract_lef -bloat_occupied_layers $build_dir/$level.lef
write_verilog -remove_cells [concat TAPCELL* $fillers] $build_dir/$level.v

estimate_parasitics -global_routing
report_stage 8_final
