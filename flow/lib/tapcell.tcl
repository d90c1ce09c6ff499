# =============================================================================
# tapcell.tcl : well taps and row ends
# =============================================================================

# Taps 25 um apart in a checkerboard keep every cell within the kit's 30 um
tapcell -distance 25 \
    -tapcell_master $tap_cell \
    -endcap_master $tap_cell \
    -halo_width_x $macro_halo \
    -halo_width_y $macro_halo
