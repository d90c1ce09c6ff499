# =============================================================================
# repair.tcl : timing of the patched top on its own extraction
# =============================================================================

source flow/lib/common.tcl
load_stage 1_function
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers

set db    [ord::get_db]
set block [ord::get_db_block]
set fillers {}
foreach vt $vts {
    lappend fillers FILLERxp5_ASAP7_75t_$vt FILLER_ASAP7_75t_$vt DECAPx1_ASAP7_75t_$vt DECAPx2_ASAP7_75t_$vt \
        DECAPx4_ASAP7_75t_$vt DECAPx6_ASAP7_75t_$vt DECAPx10_ASAP7_75t_$vt
}

set start_cells {}
set channel [open $build_dir/start_cells.txt]
while {[gets $channel line] >= 0} {
    lassign $line name master location
    dict set start_cells $name [list $master $location]
}
close $channel

proc reroute {nets} {
    foreach net [lsort -unique $nets] {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    global_route -end_incremental
    detailed_route -output_drc $::build_dir/reports/2_repair_drc.rpt
}

# -----------------------------------------------------------------------------
# Timing on the extracted top
# -----------------------------------------------------------------------------

# Parasitics come from OpenROAD's extraction of the DEF with the kit's via
# resistance, which writes the same SPEF as the sign-off. The router's own
# extraction read up to 6 ps more hold at FF. Only cells that the patch or
# this repair added may change: every start cell is held.
set spef $build_dir/reports/2_repair.spef

# Floors at each corner, 2 ps above the release's targets
set hold_floor(fast) 14
set hold_floor(slow) 22
set setup_floor      27

proc extract {} {
    set def $::build_dir/reports/2_repair_extract.def
    write_def $def
    exec env EXTRACT_DEF=$def EXTRACT_SPEF=$::spef openroad -no_init -no_splash -exit flow/lib/extract_rcx.tcl \
        > $::build_dir/reports/2_repair_extract.log 2>@1
    foreach scene {slow fast} {
        read_spef -corner $scene $::spef
    }
}

# Outside shift the scan links between banks carry no data on clk
# (scan_held.sdc), as in the release's own repair
set scan_links [get_pins {u_bank0/scan_in[*] u_bank1/scan_in[*] u_bank2/scan_in[*]}]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to $scan_links
set_false_path -hold -from [get_clocks clk] -to $scan_links

# Endpoints whose paths the patch changed: those reached from a cell that
# is not a start cell, through logic, and the pins whose net it changed.
# Every other path is the release's, and sign-off passed it.
proc patched_endpoints {} {
    set block [ord::get_db_block]
    set nets {}
    foreach inst [$block getInsts] {
        if {[dict exists $::start_cells [$inst getName]]} continue
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                lappend nets [$iterm getNet]
            }
        }
    }
    foreach name $::eco_old_nets {
        set net [$block findNet $name]
        if {$net ne "NULL"} {
            lappend nets $net
        }
    }
    set seen {}
    set endpoints {}
    while {[llength $nets]} {
        set net [lindex $nets end]
        set nets [lrange $nets 0 end-1]
        if {[dict exists $seen $net]} continue
        dict set seen $net 1
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [$inst getMaster]
            set name "[$inst getName]/[[$iterm getMTerm] getName]"
            if {[$master isBlock] || [$master isSequential] || [string match ICG* [$master getName]]} {
                dict set endpoints $name 1
                continue
            }
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend nets [$output getNet]
                }
            }
        }
    }
    return [dict keys $endpoints]
}

proc endpoint_slack {pin path_delay scene} {
    tee -variable text -quiet [list report_checks -path_delay $path_delay -scenes $scene -to [get_pins $pin] \
        -format end -digits 1]
    foreach line [split $text \n] {
        if {[regexp {^\s*\S+/\S+\s+(?:\(\S+\)\s+)?[-0-9.]+\s+[-0-9.]+\s+(-?[0-9.]+)} $line -> value]} {
            return $value
        }
    }
    return inf
}

# Start cells are held, and so are the nets that no new cell touches
set held_cells {}
foreach inst [$block getInsts] {
    if {[dict exists $start_cells [$inst getName]]} {
        lappend held_cells [$inst getName]
    }
}

set eco_old_nets {}
set channel [open $build_dir/old_nets.txt]
set eco_old_nets [split [string trim [read $channel]] \n]
close $channel

foreach round {1 2 3} {
    extract
    report_worst_slack -max -digits 1
    report_worst_slack -min -digits 1
    set endpoints [patched_endpoints]

    set late {}
    set short {}
    foreach pin $endpoints {
        set setup [endpoint_slack $pin max slow]
        if {$setup < $setup_floor} {
            lappend late $pin
        }
        foreach scene {fast slow} {
            if {[endpoint_slack $pin min $scene] < $hold_floor($scene)} {
                lappend short $pin
            }
        }
    }
    set short [lsort -unique $short]
    puts "eco: round $round, [llength $endpoints] patched endpoints, [llength $late] under $setup_floor ps\
        of setup, [llength $short] under the hold floors"

    set before {}
    foreach inst [$block getInsts] {
        dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
    }
    global_route -start_incremental

    # Setup by sizing the new cells and buffering the nets that they touch
    if {[llength $late]} {
        set free_nets {}
        foreach inst [$block getInsts] {
            if {[dict exists $start_cells [$inst getName]]} continue
            foreach iterm [$inst getITerms] {
                if {[$iterm getNet] ne "NULL"} {
                    dict set free_nets [[$iterm getNet] getName] 1
                }
            }
        }
        set held_nets {}
        foreach net [$block getNets] {
            if {[$net getSigType] in {POWER GROUND} || [dict exists $free_nets [$net getName]]} continue
            lappend held_nets [$net getName]
        }
        set_dont_touch [get_cells $held_cells]
        set_dont_touch [get_nets $held_nets]
        repair_design
        repair_timing -setup -setup_margin $setup_floor -skip_last_gasp -skip_buffer_removal -skip_cell_moves
        unset_dont_touch [get_nets $held_nets]
        unset_dont_touch [get_cells $held_cells]
    }

    # Hold cells at every patched endpoint under its floor
    set route {}
    foreach pin $short {
        set iterm [$block findITerm $pin]
        lappend route [$iterm getNet]
        insert_buffer -buffer_cell HB1xp67_ASAP7_75t_R -load_pins [list [get_pins $pin]] \
            -buffer_name function_hold -net_name function_hold_net
        lappend route [$iterm getNet]
        puts "eco: hold cell at $pin"
    }

    # The resizer may shift a start cell by a site to make room; it goes
    # back, and legalization moves the new cell instead
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $start_cells $name]} continue
        set location [lindex [dict get $start_cells $name] 1]
        if {[$inst getLocation] ne $location} {
            $inst setLocation {*}$location
            puts "eco: $name put back at its start place"
        }
    }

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
                lappend route $net
            }
        }
    }
    puts "eco: round $round, $changed cells added or changed"
    if {$changed == 0} {
        global_route -end_incremental
        foreach inst $locked {
            $inst setPlacementStatus PLACED
        }
        break
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose
    reroute $route
}

extract
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# -----------------------------------------------------------------------------
# Fill and results
# -----------------------------------------------------------------------------

filler_placement $fillers
global_connect
check_placement -verbose

# Cells added, removed, resized and moved against the start
set added 0
set resized 0
set moved 0
set present {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {$master in $fillers} continue
    dict set present $name 1
    if {![dict exists $start_cells $name]} {
        incr added
        continue
    }
    lassign [dict get $start_cells $name] start_master start_location
    if {$start_master ne $master} {
        incr resized
    }
    if {$start_location ne [$inst getLocation]} {
        incr moved
        puts "eco: moved $name"
    }
}
set removed 0
dict for {name record} $start_cells {
    if {![dict exists $present $name]} {
        incr removed
    }
}
puts "eco: cells added $added, removed $removed, resized $resized, moved $moved"

save_stage 2_repair
write_verilog -remove_cells [concat TAPCELL* $fillers] $build_dir/nmc_top.v
estimate_parasitics -global_routing
report_stage 2_repair
