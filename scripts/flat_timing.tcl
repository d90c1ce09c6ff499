# =============================================================================
# flat_timing.tcl : views and timing of the levels read flat
# =============================================================================

set failures 0

proc setting {name {default ""}} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

proc result {status item figure limit} {
    if {$status ne "PASS"} {
        incr ::failures
    }
    puts [format "%-4s %-26s %-22s %s" $status $item $figure $limit]
}

proc finish {} {
    exit [expr {$::failures > 0}]
}

proc readable {paths} {
    foreach path $paths {
        if {$path eq "" || ![file readable $path]} {
            result FAIL read "[file tail $path]:missing" readable
            finish
        }
    }
}

set step     [setting FLAT_STEP timing]
set out_file [setting FLAT_OUT]
set platform [setting PLATFORM_DIR [setting FLOW_HOME]/platforms/asap7]
set corner   [setting FLAT_CORNER SS]

if {$out_file eq ""} {
    result FAIL read "FLAT_OUT:unset" set
    finish
}
file mkdir [file dirname $out_file]
file delete $out_file

# Libraries of one corner, as the layout flow reads them
proc read_libraries {corner} {
    global platform
    set files {}
    foreach vt {R L SL} {
        foreach {group release} {INVBUF 220122 SIMPLE 211120 AO 211120 OA 211120 SEQ 220123} {
            set name asap7sc7p5t_${group}_${vt}VT_${corner}_nldm_$release.lib
            lappend files [lindex [glob -nocomplain $platform/lib/NLDM/$name*] 0]
        }
    }
    foreach macro {fakeram_256x128 fakeram_256x64 fakeram7_256x32} {
        lappend files $platform/lib/NLDM/$macro.lib
    }
    readable $files
    foreach file $files {
        if {[catch {read_liberty $file} message]} {
            result FAIL read "[file tail $file]:unparsed" parsed
            puts $message
            finish
        }
    }
}

# =============================================================================
# Views of one level: netlist and parasitics from its DEF
# =============================================================================

if {$step eq "views"} {
    set level    [setting FLAT_LEVEL]
    set def_file [setting FLAT_DEF]
    set sdc_file [setting FLAT_SDC]
    set stage    [file rootname [file tail $def_file]]

    set lefs [list $platform/lef/asap7_tech_1x_201209.lef]
    foreach vt {R L SL} {
        lappend lefs $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
    }
    lappend lefs {*}[setting FLAT_LEFS]
    readable [concat $lefs [list $def_file $sdc_file]]

    read_libraries $corner
    foreach lef $lefs {
        if {[catch {read_lef $lef} message]} {
            result FAIL read "[file tail $lef]:unparsed" parsed
            puts $message
            finish
        }
    }
    if {[catch {read_def $def_file} message]} {
        result FAIL read "[file tail $def_file]:unparsed" parsed
        puts $message
        finish
    }
    set block [ord::get_db_block]

    # Routed when most signal nets carry wires
    set nets  0
    set wired 0
    foreach net [$block getNets] {
        if {[$net getSigType] ne "SIGNAL" && [$net getSigType] ne "CLOCK"} continue
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
        incr nets
        if {[$net getWire] ne "NULL"} {
            incr wired
        }
    }

    set netlist [file dirname $out_file]/$level.v
    set spef    [file dirname $out_file]/$level.spef
    write_verilog -remove_cells {FILLER* DECAP* TAPCELL*} $netlist

    if {$nets > 0 && $wired > $nets / 2} {
        set method extracted
        set parasitics "extract_parasitics, rcx_patterns.rules"

        # Via resistance as the sign-off extraction sets it
        if {[setting FLAT_VIA_RESISTANCE 0]} {
            if {[catch {source flow/lib/via_resistance.tcl} message]} {
                puts $message
                result FAIL via_resistance "setRC.tcl:unread" parsed
                finish
            }
            append parasitics ", via resistance of setRC.tcl"
        }

        define_process_corner -ext_model_index 0 X
        extract_parasitics -ext_model_file $platform/rcx_patterns.rules
        write_spef $spef
    } else {
        # Clock nets take the flow's M5 estimate, so the clocks are read first.
        set method estimated
        set parasitics "estimate_parasitics -placement"
        set ::clock_tree_built 1
        read_sdc $sdc_file
        source $platform/setRC.tcl
        set_wire_rc -clock -layer M5
        estimate_parasitics -placement -spef_file $spef
    }

    set figures [open $out_file w]
    puts $figures [format "%-12s %s" level $level]
    puts $figures [format "%-12s %s" def $def_file]
    puts $figures [format "%-12s %s" stage $stage]
    puts $figures [format "%-12s %d of %d" wired_nets $wired $nets]
    puts $figures [format "%-12s %s" parasitics $parasitics]
    puts $figures [format "%-12s %s" netlist $netlist]
    puts $figures [format "%-12s %s" spef $spef]
    close $figures

    foreach file [list $netlist $spef] {
        if {![file exists $file] || [file size $file] == 0} {
            result FAIL views "[file tail $file]:empty" written
        }
    }
    if {$failures == 0} {
        result PASS views "$stage:$method" written
    }
    finish
}

# =============================================================================
# Timing of the levels read flat
# =============================================================================

set top       [setting FLAT_TOP]
set mode      [setting FLAT_MODE]
set sdc_file  [setting FLAT_SDC]
set netlists  [setting FLAT_NETLISTS]
set spefs     [setting FLAT_SPEFS]
set checks    [setting FLAT_CHECKS {setup hold}]
set note      [setting FLAT_PARASITICS "not given"]
set tag       ${corner}_$mode

if {$top eq "" || $mode eq "" || [llength $netlists] == 0 || [llength $spefs] % 2 != 0} {
    result FAIL read "FLAT_TOP,FLAT_MODE,FLAT_NETLISTS,FLAT_SPEFS" set
    finish
}
set spef_files {}
foreach {path file} $spefs {
    lappend spef_files $file
}
readable [concat $netlists $spef_files $sdc_file]

# -----------------------------------------------------------------------------
# Design
# -----------------------------------------------------------------------------

read_libraries $corner
foreach netlist $netlists {
    if {[catch {read_verilog $netlist} message]} {
        result FAIL read "[file tail $netlist]:unparsed" parsed
        puts $message
        finish
    }
}
if {[catch {link_design $top} message]} {
    result FAIL read "$top:unlinked" linked
    puts $message
    finish
}

# A path of "-" is the top itself, any other is a partition instance.
foreach {path file} $spefs {
    set options {}
    if {$path ne "-"} {
        set options [list -path $path]
    }
    if {[catch {read_spef {*}$options $file} message]} {
        result FAIL read "[file tail $file]:unparsed" parsed
        puts $message
        finish
    }
}

# -----------------------------------------------------------------------------
# Constraints
# -----------------------------------------------------------------------------

# Port budgets count from the mean register arrival of the built tree,
# which the SDC measures only when told that the tree exists.
set ::clock_tree_built 1
foreach file $sdc_file {
    if {[catch {read_sdc $file} message]} {
        result FAIL read "[file tail $file]:unparsed" parsed
        puts $message
        finish
    }
}
set_propagated_clock [all_clocks]

# The SRAM views are typical only, so every SRAM instance carries 10%,
# including those of a partition whose own SDC is not read here.
set srams [get_lib_cells -quiet {*/fakeram*}]
if {[llength $srams] > 0} {
    set_timing_derate -cell_delay -early 0.90 $srams
    set_timing_derate -cell_delay -late  1.10 $srams
}

# -----------------------------------------------------------------------------
# Parasitics
# -----------------------------------------------------------------------------

# Drivers of unused outputs (the CON pins of the adders, for example) have no
# wire and are not counted. The load pins listed under a partly annotated
# driver are indented further and are not drivers.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set unannotated 0
set bare_examples {}
set names {}
foreach line [split $annotation \n] {
    if {[regexp {^ (\S+)$} $line -> name]} {
        lappend names $name
    }
}
foreach name [lsort -unique $names] {
    set net ""
    set pin [get_pins -quiet $name]
    if {$pin ne ""} {
        set net [get_nets -quiet -of_objects $pin]
        if {$net eq ""} continue
    } elseif {[get_ports -quiet $name] ne ""} {
        set net [get_nets -quiet $name]
    }
    if {$net ne ""} {
        set ends [get_pins -quiet -of_objects $net -filter "direction == input"]
        if {[llength $ends] == 0 && [llength [get_ports -quiet -of_objects $net]] == 0} continue
    }
    incr unannotated
    if {[llength $bare_examples] < 10} {
        lappend bare_examples $name
    }
}
if {$unannotated > 0} {
    puts "unannotated drivers with loads: $bare_examples"
}
set figures [open $out_file w]
puts $figures [format "%-22s %s" top $top]
puts $figures [format "%-22s %s" corner $corner]
puts $figures [format "%-22s %s" mode $mode]
puts $figures [format "%-22s %s" sdc $sdc_file]
puts $figures [format "%-22s %s" parasitics $note]
puts $figures [format "%-22s %d" unannotated_drivers $unannotated]

# -----------------------------------------------------------------------------
# Slack
# -----------------------------------------------------------------------------

proc ps {seconds} {
    format %.1f [sta::time_sta_ui $seconds]
}

set report [file rootname $out_file].rpt
file delete $report
foreach check $checks {
    set min_max [expr {$check eq "setup" ? "max" : "min"}]
    set wns [ps [sta::worst_slack_cmd $min_max]]
    set tns [ps [sta::total_negative_slack_cmd $min_max]]

    # With no path timed the worst slack is infinite
    if {abs($wns) > 1e9} {
        result FAIL ${check}_wns_$tag no_timed_paths ">=0ps"
        continue
    }
    puts $figures [format "%-22s %.1f" ${check}_wns_ps $wns]
    puts $figures [format "%-22s %.1f" ${check}_tns_ps $tns]
    result [expr {$wns >= 0.0 ? "PASS" : "FAIL"}] ${check}_wns_$tag "${wns}ps" ">=0ps"
    result [expr {$tns >= 0.0 ? "PASS" : "FAIL"}] ${check}_tns_$tag "${tns}ps" ">=0ps"
    with_output_to_variable text [list report_checks -path_delay $min_max -group_path_count 5 -digits 1]
    set file [open $report a]
    puts $file $text
    close $file
}

# -----------------------------------------------------------------------------
# Hold between registers of one partition
# -----------------------------------------------------------------------------

# The worst hold slack from register to register inside each partition
# instance, or inside the whole design when it is read alone. A partition
# read flat is compared with its own figures read alone.
proc register_hold {prefix} {
    set from {}
    set to   {}
    foreach pin [all_registers -clock_pins] {
        if {[string match $prefix* [get_full_name $pin]]} {
            lappend from $pin
        }
    }
    foreach pin [all_registers -data_pins] {
        if {[string match $prefix* [get_full_name $pin]]} {
            lappend to $pin
        }
    }
    if {[llength $from] == 0 || [llength $to] == 0} {
        return ""
    }
    set worst ""
    foreach end [find_timing_paths -path_delay min -from $from -to $to -group_path_count 1] {
        set slack [ps [$end slack]]
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}

if {"hold" in $checks} {
    set partitions [setting FLAT_PARTITIONS]
    set alone_file [setting FLAT_ALONE]
    if {[llength $partitions] == 0} {
        set worst [register_hold ""]
        if {$worst ne ""} {
            puts $figures [format "%-22s %.1f" register_hold_ps $worst]
        }
    } else {
        set alone ""
        if {$alone_file ne "" && [file readable $alone_file]} {
            set file [open $alone_file]
            regexp -line {^register_hold_ps\s+(\S+)} [read $file] -> alone
            close $file
        }
        foreach partition $partitions {
            set worst [register_hold $partition/]
            if {$worst eq ""} {
                result FAIL hold_inside_${partition}_$tag no_registers ">=0ps"
                continue
            }
            puts $figures [format "%-22s %.1f" hold_inside_$partition $worst]
            result [expr {$worst >= 0.0 ? "PASS" : "FAIL"}] hold_inside_${partition}_$tag "${worst}ps" ">=0ps"
            if {$alone ne ""} {
                set shift [format %.1f [expr {$alone - $worst}]]
                puts $figures [format "%-22s %.1f" hold_flat_loss_$partition $shift]
                puts "note hold_inside_$partition flat $worst ps, alone $alone ps, $shift ps worse flat"
            }
        }
        if {$alone eq ""} {
            puts "note no figures of the partition read alone ([file tail $alone_file]), no comparison"
        }
    }
}

# A driver without parasitics is timed as a bare pin, so it fails the run.
result [expr {$unannotated == 0 ? "PASS" : "FAIL"}] parasitics_$tag "${unannotated}_unannotated" 0
close $figures
finish
