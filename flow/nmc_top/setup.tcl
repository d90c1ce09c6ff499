# =============================================================================
# setup.tcl : settings of the nmc_top layout
# =============================================================================

set level     nmc_top
set build_dir build/nmc_top
set netlist   build/synth/nmc_top/synth.v
set sdc_file  constraints/nmc_top/flow.sdc
set_thread_count 4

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

# The bank's own abstract once it is laid out, else the provisional one that
# scripts/nmc_top_bank_abstract.py writes from the bank's floorplan
set bank_lef build/nmc_bank/nmc_bank.lef
if {![file exists $bank_lef]} {
    set bank_lef $build_dir/nmc_bank.provisional.lef
}
set bank_libs {slow build/nmc_bank/nmc_bank_slow.lib fast build/nmc_bank/nmc_bank_fast.lib}

# The bank is no kit macro, so the common stages do not read its views. Its
# abstract is read just before the netlist is linked, and its timing views,
# where they exist, just before the netlist or a stage's database is loaded.
proc read_bank_views {} {
    if {![info exists ::corners]} return
    foreach {corner lib} $::bank_libs {
        if {[file exists $lib]} { read_liberty -corner $corner $lib }
    }
}
if {[info commands ::link_design_kit] eq ""} {
    rename ::link_design ::link_design_kit
    proc ::link_design {args} {
        read_lef $::bank_lef
        read_bank_views
        ::link_design_kit {*}$args
    }
    rename ::read_db ::read_db_kit
    proc ::read_db {args} {
        read_bank_views
        ::read_db_kit {*}$args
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

# Bank origins lie on a 0.144 um grid, which is common to the M3 and M5
# tracks, so that the bank's pins meet the top's tracks.
set bank_pitch [expr {floor(($bank_width + $channel_max) / 0.144) * 0.144}]
set channel    [expr {$bank_pitch - $bank_width}]
set bank_x     [expr {ceil(($west_width + $edge_gap) / 0.144) * 0.144}]
set bank_y     $strip_height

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
set hold_margin    10
set setup_margin   0
