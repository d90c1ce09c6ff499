# =============================================================================
# setup.tcl : settings of the nmc_bank layout
# =============================================================================

set level     nmc_bank
set build_dir build/nmc_bank
set netlist   build/synth/nmc_bank/synth.v
set sdc_file  constraints/nmc_bank/flow.sdc

# -----------------------------------------------------------------------------
# Libraries
# -----------------------------------------------------------------------------

set platform  $::env(FLOW_HOME)/platforms/asap7
if {[info exists ::env(PLATFORM_DIR)]} {
    set platform $::env(PLATFORM_DIR)
}
set vts       {R L SL}
set macros    {fakeram_256x128 fakeram_256x64}
set site      asap7sc7p5t
set tap_cell  TAPCELL_ASAP7_75t_R
set dont_use  {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* DFFASRHQN* SDFL* DHL* DFFHQN*_SL SDFH*_SL}

# -----------------------------------------------------------------------------
# Floorplan
# -----------------------------------------------------------------------------

# 2068 sites by 662 rows, 54% of the core once routed (specification 7.1)
set die_width   111.672
set die_height  178.740

set signal_layers  M2-M6
set clock_layers   M4-M6
set pin_layers_h   {M4 M6}
set pin_layers_v   {M3 M5}
set pin_spacing_tracks 2
set strap_offset   1.0
set strap_pitch    5.4
set macro_halo     2.0

# The SRAM columns' halos cut the rails short of the nearest regular M5
# straps, so the spine's first and last 5 um were fed over long runs of M2
# rail and dropped most (nmc_bank-11, nmc_bank-12). Each edge of the spine
# gets a strap pair of its own.
set edge_straps    {19.0 90.1}

# -----------------------------------------------------------------------------
# Placement and repair
# -----------------------------------------------------------------------------

set place_density  0.55
set hold_margin    15
set setup_margin   0
