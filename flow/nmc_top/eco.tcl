# =============================================================================
# eco.tcl : clock trims and spill SRAM clock delay on the routed top
# =============================================================================

source flow/lib/common.tcl
load_stage 8_final
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers

set block [ord::get_db_block]
set fillers {}
foreach vt $vts {
    lappend fillers FILLERxp5_ASAP7_75t_$vt FILLER_ASAP7_75t_$vt DECAPx1_ASAP7_75t_$vt DECAPx2_ASAP7_75t_$vt \
        DECAPx4_ASAP7_75t_$vt DECAPx6_ASAP7_75t_$vt DECAPx10_ASAP7_75t_$vt
}

# Unchanged cells stay where they are
remove_fillers
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}

global_route -start_incremental
set touched {}

# -----------------------------------------------------------------------------
# clk balance against the banks
# -----------------------------------------------------------------------------

source flow/nmc_top/clock_trim.tcl

# -----------------------------------------------------------------------------
# Spill SRAM clock delay
# -----------------------------------------------------------------------------

# The clock stage hangs each spill SRAM 50 ps ahead of its nearest register,
# which alone spreads the flat clk skew past 100 ps. A BUFx4 ahead of each
# clock pin gives back about 30 ps at SS and 20 ps at FF. The SRAM inputs
# had 36 ps or more of hold at FF, and the read paths over 500 ps of setup.
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeram7_256x32"} continue
    set iterm [$inst findITerm clk]
    lappend touched [$iterm getNet]
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -load_pins [list [get_pins "[$inst getName]/clk"]] \
        -buffer_name sram_clock_delay -net_name sram_clock_delay_net
    lappend touched [$iterm getNet]
}
# -----------------------------------------------------------------------------
# SRAM input hold
# -----------------------------------------------------------------------------

# The later clock takes as much from the SRAMs' input hold, and a few
# address inputs came out just short of it at FF. Each input that the
# placement estimate puts under 20 ps gets a hold buffer.
proc hold_slack {pin} {
    tee -variable text -quiet [list report_checks -path_delay min -to [get_pins $pin] -digits 1 -format end]
    if {[regexp {(-?[0-9.]+) \((VIOLATED|MET)\)} $text -> slack]} {
        return $slack
    }
    return inf
}

estimate_parasitics -placement
set padded 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeram7_256x32"} continue
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "clk"} continue
        set pin "[$inst getName]/[[$iterm getMTerm] getName]"
        for {set count 0} {[hold_slack $pin] < 20 && $count < 3} {incr count} {
            lappend touched [$iterm getNet]
            insert_buffer -buffer_cell HB1xp67_ASAP7_75t_R -load_pins [list [get_pins $pin]] \
                -buffer_name sram_input_hold -net_name sram_input_hold_net
            lappend touched [$iterm getNet]
            estimate_parasitics -placement
            incr padded
        }
    }
}
puts "eco: $padded hold buffers at the spill SRAMs' inputs"

detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

foreach net $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental

set drc_file $build_dir/reports/9_eco_drc.rpt
detailed_route -output_drc $drc_file

# -----------------------------------------------------------------------------
# Hold on the routed top
# -----------------------------------------------------------------------------

# In shift the top's and the ring's registers share one clock, and the clk
# trim brings the first nearer the second. Each endpoint that extraction
# leaves under 10 ps of hold gets a hold buffer, and its net is routed again.
# Nearly all of them are scan inputs fed straight from the neighbouring
# flop, which have setup to spare in every mode.
set hold_floor 10
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
set routed_spef $build_dir/reports/9_eco_routed.spef
write_spef $routed_spef
foreach scene {slow fast} {
    read_spef -corner $scene $routed_spef
}
tee -variable text -quiet [list report_checks -path_delay min -group_path_count 1000 -endpoint_path_count 1 \
    -slack_max $hold_floor -format end -digits 1]
set short {}
foreach line [split $text \n] {
    if {[regexp {^\s*(\S+/\S+)\s+(?:\(\S+\)\s+)?[-0-9.]+\s+[-0-9.]+\s+(-?[0-9.]+)} $line -> pin slack]} {
        lappend short $pin
    }
}
puts "eco: [llength $short] endpoints under $hold_floor ps of hold on the routed layout"

if {[llength $short]} {
    global_route -start_incremental
    set locked {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    set touched {}
    foreach pin [lsort -unique $short] {
        set iterm [$block findITerm $pin]
        lappend touched [$iterm getNet]
        insert_buffer -buffer_cell HB1xp67_ASAP7_75t_R -load_pins [list [get_pins $pin]] \
            -buffer_name routed_hold -net_name routed_hold_net
        lappend touched [$iterm getNet]
        puts "eco: hold buffer at $pin"
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose
    foreach net $touched {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    global_route -end_incremental
    detailed_route -output_drc $drc_file
}

filler_placement $fillers
global_connect
check_placement -verbose

save_stage 9_eco
write_verilog -remove_cells [concat TAPCELL* $fillers] $build_dir/$level.v

estimate_parasitics -global_routing
report_stage 9_eco
