# =============================================================================
# hold_trim.tcl : hold cells on the input cones, sized to the routed hold
# =============================================================================

# Sourced by eco.tcl on the routed, extracted top. The layout stages pad
# the input cones for hold from the estimates of global routing, in cells
# of 15 to 40 ps at FF that cost two and a half times as much at SS. On the
# routed top many cones keep 30 to 60 ps of hold at FF while their setup at
# SS is under 20 ps (run record nmc_top_eco_05). Here each hold cell on a
# cone short of setup steps down one size at a time, HB4 to HB3 to HB2 to
# HB1, for as long as every path through it keeps trim_hold of hold at
# both corners; a step that leaves less is taken back. Nets and places
# stay, since each smaller cell fits where the larger one stood; the caller
# routes the touched nets again.
#
# Inputs: trim_setup and trim_hold (ps). Output: trim_touched, the nets of
# the resized cells.

set trim_steps {
    HB4xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R
    HB3xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R
    HB2xp67_ASAP7_75t_R HB1xp67_ASAP7_75t_R
}
set trim_smaller [dict create {*}$trim_steps]

# Worst slack of the paths through a pin, in ps; a pin that no path of the
# kind passes counts as ample
proc trim_slack {pin side} {
    set value [get_property [get_pins $pin] slack_$side]
    if {$value eq "" || ![string is double -strict $value] || abs($value) > 1e6} {
        return 1e6
    }
    return $value
}

# The hold cells whose output lies on a path from an input port
proc trim_cells {} {
    global trim_smaller
    set cells {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [[$inst getMaster] getName]
        if {![dict exists $trim_smaller $master]} continue
        if {[$inst isDoNotTouch]} continue
        lappend cells [$inst getName]
    }
    return $cells
}

set trim_touched {}
set trim_steps_taken 0
set trim_steps_refused 0
set trim_block [ord::get_db_block]

for {set pass 1} {$pass <= 4} {incr pass} {
    # Cells on paths short of setup, the shortest first
    set ranked {}
    foreach name [trim_cells] {
        set out "$name/Y"
        set setup [trim_slack $out max]
        if {$setup >= $trim_setup} continue
        lappend ranked [list $setup $name]
    }
    set ranked [lsort -real -index 0 $ranked]
    set taken 0
    foreach item $ranked {
        lassign $item setup name
        set inst [$trim_block findInst $name]
        set out "$name/Y"
        # One step at a time, kept while hold holds
        while {1} {
            set master [[$inst getMaster] getName]
            if {![dict exists $trim_smaller $master]} break
            if {[trim_slack $out max] >= $trim_setup} break
            set smaller [dict get $trim_smaller $master]
            replace_cell [get_cells $name] $smaller
            if {[trim_slack $out min] < $trim_hold} {
                replace_cell [get_cells $name] $master
                incr trim_steps_refused
                break
            }
            incr taken
            incr trim_steps_taken
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                    lappend trim_touched $net
                }
            }
        }
    }
    puts [format "hold trim: pass %d, %d cells short of %.0f ps of setup, %d steps taken" \
        $pass [llength $ranked] $trim_setup $taken]
    if {!$taken} break
}
set trim_touched [lsort -unique $trim_touched]
puts "hold trim: $trim_steps_taken steps taken, $trim_steps_refused refused, [llength $trim_touched] nets to route again"
