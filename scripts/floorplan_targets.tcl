# =============================================================================
# floorplan_targets.tcl : floorplan and scan targets of each level
# =============================================================================

# -----------------------------------------------------------------------------
# nmc_bank
# -----------------------------------------------------------------------------

# The check-bit macro must start above check_north of the core height. The
# utilization band is that of the die-area goal, for the routed layout.
dict set targets nmc_bank {
    items           {utilization aspect macros pins layers chains}
    macro_lefs      {fakeram_256x128 fakeram_256x64}
    utilization     {0.53 0.55}
    aspect          {1.5 1.7}
    data_macro      fakeram_256x128
    data_count      4
    check_macro     fakeram_256x64
    check_north     0.5
    signal_top      M6
    chain_count     8
    chain_skew      0.05
    chain_latch     required
    sides {
        south {clk rst_n bank_id lane_valid lane_node lane_unit lane_credit
               bc_valid bc_node bc_mask bc_data bc_error bist_start bist_busy}
        north {fill_valid fill_ready fill_addr fill_data}
        east  {ring_clk ring_rst_n ring_in_valid ring_in_data shift_clk
               test_mode scan_en scan_in}
        west  {ring_out_valid ring_out_data scan_out}
    }
}

# -----------------------------------------------------------------------------
# nmc_top
# -----------------------------------------------------------------------------

# The bank row starts above the south strip, which is about 22 um tall
dict set targets nmc_top {
    items           {utilization macros channels keepout pins layers chains}
    macro_lefs      {fakeram7_256x32}
    bank_master     nmc_bank
    bank_order      {u_bank0 u_bank1 u_bank2 u_bank3}
    scan_order      {u_bank3 u_bank2 u_bank1 u_bank0}
    bank_row_max    30.0
    channel_max     12.0
    spill_macro     fakeram7_256x32
    spill_count     4
    keepout         {30.0 30.0}
    keepout_below   M8
    signal_top      M7
    chain_count     8
    chain_skew      0.05
    chain_latch     optional
    sides {
        south {clk rst_n req_valid req_ready req_node req_unit
               bc_valid bc_node bc_mask bc_data bc_error}
        north {fill_valid fill_ready fill_node fill_data}
        east  {ring_clk ring_rst_n ring_in_valid ring_in_data ring_out_valid
               ring_out_data test_mode scan_en scan_in scan_out shift_clk_top
               shift_clk_b0 shift_clk_b1 shift_clk_b2 shift_clk_b3}
        west  {spill_valid spill_ready spill_pop spill_wdata spill_rvalid
               spill_rdata spill_rerror}
    }
}
