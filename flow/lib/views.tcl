# =============================================================================
# views.tcl : parasitics, timing view and clock insertion of one corner
# =============================================================================

source flow/lib/common.tcl

# One corner a session: with several loaded, every view took the slow
# corner's clock-to-output
set corner $::env(VIEW_CORNER)
set corners [list $corner]
set corner_tag(typical) TT

# Stage, output folder and the views of blocks inside, where the make rule
# gives them
set stage 8_final
if {[info exists ::env(VIEW_STAGE)]} {
    set stage $::env(VIEW_STAGE)
}
if {[info exists ::env(VIEW_DIR)]} {
    set build_dir $::env(VIEW_DIR)
}
if {[info exists ::env(VIEW_LIBS)]} {
    set extra_libs [dict create $corner $::env(VIEW_LIBS)]
}

load_libraries
read_db $build_dir/$stage.odb

# Extraction
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build_dir/${level}_$corner.spef
read_spef $build_dir/${level}_$corner.spef

# Timing view
set ::clock_tree_built 1
read_sdc constraints/$level/views.sdc
set_propagated_clock [all_clocks]
write_timing_model -library_name ${level}_$corner -cell_name $level $build_dir/${level}_$corner.lib

# Mean insertion delay of the registers of each functional clock. With the
# test controls free, scan_en reaches the clock network as data and spoils
# the late arrival of shift_clk, so that clock is left out.
set file [open $build_dir/insertion_$corner.txt w]
foreach clock {clk ring_clk} {
    puts $file [format "%-10s %-8s %7.1f" $clock $corner [mean_clock_arrival $clock]]
}
close $file

report_checks -path_delay min_max -digits 1
