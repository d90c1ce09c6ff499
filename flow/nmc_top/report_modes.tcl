# =============================================================================
# report_modes.tcl : setup and hold of a stage in one sign-off mode
# =============================================================================

source flow/lib/common.tcl
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "5_place_detail"}]
load_libraries
read_db $build_dir/$stage.odb
load_parasitics_model

# One session a mode, since constraints read later add to earlier ones
set mode $::env(MODE)
read_sdc constraints/nmc_top/$mode.sdc
estimate_parasitics -placement

set line [format "%-8s %10.1f %10.1f %10.1f %10.1f" $mode \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
    [sta::time_sta_ui [sta::worst_slack_cmd min]] [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]
puts "modes: $line"
tee -file $build_dir/reports/${stage}_$mode.rpt -quiet {report_checks -path_delay max -group_path_count 3 -digits 1}
tee -file $build_dir/reports/${stage}_$mode.rpt -append -quiet {report_checks -path_delay min -group_path_count 3 -digits 1}
