# =============================================================================
# extract_rcx.tcl : parasitics of a routed DEF, as sign-off extracts
# =============================================================================

# Runs in OpenROAD on a DEF that the layout step wrote. The router's own
# extraction reads about 8% more capacitance on the top than OpenROAD's,
# which the sign-off uses, and so up to 6 ps more hold at FF.
source flow/lib/common.tcl

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $vts {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macros {
    read_lef $platform/lef/$macro.lef
}
foreach lef $extra_lefs {
    read_lef $lef
}
read_def $::env(EXTRACT_DEF)

source flow/lib/via_resistance.tcl
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
