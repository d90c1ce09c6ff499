# =============================================================================
# clock.tcl : clock tree settings of nmc_bank
# =============================================================================

# Clock wires on M5, whose resistance is well under the default estimate
set_wire_rc -clock -layer M5

set cts_options {
    -buf_list      {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
    -root_buf      BUFx12_ASAP7_75t_L
    -max_skew      25
    -sink_clustering_size 24
    -sink_clustering_max_diameter 40
}

# SRAM clock pins named here are taken off the tree before it is built and
# put on the register tree net whose edge comes closest to macro_clock_lead
# ahead of the register next to them. The list stays empty: in run
# nmc_bank-03 that took 5,700 hold buffers, against 3,400 with the SRAMs on
# a tree of their own.
set register_tree_macros {}
set macro_clock_lead     70
