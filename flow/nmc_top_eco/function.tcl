# =============================================================================
# function.tcl : functional patch of the routed release 1.3 top
# =============================================================================

source flow/lib/common.tcl
load_libraries
read_db $start_odb
read_sdc $sdc_file
load_parasitics_model
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers

set db    [ord::get_db]
set block [ord::get_db_block]
set fillers {}
foreach vt $vts {
    lappend fillers FILLERxp5_ASAP7_75t_$vt FILLER_ASAP7_75t_$vt DECAPx1_ASAP7_75t_$vt DECAPx2_ASAP7_75t_$vt \
        DECAPx4_ASAP7_75t_$vt DECAPx6_ASAP7_75t_$vt DECAPx10_ASAP7_75t_$vt
}

# Cells of the start, with their masters and places
remove_fillers
set start_cells {}
foreach inst [$block getInsts] {
    dict set start_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

global_route -start_incremental

# -----------------------------------------------------------------------------
# Patch
# -----------------------------------------------------------------------------

set eco_registers  {}
set eco_old_nets   {}
set eco_swept_nets {}
source $patch_tcl
if {[llength $eco_tie_high] || [llength $eco_tie_low]} {
    error "eco: the patch ties pins to constants, which this stage does not place"
}

# A net that lost its driver with the swept gates goes with them
foreach name $eco_swept_nets {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    if {[llength [$net getITerms]] || [llength [$net getBTerms]]} {
        error "eco: swept net $name still has pins"
    }
    odb::dbNet_destroy $net
}
puts "eco: [llength $eco_new_cells] cells added, [llength $eco_swept_cells] swept"

# -----------------------------------------------------------------------------
# New registers: clock, scan enable and chain place of a flop beside them
# -----------------------------------------------------------------------------

# The flop whose scan input hangs on a net, through buffers and hold cells
proc scan_successor {net} {
    set nets [list $net]
    for {set index 0} {$index < [llength $nets] && $index < 64} {incr index} {
        foreach iterm [[lindex $nets $index] getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[[$iterm getMTerm] getName] eq "SI" && [string match SDFH* $master]} {
                return $iterm
            }
            if {[string match BUF* $master] || [string match HB* $master]} {
                set output [[$inst findITerm Y] getNet]
                if {$output ne "NULL"} {
                    lappend nets $output
                }
            }
        }
    }
    return ""
}

set touched {}
foreach pair $eco_registers {
    lassign $pair name sibling_name
    set inst    [$block findInst $name]
    set sibling [$block findInst $sibling_name]
    if {$inst eq "NULL" || $sibling eq "NULL"} {
        error "eco: register $name or $sibling_name is missing"
    }
    foreach pin {CLK SE} {
        set net [[$sibling findITerm $pin] getNet]
        [$inst findITerm $pin] connect $net
        lappend touched $net
    }

    # The new flop goes between the sibling and its successor. A hold
    # cell ahead of the successor's scan input now feeds the new flop.
    set successor [scan_successor [[$sibling findITerm QN] getNet]]
    if {$successor eq ""} {
        error "eco: no scan successor of $sibling_name"
    }
    set link [$successor getNet]
    $successor disconnect
    [$inst findITerm SI] connect $link
    $successor connect [[$inst findITerm QN] getNet]
    lappend touched $link
    puts "eco: $name stitched after $sibling_name, ahead of [[$successor getInst] getName]"

    set location [$sibling getLocation]
    $inst setLocation [lindex $location 0] [lindex $location 1]
    $inst setPlacementStatus PLACED
}

# -----------------------------------------------------------------------------
# Placement of the new cells, every other cell locked
# -----------------------------------------------------------------------------

# Each new gate starts at the mean place of the cells it connects to,
# new ones once they have a place. A mean that falls on a bank or an SRAM
# is moved to the nearest edge of its halo, since the legalizer would
# otherwise carry the cell up to 90 um away.
set macro_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        set halo [expr {int(2.0 * [$block getDbUnitsPerMicron])}]
        lappend macro_boxes [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
            [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    }
}
proc outside_macros {x y} {
    foreach box $::macro_boxes {
        lassign $box x0 y0 x1 y1
        if {$x <= $x0 || $x >= $x1 || $y <= $y0 || $y >= $y1} continue
        set best [list [expr {$x - $x0}] $x0 $y]
        foreach {distance nx ny} [list [expr {$x1 - $x}] $x1 $y [expr {$y - $y0}] $x $y0 [expr {$y1 - $y}] $x $y1] {
            if {$distance < [lindex $best 0]} {
                set best [list $distance $nx $ny]
            }
        }
        return [lrange $best 1 2]
    }
    return [list $x $y]
}
set unplaced {}
foreach name $eco_new_cells {
    set inst [$block findInst $name]
    if {[$inst getPlacementStatus] eq "NONE" || [$inst getPlacementStatus] eq "UNPLACED"} {
        lappend unplaced $inst
    }
}
for {set pass 0} {$pass < 8 && [llength $unplaced]} {incr pass} {
    set waiting {}
    foreach inst $unplaced {
        set sum_x 0
        set sum_y 0
        set count 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
            foreach other [$net getITerms] {
                set peer [$other getInst]
                if {$peer eq $inst || [$peer getPlacementStatus] in {NONE UNPLACED}} continue
                lassign [$peer getLocation] x y
                incr sum_x $x
                incr sum_y $y
                incr count
            }
            foreach bterm [$net getBTerms] {
                foreach pin [$bterm getBPins] {
                    set box [$pin getBBox]
                    incr sum_x [$box xMin]
                    incr sum_y [$box yMin]
                    incr count
                }
            }
        }
        if {$count == 0} {
            lappend waiting $inst
            continue
        }
        lassign [outside_macros [expr {$sum_x / $count}] [expr {$sum_y / $count}]] x y
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
    }
    set unplaced $waiting
}
if {[llength $unplaced]} {
    error "eco: [llength $unplaced] new cells connect to nothing placed"
}

set locked {}
foreach inst [$block getInsts] {
    if {[dict exists $start_cells [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# -----------------------------------------------------------------------------
# Incremental routing
# -----------------------------------------------------------------------------

foreach name $eco_new_cells {
    foreach iterm [[$block findInst $name] getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            lappend touched $net
        }
    }
}
foreach name $eco_old_nets {
    set net [$block findNet $name]
    if {$net ne "NULL"} {
        lappend touched $net
    }
}
proc reroute {nets} {
    foreach net [lsort -unique $nets] {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    global_route -end_incremental
    detailed_route -output_drc $::build_dir/reports/1_function_drc.rpt
}
reroute $touched

set channel [open $build_dir/old_nets.txt w]
puts $channel [join $eco_old_nets \n]
close $channel

# Masters and places of the start, for the repair stage's count
set channel [open $build_dir/start_cells.txt w]
dict for {name record} $start_cells {
    puts $channel [list $name {*}$record]
}
close $channel

save_stage 1_function
