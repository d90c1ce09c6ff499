# =============================================================================
# pdn.tcl : power grid of nmc_top up to the bump layer
# =============================================================================

# -----------------------------------------------------------------------------
# Core grid
# -----------------------------------------------------------------------------

# Rails on M1 and M2, straps on M5 and M6 for the strips and columns, and
# M7, M8 and M9 over the whole die
define_pdn_grid -name core -voltage_domains CORE -starts_with POWER
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 2.16 -offset 1.0
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 4.32 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 10.8 -offset 2.0 \
    -extend_to_boundary

# M8 and M9 carry only supply, at half coverage, so that several straps of
# each net run under every 20 um bump
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch 6.4 -offset 1.2 -extend_to_boundary
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch 6.4 -offset 1.2 -extend_to_boundary

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M7 M8}

# The default via arrays between M6 and M7 and between M8 and M9 break the
# kit's cut spacing, so both get a wider cut pitch.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# -----------------------------------------------------------------------------
# Banks
# -----------------------------------------------------------------------------

# The bank's supply pins are its M6 straps, joined to the M7 straps above
define_pdn_grid -name bank -voltage_domains CORE -macro -cells nmc_bank -grid_over_boundary
add_pdn_connect -grid bank -layers {M6 M7} -cut_pitch 0.078

# -----------------------------------------------------------------------------
# Spill SRAMs
# -----------------------------------------------------------------------------

# Supply pins run on M4 across the macro and are picked up by M5 straps of
# its own, which the core's M6 straps cross
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $macros \
    -halo {0 0 0 0} -starts_with POWER
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 0.6
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}
