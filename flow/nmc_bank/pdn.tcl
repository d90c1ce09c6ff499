# =============================================================================
# pdn.tcl : power grid of nmc_bank
# =============================================================================

# Rails on M1 and M2, straps on M5 and M6, pins on M6
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch $strap_pitch -offset $strap_offset
foreach x $edge_straps {
    add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch $die_width -offset $x \
        -number_of_straps 1
}
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# SRAM supply straps are horizontal M4, met by the core's M5 straps
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $macros -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid sram -layers {M4 M5}
