# =============================================================================
# eco_readings.tcl : hold at chosen endpoints, three extractions
# =============================================================================

# Reads a routed database of the top in one mode and prints the hold slack
# at the fast corner at each endpoint of READINGS_PINS, once for each
# extraction:
#   router     the router's extraction with the cuts at 0 ohm, as in the
#              release 1.3 ECO stage
#   router_via the router's extraction with the kit's via resistance
#   rcx        OpenROAD's extraction with the kit's via resistance, as the
#              release 1.4 repair reads it and as the sign-off extracts
# Each line is: reading PIN ROUTER ROUTER_VIA RCX
source flow/lib/common.tcl

set mode $::env(READINGS_MODE)
set pins $::env(READINGS_PINS)
set work [file dirname $::env(READINGS_OUT)]

load_libraries
read_db $::env(READINGS_ODB)
set ::clock_tree_built 1
read_sdc constraints/nmc_top/$mode.sdc
set_propagated_clock [all_clocks]

proc hold_at {pin} {
    tee -variable text -quiet [list report_checks -path_delay min -scenes fast -to [get_pins $pin] \
        -format end -digits 2]
    foreach line [split $text \n] {
        if {[regexp {^\s*\S+\s+(?:\(\S+\)\s+)?[-0-9.]+\s+[-0-9.]+\s+(-?[0-9.]+)} $line -> slack]} {
            return $slack
        }
    }
    error "readings: no hold path to $pin"
}

proc read_parasitics {spef} {
    foreach scene {slow fast} {
        read_spef -corner $scene $spef
    }
}

# Router's extraction, cuts at 0 ohm, then with the kit's values
define_process_corner -ext_model_index 0 X
set readings {}
foreach pass {router router_via} {
    if {$pass eq "router"} {
        foreach layer [[ord::get_db_tech] getLayers] {
            if {[$layer getType] eq "CUT"} {
                $layer setResistance 0.0
            }
        }
    } else {
        source flow/lib/via_resistance.tcl
    }
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $work/$pass.spef
    read_parasitics $work/$pass.spef
    foreach pin $pins {
        dict lappend readings $pin [hold_at $pin]
    }
}

# OpenROAD's extraction of the same layout
write_def $work/readings.def
exec env EXTRACT_DEF=$work/readings.def EXTRACT_SPEF=$work/rcx.spef openroad -no_init -no_splash -exit \
    flow/lib/extract_rcx.tcl > $work/rcx.log 2>@1
read_parasitics $work/rcx.spef
foreach pin $pins {
    dict lappend readings $pin [hold_at $pin]
}

set channel [open $::env(READINGS_OUT) w]
dict for {pin values} $readings {
    puts $channel [format "reading %-60s %8s %8s %8s" $pin {*}$values]
}
close $channel
