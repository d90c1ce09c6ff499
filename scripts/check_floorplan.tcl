# =============================================================================
# check_floorplan.tcl : floorplan and scan targets of a placed level
# =============================================================================

set script_dir [file dirname [file normalize [info script]]]
source $script_dir/floorplan_targets.tcl

set failures 0
set passes   0

proc report {status item text} {
    global failures passes
    if {$status eq "PASS"} {
        incr passes
    } else {
        incr failures
    }
    puts [format "%-4s  %-12s %s" $status $item $text]
}

proc finish {} {
    global failures passes level
    puts [format "floorplan check %s: %d passed, %d failed" $level $passes $failures]
    exit [expr {$failures > 0}]
}

proc setting {name {default ""}} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

# -----------------------------------------------------------------------------
# Inputs
# -----------------------------------------------------------------------------

set level    [setting FLOOR_LEVEL]
set def_file [setting FLOOR_DEF]

if {![dict exists $targets $level]} {
    report FAIL read "no targets for level '$level'"
    finish
}
set target [dict get $targets $level]
set items  [setting FLOOR_ITEMS [dict get $target items]]

set platform [setting PLATFORM_DIR [setting FLOW_HOME]/platforms/asap7]
set lefs [list $platform/lef/asap7_tech_1x_201209.lef]
foreach vt {R L SL} {
    lappend lefs $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro [dict get $target macro_lefs] {
    lappend lefs $platform/lef/$macro.lef
}
lappend lefs {*}[setting FLOOR_LEFS]

foreach path [concat $lefs [list $def_file]] {
    if {$path eq "" || ![file readable $path]} {
        report FAIL read "cannot read '$path'"
        finish
    }
}

# read_def reports a bad section as an error, so any error here stops the check
foreach lef $lefs {
    if {[catch {read_lef $lef} message]} {
        report FAIL read "LEF $lef: $message"
        finish
    }
}
if {[catch {read_def $def_file} message]} {
    report FAIL read "DEF $def_file not parsed: $message"
    finish
}
set block [ord::get_db_block]
if {$block eq "NULL" || $block eq ""} {
    report FAIL read "DEF $def_file holds no design"
    finish
}
report PASS read "$def_file ([llength [$block getInsts]] instances, [llength [$block getBTerms]] ports)"

set tech [ord::get_db_tech]
set dbu  [$block getDbUnitsPerMicron]
set die  [$block getDieArea]
set core [$block getCoreArea]

proc um {value} {
    format %.3f [expr {$value / double($::dbu)}]
}

proc box_text {box} {
    format "(%s %s) (%s %s)" [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]
}

proc routing_level {name} {
    set layer [$::tech findLayer $name]
    if {$layer eq "NULL" || $layer eq "" || [$layer getRoutingLevel] == 0} {
        error "layer $name missing from the technology"
    }
    $layer getRoutingLevel
}

proc clean {name} {
    string map {\\ {}} $name
}

proc overlaps {a b} {
    expr {[lindex $a 0] < [lindex $b 2] && [lindex $b 0] < [lindex $a 2] &&
          [lindex $a 1] < [lindex $b 3] && [lindex $b 1] < [lindex $a 3]}
}

proc rect {box} {
    list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

# Share of the area of target covered by the union of rects
proc covered {target rects} {
    lassign $target x0 y0 x1 y1
    set xs [list $x0 $x1]
    set ys [list $y0 $y1]
    set clipped {}
    foreach r $rects {
        lassign $r a b c d
        set a [expr {max($a, $x0)}]
        set b [expr {max($b, $y0)}]
        set c [expr {min($c, $x1)}]
        set d [expr {min($d, $y1)}]
        if {$a < $c && $b < $d} {
            lappend clipped [list $a $b $c $d]
            lappend xs $a $c
            lappend ys $b $d
        }
    }
    set xs [lsort -integer -unique $xs]
    set ys [lsort -integer -unique $ys]
    set area 0.0
    for {set i 0} {$i < [llength $xs] - 1} {incr i} {
        set xa [lindex $xs $i]
        set xb [lindex $xs [expr {$i + 1}]]
        for {set j 0} {$j < [llength $ys] - 1} {incr j} {
            set ya [lindex $ys $j]
            set yb [lindex $ys [expr {$j + 1}]]
            foreach r $clipped {
                lassign $r a b c d
                if {$a <= $xa && $xb <= $c && $b <= $ya && $yb <= $d} {
                    set area [expr {$area + double($xb - $xa) * ($yb - $ya)}]
                    break
                }
            }
        }
    }
    expr {$area / (double($x1 - $x0) * ($y1 - $y0))}
}

# Side of an instance that its signal pins sit on
proc pin_side {inst} {
    set box [$inst getBBox]
    set x0 {}
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
            continue
        }
        set pin [$iterm getBBox]
        if {$x0 eq ""} {
            lassign [rect $pin] x0 y0 x1 y1
        } else {
            set x0 [expr {min($x0, [$pin xMin])}]
            set y0 [expr {min($y0, [$pin yMin])}]
            set x1 [expr {max($x1, [$pin xMax])}]
            set y1 [expr {max($y1, [$pin yMax])}]
        }
    }
    if {$x0 eq ""} {
        return none
    }
    set gaps [list \
        west  [expr {$x0 - [$box xMin]}] \
        east  [expr {[$box xMax] - $x1}] \
        south [expr {$y0 - [$box yMin]}] \
        north [expr {[$box yMax] - $y1}]]
    set side none
    set best {}
    foreach {name gap} $gaps {
        if {$best eq "" || $gap < $best} {
            set best $gap
            set side $name
        }
    }
    return $side
}

# Layer level and rect of every routed shape of a net, vias by both layers
proc wire_shapes {net} {
    set shapes {}
    set wire [$net getWire]
    if {$wire eq "NULL" || $wire eq ""} {
        return $shapes
    }
    set iterator [odb::dbWirePathItr]
    set path     [odb::dbWirePath]
    set piece    [odb::dbWirePathShape]
    $iterator begin $wire
    while {[$iterator getNextPath $path]} {
        while {[$iterator getNextShape $piece]} {
            set shape [$piece cget -shape]
            set box [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL" || $via eq ""} {
                    set via [[$shape getVia] getTechVia]
                }
                lappend shapes [list [[$via getBottomLayer] getRoutingLevel] $box]
                lappend shapes [list [[$via getTopLayer] getRoutingLevel] $box]
            } else {
                lappend shapes [list [[$shape getTechLayer] getRoutingLevel] $box]
            }
        }
    }
    return $shapes
}

proc special_shapes {net} {
    set shapes {}
    foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
            set box [rect $sbox]
            if {[$sbox isVia]} {
                set via [$sbox getTechVia]
                if {$via eq "NULL" || $via eq ""} {
                    set via [$sbox getBlockVia]
                }
                lappend shapes [list [[$via getBottomLayer] getRoutingLevel] $box]
                lappend shapes [list [[$via getTopLayer] getRoutingLevel] $box]
            } else {
                lappend shapes [list [[$sbox getTechLayer] getRoutingLevel] $box]
            }
        }
    }
    return $shapes
}

proc port_shapes {bterm} {
    set shapes {}
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            lappend shapes [list [[$box getTechLayer] getRoutingLevel] [rect $box]]
        }
    }
    return $shapes
}

proc is_power {net} {
    expr {[$net getSigType] in {POWER GROUND}}
}

proc instances_of {pattern} {
    set found {}
    foreach inst [$::block getInsts] {
        if {[string match $pattern [[$inst getMaster] getName]]} {
            lappend found $inst
        }
    }
    return $found
}

# Common checks of a macro, returning the problems found
proc macro_problems {inst} {
    global core tech
    set problems {}
    set name [clean [$inst getName]]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ne "FIRM"} {
        lappend problems "$name is [$inst getPlacementStatus], not FIXED"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend problems "$name at [box_text $box] outside the core"
    }
    set grid [$tech getManufacturingGrid]
    lassign [$inst getLocation] x y
    if {$x % $grid || $y % $grid} {
        lappend problems "$name at ([um $x] [um $y]) off the [um $grid] um grid"
    }
    return $problems
}

# -----------------------------------------------------------------------------
# Utilization
# -----------------------------------------------------------------------------

proc check_utilization {} {
    global block core target level
    set cells 0.0
    set macros 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {double([$master getWidth]) * [$master getHeight]}]
        if {[$master isBlock]} {
            set macros [expr {$macros + $area}]
        } elseif {[$master getType] ne "CORE_SPACER"} {
            set cells [expr {$cells + $area}]
        }
    }
    set core_area [expr {double([$core dx]) * [$core dy]}]
    if {$core_area <= 0} {
        report FAIL utilization "core area is empty"
        return
    }
    set share [expr {($cells + $macros) / $core_area}]
    set text [format "%.1f%% (cells %.0f um2, macros %.0f um2, core %.0f um2)" \
        [expr {100 * $share}] [expr {$cells / $::dbu / $::dbu}] \
        [expr {$macros / $::dbu / $::dbu}] [expr {$core_area / $::dbu / $::dbu}]]
    if {![dict exists $target utilization]} {
        report PASS utilization "$text, reported only"
        return
    }
    lassign [lmap bound [dict get $target utilization] {format %g [expr {100 * $bound}]}] low high
    if {100 * $share < $low || 100 * $share > $high} {
        report FAIL utilization "$text, outside $low to $high%"
    } else {
        report PASS utilization "$text, within $low to $high%"
    }
}

# -----------------------------------------------------------------------------
# Aspect ratio
# -----------------------------------------------------------------------------

proc check_aspect {} {
    global die target
    lassign [dict get $target aspect] low high
    set ratio [expr {double([$die dy]) / [$die dx]}]
    set text [format "height/width %.3f (%s x %s um), bound %s to %s" \
        $ratio [um [$die dx]] [um [$die dy]] $low $high]
    if {$ratio < $low || $ratio > $high} {
        report FAIL aspect $text
    } else {
        report PASS aspect $text
    }
}

# -----------------------------------------------------------------------------
# Macros
# -----------------------------------------------------------------------------

proc check_macros {} {
    global block core target level
    set problems {}
    set macros {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend macros $inst
            lappend problems {*}[macro_problems $inst]
        }
    }
    if {$level eq "nmc_bank"} {
        lappend problems {*}[bank_macros]
    } else {
        lappend problems {*}[top_macros]
    }
    set text "[llength $macros] macros"
    if {[llength $problems]} {
        report FAIL macros "$text: [join [lrange $problems 0 5] {; }]"
    } else {
        report PASS macros "$text placed, FIXED, on grid and facing their columns"
    }
}

proc bank_macros {} {
    global core target
    set problems {}
    set data [instances_of [dict get $target data_macro]]
    if {[llength $data] != [dict get $target data_count]} {
        lappend problems "[llength $data] [dict get $target data_macro], expected [dict get $target data_count]"
        return $problems
    }

    # Columns split at the middle of the core
    set middle [expr {([$core xMin] + [$core xMax]) / 2}]
    set west {}
    set east {}
    foreach inst $data {
        set box [$inst getBBox]
        if {([$box xMin] + [$box xMax]) / 2 < $middle} {
            lappend west $inst
        } else {
            lappend east $inst
        }
    }
    set half [expr {[llength $data] / 2}]
    if {[llength $west] != $half || [llength $east] != $half} {
        lappend problems "[llength $west] data macros west and [llength $east] east, expected $half each"
        return $problems
    }
    foreach inst $west {
        set name [clean [$inst getName]]
        if {[[$inst getBBox] xMin] != [$core xMin]} {
            lappend problems "$name not on the west core edge"
        }
        set side [pin_side $inst]
        if {$side ne "east"} {
            lappend problems "$name ([$inst getOrient]) in the west column has pins facing $side"
        }
    }
    foreach inst $east {
        set name [clean [$inst getName]]
        if {[[$inst getBBox] xMax] != [$core xMax]} {
            lappend problems "$name not flush with the east core edge"
        }
        set side [pin_side $inst]
        if {$side ne "west"} {
            lappend problems "$name ([$inst getOrient]) in the east column has pins facing $side"
        }
    }
    foreach column [list $west $east] {
        set edges [lsort -unique [lmap inst $column {[[$inst getBBox] xMin]}]]
        if {[llength $edges] > 1} {
            lappend problems "column of [clean [[lindex $column 0] getName]] not aligned"
        }
    }

    # Check-bit macro on the spine, north end
    set spine_west [[[lindex $west 0] getBBox] xMax]
    set spine_east [[[lindex $east 0] getBBox] xMin]
    set north [expr {[$core yMin] + [dict get $target check_north] * [$core dy]}]
    set check [instances_of [dict get $target check_macro]]
    if {[llength $check] != 1} {
        lappend problems "[llength $check] [dict get $target check_macro], expected 1"
    }
    foreach inst $check {
        set box [$inst getBBox]
        if {[$box xMin] < $spine_west || [$box xMax] > $spine_east || [$box yMin] < $north} {
            lappend problems "[clean [$inst getName]] at [box_text $box] not at the north end of the spine"
        }
    }
    return $problems
}

proc top_macros {} {
    global core target
    set problems {}
    set banks [instances_of [dict get $target bank_master]]
    set order [dict get $target bank_order]
    if {[llength $banks] != [llength $order]} {
        lappend problems "[llength $banks] [dict get $target bank_master], expected [llength $order]"
        return $problems
    }

    # Bank row along the south edge
    set banks [lsort -command {apply {{a b} {
        expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}
    }}} $banks]
    set names [lmap inst $banks {clean [$inst getName]}]
    if {$names ne $order} {
        lappend problems "banks west to east are $names, expected $order"
    }
    set rows [lsort -unique [lmap inst $banks {[[$inst getBBox] yMin]}]]
    if {[llength $rows] > 1} {
        lappend problems "banks not in one row (south edges at [lmap y $rows {um $y}])"
    }
    set limit [expr {round([dict get $target bank_row_max] * $::dbu)}]
    foreach inst $banks {
        set offset [expr {[[$inst getBBox] yMin] - [$core yMin]}]
        if {$offset > $limit} {
            lappend problems "[clean [$inst getName]] [um $offset] um above the south core edge"
        }
    }

    # Spill column west of the banks, pins facing west
    set spill [instances_of [dict get $target spill_macro]]
    if {[llength $spill] != [dict get $target spill_count]} {
        lappend problems "[llength $spill] [dict get $target spill_macro], expected [dict get $target spill_count]"
    }
    set bank_west [[[lindex $banks 0] getBBox] xMin]
    set edges [lsort -unique [lmap inst $spill {[[$inst getBBox] xMin]}]]
    if {[llength $edges] > 1} {
        lappend problems "spill macros not in one column"
    }
    foreach inst $spill {
        set name [clean [$inst getName]]
        if {[[$inst getBBox] xMax] > $bank_west} {
            lappend problems "$name east of the west edge of the bank row"
        }
        set side [pin_side $inst]
        if {$side ne "west"} {
            lappend problems "$name ([$inst getOrient]) has pins facing $side"
        }
    }
    return $problems
}

# -----------------------------------------------------------------------------
# Channels between banks
# -----------------------------------------------------------------------------

proc check_channels {} {
    global target
    set banks {}
    foreach name [dict get $target bank_order] {
        set inst [$::block findInst $name]
        if {$inst eq "NULL" || $inst eq ""} {
            report FAIL channels "no instance $name"
            return
        }
        lappend banks $inst
    }
    set limit [dict get $target channel_max]
    set widths {}
    set problems {}
    for {set i 1} {$i < [llength $banks]} {incr i} {
        set left  [[lindex $banks [expr {$i - 1}]] getBBox]
        set right [[lindex $banks $i] getBBox]
        set width [expr {([$right xMin] - [$left xMax]) / double($::dbu)}]
        lappend widths [format %.3f $width]
        if {$width < 0 || $width > $limit} {
            lappend problems "[clean [[lindex $banks [expr {$i - 1}]] getName]] to\
                [clean [[lindex $banks $i] getName]] [format %.3f $width] um"
        }
    }
    if {[llength $problems]} {
        report FAIL channels "widths $widths um, limit $limit: [join $problems {; }]"
    } else {
        report PASS channels "widths $widths um, limit $limit"
    }
}

# -----------------------------------------------------------------------------
# Thermal keep-out
# -----------------------------------------------------------------------------

proc check_keepout {} {
    global block die target tech
    lassign [dict get $target keepout] width height
    set zone [list [expr {[$die xMax] - round($width * $::dbu)}] \
                   [expr {[$die yMax] - round($height * $::dbu)}] [$die xMax] [$die yMax]]
    set zone_text "([um [lindex $zone 0]] [um [lindex $zone 1]]) ([um [lindex $zone 2]] [um [lindex $zone 3]])"
    set below [routing_level [dict get $target keepout_below]]
    set problems {}

    # Placement blockage
    set placement {}
    foreach blockage [$block getBlockages] {
        lappend placement [rect [$blockage getBBox]]
    }
    set share [covered $zone $placement]
    if {$share < 1.0} {
        lappend problems [format "placement blockage covers %.1f%%" [expr {100 * $share}]]
    }

    # Routing blockages or obstructions on every layer below the limit
    set by_layer [dict create]
    foreach obstruction [$block getObstructions] {
        set box [$obstruction getBBox]
        set layer [$box getTechLayer]
        if {$layer ne "NULL" && $layer ne ""} {
            dict lappend by_layer [$layer getRoutingLevel] [rect $box]
        }
    }
    for {set routing 1} {$routing < $below} {incr routing} {
        set rects {}
        if {[dict exists $by_layer $routing]} {
            set rects [dict get $by_layer $routing]
        }
        set share [covered $zone $rects]
        if {$share < 1.0} {
            lappend problems [format "M%d blockage covers %.1f%%" $routing [expr {100 * $share}]]
        }
    }

    # Instances, ports and wiring
    foreach inst [$block getInsts] {
        if {[overlaps $zone [rect [$inst getBBox]]]} {
            lappend problems "instance [clean [$inst getName]] inside"
        }
    }
    foreach bterm [$block getBTerms] {
        foreach shape [port_shapes $bterm] {
            if {[lindex $shape 0] < $below && [overlaps $zone [lindex $shape 1]]} {
                lappend problems "port [$bterm getName] inside"
                break
            }
        }
    }
    set wired 0
    foreach net [$block getNets] {
        set shapes [concat [wire_shapes $net] [special_shapes $net]]
        if {[llength $shapes]} {
            incr wired
        }
        foreach shape $shapes {
            if {[lindex $shape 0] < $below && [overlaps $zone [lindex $shape 1]]} {
                lappend problems "M[lindex $shape 0] of net [clean [$net getName]] inside"
                break
            }
        }
    }

    set text "$zone_text, $wired nets with wiring"
    if {[llength $problems]} {
        report FAIL keepout "$text: [join [lrange $problems 0 5] {; }]"
    } else {
        report PASS keepout "$text: blocked on M1 to M[expr {$below - 1}] and for placement, empty"
    }
}

# -----------------------------------------------------------------------------
# Pin sides
# -----------------------------------------------------------------------------

proc check_pins {} {
    global block die target
    set side_of [dict create]
    dict for {side ports} [dict get $target sides] {
        foreach port $ports {
            dict set side_of $port $side
        }
    }
    set count 0
    set problems {}
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} {
            continue
        }
        incr count
        set name [$bterm getName]
        regsub {\[[0-9]+\]$} $name {} base
        if {![dict exists $side_of $base]} {
            lappend problems "$name has no side in the targets"
            continue
        }
        set wanted [dict get $side_of $base]
        set touched {}
        foreach shape [port_shapes $bterm] {
            lassign [lindex $shape 1] x0 y0 x1 y1
            if {$x0 <= [$die xMin]} {lappend touched west}
            if {$x1 >= [$die xMax]} {lappend touched east}
            if {$y0 <= [$die yMin]} {lappend touched south}
            if {$y1 >= [$die yMax]} {lappend touched north}
        }
        if {$wanted ni $touched} {
            set found [expr {[llength $touched] ? [join [lsort -unique $touched] /] : "no edge"}]
            lappend problems "$name on $found, expected $wanted"
        }
    }
    if {$count == 0} {
        report FAIL pins "no signal ports"
    } elseif {[llength $problems]} {
        report FAIL pins "[llength $problems] of $count ports off side: [join [lrange $problems 0 5] {; }]"
    } else {
        report PASS pins "$count ports on their sides"
    }
}

# -----------------------------------------------------------------------------
# Routing layers
# -----------------------------------------------------------------------------

proc check_layers {} {
    global block target
    set top_name [dict get $target signal_top]
    set top [routing_level $top_name]
    set problems {}
    set highest 0
    set wired 0
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} {
            continue
        }
        foreach shape [port_shapes $bterm] {
            set highest [expr {max($highest, [lindex $shape 0])}]
            if {[lindex $shape 0] > $top} {
                lappend problems "port [$bterm getName] on M[lindex $shape 0]"
                break
            }
        }
    }
    foreach net [$block getNets] {
        if {[is_power $net]} {
            continue
        }
        set shapes [concat [wire_shapes $net] [special_shapes $net]]
        if {[llength $shapes]} {
            incr wired
        }
        foreach shape $shapes {
            set highest [expr {max($highest, [lindex $shape 0])}]
            if {[lindex $shape 0] > $top} {
                lappend problems "net [clean [$net getName]] on M[lindex $shape 0]"
                break
            }
        }
    }
    set text "signal ports and $wired wired signal nets up to M$highest, limit $top_name"
    if {[llength $problems]} {
        report FAIL layers "$text: [join [lrange $problems 0 5] {; }]"
    } else {
        report PASS layers $text
    }
}

# -----------------------------------------------------------------------------
# Scan chains
# -----------------------------------------------------------------------------

# Inputs reached from a net through buffers and inverters
proc scan_sinks {net} {
    set sinks {}
    set pending [list $net]
    set seen [dict create]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        if {$net eq "NULL" || $net eq "" || [dict exists $seen $net]} {
            continue
        }
        dict set seen $net 1
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT"} {
                lappend sinks $bterm
            }
        }
        foreach iterm [$net getITerms] {
            if {[[$iterm getMTerm] getIoType] ne "INPUT"} {
                continue
            }
            set output [buffer_output [$iterm getInst]]
            if {$output ne ""} {
                lappend pending [$output getNet]
            } else {
                lappend sinks $iterm
            }
        }
    }
    return $sinks
}

# Output of a one-input, one-output cell, which passes the chain on
proc buffer_output {inst} {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        return ""
    }
    set inputs 0
    set outputs {}
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} {
            continue
        }
        switch [$mterm getIoType] {
            INPUT  {incr inputs}
            OUTPUT {lappend outputs [$mterm getName]}
            default {return ""}
        }
    }
    if {$inputs != 1 || [llength $outputs] != 1} {
        return ""
    }
    $inst findITerm [lindex $outputs 0]
}

# Scan pins among the sinks: SI of a flop, D of a latch, a bank input, a port
proc scan_steps {net} {
    set steps {}
    foreach sink [scan_sinks $net] {
        if {[string match *dbITerm* $sink]} {
            set master [[$sink getInst] getMaster]
            set pin [[$sink getMTerm] getName]
            if {[string match SDFH* [$master getName]] && $pin eq "SI"} {
                lappend steps [list flop $sink]
            } elseif {[string match DLLx1* [$master getName]] && $pin eq "D"} {
                lappend steps [list latch $sink]
            } elseif {[$master isBlock] && [string match scan_in* $pin]} {
                lappend steps [list bank $sink]
            }
        } elseif {[string match scan_out* [$sink getName]]} {
            lappend steps [list port $sink]
        }
    }
    return $steps
}

proc step_name {step} {
    lassign $step kind object
    if {$kind eq "port"} {
        return "port [$object getName]"
    }
    return "[clean [[$object getInst] getName]]/[[$object getMTerm] getName]"
}

# Walks one segment and returns {flops problem}
proc walk_segment {net index latch_rule} {
    global chained
    set flops 0
    set latched 0
    set where "start"
    while {1} {
        set steps [scan_steps $net]
        if {[llength $steps] != 1} {
            set names [join [lmap step $steps {step_name $step}] ", "]
            return [list $flops "[llength $steps] scan pins after $where ($names)"]
        }
        lassign [lindex $steps 0] kind object
        switch $kind {
            port {
                if {[$object getName] ne "scan_out\[$index\]"} {
                    return [list $flops "reaches port [$object getName]"]
                }
                if {$latch_rule eq "required" && !$latched} {
                    return [list $flops "no lockup latch before [$object getName]"]
                }
                return [list $flops ""]
            }
            flop {
                set inst [$object getInst]
                if {$latched} {
                    return [list $flops "flop [clean [$inst getName]] after the lockup latch"]
                }
                if {[dict exists $chained $inst]} {
                    return [list $flops "flop [clean [$inst getName]] reached twice"]
                }
                dict set chained $inst $index
                incr flops
                set net [[$inst findITerm QN] getNet]
            }
            latch {
                set inst [$object getInst]
                if {$latched} {
                    return [list $flops "second latch [clean [$inst getName]]"]
                }
                set latched 1
                set net [[$inst findITerm Q] getNet]
            }
            bank {
                return [list $flops "reaches [step_name [lindex $steps 0]]"]
            }
        }
        set where [clean [$inst getName]]
    }
}

proc check_chains {} {
    global block target level chained
    set flops [instances_of SDFH*]
    set connected 0
    foreach inst $flops {
        set net [[$inst findITerm SI] getNet]
        if {$net ne "NULL" && $net ne ""} {
            incr connected
        }
    }
    if {$connected == 0} {
        report FAIL chains "chains not stitched ([llength $flops] SDFH cells, none with SI connected)"
        return
    }

    set count [dict get $target chain_count]
    set chained [dict create]
    set lengths {}
    set problems {}
    for {set i 0} {$i < $count} {incr i} {
        set port [$block findBTerm "scan_in\[$i\]"]
        if {$port eq "NULL" || $port eq ""} {
            lappend problems "no port scan_in\[$i\]"
            lappend lengths 0
            continue
        }
        set net [$port getNet]

        # Top chains pass the banks before the top segment
        if {$level eq "nmc_top"} {
            foreach name [dict get $target scan_order] {
                set expected "$name/scan_in\[$i\]"
                set steps [scan_steps $net]
                set names [lmap step $steps {step_name $step}]
                if {$names ne [list $expected]} {
                    lappend problems "chain $i reaches [join $names {, }] instead of $expected"
                    set net ""
                    break
                }
                set net [[[$block findInst $name] findITerm "scan_out\[$i\]"] getNet]
            }
            if {$net eq ""} {
                lappend lengths 0
                continue
            }
        }

        lassign [walk_segment $net $i [dict get $target chain_latch]] length problem
        lappend lengths $length
        if {$problem ne ""} {
            lappend problems "chain $i: $problem"
        }
    }

    set unchained [expr {[llength $flops] - [dict size $chained]}]
    if {$unchained > 0} {
        lappend problems "$unchained SDFH cells in no chain"
    }
    set longest [tcl::mathfunc::max {*}$lengths]
    set shortest [tcl::mathfunc::min {*}$lengths]
    set skew [expr {$longest > 0 ? double($longest - $shortest) / $longest : 1.0}]
    set limit [dict get $target chain_skew]
    if {$skew > $limit} {
        lappend problems [format "imbalance %.1f%% over %.0f%%" [expr {100 * $skew}] [expr {100 * $limit}]]
    }
    set segment [expr {$level eq "nmc_top" ? "top segments" : "chains"}]
    set text [format "%d %s of %s flops, imbalance %.1f%%, %d SDFH cells" \
        $count $segment [join $lengths /] [expr {100 * $skew}] [llength $flops]]
    if {[llength $problems]} {
        report FAIL chains "$text: [join [lrange $problems 0 5] {; }]"
    } else {
        report PASS chains $text
    }
}

# -----------------------------------------------------------------------------
# Items
# -----------------------------------------------------------------------------

puts "level $level, die [box_text $die], core [box_text $core], [$block getDbUnitsPerMicron] DEF units per um"
foreach item $items {
    if {[info procs check_$item] eq ""} {
        report FAIL $item "no such check"
        continue
    }
    if {[catch {check_$item} message]} {
        report FAIL $item "could not run: $message"
    }
}
finish
