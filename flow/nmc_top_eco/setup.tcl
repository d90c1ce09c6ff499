# =============================================================================
# setup.tcl : release 1.4 functional ECO of the routed top
# =============================================================================

source flow/nmc_top/setup.tcl

# The ECO starts from the release 1.3 top as make rebuilds it, and keeps its
# own stages apart
set start_odb build/nmc_top/9_eco.odb
set build_dir build/nmc_top_eco
set netlist   build/eco/synth/synth.v
set patch_tcl $build_dir/patch.tcl
