# =============================================================================
# ring_trim.tcl : ring-clock register delay moved ahead of its multiplexer
# =============================================================================

# Sourced by eco.tcl on the routed database, after the clk trim. The clock
# stage delays the top's ring-clock registers behind their multiplexer until
# they meet the banks' ring-clock registers. In shift the same multiplexer
# passes shift_clk_top, so that delay also puts the top's ring-clock
# registers behind its clk registers: with seven buffers the flat skew of
# shift_clk_top came to 179 ps at SS (run record nmc_top_eco_09). A buffer
# moved from the multiplexer's output to its functional input keeps its
# delay in func and drops it in shift. Buffers move one at a time, the one
# next to the multiplexer first, for as long as each move brings the shift
# arrival of the ring-clock registers nearer the mean of the clk registers,
# at the middle of SS and FF, on placement estimates.
#
# Uses trim_arrival and trim_scenes of clock_trim.tcl. Adds the nets it
# rewires to touched.

set ring_mux [$block findInst u_ring_clk_mux.u_mux]
set ring_before [[$ring_mux findITerm A1] getNet]
set ring_after [[$ring_mux findITerm Y] getNet]

# Delay chain behind the multiplexer, nearest first
proc ring_chain {net} {
    set chain {}
    while {1} {
        set next ""
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isInputSignal] && [string match ring_clk_register_delay* [$inst getName]]} {
                set next $inst
            }
        }
        if {$next eq ""} break
        lappend chain $next
        set net [[$next findITerm Y] getNet]
    }
    return $chain
}

# Shift arrival of the clk registers, from every tenth one
set ring_clk_pins {}
set count 0
foreach pin [all_registers -rise_clock clk -edge_triggered -clock_pins] {
    if {[get_property [$pin instance] is_macro]} continue
    if {[incr count] % 10 == 0} {
        lappend ring_clk_pins $pin
    }
}
set ring_probe ""
foreach pin [all_registers -rise_clock ring_clk -edge_triggered -clock_pins] {
    if {![catch {trim_arrival $pin shift_clk_top slow}]} {
        set ring_probe $pin
        break
    }
}
if {$ring_probe eq ""} {
    error "ring trim: no ring-clock register sees shift_clk_top"
}

# Registers that see no shift_clk_top edge at this point are left out
proc ring_offset {} {
    global ring_clk_pins ring_probe trim_scenes
    set offset 0.0
    foreach scene $trim_scenes {
        set total 0.0
        set count 0
        foreach pin $ring_clk_pins {
            if {[catch {trim_arrival $pin shift_clk_top $scene} arrival]} continue
            set total [expr {$total + $arrival}]
            incr count
        }
        if {!$count} {
            error "ring trim: no clk register sees shift_clk_top"
        }
        set mean [expr {$total / $count}]
        set offset [expr {$offset + [trim_arrival $ring_probe shift_clk_top $scene] - $mean}]
    }
    expr {$offset / [llength $trim_scenes]}
}

estimate_parasitics -placement
set chain [ring_chain $ring_after]
set offset [ring_offset]
puts [format "ring trim: %d buffers behind the multiplexer, ring-clock registers %.1f ps after the clk\
    registers in shift" [llength $chain] $offset]

# The input that the buffer ahead of the multiplexer's chain drives
set head [$ring_mux findITerm A1]
set moved 0
while {[llength $chain] > 0} {
    set buffer [lindex $chain 0]
    set output [[$buffer findITerm Y] getNet]
    set loads {}
    foreach iterm [$output getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }

    # A trial move, taken back where it brings the registers no nearer
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $ring_after
    }
    [$buffer findITerm A] disconnect
    [$buffer findITerm A] connect $ring_before
    $head disconnect
    $head connect $output
    estimate_parasitics -placement
    set trial [ring_offset]
    if {abs($trial) >= abs($offset)} {
        $head disconnect
        $head connect $ring_before
        [$buffer findITerm A] disconnect
        [$buffer findITerm A] connect $ring_after
        foreach iterm $loads {
            $iterm disconnect
            $iterm connect $output
        }
        estimate_parasitics -placement
        break
    }
    set offset $trial
    set head [$buffer findITerm A]
    incr moved
    lappend touched $output
    set chain [lrange $chain 1 end]
}
lappend touched $ring_before $ring_after
puts [format "ring trim: %d buffers moved ahead of the multiplexer, ring-clock registers %.1f ps after the\
    clk registers in shift" $moved $offset]
