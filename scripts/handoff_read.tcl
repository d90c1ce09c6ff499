# =============================================================================
# handoff_read.tcl : read-back of a level's hand-off views
# =============================================================================

# HANDOFF_STEP picks the reader: layout (OpenROAD: abstracts, netlist, pin
# table), timing (sta: netlist, parasitics, SDC) or model (sta: the level's
# Liberty in a one-instance wrapper). Every verdict is a PASS or FAIL line.

set level $::env(HANDOFF_LEVEL)
set step  $::env(HANDOFF_STEP)
set failed 0

proc verdict {ok item detail} {
    global failed
    if {!$ok} {
        incr failed
    }
    puts [format "%-4s %-24s %s" [expr {$ok ? "PASS" : "FAIL"}] $item $detail]
}

# A reader that stops ends the session with a FAIL line of its own
proc guarded {item script} {
    if {[catch {uplevel 1 $script} message]} {
        verdict 0 $item "stopped: [lindex [split $message \n] 0]"
        finish
    }
}

proc finish {} {
    global failed
    puts "handoff read: $failed failed"
    exit [expr {$failed > 0}]
}

proc overlaps {a b} {
    expr {[lindex $a 0] < [lindex $b 2] && [lindex $b 0] < [lindex $a 2]
          && [lindex $a 1] < [lindex $b 3] && [lindex $b 1] < [lindex $a 3]}
}

proc box_list {box} {
    list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

# Ports and bus widths from the netlist's module header. The header is read
# line by line up to the first wire or instance, because one regexp over the
# whole netlist ran for about nine minutes on the bank.
proc netlist_ports {file module} {
    set handle [open $file]
    set found 0
    set ports {}
    while {[gets $handle line] >= 0} {
        if {!$found} {
            set found [regexp "^module $module \\(" $line]
            continue
        }
        if {[regexp {^\s*(input|output|inout)\s+(\[\d+:\d+\])?\s*(\S+);} $line -> direction range name]} {
            lappend ports [list $name $direction $range]
        } elseif {[regexp {^\s*(wire|endmodule)\M|^\s*\S+\s+\S+\s*\(} $line]} {
            break
        }
    }
    close $handle
    if {!$found} {
        error "$file: no module $module"
    }
    return $ports
}

# =============================================================================
# Layout: abstracts and netlist as the router reads them
# =============================================================================

if {$step eq "layout"} {
    set netlist  $::env(HANDOFF_NETLIST)
    set physical $::env(HANDOFF_PHYSICAL)

    guarded read_lef {
        foreach lef $::env(HANDOFF_LEFS) {
            read_lef $lef
        }
    }
    set db [ord::get_db]

    # Each abstract: a block whose signal pins lie clear of its obstructions
    foreach abstract $::env(HANDOFF_ABSTRACTS) {
        set name [file rootname [file tail $abstract]]
        set master [$db findMaster $name]
        if {$master eq "NULL"} {
            verdict 0 abstract "[file tail $abstract]: no macro $name"
            continue
        }
        set blocked {}
        foreach box [$master getObstructions] {
            dict lappend blocked [[$box getTechLayer] getName] [box_list $box]
        }
        set shapes 0
        set buried {}
        set pins 0
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] in {POWER GROUND}} continue
            incr pins
            foreach mpin [$mterm getMPins] {
                foreach box [$mpin getGeometry] {
                    incr shapes
                    set layer [[$box getTechLayer] getName]
                    set shape [box_list $box]
                    foreach obstruction [expr {[dict exists $blocked $layer] ? [dict get $blocked $layer] : {}}] {
                        if {[overlaps $shape $obstruction]} {
                            lappend buried [$mterm getName]
                            break
                        }
                    }
                }
            }
        }
        set buried [lsort -unique $buried]
        verdict [expr {$pins > 0 && [dict size $blocked] > 0 && [llength $buried] == 0}] abstract \
            "[file tail $abstract]: $pins signal pins, $shapes shapes, [dict size $blocked] blocked layers,\
            [llength $buried] pins under an obstruction[expr {[llength $buried] ? ", such as [lrange $buried 0 2]" : ""}]"
    }

    # Netlist linked against the abstracts and the kit's LEFs
    guarded netlist {
        read_verilog $netlist
        link_design $level
    }
    set block [ord::get_db_block]
    set fill 0
    set missing {}
    foreach inst [$block getInsts] {
        set cell [[$inst getMaster] getName]
        if {[string match TAPCELL* $cell] || [string match FILLER* $cell] || [string match DECAP* $cell]} {
            incr fill
        }
    }
    set want [expr {$physical ? "fill, decap and tap cells" : "no fill, decap or tap cell"}]
    verdict [expr {$physical ? $fill > 0 : $fill == 0}] netlist \
        "[file tail $netlist]: [llength [$block getInsts]] instances, $fill fill, decap and tap, $want wanted"

    # The level's own abstract against the netlist's ports
    set master [$db findMaster $level]
    if {$master ne "NULL"} {
        set pins {}
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] ni {POWER GROUND}} {
                lappend pins [$mterm getName]
            }
        }
        set ports [lmap bterm [$block getBTerms] {$bterm getName}]
        set only_lef [lmap pin $pins {expr {$pin in $ports ? [continue] : $pin}}]
        set only_net [lmap port $ports {expr {$port in $pins ? [continue] : $port}}]
        verdict [expr {[llength $only_lef] == 0 && [llength $only_net] == 0}] ports \
            "[llength $ports] netlist ports, [llength $pins] abstract pins, [llength $only_lef] only in the abstract,\
            [llength $only_net] only in the netlist [lrange [concat $only_lef $only_net] 0 2]"
    } else {
        verdict 0 ports "no abstract of $level read"
    }

    # Pin table against the abstract: every signal port once, each centre on
    # a shape of its pin in its layer
    if {[info exists ::env(HANDOFF_PINS)] && $master ne "NULL"} {
        set dbu [$block getDbUnitsPerMicron]
        set rows 0
        set wrong {}
        set seen {}
        set handle [open $::env(HANDOFF_PINS)]
        foreach line [split [read $handle] \n] {
            if {$line eq "" || [string match #* $line] || [string match name,* $line]} continue
            lassign [split $line ,] name edge layer x y order
            incr rows
            dict incr seen $name
            set mterm [$master findMTerm $name]
            set found 0
            if {$mterm ne "NULL"} {
                set point [list [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]]
                foreach mpin [$mterm getMPins] {
                    foreach box [$mpin getGeometry] {
                        lassign [box_list $box] x0 y0 x1 y1
                        lassign $point px py
                        if {[[$box getTechLayer] getName] eq $layer && $px >= $x0 && $px <= $x1 && $py >= $y0 && $py <= $y1} {
                            set found 1
                        }
                    }
                }
            }
            if {!$found} {
                lappend wrong $name
            }
        }
        close $handle
        set ports [lmap bterm [$block getBTerms] {$bterm getName}]
        set absent [lmap port $ports {expr {[dict exists $seen $port] ? [continue] : $port}}]
        set twice [lmap {name count} $seen {expr {$count > 1 ? $name : [continue]}}]
        verdict [expr {$rows > 0 && [llength $wrong] == 0 && [llength $absent] == 0 && [llength $twice] == 0}] pin_table \
            "[file tail $::env(HANDOFF_PINS)]: $rows rows, [llength $wrong] off their pin, [llength $absent] ports missing,\
            [llength $twice] twice [lrange [concat $wrong $absent $twice] 0 2]"
    }
    finish
}

# =============================================================================
# Timing: netlist with parasitics and one mode's SDC
# =============================================================================

# Worst slack of a path type, or "" where no path is found. report_checks
# gives one path for each group, the path delay group first, so the least
# of them is taken.
proc worst {path_delay} {
    sta::redirect_string_begin
    report_checks -path_delay $path_delay -digits 1
    set text [sta::redirect_string_end]
    set slacks [lmap {- slack} [regexp -all -inline {(-?[0-9.]+)\s+slack \((?:VIOLATED|MET)\)} $text] {set slack}]
    if {[llength $slacks] == 0} {
        return ""
    }
    return [tcl::mathfunc::min {*}$slacks]
}

if {$step eq "timing"} {
    set corner $::env(HANDOFF_CORNER)
    set mode   $::env(HANDOFF_MODE)

    guarded liberty {
        foreach lib $::env(HANDOFF_LIBS) {
            read_liberty $lib
        }
    }
    guarded netlist {
        read_verilog $::env(HANDOFF_NETLIST)
        link_design $level
    }

    # Parasitics, judged in the functional session
    if {[info exists ::env(HANDOFF_SPEF)]} {
        guarded spef {
            read_spef $::env(HANDOFF_SPEF)
        }
    }
    if {[info exists ::env(HANDOFF_SPEF)] && $mode eq "func"} {
        sta::redirect_string_begin
        report_parasitic_annotation -report_unannotated
        set text [sta::redirect_string_end]

        # A driver whose net has no load (the unused CON output of a full
        # adder) has no wire, so extraction writes nothing for it. Such a
        # driver is counted apart and every other one must be annotated.
        set listed 0
        set unloaded 0
        set missing {}
        foreach line [split $text \n] {
            if {![regexp {^\s+(\S+)\s*$} $line -> name]} continue
            incr listed
            set pin [get_pins -quiet $name]
            if {[llength $pin] == 1 && [llength [sta::net_load_pins [sta::Pin_net $pin]]] == 0} {
                incr unloaded
            } else {
                lappend missing $name
            }
        }
        set reported 0
        foreach {- count} [regexp -all -inline {Found (\d+) (?:partially )?unannotated} $text] {
            incr reported $count
        }
        set nets [llength [get_nets -hierarchical *]]
        verdict [expr {[regexp {Found} $text] && $reported == $listed && [llength $missing] == 0}] spef \
            "[file tail $::env(HANDOFF_SPEF)]: $nets nets, $reported drivers without parasitics,\
            $unloaded of them on nets without a load, [llength $missing] unannotated [lrange $missing 0 2]"
    }

    # The mode's SDC with the tree built, as the sign-off reads it
    set ::clock_tree_built 1
    guarded sdc {
        read_sdc $::env(HANDOFF_SDC)
    }
    set_propagated_clock [all_clocks]
    set clocks [lsort [lmap clock [all_clocks] {get_name $clock}]]
    verdict [expr {[llength $clocks] > 0}] sdc "[file tail $::env(HANDOFF_SDC)]: clocks $clocks"

    set setup [worst max]
    set hold  [worst min]
    verdict [expr {$setup ne "" && $hold ne ""}] report_checks \
        "$corner $mode: worst setup slack [expr {$setup eq "" ? "none" : "$setup ps"}],\
        hold [expr {$hold eq "" ? "none" : "$hold ps"}] (judged by sign-off, not here)"

    # Port budgets, the worst five paths each way
    if {[info exists ::env(HANDOFF_PORTS)]} {
        set handle [open $::env(HANDOFF_PORTS) w]
        foreach {side check} {inputs max inputs min outputs max outputs min} {
            set name [expr {$check eq "max" ? "setup" : "hold"}]
            set ends [expr {$side eq "inputs" ? [list -from [all_inputs -no_clocks]] : [list -to [all_outputs]]}]
            sta::redirect_string_begin
            report_checks -path_delay $check {*}$ends -group_path_count 5 -endpoint_path_count 1 -digits 1
            puts $handle "# $side $name, $corner $mode (ps)"
            puts $handle [sta::redirect_string_end]
        }
        close $handle
        verdict 1 ports "$corner $mode: port paths written to [file tail $::env(HANDOFF_PORTS)]"
    }
    finish
}

# =============================================================================
# Model: the level's Liberty as the level above times it
# =============================================================================

if {$step eq "model"} {
    set corner $::env(HANDOFF_CORNER)
    set model  $::env(HANDOFF_MODEL)

    guarded liberty {
        read_liberty $model
    }
    set library [get_name [lindex [get_libs *] end]]
    if {[llength [get_lib_cells $library/$level]] != 1} {
        verdict 0 liberty "[file tail $model]: no cell $level"
        finish
    }

    # One instance of the level, every port brought out
    set ports [netlist_ports $::env(HANDOFF_NETLIST) $level]
    set wrapper [file join $::env(HANDOFF_WORK) ${level}_wrapper_$corner.v]
    set handle [open $wrapper w]
    puts $handle "module ${level}_wrapper ([join [lmap port $ports {lindex $port 0}] {, }]);"
    foreach port $ports {
        lassign $port name direction range
        puts $handle "  $direction $range $name;"
    }
    puts $handle "  $level u_$level ([join [lmap port $ports {format ".%s(%s)" [lindex $port 0] [lindex $port 0]}] {, }]);"
    puts $handle "endmodule"
    close $handle

    guarded netlist {
        read_verilog $wrapper
        link_design ${level}_wrapper
    }
    set missing [lmap port $ports {
        expr {[llength [get_lib_pins -quiet $library/$level/[lindex $port 0]]] ? [continue] : [lindex $port 0]}
    }]
    verdict [expr {[llength $missing] == 0}] liberty \
        "[file tail $model]: [llength $ports] ports of the netlist in the model, [llength $missing] missing [lrange $missing 0 2]"

    # Every clock at one period, the other ports at the clock edge
    set clock_ports $::env(HANDOFF_CLOCKS)
    foreach name $clock_ports {
        create_clock -name $name -period 1000 [get_ports $name]
    }
    set first [lindex $clock_ports 0]
    set data_in [lmap port [all_inputs] {expr {[get_name $port] in $clock_ports ? [continue] : $port}}]
    set_input_delay  0 -clock $first $data_in
    set_output_delay 0 -clock $first [all_outputs]

    set setup [worst max]
    set hold  [worst min]
    verdict [expr {$setup ne "" && $hold ne ""}] report_checks \
        "$corner model: paths through u_$level found, setup [expr {$setup eq "" ? "none" : "$setup ps"}],\
        hold [expr {$hold eq "" ? "none" : "$hold ps"}] at a 1000 ps clock with no port budgets"
    finish
}

verdict 0 step "unknown HANDOFF_STEP $step"
finish
