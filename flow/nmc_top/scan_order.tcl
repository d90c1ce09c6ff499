# =============================================================================
# scan_order.tcl : top chain segments ordered by clock arrival
# =============================================================================

# Sourced by clock_tree.tcl once the clock arrivals are final. A scan input
# fed from a flop on the same clock leaf keeps 12 to 16 ps of hold at FF,
# and one fed from an earlier leaf less (specification, section 6). Each
# segment keeps its flops and its ring-clock part ahead of its clk part.
# Within each part the flops of a clock leaf or gate stay together, latest
# first, and the leaves go latest first within windows of order_window
# leaves along the placed order. A synchronizer's second stage stays right
# behind its first.

set order_window 8
set order_scene  [lindex [sta::scenes] end]

proc order_name {inst} {
    string map {\\ {}} [$inst getName]
}

# Functional clock and mean arrival at a flop, fast corner
proc order_arrival {inst} {
    set name [$inst getName]
    tee -variable text -quiet [list report_arrival -scene $::order_scene -digits 2 [get_pins $name/CLK]]
    foreach {match clock early late} [regexp -all -inline {\((\S+) \^\) r ([-0-9.]+):([-0-9.]+)} $text] {
        if {$clock in {clk ring_clk}} {
            return [list $clock [expr {($early + $late) / 2.0}]]
        }
    }
    error "scan order: no functional clock arrival at [order_name $inst]/CLK"
}

proc order_leaf {inst} {
    foreach iterm [[[$inst findITerm CLK] getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
            return [[$iterm getInst] getName]
        }
    }
    return ""
}

# Nets of a driver's net tree: the net, and those behind its buffers
proc order_tree {net} {
    set nets [list $net]
    for {set index 0} {$index < [llength $nets] && $index < 64} {incr index} {
        foreach iterm [[lindex $nets $index] getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            if {![string match BUF* [[$inst getMaster] getName]]} continue
            set output [[$inst findITerm Y] getNet]
            if {$output ne "NULL"} {
                lappend nets $output
            }
        }
    }
    return $nets
}

# The flop whose scan input lies in a net tree
proc order_next {net} {
    foreach branch [order_tree $net] {
        foreach iterm [$branch getITerms] {
            if {[[$iterm getMTerm] getName] eq "SI" && [string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
                return [$iterm getInst]
            }
        }
    }
    return ""
}

# Buffers left without a load go, and then their drivers if they too are left
proc order_sweep {net} {
    while {$net ne "NULL" && [llength [$net getITerms]] == 1 && ![llength [$net getBTerms]]} {
        set iterm [lindex [$net getITerms] 0]
        set inst [$iterm getInst]
        if {![$iterm isOutputSignal] || ![string match BUF* [[$inst getMaster] getName]]} break
        set input [[$inst findITerm A] getNet]
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        incr ::order_swept
        set net $input
    }
}

set bank0 [$block findInst u_bank0]
set order_report [open $build_dir/reports/scan_order.txt w]
set order_moved 0
set order_swept 0
for {set index 0} {$index < 8} {incr index} {
    # The segment as stitched, from bank 0's scan output
    set start [[$bank0 findITerm "scan_out\[$index\]"] getNet]
    set flops {}
    set net $start
    while {[set inst [order_next $net]] ne ""} {
        lappend flops $inst
        set net [[$inst findITerm QN] getNet]
        if {$net eq "NULL" || [llength $flops] > 5000} {
            error "scan order: chain $index breaks at [order_name $inst]"
        }
    }
    set last_net $net

    # The port buffer of scan_out, or the port itself, behind the last flop
    set outward ""
    foreach branch [order_tree $last_net] {
        foreach bterm [$branch getBTerms] {
            if {[$bterm getName] ne "scan_out\[$index\]"} continue
            set outward $bterm
            set driver ""
            foreach iterm [$branch getITerms] {
                if {[$iterm isOutputSignal]} {
                    set driver [$iterm getInst]
                }
            }
            if {$driver ne ""} {
                set outward [$driver findITerm A]
            }
        }
    }
    if {$outward eq ""} {
        error "scan order: chain $index does not reach scan_out\[$index\]"
    }

    # Units: a flop, or a synchronizer's two stages
    set units {}
    set skip {}
    foreach inst $flops {
        if {$inst in $skip} continue
        set members [list $inst]
        set position [lsearch -exact $flops $inst]
        set follower [lindex $flops [expr {$position + 1}]]
        if {$follower ne "" && [regsub {stage1(\$[^.]*)?$} [order_name $inst] {stage2\1} partner] \
            && [order_name $follower] eq $partner} {
            lappend members $follower
            lappend skip $follower
        }
        lassign [order_arrival $inst] clock arrival
        lappend units [list $members $arrival [order_leaf $inst] [expr {$clock eq "ring_clk"}]]
    }

    # New order of each part
    set order {}
    foreach part {1 0} {
        set leaves {}
        foreach unit $units {
            lassign $unit members arrival leaf ring
            if {$ring != $part} continue
            dict lappend leaves $leaf $unit
        }
        set groups {}
        dict for {leaf members} $leaves {
            set total 0.0
            foreach unit $members {
                set total [expr {$total + [lindex $unit 1]}]
            }
            lappend groups [list [expr {$total / [llength $members]}] [lsort -real -decreasing -index 1 $members]]
        }
        for {set first 0} {$first < [llength $groups]} {incr first $order_window} {
            set window [lrange $groups $first [expr {$first + $order_window - 1}]]
            foreach group [lsort -real -decreasing -index 0 $window] {
                foreach unit [lindex $group 1] {
                    lappend order {*}[lindex $unit 0]
                }
            }
        }
    }
    if {[llength $order] != [llength $flops]} {
        error "scan order: chain $index has [llength $flops] flops, the new order [llength $order]"
    }

    # Stitch again, each scan input on the previous flop's own output net
    set previous $start
    foreach inst $order {
        set pin [$inst findITerm SI]
        set old [$pin getNet]
        if {$old ne $previous} {
            $pin disconnect
            $pin connect $previous
            order_sweep $old
            incr order_moved
        }
        puts $order_report "$index [order_name $inst]"
        set previous [[$inst findITerm QN] getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "[order_name $inst]_scan"]
            [$inst findITerm QN] connect $previous
        }
    }
    set old [$outward getNet]
    if {$old ne $previous} {
        $outward disconnect
        $outward connect $previous
        order_sweep $old
    }
}
close $order_report
puts "scan order: $order_moved scan inputs moved, $order_swept buffers left without a load taken out"
