# =============================================================================
# write_netlist.tcl : netlist of a saved stage for the equivalence check
# =============================================================================

source flow/lib/common.tcl
load_libraries
read_db $build_dir/$::env(NETLIST_STAGE).odb

set block [ord::get_db_block]

# Well taps carry no logic and have no timing view
foreach inst [$block getInsts] {
    if {[string match TAPCELL* [[$inst getMaster] getName]]} {
        odb::dbInst_destroy $inst
    }
}

# Ports that the check leaves out, such as the rewired scan outputs
foreach pattern $::env(NETLIST_DROP_PORTS) {
    foreach bterm [$block getBTerms] {
        if {[string match $pattern [$bterm getName]]} {
            odb::dbBTerm_destroy $bterm
        }
    }
}

write_verilog $::env(NETLIST_FILE)
