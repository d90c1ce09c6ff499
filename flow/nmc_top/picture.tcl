# =============================================================================
# picture.tcl : layout picture of nmc_top from a DEF
# =============================================================================

set platform $::env(FLOW_HOME)/platforms/asap7
if {[info exists ::env(PLATFORM_DIR)]} {
    set platform $::env(PLATFORM_DIR)
}
set def $::env(PICTURE_DEF)
set png $::env(PICTURE_PNG)

set bank_lef build/nmc_bank/nmc_bank.lef
if {![file exists $bank_lef]} {
    set bank_lef build/nmc_top/nmc_bank.provisional.lef
}

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} { read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }
read_lef $platform/lef/fakeram7_256x32.lef
read_lef $bank_lef
read_def $def

# Cells and macros over the outline, without the power grid
set options {}
foreach {control value} {
    "Nets/Power" false  "Nets/Ground" false
    "Instances/Physical/*" false
} {
    lappend options -display_option [list $control $value]
}
if {[info exists ::env(PICTURE_AREA)]} {
    save_image -area $::env(PICTURE_AREA) -resolution 0.02 {*}$options $png
} else {
    save_image -resolution 0.25 {*}$options $png
}
