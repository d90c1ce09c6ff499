# =============================================================================
# setup.tcl : settings of the nmc_top layout
# =============================================================================

set level     nmc_top
set build_dir build/nmc_top
set netlist   build/synth/nmc_top/synth.v
set sdc_file  constraints/nmc_top/flow.sdc
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 8}]

# -----------------------------------------------------------------------------
# Libraries
# -----------------------------------------------------------------------------

set platform  $::env(FLOW_HOME)/platforms/asap7
if {[info exists ::env(PLATFORM_DIR)]} {
    set platform $::env(PLATFORM_DIR)
}
set vts       {R L SL}
set macros    {fakeram7_256x32}
set site      asap7sc7p5t
set tap_cell  TAPCELL_ASAP7_75t_R
set dont_use  {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* DFFASRHQN* SDFL* DHL* DFFHQN*_SL SDFH*_SL}

# -----------------------------------------------------------------------------
# Bank views
# -----------------------------------------------------------------------------

# The bank's own abstract and timing views once it is laid out, else the
# provisional abstract that scripts/nmc_top_bank_abstract.py writes from the
# bank's floorplan, with no timing view. The bank's abstract covers its edge
# pins with its obstructions, so the top routes to a copy with the pins cut
# out (scripts/nmc_top_bank_route_lef.py).
set bank_lef $build_dir/nmc_bank.route.lef
if {![file exists build/nmc_bank/nmc_bank.lef]} {
    set bank_lef $build_dir/nmc_bank.provisional.lef
}
set extra_lefs [list $bank_lef]
set extra_libs {}
foreach corner {slow typical fast} {
    set lib build/nmc_bank/nmc_bank_$corner.lib
    if {[file exists $lib]} {
        dict set extra_libs $corner [list $lib]
    }
}

# -----------------------------------------------------------------------------
# Floorplan
# -----------------------------------------------------------------------------

set channel_max 12.0
set west_width  40.0
set east_width  32.0
set edge_gap    6.0
set keepout     30.0
set row_height  0.27
set site_width  0.054

set lef_file [open $bank_lef]
regexp {SIZE\s+([\d.]+)\s+BY\s+([\d.]+)} [read $lef_file] -> bank_width bank_height
close $lef_file

# Over a bank only vertical M7 is free, so the 525-wire fill bus runs in the
# north strip on M4 (0.048 um pitch) and M6 (0.064 um) at 75% of their tracks,
# 19.2 um, above a band of ten rows for the fill registers: 82 rows. The south
# strip holds the request and lane buses and more logic, and gets the same.
set bus_height [expr {525 / 0.75 / (1.0 / 0.048 + 1.0 / 0.064)}]
set strip_rows [expr {int(ceil($bus_height / $row_height)) + 10}]
set strip_height [expr {$strip_rows * $row_height}]

# Bank origins lie on a 0.144 um grid in x and y, which is common to the
# tracks of M3 to M5 both ways, so that the bank's pins meet the top's tracks.
set bank_pitch [expr {floor(($bank_width + $channel_max) / 0.144) * 0.144}]
set channel    [expr {$bank_pitch - $bank_width}]
set bank_x     [expr {ceil(($west_width + $edge_gap) / 0.144) * 0.144}]
set bank_y     [expr {ceil($strip_height / 0.144) * 0.144}]

set die_width  [expr {ceil(($bank_x + 3 * $bank_pitch + $bank_width + $edge_gap + $east_width) / $site_width) * $site_width}]
set die_height [expr {2 * $strip_height + $bank_height}]

set signal_layers  M2-M7
set clock_layers   M4-M7
set pin_layers_h   {M4 M6}
set pin_layers_v   {M3 M5}
set pin_spacing_tracks 2
set macro_halo     2.0

# -----------------------------------------------------------------------------
# Placement and repair
# -----------------------------------------------------------------------------

set place_density  0.60
set hold_margin    5
set setup_margin   0
set repair_after_timing 1

# Every input port needs some 30 ps of hold padding, since its budget counts
# from the mean clock arrival with derates on either side. The kit's hold
# buffers give two to three times the delay of a BUFx2 in the same area.
set hold_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}

# Ports are buffered in the stitch stage, ahead of the detailed placement
set port_buffers {}
