# =============================================================================
# floorplan.tcl : SRAM columns, spine and pins of nmc_bank
# =============================================================================

set block [ord::get_db_block]

# Each SRAM is found by its path in the netlist, without escapes
proc place_sram {path x y orientation} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock] && [string map {\\ {}} [$inst getName]] eq $path} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "floorplan: [llength $found] macros match $path"
    }
    place_macro -macro_name [[lindex $found 0] getName] -location [list $x $y] -orientation $orientation -exact
    [lindex $found 0] setPlacementStatus FIRM
}

# -----------------------------------------------------------------------------
# SRAMs
# -----------------------------------------------------------------------------

set sram_width   16.720
set sram_height  84.000
set east_x       [expr {$die_width - $sram_width}]

# The upper SRAM of each column stands one M4 pitch pair (0.48 um) above the
# lower one: abutted, the router left spacing markers on M4 at the seam
set upper_y [expr {$sram_height + 0.48}]

# West column, mirrored so that the pins face the spine
place_sram u_array.g_data[0].u_sram.u_macro 0.0 0.0      MY
place_sram u_array.g_data[1].u_sram.u_macro 0.0 $upper_y MY

# East column, flush with the east edge, pins facing west
place_sram u_array.g_data[2].u_sram.u_macro $east_x 0.0      R0
place_sram u_array.g_data[3].u_sram.u_macro $east_x $upper_y R0

# Check bits at the north end of the spine. Its bottom edge lies on the M4
# pitch so that its pins meet tracks, and 10 um stay free above it for the
# fill pins and encoders.
place_sram u_array.u_check.u_macro 47.466 126.720 R0

# -----------------------------------------------------------------------------
# Pins
# -----------------------------------------------------------------------------

proc bits {name first last} {
    set names {}
    for {set bit $first} {$bit <= $last} {incr bit} {
        lappend names "$name\[$bit\]"
    }
    return $names
}

# Pin slots beside the M5 straps are left out on the long edges: the straps'
# via stacks reach down to the rails there and crowd the pins' first vias.
# A group of pins fills adjacent slots on one layer, so each edge's ordered
# list is cut into one group for each gap between the straps.
set spine_west [expr {$sram_width + 2.0}]
set spine_east [expr {$east_x - 2.0}]
set straps $edge_straps
for {set x $strap_offset} {$x < $die_width} {set x [expr {$x + $strap_pitch}]} {
    lappend straps $x
}
set straps [lsort -real $straps]
set gaps {}
set west $spine_west
foreach x [concat $straps [expr {$spine_east + 0.3}]] {
    set east [expr {min($x - 0.3, $spine_east)}]
    if {$east - $west > 1.0} {
        lappend gaps [list $west $east]
    }
    set west [expr {max($x + 0.6, $spine_west)}]
}

proc spread_over_gaps {side names gaps} {
    set room 0.0
    foreach gap $gaps {
        set room [expr {$room + [lindex $gap 1] - [lindex $gap 0]}]
    }
    set first 0
    set filled 0.0
    foreach gap $gaps {
        lassign $gap west east
        set filled [expr {$filled + $east - $west}]
        set last [expr {round([llength $names] * $filled / $room) - 1}]
        if {$last >= $first} {
            set_io_pin_constraint -group -order -region $side:$west-$east \
                -pin_names [lrange $names $first $last]
        }
        set first [expr {$last + 1}]
    }
}

# South: broadcast bits under the SRAM columns they come from, lanes and
# control in the middle beside the pending table
set lanes {}
for {set lane 0} {$lane < 4} {incr lane} {
    lappend lanes "lane_valid\[$lane\]"
    lappend lanes {*}[bits lane_node [expr {10 * $lane}] [expr {10 * $lane + 9}]]
    lappend lanes {*}[bits lane_unit [expr {4 * $lane}] [expr {4 * $lane + 3}]]
}
set south [concat \
    [bits bc_data 0 255] \
    bc_valid [bits bc_node 0 9] [bits bc_mask 0 15] bc_error \
    $lanes [bits lane_credit 0 2] \
    bist_start bist_busy [bits bank_id 0 1] rst_n clk \
    [bits bc_data 256 511]]
spread_over_gaps bottom $south $gaps

# North: fill line in bit order, control in the middle
set north [concat \
    [bits fill_data 0 255] \
    fill_valid [bits fill_addr 0 7] fill_ready \
    [bits fill_data 256 511]]
spread_over_gaps top $north $gaps

set pin_excludes {}
foreach side {top bottom} {
    foreach x $straps {
        lappend pin_excludes -exclude $side:[expr {$x - 0.3}]-[expr {$x + 0.6}]
    }
}

# East and west, in the strip above the SRAM columns, which cover the rest
# of both edges: ring, clocks, test controls and scan chain ends
set strip [expr {$upper_y + $sram_height + 0.5}]-[expr {$die_height - 0.5}]
set east [concat [bits scan_in 0 7] shift_clk test_mode scan_en \
    ring_clk ring_rst_n ring_in_valid [bits ring_in_data 0 7]]
set_io_pin_constraint -group -order -region right:$strip -pin_names $east
set west [concat [bits scan_out 0 7] ring_out_valid [bits ring_out_data 0 7]]
set_io_pin_constraint -group -order -region left:$strip -pin_names $west

# Pins go in ahead of the grid: placed after it, the rails and via stacks
# along the die edge leave too few slots for a group of pins on one layer
place_pins -hor_layers $pin_layers_h -ver_layers $pin_layers_v \
    -min_distance $pin_spacing_tracks -min_distance_in_tracks {*}$pin_excludes
