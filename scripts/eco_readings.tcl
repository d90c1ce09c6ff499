# =============================================================================
# eco_readings.tcl : hold at chosen endpoints, two extractions
# =============================================================================

# Reads a routed database of the top in one mode at the fast corner and
# prints the hold slack at each endpoint of READINGS_PINS twice: extracted
# as the release 1.3 ECO stage extracted (no via resistance) and as the
# sign-off extracts (the kit's via resistance). Each line is
#   reading PIN SLACK_WITHOUT SLACK_WITH
source flow/lib/common.tcl

set mode $::env(READINGS_MODE)
set pins $::env(READINGS_PINS)

load_libraries
read_db $::env(READINGS_ODB)
set ::clock_tree_built 1
read_sdc constraints/nmc_top/$mode.sdc
set_propagated_clock [all_clocks]

proc hold_at {pin} {
    tee -variable text -quiet [list report_checks -path_delay min -scenes fast -to [get_pins $pin] \
        -format end -digits 1]
    foreach line [split $text \n] {
        if {[regexp {^\s*\S+\s+(?:\(\S+\)\s+)?[-0-9.]+\s+[-0-9.]+\s+(-?[0-9.]+)} $line -> slack]} {
            return $slack
        }
    }
    return none
}

define_process_corner -ext_model_index 0 X
set spef [file join [file dirname $::env(READINGS_OUT)] readings.spef]
set readings {}
foreach pass {without with} {
    if {$pass eq "with"} {
        source flow/lib/via_resistance.tcl
    }
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $spef
    foreach scene {slow fast} {
        read_spef -corner $scene $spef
    }
    foreach pin $pins {
        dict lappend readings $pin [hold_at $pin]
    }
}

set channel [open $::env(READINGS_OUT) w]
dict for {pin values} $readings {
    puts $channel [format "reading %-60s %8s %8s" $pin {*}$values]
}
close $channel
