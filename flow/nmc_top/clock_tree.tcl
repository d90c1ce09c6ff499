# =============================================================================
# clock_tree.tcl : bank clock branches of nmc_top after the tree
# =============================================================================

# Sourced by the clock stage once the register trees are built. Each bank
# clock pin gets a branch from its port whose arrival at the slow corner is
# the mean register arrival of the top less the bank's own insertion delay,
# so that the bank's registers and the top's are clocked together.

set insertion_file build/nmc_bank/insertion.txt
if {![file exists $insertion_file]} {
    error "clock tree: $insertion_file is missing, the bank's views come first"
}
set insertion {}
set channel [open $insertion_file]
foreach line [split [read $channel] \n] {
    if {[regexp {^(\w+)\s+(\w+)\s+([-0-9.]+)} $line -> clock corner value]} {
        dict set insertion $clock $corner $value
    }
}
close $channel

# Mean of the early and late rising arrival at a pin, in ps
proc mid_arrival {pin clock scene} {
    tee -variable text -quiet [list report_arrival -scene $scene -digits 2 $pin]
    if {[regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
        return [expr {($early + $late) / 2.0}]
    }
    return ""
}

proc mean_register_arrival {clock scene} {
    set total 0.0
    set count 0
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
        if {[get_property [$pin instance] is_macro]} continue
        set arrival [mid_arrival $pin $clock $scene]
        if {$arrival eq ""} continue
        set total [expr {$total + $arrival}]
        incr count
    }
    expr {$count ? $total / $count : 0.0}
}

# Net names never repeat an instance name: the extraction of the sign-off
# leaves such nets without parasitics.
proc add_buffer {master name x y input output} {
    set block [ord::get_db_block]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $input
    [$inst findITerm Y] connect $output
    return $inst
}

proc pin_centre {iterm} {
    set box [$iterm getBBox]
    list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
        [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# -----------------------------------------------------------------------------
# Branches
# -----------------------------------------------------------------------------

# A root buffer at the port starts a spine of buffers along the strip, one
# at each bank pin on either side of the port, and each spine buffer feeds
# the tap buffer of its bank. Delay buffers go in front of a tap until its
# pin is within half a buffer of its aim.
set bank_top [expr {$bank_y + $bank_height}]
foreach clock {clk ring_clk} {
    set port [$block findBTerm $clock]
    set port_net [$port getNet]
    lassign [pin_centre [lindex [$port getBPins] 0]] port_x port_y
    if {$clock eq "clk"} {
        set port_y [expr {$port_y + 2.0}]
    } else {
        set port_x [expr {$port_x - 6.0}]
    }
    set trunk [odb::dbNet_create $block bank_${clock}_trunk]
    $trunk setSigType CLOCK
    add_buffer BUFx16f_ASAP7_75t_R bank_${clock}_root $port_x $port_y $port_net $trunk

    set mean [mean_register_arrival $clock slow]
    set aim [expr {$mean - [dict get $insertion $clock slow]}]
    puts [format "clock tree: %s registers at %.1f ps, bank pins aimed at %.1f ps" $clock $mean $aim]

    set pins {}
    foreach held $bank_clock_pins {
        lassign $held iterm net_name
        if {$net_name ne $clock} continue
        lassign [pin_centre $iterm] x y
        lappend pins [list [expr {abs($x - $port_x)}] $iterm $x $y]
    }

    set taps {}
    set spine_end {west {} east {}}
    dict set spine_end west $trunk
    dict set spine_end east $trunk
    foreach entry [lsort -real -index 0 $pins] {
        lassign $entry distance iterm x y
        set bank [[$iterm getInst] getName]
        set side [expr {$x < $port_x ? "west" : "east"}]
        set y [expr {$y < $bank_y + $bank_height / 2 ? $bank_y - 1.0 : $bank_top + 1.0}]
        set spine [odb::dbNet_create $block ${bank}_${clock}_spine_out]
        $spine setSigType CLOCK
        add_buffer BUFx16f_ASAP7_75t_R ${bank}_${clock}_spine $x $y [dict get $spine_end $side] $spine
        dict set spine_end $side $spine
        set net [odb::dbNet_create $block ${bank}_${clock}]
        $net setSigType CLOCK
        $iterm connect $net
        set tap [add_buffer BUFx8_ASAP7_75t_R ${bank}_${clock}_tap [expr {$x + 1.0}] $y $spine $net]
        dict set taps $bank [list $tap $iterm $x $y 0]
    }
    global_connect
    estimate_parasitics -placement

    # Where the farthest bank pin comes late even without delay buffers, the
    # top's own registers are delayed behind their multiplexer instead
    set latest 0.0
    dict for {bank entry} $taps {
        set latest [expr {max($latest, [mid_arrival [get_pins $bank/$clock] $clock slow])}]
    }
    set mux_net [[[$block findInst [dict get {clk u_clk_mux ring_clk u_ring_clk_mux} $clock].u_mux] findITerm Y] getNet]
    set late [expr {$latest - $aim}]
    for {set count 0} {$late > 30.0 && $count < 12} {incr count} {
        insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -net [$mux_net getName] \
            -buffer_name ${clock}_register_delay -net_name ${clock}_register_delay_net
        estimate_parasitics -placement
        set mean [mean_register_arrival $clock slow]
        set aim [expr {$mean - [dict get $insertion $clock slow]}]
        set late [expr {$latest - $aim}]
    }
    if {$count} {
        puts [format "clock tree: %s registers delayed by %d buffers to %.1f ps, bank pins aimed at %.1f ps" \
            $clock $count $mean $aim]
    }

    for {set round 0} {$round < 40} {incr round} {
        set added 0
        dict for {bank entry} $taps {
            lassign $entry tap iterm x y count
            set pin "$bank/$clock"
            set arrival [mid_arrival [get_pins $pin] $clock slow]
            if {$arrival eq "" || $aim - $arrival < 10.0} continue
            # One more delay buffer between the trunk and the tap
            set input [[$tap findITerm A] getNet]
            set between [odb::dbNet_create $block ${bank}_${clock}_delay${count}_out]
            $between setSigType CLOCK
            [$tap findITerm A] disconnect
            [$tap findITerm A] connect $between
            add_buffer BUFx2_ASAP7_75t_R ${bank}_${clock}_delay$count \
                [expr {$x - 0.5 * ($count + 1)}] $y $input $between
            dict set taps $bank [list $tap $iterm $x $y [incr count]]
            incr added
        }
        if {!$added} break
        global_connect
        estimate_parasitics -placement
    }

    dict for {bank entry} $taps {
        lassign $entry tap iterm x y count
        set slow [mid_arrival [get_pins $bank/$clock] $clock slow]
        set fast [mid_arrival [get_pins $bank/$clock] $clock fast]
        puts [format "clock tree: %s/%s at %.1f ps slow, %.1f ps fast, %d delay buffers" \
            $bank $clock $slow $fast $count]
    }
}

# -----------------------------------------------------------------------------
# Shift clock inputs of the multiplexers
# -----------------------------------------------------------------------------

# The flow times the functional and shift clocks together, and the timer
# takes the worst slew at the multiplexer output from either. The shift clock
# arrives there over a long wire, so a buffer next to each multiplexer keeps
# its edge as sharp as that of clk.
foreach mux {u_clk_mux u_ring_clk_mux} {
    set inst [$block findInst $mux.u_mux]
    set input [$inst findITerm B1]
    set net [$input getNet]
    set sharp [odb::dbNet_create $block ${mux}_shift_out]
    $sharp setSigType CLOCK
    $input disconnect
    $input connect $sharp
    lassign [$inst getLocation] x y
    add_buffer BUFx12f_ASAP7_75t_R ${mux}_shift [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] $net $sharp
}
global_connect

# -----------------------------------------------------------------------------
# Chain entry into bank 3
# -----------------------------------------------------------------------------

# In shift, scan_in meets bank 3 straight from its port with no register of
# the top in between, and the bank's first stages need about 200 ps of hold
# after shift_clk_b3. Outside shift the ports are held and bounded as static
# inputs (constraints/nmc_top/scan_held.sdc), so the delay costs no
# functional slack. It is added here, by slack, ahead of the repairs.
proc hold_slack {pin} {
    tee -variable text -quiet [list report_checks -path_delay min -to [get_pins $pin] -digits 1 -format end]
    if {[regexp {(-?[0-9.]+) \((VIOLATED|MET)\)} $text -> slack]} {
        return $slack
    }
    return inf
}

estimate_parasitics -placement
for {set bit 0} {$bit < 8} {incr bit} {
    set pin "u_bank3/scan_in\[$bit\]"
    for {set count 0} {[hold_slack $pin] < $hold_margin && $count < 10} {incr count} {
        insert_buffer -buffer_cell HB4xp67_ASAP7_75t_R -load_pins [list [get_pins $pin]] \
            -buffer_name scan_entry_hold -net_name scan_entry_hold_net
        estimate_parasitics -placement
    }
    puts [format "clock tree: %s hold %.1f ps after %d delay cells" $pin [hold_slack $pin] $count]
}

# -----------------------------------------------------------------------------
# Chain order by clock arrival
# -----------------------------------------------------------------------------

estimate_parasitics -placement
source flow/nmc_top/scan_order.tcl
global_connect
