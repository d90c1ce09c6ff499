# =============================================================================
# via_resistance.tcl : cut resistances of the kit's RC settings
# =============================================================================

# The technology LEF gives the cuts no resistance, so an extraction from it
# alone leaves every via at zero ohms, where the sign-off's extraction takes
# the kit's RC settings. Each cut layer gets the kit's value for it, or that
# of the nearest named cut below it (V9 takes V8's). The values are given
# there in kilo-ohms.
set via_rc_file $platform/setRC.tcl
if {![file readable $via_rc_file]} {
    error "via resistance: $via_rc_file is not readable"
}
set via_channel [open $via_rc_file]
set via_ohms {}
foreach line [split [read $via_channel] \n] {
    if {[regexp {^\s*set_layer_rc\s+-via\s+V(\d+)\s+-resistance\s+([-0-9.eE+]+)} $line -> number value]} {
        dict set via_ohms $number [format %.6g [expr {$value * 1000.0}]]
    }
}
close $via_channel
if {![dict size $via_ohms]} {
    error "via resistance: no via line in $via_rc_file"
}

set via_named 0
foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] ne "CUT" || ![regexp {^V(\d+)$} [$layer getName] -> number]} continue
    if {[dict exists $via_ohms $number]} {
        incr via_named
    }
    set ohms 0.0
    foreach named [lsort -integer [dict keys $via_ohms]] {
        if {$named <= $number} {
            set ohms [dict get $via_ohms $named]
        }
    }
    $layer setResistance $ohms
    puts [format "via resistance: %s %.1f ohm" [$layer getName] $ohms]
}
if {$via_named != [dict size $via_ohms]} {
    error "via resistance: $via_rc_file names a cut layer that the technology lacks"
}
