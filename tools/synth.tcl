# =============================================================================
# synth.tcl : gatesyn synthesis of one level
# =============================================================================

set top        $::env(SYNTH_TOP)
set out        $::env(SYNTH_OUT)
set platform   $::env(PLATFORM_DIR)
set_thread_count $::env(THREADS)

# -----------------------------------------------------------------------------
# Libraries
# -----------------------------------------------------------------------------

# Every Vt at the slow corner; macros last, since the first file sets the units
foreach vt {R L SL} {
    foreach {group release} {INVBUF 220122 SIMPLE 211120 AO 211120 OA 211120 SEQ 220123} {
        read_liberty [lindex [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_SS_nldm_$release.lib*] 0]
    }
}
foreach macro $::env(SYNTH_MACROS) {
    read_liberty $platform/lib/NLDM/$macro.lib
}

read_lef -tech $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $::env(SYNTH_MACROS) {
    read_lef $platform/lef/$macro.lef
}

# -----------------------------------------------------------------------------
# Cells
# -----------------------------------------------------------------------------

# The layout swaps DFFHQN for SDFH, so no flop may be chosen that lacks a
# scan twin: DFFHQx4 (Q output), negative-edge and set/reset flops. Scan
# flops and latches come only from the swap and the RTL. Flops stay off
# SLVT, whose share of the cells is bounded, and the kit's weak *xp* cells
# are left out as in its own flow.
set_dont_use {
    *x1p*_ASAP7* *xp*_ASAP7*
    DFFHQx4_* DFFLQ* DFFASRHQN*
    SDF* DHL*
    DFFHQN*_SL
}
set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L} -per_port

# -----------------------------------------------------------------------------
# Design
# -----------------------------------------------------------------------------

# Registers keep their names and polarity so that the RTL check can pair
# them. The RTL's own clock gates stay, and none are inferred.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_macros

set read_options [list -top $top]
foreach box $::env(SYNTH_BLACKBOX) {
    lappend read_options -blackbox $box
}
read_rtl {*}$read_options {*}$::env(SYNTH_FILES)

read_sdc -read_dir $::env(SIGNOFF_SDC_DIR) $::env(SYNTH_SDC)

# -----------------------------------------------------------------------------
# Build and reports
# -----------------------------------------------------------------------------

synthesize -effort medium -stages $out/stages

write_netlist -noattr $out/synth.v
report_results          > $out/results.rpt
report_cell_usage -flat > $out/cells.rpt
report_design_area      > $out/area.rpt
report_estimate         > $out/estimate.rpt
report_checks -path_count 20 > $out/timing.rpt
