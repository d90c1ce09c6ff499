# =============================================================================
# clock.tcl : clock tree settings and clock roots of nmc_top
# =============================================================================

set block [ord::get_db_block]

# Clock wires on M5, whose resistance is well under the default estimate
set_wire_rc -clock -layer M5

# A slew aim of 70 ps at the slow corner keeps the tree about 150 ps shorter
# than the library's aim. Every ps of latency costs hold at the ports, whose
# budgets count from the mean arrival with 5% derates on either side.
set cts_options {
    -buf_list      {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R}
    -root_buf      BUFx12f_ASAP7_75t_R
    -apply_ndr     none
    -max_slew      70
}

# The spill SRAMs join the register tree 50 ps ahead of the register next
# to them. Their read path (218 ps clock-to-output) gains what the write
# side, with 50 ps of setup at the SRAM, can spare.
set macro_clock_pins {fakeram7_256x32 {clk 50}}

# -----------------------------------------------------------------------------
# Clock roots
# -----------------------------------------------------------------------------

# Global placement leaves the clock multiplexers wherever their select and
# shift inputs pull them, which put both in the north strip. Each is moved
# next to the pin of its functional clock, so that its tree starts there.
foreach {mux port} {u_clk_mux clk u_ring_clk_mux ring_clk} {
    set box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
    set x [ord::dbu_to_microns [$box xMin]]
    set y [ord::dbu_to_microns [$box yMin]]
    if {$port eq "ring_clk"} {
        set x [expr {$x - 4.0}]
    } else {
        set y [expr {$y + 1.0}]
    }
    foreach cell {u_mux u_select_inv} {
        set inst [$block findInst $mux.$cell]
        $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
        $inst setPlacementStatus PLACED
    }
}
detailed_placement

# -----------------------------------------------------------------------------
# Bank clock pins
# -----------------------------------------------------------------------------

# The banks take clk and ring_clk straight from the ports, ahead of the top's
# multiplexers. Their pins are taken off the port nets here and get branches
# of their own once the register trees stand (clock_tree.tcl).
set bank_clock_pins {}
foreach index {0 1 2 3} {
    set bank [$block findInst u_bank$index]
    foreach pin {clk ring_clk} {
        set iterm [$bank findITerm $pin]
        lappend bank_clock_pins [list $iterm [[$iterm getNet] getName]]
        $iterm disconnect
    }
}
set clock_tree_hook flow/nmc_top/clock_tree.tcl
