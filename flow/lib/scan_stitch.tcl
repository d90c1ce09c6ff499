# =============================================================================
# scan_stitch.tcl : scan chains stitched by location
# =============================================================================

source flow/lib/common.tcl
load_stage 3_place_global

set block [ord::get_db_block]
set chain_count 8

# -----------------------------------------------------------------------------
# Flops and their clock domains
# -----------------------------------------------------------------------------

proc plain_name {inst} {
    string map {\\ {}} [$inst getName]
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return {}
}

# The clock mux or port that a flop's clock comes from, through clock
# gates, buffers and inverters
proc clock_source {inst} {
    set net [[$inst findITerm CLK] getNet]
    while {1} {
        set driver [driver_of $net]
        if {$driver eq ""} {
            return [$net getName]
        }
        set gate [$driver getInst]
        if {[string match *clk_mux* [plain_name $gate]]} {
            return [plain_name $gate]
        }
        set input [$gate findITerm CLK]
        if {$input eq "NULL"} {
            set input [$gate findITerm A]
        }
        set net [$input getNet]
    }
}

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

set flops {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        lappend flops $inst
    }
}

# A synchronizer's first stage is followed by its own second stage, so
# that it drives no other flop and no chain ends on it
set second_of {}
set seconds {}
foreach inst $flops {
    set name [plain_name $inst]
    if {[regsub {stage1(\$[^.]*)?$} $name {stage2\1} partner]} {
        dict set second_of $name $partner
        lappend seconds $partner
    }
}
set by_name {}
foreach inst $flops {
    dict set by_name [plain_name $inst] $inst
}

set items {}
foreach inst $flops {
    set name [plain_name $inst]
    if {$name in $seconds} {
        continue
    }
    lassign [centre $inst] x y
    set members [list $inst]
    if {[dict exists $second_of $name]} {
        lappend members [dict get $by_name [dict get $second_of $name]]
    }
    lappend items [list $x $y [clock_source $inst] $members]
}

# -----------------------------------------------------------------------------
# Chain order
# -----------------------------------------------------------------------------

# Eight bands of equal count from south to north. In each band, ring_clk
# flops come first, so a chain changes domain once, and both groups run
# east to west in columns 3 um wide, alternately up and down.
set column [ord::microns_to_dbu 3.0]
set items [lsort -integer -index 1 $items]
set total 0
foreach item $items {
    incr total [llength [lindex $item 3]]
}

set chains {}
set chain {}
set length 0
set done 0
foreach item $items {
    lappend chain $item
    incr length [llength [lindex $item 3]]
    set target [expr {round(double($total) * ([llength $chains] + 1) / $chain_count)}]
    if {$done + $length >= $target && [llength $chains] < $chain_count - 1} {
        lappend chains $chain
        incr done $length
        set chain {}
        set length 0
    }
}
lappend chains $chain

proc snake {items column} {
    set keyed {}
    foreach item $items {
        lassign $item x y
        set lane [expr {-($x / $column)}]
        set rank [expr {($lane % 2) ? -$y : $y}]
        lappend keyed [list $lane $rank $item]
    }
    set ordered {}
    foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
        lappend ordered [lindex $entry 2]
    }
    return $ordered
}

# -----------------------------------------------------------------------------
# Stitching
# -----------------------------------------------------------------------------

proc output_net {inst pin} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[plain_name $inst]_scan"]
        $iterm connect $net
    }
    return $net
}

set latches {}
foreach inst [$block getInsts] {
    if {[regexp {u_lockup.*u_latch$} [plain_name $inst]]} {
        regexp {\[(\d+)\]} [plain_name $inst] -> index
        dict set latches $index $inst
    }
}
if {[dict size $latches] != $chain_count} {
    error "scan stitch: [dict size $latches] lockup latches found, $chain_count expected"
}

set report [open $build_dir/reports/scan_chains.txt w]
set lengths {}
for {set index 0} {$index < $chain_count} {incr index} {
    set members [lindex $chains $index]
    set ring  [lsearch -all -inline -index 2 -glob $members *ring_clk*]
    set other [lsearch -all -inline -index 2 -not -glob $members *ring_clk*]
    set order {}
    foreach item [concat [snake $ring $column] [snake $other $column]] {
        lappend order {*}[lindex $item 3]
    }

    set previous [[$block findBTerm "scan_in\[$index\]"] getNet]
    foreach inst $order {
        [$inst findITerm SI] connect $previous
        puts $report "$index [plain_name $inst]"
        set previous [output_net $inst QN]
    }
    set latch_input [[dict get $latches $index] findITerm D]
    $latch_input disconnect
    $latch_input connect $previous
    lappend lengths [llength $order]
}
close $report

set shortest [tcl::mathfunc::min {*}$lengths]
set longest  [tcl::mathfunc::max {*}$lengths]
puts "scan stitch: chains $lengths, spread [format %.1f [expr {100.0 * ($longest - $shortest) / $longest}]]%"
if {$longest - $shortest > 0.05 * $longest} {
    error "scan stitch: chains differ by more than 5%"
}

save_stage 4_scan_stitch
estimate_parasitics -placement
report_stage 4_scan_stitch
