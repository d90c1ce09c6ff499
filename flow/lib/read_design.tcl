# =============================================================================
# read_design.tcl : kit views and the synthesized netlist
# =============================================================================

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $vts {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macros {
    read_lef $platform/lef/$macro.lef
}

# Blocks of the level that are no kit macro
if {[info exists extra_lefs]} {
    foreach lef $extra_lefs {
        read_lef $lef
    }
}

load_libraries
read_verilog $netlist
link_design $level
read_sdc $sdc_file
load_parasitics_model
