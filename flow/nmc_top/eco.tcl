# =============================================================================
# eco.tcl : clock trims, SRAM clock delay and routed repairs of the top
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
# Ring-clock register delay in shift
# -----------------------------------------------------------------------------

source flow/nmc_top/ring_trim.tcl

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
# Hold and setup on the routed top
# -----------------------------------------------------------------------------

# Edits on the extracted top, routed together afterwards:
#  1. every hold cell steps down in size, and an HB1 goes, while its paths
#     keep trim_hold at both corners (hold_trim.tcl);
#  2. a setup repair by sizing and buffering, the hold cells untouched, for
#     paths under repair_setup such as the fill bus into the far bank and
#     the request heads;
#  3. each endpoint under hold_floor gets a hold buffer, mostly scan inputs
#     where a chain passes from one clock leaf to a later one.
# The first round makes all three, the next two the second and third on a
# new extraction. A hold buffer of one round can land on a port register
# with little setup to spare (a request head behind its input hold cells
# lost 32 ps of setup to one), and the next round's setup repair pays for
# it by sizing the rest of the path. Sign-off's own extraction read the hold of such endpoints up
# to 3 ps below this one's (run nmc_top_clock_04), so the floor lies 4 ps
# above the 15 ps that the top keeps at FF.
set repair_setup 30
set trim_hold    19
set hold_floor   19
set cross_margin 12

set ring_clock_pins [all_registers -clock ring_clk -clock_pins]
set ring_flops {}
foreach pin $ring_clock_pins {
    dict set ring_flops [get_full_name [$pin instance]] 1
}

proc hold_cell_area {} {
    set area 0.0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[string match HB* [$master getName]]} {
            set area [expr {$area + [$master getWidth] * [$master getHeight] / 1e6}]
        }
    }
    return $area
}

# Outside shift the scan links between banks carry no data on clk
# (scan_held.sdc), so the repair leaves them to the shift clocks
set scan_links [get_pins {u_bank0/scan_in[*] u_bank1/scan_in[*] u_bank2/scan_in[*]}]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to $scan_links
set_false_path -hold -from [get_clocks clk] -to $scan_links

define_process_corner -ext_model_index 0 X
set routed_spef $build_dir/reports/9_eco_routed.spef
foreach round {1 2 3} {
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $routed_spef
    foreach scene {slow fast} {
        read_spef -corner $scene $routed_spef
    }
    puts [format "eco: round %d, hold cells %.1f um2" $round [hold_cell_area]]
    report_worst_slack -max -digits 1
    report_worst_slack -min -digits 1

    # Masters and places before the edits, to find what they changed
    set before {}
    foreach inst [$block getInsts] {
        dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
    }

    global_route -start_incremental

    # 1. Hold cells sized to the routed hold, in the first round only
    set trim_touched {}
    if {$round == 1} {
        source flow/nmc_top/hold_trim.tcl
    }

    # 2. Setup repair, hold cells held
    set held {}
    foreach inst [$block getInsts] {
        if {[string match HB* [[$inst getMaster] getName]]} {
            lappend held [$inst getName]
        }
    }
    set_dont_touch [get_cells $held]
    set_opt_config -area_per_period 20
    repair_timing -setup -setup_margin $repair_setup -skip_last_gasp -skip_buffer_removal
    unset_dont_touch [get_cells $held]

    # 3. Hold floor
    tee -variable text -quiet [list report_checks -path_delay min -group_path_count 1000 -endpoint_path_count 1 \
        -slack_max $hold_floor -format end -digits 1]
    set short {}
    foreach line [split $text \n] {
        if {[regexp {^\s*(\S+/\S+)\s+(?:\(\S+\)\s+)?[-0-9.]+\s+[-0-9.]+\s+(-?[0-9.]+)} $line -> pin slack]} {
            lappend short $pin
        }
    }
    puts "eco: round $round, [llength $short] endpoints under $hold_floor ps of hold"

    # In shift the ring-clock tree launches into the clk tree, which starts
    # 50 to 70 ps later behind its own multiplexer. Over such long clock
    # paths sign-off read up to 10 ps less hold than this extraction (run
    # nmc_top_clock_04), so these endpoints keep cross_margin more.
    tee -variable text -quiet [list report_checks -path_delay min -from $ring_clock_pins -group_path_count 500 \
        -endpoint_path_count 1 -slack_max [expr {$hold_floor + $cross_margin}] -format end -digits 1]
    set crossing 0
    foreach line [split $text \n] {
        if {[regexp {^\s*(\S+)/(\S+)\s+(?:\(\S+\)\s+)?[-0-9.]+\s+[-0-9.]+\s+(-?[0-9.]+)} $line -> inst pin slack]} {
            if {[dict exists $ring_flops $inst]} continue
            lappend short $inst/$pin
            incr crossing
        }
    }
    puts "eco: round $round, $crossing endpoints on the clk tree under [expr {$hold_floor + $cross_margin}] ps\
        of hold from the ring-clock tree"
    set touched $trim_touched
    foreach pin [lsort -unique $short] {
        set iterm [$block findITerm $pin]
        lappend touched [$iterm getNet]
        insert_buffer -buffer_cell HB1xp67_ASAP7_75t_R -load_pins [list [get_pins $pin]] \
            -buffer_name routed_hold -net_name routed_hold_net
        lappend touched [$iterm getNet]
        puts "eco: hold buffer at $pin"
    }

    # Cells that the edits added, resized or moved; the rest stay where they are
    set changed 0
    set locked {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $before $name] \
            && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
            if {[$inst getPlacementStatus] eq "PLACED"} {
                $inst setPlacementStatus LOCKED
                lappend locked $inst
            }
            continue
        }
        incr changed
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && ![$iterm isClocked]} {
                lappend touched $net
            }
        }
    }
    puts "eco: round $round, $changed cells added or changed"
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose
    foreach net [lsort -unique $touched] {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    global_route -end_incremental
    detailed_route -output_drc $drc_file
}
puts [format "eco: hold cells %.1f um2 after the routed edits" [hold_cell_area]]

filler_placement $fillers
global_connect
check_placement -verbose

save_stage 9_eco
write_verilog -remove_cells [concat TAPCELL* $fillers] $build_dir/$level.v

estimate_parasitics -global_routing
report_stage 9_eco
