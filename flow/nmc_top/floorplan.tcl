# =============================================================================
# floorplan.tcl : banks, spill SRAMs, keep-out and pins of nmc_top
# =============================================================================

set block [ord::get_db_block]
set tech  [ord::get_db_tech]

proc dbu {value} { ord::microns_to_dbu $value }
proc um {value} { ord::dbu_to_microns $value }

puts [format "floorplan: die %.3f x %.3f um, bank %.3f x %.3f um, strips %d rows, channels %.3f um" \
    $die_width $die_height $bank_width $bank_height $strip_rows $channel]

# -----------------------------------------------------------------------------
# Banks
# -----------------------------------------------------------------------------

# One row on top of the south strip, bank 0 in the west, so that each
# broadcast bus runs straight down to its pins
for {set index 0} {$index < 4} {incr index} {
    set x [expr {$bank_x + $index * $bank_pitch}]
    place_macro -macro_name u_bank$index -location [list $x $bank_y] -orientation R0 -exact
    [$block findInst u_bank$index] setPlacementStatus FIRM
}
set bank_top [expr {$bank_y + $bank_height}]
set bank_end [expr {$bank_x + 3 * $bank_pitch + $bank_width}]

# -----------------------------------------------------------------------------
# Spill SRAMs
# -----------------------------------------------------------------------------

# A column at the east side of the west column with the pins facing west to
# the spill logic. SRAM s serves units 4s to 4s+3 and sits level with their
# pins, its bottom edge on the M4 pitch.
set srams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram7_256x32"} {
        lappend srams [$inst getName]
    }
}
set srams [lsort -dictionary $srams]
set sram [[ord::get_db] findMaster fakeram7_256x32]
set sram_width  [um [$sram getWidth]]
set sram_height [um [$sram getHeight]]

set index 0
foreach name $srams {
    set centre [expr {($index + 0.5) * $die_height / 4}]
    set y [expr {floor(($centre - $sram_height / 2) / 0.048) * 0.048}]
    place_macro -macro_name $name -location [list [expr {$west_width - $sram_width}] $y] -orientation R0 -exact
    [$block findInst $name] setPlacementStatus FIRM
    incr index
}

# -----------------------------------------------------------------------------
# Rows and blockages
# -----------------------------------------------------------------------------

# Rows shorter than 14 um beside a macro would get no tap, so the channels
# between banks keep no rows and stay plain.
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width 14
for {set index 0} {$index < 3} {incr index} {
    set x [expr {$bank_x + $index * $bank_pitch + $bank_width}]
    odb::dbBlockage_create $block [dbu $x] [dbu $bank_y] [dbu [expr {$x + $channel}]] [dbu $bank_top]
}

# Thermal sensor keep-out: no cell and no metal below M8
set keep_x [expr {$die_width - $keepout}]
set keep_y [expr {$die_height - $keepout}]
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
    odb::dbObstruction_create $block [$tech findLayer $layer] \
        [dbu $keep_x] [dbu $keep_y] [dbu $die_width] [dbu $die_height]
}
odb::dbBlockage_create $block [dbu $keep_x] [dbu $keep_y] [dbu $die_width] [dbu $die_height]

# Rows are cut back where they run into a box. What is left of a row on
# either side stays if it is 14 um or longer.
proc trim_rows {x_low y_low x_high y_high} {
    set block [ord::get_db_block]
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box yMax] <= [dbu $y_low] || [$box yMin] >= [dbu $y_high]} continue
        if {[$box xMax] <= [dbu $x_low] || [$box xMin] >= [dbu $x_high]} continue
        set name    [$row getName]
        set site    [$row getSite]
        set orient  [$row getOrient]
        set spacing [$row getSpacing]
        lassign [$row getOrigin] x y
        set end [$box xMax]
        odb::dbRow_destroy $row
        set left [expr {([dbu $x_low] - $x) / $spacing}]
        if {$left * $spacing >= [dbu 14.0]} {
            odb::dbRow_create $block $name $site $x $y $orient HORIZONTAL $left $spacing
        }
        set start [expr {$x + int(ceil(double([dbu $x_high] - $x) / $spacing)) * $spacing}]
        set right [expr {($end - $start) / $spacing}]
        if {$right * $spacing >= [dbu 14.0]} {
            odb::dbRow_create $block ${name}_east $site $start $y $orient HORIZONTAL $right $spacing
        }
    }
}

# The rails of the rows along the south and north edges lie on the die
# edge, where no via reaches them from the straps above, and drop far more
# than the rest. Both rows are left out.
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] == 0 || [$box yMax] == [dbu $die_height]} {
        odb::dbRow_destroy $row
    }
}

# Rows end a halo short of the keep-out, and the gaps beside the outer
# banks stay plain like the channels.
trim_rows [expr {$keep_x - $macro_halo}] [expr {$keep_y - $macro_halo}] $die_width $die_height
trim_rows $west_width $bank_y $bank_x $bank_top
trim_rows $bank_end $bank_y [expr {$bank_end + $edge_gap}] $bank_top

# -----------------------------------------------------------------------------
# Pins
# -----------------------------------------------------------------------------

proc bits {name first count} {
    set names {}
    for {set bit $first} {$bit < $first + $count} {incr bit} {
        lappend names "$name\[$bit\]"
    }
    return $names
}

# Track offset, pitch and least width of each pin layer across its tracks.
# Pins sit on a track at a width of the layer's width table, or the router
# reaches them only through vias that collide along the edge.
set pin_tracks {
    M3 {0.009 0.036 0.018}
    M4 {0.012 0.048 0.024}
    M5 {0.012 0.048 0.024}
    M6 {0.016 0.064 0.032}
}

proc pin_size {layer side} {
    set width [lindex [dict get $::pin_tracks $layer] 2]
    expr {$side in {south north} ? [list $width 0.084] : [list 0.084 $width]}
}

proc on_track {layer value} {
    lassign [dict get $::pin_tracks $layer] offset pitch
    expr {$offset + round(($value - $offset) / $pitch) * $pitch}
}

# A row of pins along one edge, centred on a point, in the given order
proc pin_row {names side layer pitch centre} {
    set start [on_track $layer [expr {$centre - ([llength $names] - 1) * $pitch / 2.0}]]
    set size [pin_size $layer $side]
    foreach name $names {
        switch $side {
            south { set location [list $start 0.042] }
            north { set location [list $start [expr {$::die_height - 0.042}]] }
            west  { set location [list 0.042 $start] }
            east  { set location [list [expr {$::die_width - 0.042}] $start] }
        }
        place_pin -pin_name $name -layer $layer -location $location -pin_size $size
        set start [expr {$start + $pitch}]
    }
}

# Broadcast: every bit straight below the bank pin that drives it, on the
# same layer
set broadcast_span {}
for {set index 0} {$index < 4} {incr index} {
    set xs {}
    foreach iterm [[$block findInst u_bank$index] getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || ![string match bc_* [[$iterm getMTerm] getName]]} continue
        set box [$iterm getBBox]
        set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
        set shape [lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0]
        set layer [$shape getTechLayer]
        foreach bterm [$net getBTerms] {
            place_pin -pin_name [$bterm getName] -layer [$layer getName] \
                -location [list $x 0.042] -pin_size [pin_size [$layer getName] south]
            lappend xs $x
        }
    }
    dict set broadcast_span $index [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::max {*}$xs]]
}

# Requests: unit groups between the broadcasts of banks 1 and 2, next to the
# grant logic, with clk and rst_n in the middle
set request {}
for {set unit 0} {$unit < 16} {incr unit} {
    if {$unit == 8} { lappend request clk rst_n }
    lappend request "req_valid\[$unit\]" "req_ready\[$unit\]"
    lappend request {*}[bits req_unit [expr {4 * $unit}] 4] {*}[bits req_node [expr {10 * $unit}] 10]
}
set low  [lindex [dict get $broadcast_span 1] 1]
set high [lindex [dict get $broadcast_span 2] 0]
if {$high - $low < [llength $request] * 0.096 + 1.0} {
    error "floorplan: request pins do not fit between the broadcasts of banks 1 and 2"
}
pin_row $request south M5 0.096 [expr {($low + $high) / 2}]

# Fill: north edge over the middle of the bank row
set fill [concat fill_valid fill_ready [bits fill_node 0 10] [bits fill_data 0 512]]
pin_row $fill north M5 0.096 [expr {($bank_x + $bank_end) / 2}]

# Spill: unit groups on the west edge, unit 0 in the south, level with its SRAM
for {set unit 0} {$unit < 16} {incr unit} {
    set spill [list "spill_valid\[$unit\]" "spill_pop\[$unit\]"]
    lappend spill {*}[bits spill_wdata [expr {32 * $unit}] 32]
    lappend spill "spill_ready\[$unit\]" "spill_rvalid\[$unit\]" "spill_rerror\[$unit\]"
    lappend spill {*}[bits spill_rdata [expr {32 * $unit}] 32]
    pin_row $spill west M4 0.144 [expr {($unit + 0.5) * $die_height / 16}]
}

# Ring and test: east edge, level with the east pins of bank 3 and clear of
# the keep-out
set east [concat ring_clk ring_rst_n ring_in_valid [bits ring_in_data 0 8] \
    ring_out_valid [bits ring_out_data 0 8] test_mode scan_en \
    shift_clk_top shift_clk_b0 shift_clk_b1 shift_clk_b2 shift_clk_b3 \
    [bits scan_in 0 8] [bits scan_out 0 8]]
set bank3_east {}
foreach iterm [[$block findInst u_bank3] getITerms] {
    if {[[$iterm getMTerm] getName] eq "scan_in\[0\]"} {
        set bank3_east [um [[$iterm getBBox] yMin]]
    }
}
set east_centre [expr {min($bank3_east, $keep_y - 2.0 - [llength $east] * 0.288)}]
pin_row $east east M4 0.576 $east_centre
