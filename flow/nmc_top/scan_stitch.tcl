# =============================================================================
# scan_stitch.tcl : top scan segments and fixes after global placement
# =============================================================================

source flow/lib/common.tcl
load_stage 3_place_global

set block [ord::get_db_block]
set chain_count 8

# Every chain has already passed banks 3 to 0 when it leaves bank 0, whose
# last stage is a lockup latch. All top flops shift on shift_clk_top, so the
# top's own segment needs no latch of its own.
proc plain_name {inst} {
    string map {\\ {}} [$inst getName]
}

# The clock multiplexer behind a flop, through clock gates and buffers
proc clock_root {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$depth < 20} {incr depth} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq ""} { return [$net getName] }
        if {[string match *clk_mux* [plain_name $driver]]} { return [plain_name $driver] }
        set input [$driver findITerm CLK]
        if {$input eq "NULL"} { set input [$driver findITerm A] }
        set net [$input getNet]
    }
    return ""
}

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# -----------------------------------------------------------------------------
# Cells left over the banks
# -----------------------------------------------------------------------------

# Global placement stops with some cells still over a bank or a channel,
# where no row is. Legalized from there, a unit's cells can end up on both
# sides of a bank. Each such cell is moved first to the edge of the strip
# that holds most of its neighbours, and the chains are then ordered by the
# places that legalization will keep.
set bank_top [expr {$bank_y + $bank_height}]
set bank_end [expr {$bank_x + 3 * $bank_pitch + $bank_width}]
set low  [ord::microns_to_dbu $bank_y]
set high [ord::microns_to_dbu $bank_top]
set west [ord::microns_to_dbu $bank_x]
set east [ord::microns_to_dbu $bank_end]
set moved 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst isFixed]} continue
    lassign [centre $inst] x y
    if {$y <= $low || $y >= $high || $x <= $west || $x >= $east} continue
    set south 0
    set north 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 40} continue
        foreach other [$net getITerms] {
            if {[$other getInst] eq $inst} continue
            set box [$other getBBox]
            set other_y [expr {([$box yMin] + [$box yMax]) / 2}]
            if {$other_y <= $low} { incr south } elseif {$other_y >= $high} { incr north }
        }
    }
    set target [expr {$south >= $north ? $low - [ord::microns_to_dbu 1.0] : $high + [ord::microns_to_dbu 1.0]}]
    $inst setLocation [[$inst getBBox] xMin] $target
    incr moved
}
puts "scan stitch: $moved cells moved off the banks"

# -----------------------------------------------------------------------------
# Flops
# -----------------------------------------------------------------------------

set flops {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        lappend flops $inst
    }
}

# A synchronizer's second stage follows its first, so no chain ends on a
# first stage
set by_name {}
foreach inst $flops {
    dict set by_name [plain_name $inst] $inst
}
set seconds {}
set items {}
foreach inst $flops {
    if {[regsub {stage1(\$[^.]*)?$} [plain_name $inst] {stage2\1} partner] && [dict exists $by_name $partner]} {
        lappend seconds $partner
    }
}
foreach inst $flops {
    set name [plain_name $inst]
    if {$name in $seconds} continue
    set members [list $inst]
    if {[regsub {stage1(\$[^.]*)?$} $name {stage2\1} partner] && [dict exists $by_name $partner]} {
        lappend members [dict get $by_name $partner]
    }
    lappend items [list {*}[centre $inst] $members [clock_root $inst]]
}

# -----------------------------------------------------------------------------
# Chain order
# -----------------------------------------------------------------------------

# Eight bands of equal count by angle around the die centre, so that each
# chain covers one sector, each run as a snake of 3 um columns
set centre_x [expr {([[$block getDieArea] xMax]) / 2}]
set centre_y [expr {([[$block getDieArea] yMax]) / 2}]
set keyed {}
foreach item $items {
    lassign $item x y
    lappend keyed [list [expr {atan2($y - $centre_y, $x - $centre_x)}] $item]
}
set items [lmap entry [lsort -real -index 0 $keyed] { lindex $entry 1 }]

set total 0
foreach item $items {
    incr total [llength [lindex $item 2]]
}
set chains {}
set chain {}
set done 0
foreach item $items {
    lappend chain $item
    incr done [llength [lindex $item 2]]
    if {$done >= $total * ([llength $chains] + 1) / $chain_count && [llength $chains] < $chain_count - 1} {
        lappend chains $chain
        set chain {}
    }
}
lappend chains $chain

set column [ord::microns_to_dbu 3.0]
proc snake {items column} {
    set keyed {}
    foreach item $items {
        lassign $item x y
        set lane [expr {$x / $column}]
        lappend keyed [list $lane [expr {($lane % 2) ? -$y : $y}] $item]
    }
    lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $entry 2 }
}

# -----------------------------------------------------------------------------
# Stitching
# -----------------------------------------------------------------------------

set bank0 [$block findInst u_bank0]
set report [open $build_dir/reports/scan_chains.txt w]
set lengths {}
for {set index 0} {$index < $chain_count} {incr index} {
    # Bank 0 now drives a net of its own into the segment, and the loads of
    # its old net, scan_out among them, move to the segment's last flop.
    set bank_out [$bank0 findITerm "scan_out\[$index\]"]
    set outward [$bank_out getNet]
    set previous [odb::dbNet_create $block "scan_segment_in\[$index\]"]
    $bank_out disconnect
    $bank_out connect $previous

    # The two clock trees meet once in each chain: the flops behind the
    # ring_clk multiplexer come first, so that every chain ends on a clk flop
    # and scan_out stays in the clk domain outside shift. The hold repair
    # pads the one crossing of each chain.
    set chain [lindex $chains $index]
    set ring  [lsearch -all -inline -index 3 -glob $chain *ring_clk_mux*]
    set other [lsearch -all -inline -index 3 -not -glob $chain *ring_clk_mux*]
    set order {}
    foreach item [concat [snake $ring $column] [snake $other $column]] {
        lappend order {*}[lindex $item 2]
    }
    foreach inst $order {
        [$inst findITerm SI] connect $previous
        puts $report "$index [plain_name $inst]"
        set iterm [$inst findITerm QN]
        set previous [$iterm getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "[plain_name $inst]_scan"]
            $iterm connect $previous
        }
    }
    foreach iterm [$outward getITerms] {
        $iterm disconnect
        $iterm connect $previous
    }
    foreach bterm [$outward getBTerms] {
        $bterm disconnect
        $bterm connect $previous
    }
    odb::dbNet_destroy $outward
    lappend lengths [llength $order]
}
close $report

set shortest [tcl::mathfunc::min {*}$lengths]
set longest  [tcl::mathfunc::max {*}$lengths]
puts "scan stitch: chains $lengths, spread [format %.1f [expr {100.0 * ($longest - $shortest) / $longest}]]%"
if {$longest - $shortest > 0.05 * $longest} {
    error "scan stitch: chains differ by more than 5%"
}

# -----------------------------------------------------------------------------
# Port buffers
# -----------------------------------------------------------------------------

# Every switching port gets a buffer of its own at its pin. Unplaced cells
# would fail the grid check of the floorplan, so they are added here.
buffer_ports -inputs -outputs -buffer_cell BUFx4_ASAP7_75t_R

global_connect
save_stage 4_scan_stitch
estimate_parasitics -placement
report_stage 4_scan_stitch
