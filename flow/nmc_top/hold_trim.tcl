# =============================================================================
# hold_trim.tcl : hold cells sized to the routed, extracted hold
# =============================================================================

# Sourced by eco.tcl on the routed, extracted top with both corners loaded.
# The layout stages pad for hold from placement and global-route estimates,
# and on the routed top many cones keep 30 to 60 ps of hold at FF that cost
# two and a half times as much at SS (run record nmc_top_eco_05). Each hold
# cell steps down one size at a time, HB4 to HB3 to HB2 to HB1, and an HB1
# is taken out, for as long as every path through it keeps trim_hold of
# hold at both corners; a step that leaves less is taken back. An HB1 that
# buffers a port stays. The caller
# routes the touched nets again.
#
# Inputs: trim_hold (ps). Output: trim_touched, the nets to route again.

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

proc trim_signal_nets {inst} {
    set nets {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            lappend nets [$net getName]
        }
    }
    return $nets
}

# Hold cells that may change, the most hold first
proc trim_cells {} {
    set cells {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [[$inst getMaster] getName]
        if {![string match HB*xp67_ASAP7_75t_R $master] || [$inst isDoNotTouch]} continue
        set name [$inst getName]
        lappend cells [list [trim_slack $name/Y min] $name]
    }
    return [lsort -real -decreasing -index 0 $cells]
}

set trim_touched {}
set trim_steps_taken 0
set trim_removed 0
set trim_steps_refused 0
set trim_block [ord::get_db_block]

foreach item [trim_cells] {
    lassign $item hold name
    if {$hold < $trim_hold} continue
    set inst [$trim_block findInst $name]

    # Smaller sizes, one step at a time
    set stepped 0
    while {1} {
        set master [[$inst getMaster] getName]
        if {![dict exists $trim_smaller $master]} break
        replace_cell [get_cells $name] [dict get $trim_smaller $master]
        if {[trim_slack $name/Y min] < $trim_hold} {
            replace_cell [get_cells $name] $master
            incr trim_steps_refused
            break
        }
        incr trim_steps_taken
        set stepped 1
    }
    if {$stepped} {
        lappend trim_touched {*}[trim_signal_nets $inst]
    }
    if {[[$inst getMaster] getName] ne "HB1xp67_ASAP7_75t_R"} continue

    # An HB1 whose own delay at FF is less than its spare hold goes, its
    # loads joined to its input net. The removal is judged before the edit,
    # since the timer reads joined nets by estimate until they are routed.
    set input [[$inst findITerm A] getNet]
    set output [[$inst findITerm Y] getNet]
    if {$input eq "NULL" || $output eq "NULL" || [llength [$output getBTerms]]} continue

    # Earlier hold repair sizes some input buffers down to an HB1, and the
    # port would lose its only buffer, which sign-off requires
    if {[llength [$input getBTerms]]} continue
    set delay 0.0
    foreach edge {rise fall} {
        set delay [expr {max($delay, [get_property [get_pins $name/Y] arrival_min_$edge] \
            - [get_property [get_pins $name/A] arrival_min_$edge])}]
    }
    if {[trim_slack $name/Y min] - $delay < $trim_hold + 2.0} continue
    foreach iterm [$output getITerms] {
        if {[$iterm isOutputSignal]} continue
        lappend trim_touched [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
        $iterm disconnect
        $iterm connect $input
    }
    lappend trim_touched [$input getName]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
    incr trim_removed
}

# Nets by name, since a removed cell takes its output net with it
set names [lsort -unique $trim_touched]
set trim_touched {}
foreach name $names {
    if {[string first / $name] >= 0} {
        set iterm [$trim_block findITerm $name]
        if {$iterm ne "NULL"} {
            lappend trim_touched [$iterm getNet]
        }
        continue
    }
    set net [$trim_block findNet $name]
    if {$net ne "NULL"} {
        lappend trim_touched $net
    }
}
puts "hold trim: $trim_steps_taken steps taken, $trim_removed cells removed, $trim_steps_refused refused,\
    [llength $trim_touched] nets to route again"
