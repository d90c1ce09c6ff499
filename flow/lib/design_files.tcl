#!/usr/bin/env tclsh
# =============================================================================
# design_files.tcl : RTL file list of a level, packages first
# =============================================================================

set level [lindex $argv 0]
set design designs/$level.json

if {[file exists $design]} {
    package require json
    set channel [open $design]
    set files [dict get [json::json2dict [read $channel]] files]
    close $channel
} else {
    # No design record yet: the level's own folder and the shared units
    set area [string map {nmc_ ""} $level]
    set sources [lsort [concat [glob -nocomplain rtl/common/*.sv] [glob -nocomplain rtl/$area/*.sv]]]
    set packages [lsearch -all -inline -glob $sources *_pkg.sv]
    set files [concat $packages [lsearch -all -inline -not -glob $sources *_pkg.sv]]
    if {$level eq "nmc_top"} {
        lappend files {*}[lsort [glob -nocomplain rtl/bank/*.sv]]
    }
}
puts [join $files " "]
