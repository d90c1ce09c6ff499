# =============================================================================
# cts.tcl : clock trees, then setup and hold repair
# =============================================================================

source flow/lib/common.tcl
load_stage 5_place_detail
set_routing_layers -signal $signal_layers -clock $clock_layers
source flow/$level/clock.tcl

set block [ord::get_db_block]

# -----------------------------------------------------------------------------
# Macro clock pins off the tree
# -----------------------------------------------------------------------------

# macro_clock_pins gives, for each macro, the one clock pin to move and its
# lead in ps. Without it every clock pin of register_tree_macros moves, with
# macro_clock_lead.
if {![info exists macro_clock_pins]} {
    set macro_clock_pins {}
    foreach master $register_tree_macros {
        dict set macro_clock_pins $master [list {} $macro_clock_lead]
    }
}

set held_pins {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![dict exists $macro_clock_pins $master]} continue
    lassign [dict get $macro_clock_pins $master] pin_name lead
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {$pin_name ne ""} {
            if {[$mterm getName] ne $pin_name} continue
        } elseif {[$mterm getSigType] ne "CLOCK" && [$mterm getName] ne "clk"} {
            continue
        }
        lappend held_pins [list $iterm $lead]
        $iterm disconnect
    }
}

clock_tree_synthesis {*}$cts_options

# -----------------------------------------------------------------------------
# Macro clock pins onto the register tree, ahead of their registers
# -----------------------------------------------------------------------------

set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc nearest_register {iterm} {
    set box [[$iterm getInst] getBBox]
    set best {}
    set best_distance inf
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match SDFH* [[$inst getMaster] getName]]} continue
        set clock_pin [$inst findITerm CLK]
        if {[$clock_pin getNet] eq "NULL"} continue
        set pin [$clock_pin getBBox]
        set distance [expr {abs([$pin xMin] - [$box xMin]) + abs([$pin yMin] - [$box yMin])}]
        if {$distance < $best_distance} {
            set best $clock_pin
            set best_distance $distance
        }
    }
    return $best
}

# Early rising arrival of the first clock at a pin, fast corner, in ps
proc rise_arrival {iterm} {
    set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    tee -variable text -quiet [list report_arrival -scene [lindex [sta::scenes] end] -digits 3 [get_pins $name]]
    if {[regexp {\(\S+ \^\) r ([-0-9.]+):} $text -> early]} {
        return $early
    }
    return inf
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return {}
}

# The nets from a register up to the clock root, through buffers and gates
proc nets_above {clock_pin} {
    set nets {}
    set net [$clock_pin getNet]
    while {$net ne "NULL" && [llength $nets] < 16} {
        set driver [driver_of $net]
        if {$driver eq ""} break
        lappend nets [list $net $driver]
        set input NULL
        foreach pin {A CLK} {
            set input [[$driver getInst] findITerm $pin]
            if {$input ne "NULL"} break
        }
        if {$input eq "NULL"} break
        set net [$input getNet]
    }
    return $nets
}

foreach held $held_pins {
    lassign $held iterm lead
    set register [nearest_register $iterm]
    set target [expr {[rise_arrival $register] - $lead}]
    set chosen [$register getNet]
    set best inf
    foreach entry [nets_above $register] {
        lassign $entry net driver
        set gap [expr {abs([rise_arrival $driver] - $target)}]
        if {$gap < $best} {
            set best $gap
            set chosen $net
        }
    }
    $iterm connect $chosen
    puts "cts: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] on [$chosen getName], [format %.0f $best] ps from its aim"
}

# Work of the level's own on the built tree, such as branches to its blocks
if {[info exists clock_tree_hook]} {
    source $clock_tree_hook
}

# -----------------------------------------------------------------------------
# Budgets against the built tree, then repair
# -----------------------------------------------------------------------------

set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
estimate_parasitics -placement

repair_timing -setup -setup_margin $setup_margin
# Delay cells that a level frees for hold repair alone
if {[info exists hold_cells]} {
    unset_dont_use $hold_cells
}
repair_timing -hold -hold_margin $hold_margin
if {[info exists hold_cells]} {
    set_dont_use $hold_cells
}
detailed_placement
check_placement -verbose

save_stage 6_cts
estimate_parasitics -placement
report_stage 6_cts
report_clock_skew
