# =============================================================================
# handoff_netlist.tcl : netlists of a final database for the hand-off
# =============================================================================

read_db $::env(NETLIST_DB)
set level $::env(LEVEL)
set out   $::env(NETLIST_DIR)

# Fill, decap and well taps carry no logic. The logical netlist leaves them
# out, as the flow's own netlist does, and the physical one keeps them for
# layout-versus-schematic and power checks.
set physical_only {TAPCELL* FILLER* DECAP*}
write_verilog -remove_cells $physical_only $out/$level.v
write_verilog $out/$level.phys.v

set count 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    foreach pattern $physical_only {
        if {[string match $pattern $master]} {
            incr count
            break
        }
    }
}
puts "netlists: $level, $count fill, decap and tap cells in $level.phys.v only"
