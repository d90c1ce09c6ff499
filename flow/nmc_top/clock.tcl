# =============================================================================
# clock.tcl : clock tree settings and clock roots of nmc_top
# =============================================================================

set block [ord::get_db_block]

# Clock wires on M5, whose resistance is well under the default estimate
set_wire_rc -clock -layer M5

set cts_options {
    -buf_list      {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R}
    -root_buf      BUFx12f_ASAP7_75t_R
    -apply_ndr     none
}

# The spill SRAMs join the register tree 50 ps ahead of the register next
# to them. Their read path (218 ps clock-to-output) gains what the write
# side, with 50 ps of setup at the SRAM, can spare.
set register_tree_macros {fakeram7_256x32}
set macro_clock_lead     50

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
