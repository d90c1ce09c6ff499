# =============================================================================
# ir.tcl : static drop of the top's grid from its bump sources
# =============================================================================

source flow/lib/common.tcl
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "5_place_detail"}]
load_stage $stage

# The kit gives M8 and M9 no resistance, which stops the drop analysis.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 0
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 0

# Sources at the points of the sign-off configuration
set channel [open flow/nmc_top/bumps.toml]
set net ""
set points {VDD {} VSS {}}
foreach line [split [read $channel] "\n"] {
    if {[regexp {^sources\.(\w+)} $line -> net]} continue
    if {[regexp {\["M9", ([\d.]+), ([\d.]+)\]} $line -> x y]} {
        dict lappend points $net [list $x $y]
    }
}
close $channel

# Activity at half the clock rate on every input, as a stand-in for the
# workload until its activity file exists
set_power_activity -input -activity 0.5
estimate_parasitics -placement
report_power -scene slow

foreach {net volts} {VDD 0.63 VSS 0.0} {
    set file $build_dir/reports/${stage}_$net.vsrc
    set output [open $file w]
    foreach point [dict get $points $net] {
        puts $output [format "%.3f, %.3f, 1.6, %.2f" {*}$point $volts]
    }
    close $output
    analyze_power_grid -net $net -corner slow -vsrc $file \
        -voltage_file $build_dir/reports/${stage}_$net.voltage.csv
}
