# =============================================================================
# target_skew.tcl : clock skew per clock across the levels read flat
# =============================================================================

set limit_ps 100.0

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

set out_file   [setting FLAT_OUT]
set platform   [setting PLATFORM_DIR [setting FLOW_HOME]/platforms/asap7]
set corner     [setting FLAT_CORNER SS]
set top        [setting FLAT_TOP]
set mode       [setting FLAT_MODE]
set sdc_file   [setting FLAT_SDC]
set netlists   [setting FLAT_NETLISTS]
set spefs      [setting FLAT_SPEFS]
set partitions [setting FLAT_PARTITIONS]
set note       [setting FLAT_PARASITICS "not given"]

if {$out_file eq "" || $top eq "" || $mode eq "" || [llength $netlists] == 0 || [llength $spefs] % 2 != 0} {
    result FAIL read "FLAT_OUT,FLAT_TOP,FLAT_MODE,FLAT_NETLISTS,FLAT_SPEFS" set
    finish
}
file mkdir [file dirname $out_file]
file delete $out_file

set spef_files {}
foreach {path file} $spefs {
    lappend spef_files $file
}

# -----------------------------------------------------------------------------
# Design
# -----------------------------------------------------------------------------

set libraries {}
foreach vt {R L SL} {
    foreach {group release} {INVBUF 220122 SIMPLE 211120 AO 211120 OA 211120 SEQ 220123} {
        set name asap7sc7p5t_${group}_${vt}VT_${corner}_nldm_$release.lib
        lappend libraries [lindex [glob -nocomplain $platform/lib/NLDM/$name*] 0]
    }
}
foreach macro {fakeram_256x128 fakeram_256x64 fakeram7_256x32} {
    lappend libraries $platform/lib/NLDM/$macro.lib
}
readable [concat $libraries $netlists $spef_files [list $sdc_file]]

foreach file $libraries {
    if {[catch {read_liberty $file} message]} {
        result FAIL read "[file tail $file]:unparsed" parsed
        puts $message
        finish
    }
}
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

# Port budgets play no part in the tree, so the SDC is read without the
# mean-arrival measurement.
if {[catch {read_sdc $sdc_file} message]} {
    result FAIL read "[file tail $sdc_file]:unparsed" parsed
    puts $message
    finish
}
set_propagated_clock [all_clocks]
set srams [get_lib_cells -quiet {*/fakeram*}]
if {[llength $srams] > 0} {
    set_timing_derate -cell_delay -early 0.90 $srams
    set_timing_derate -cell_delay -late  1.10 $srams
}

# -----------------------------------------------------------------------------
# Arrival at each register and SRAM clock pin
# -----------------------------------------------------------------------------

# Latency of each source edge at a pin, midway between early and late so
# that the 5% derate does not widen the spread, less the edge's time in the
# waveform.
proc latencies {pin clock} {
    with_output_to_variable text [list report_arrival -digits 3 $pin]
    lassign [$clock waveform] rise fall
    set offset(^) [sta::time_sta_ui $rise]
    set offset(v) [sta::time_sta_ui $fall]
    set found {}
    foreach line [split $text \n] {
        if {![regexp {^\((\S+) ([\^v])\) r (\S+):(\S+) f (\S+):(\S+)} $line -> name source \
                  rise_early rise_late fall_early fall_late]} continue
        if {$name ne [get_name $clock]} continue
        foreach {early late} [list $rise_early $rise_late $fall_early $fall_late] {
            if {[string is double -strict $early] && [string is double -strict $late]} {
                dict set found $source [expr {($early + $late) / 2.0 - $offset($source)}]
                break
            }
        }
    }
    return $found
}

proc group_of {name} {
    set head [lindex [split $name /] 0]
    if {[string first / $name] > 0 && $head in $::partitions} {
        return $head
    }
    return top
}

set figures [open $out_file w]
puts $figures [format "%-22s %s" top $top]
puts $figures [format "%-22s %s" corner $corner]
puts $figures [format "%-22s %s" mode $mode]
puts $figures [format "%-22s %s" sdc $sdc_file]
puts $figures [format "%-22s %s" parasitics $note]
puts $figures [format "%-22s %s" latency "source edge to pin, mean of early and late"]

# SRAM clock pins join the register tree and count as its sinks.
set sram_pins {}
foreach cell [get_cells -hierarchical -quiet -filter "ref_name =~ fakeram*"] {
    lappend sram_pins {*}[get_pins -quiet -of_objects $cell -filter "direction == input && name == clk"]
}

# Registers that each input interface reaches first, by port name without
# its index, so that the spread of one interface's port registers shows
set interfaces {}
foreach port [get_ports -quiet *] {
    if {[get_property $port direction] ne "input"} continue
    set base [regsub {\[[0-9]+\]$} [get_full_name $port] ""]
    dict lappend interfaces $base $port
}
set interface_pins {}
dict for {base ports} $interfaces {
    set pins {}
    set paths [find_timing_paths -from $ports -path_delay max -group_path_count 100000 \
        -endpoint_path_count 1 -unique_paths_to_endpoint]
    foreach path $paths {
        set endpoint [get_property $path endpoint]
        set cell [get_cells -quiet -of_objects $endpoint]
        if {$cell eq ""} continue
        foreach clock_pin [get_pins -quiet -of_objects $cell -filter "name == CLK || name == clk"] {
            lappend pins [get_full_name $clock_pin]
        }
    }
    if {[llength $pins] > 0} {
        dict set interface_pins $base [lsort -unique $pins]
    }
}

set clocks [all_clocks]
if {[llength $clocks] == 0} {
    result FAIL skew_${corner}_$mode no_clocks "<=${limit_ps}ps"
}
foreach clock $clocks {
    set name [get_name $clock]
    set item skew_${name}_$corner

    set registers [all_registers -clock $clock -clock_pins]
    set extra {}
    foreach pin $sram_pins {
        if {$pin ni $registers} {
            lappend extra $pin
        }
    }
    set found {}
    set sram_names {}
    set missing 0
    set srams_seen 0
    set rising 0

    # Clock gates are branch points of the tree, not sinks
    foreach pin [concat $registers $extra] {
        set ref [get_property [get_cells -of_objects $pin] ref_name]
        if {[string match ICG* $ref]} continue
        set pin_latency [latencies $pin $clock]
        if {[dict size $pin_latency] == 0} {
            if {$pin ni $extra} {
                incr missing
            }
            continue
        }
        if {[string match fakeram* $ref]} {
            incr srams_seen
            dict set sram_names [get_full_name $pin] 1
        }
        if {[dict exists $pin_latency ^]} {
            incr rising
        }
        dict set found [get_full_name $pin] $pin_latency
    }
    set sinks [dict size $found]

    # In shift the timer carries only the falling edge through the clock
    # gates, whose scan enable is held at 1. Rise and fall latencies differ
    # by some 25 ps, so a clock is measured on one edge at every sink: the
    # rising one where every sink has it, else the falling one.
    set source [expr {$rising == $sinks ? "^" : "v"}]

    set low  ""
    set high ""
    set lacking 0
    array unset group_low
    array unset group_high
    array unset group_sum
    array unset group_count
    dict for {pin_name pin_latency} $found {
        if {![dict exists $pin_latency $source]} {
            incr lacking
            continue
        }
        set time [dict get $pin_latency $source]
        if {$low eq "" || $time < [lindex $low 0]} {
            set low [list $time $pin_name]
        }
        if {$high eq "" || $time > [lindex $high 0]} {
            set high [list $time $pin_name]
        }
        set group [group_of $pin_name]
        if {[dict exists $sram_names $pin_name]} {
            append group _srams
        }
        if {![info exists group_low($group)] || $time < $group_low($group)} {
            set group_low($group) $time
        }
        if {![info exists group_high($group)] || $time > $group_high($group)} {
            set group_high($group) $time
        }
        set group_sum($group) [expr {[info exists group_sum($group)] ? $group_sum($group) + $time : $time}]
        set group_count($group) [expr {[info exists group_count($group)] ? $group_count($group) + 1 : 1}]
    }
    set missing [expr {$missing + $lacking}]

    puts $figures ""
    puts $figures [format "%-22s %s" clock $name]
    puts $figures [format "%-22s %s" edge [expr {$source eq "^" ? "rise" : "fall"}]]
    puts $figures [format "%-22s %d" sinks $sinks]
    puts $figures [format "%-22s %d" sram_sinks $srams_seen]
    puts $figures [format "%-22s %d" sinks_without_latency $missing]
    if {$missing > 0} {
        result FAIL latency_${name}_$corner "${missing}_pins_without" 0
    }
    if {$low eq ""} {
        result FAIL $item no_sinks "<=${limit_ps}ps"
        continue
    }
    set spread [expr {[lindex $high 0] - [lindex $low 0]}]
    puts $figures [format "%-22s %.1f %s" earliest_ps {*}$low]
    puts $figures [format "%-22s %.1f %s" latest_ps {*}$high]
    puts $figures [format "%-22s %.1f" spread_ps $spread]
    foreach group [lsort [array names group_low]] {
        puts $figures [format "%-22s %.1f to %.1f, mean %.1f" range_$group $group_low($group) \
            $group_high($group) [expr {$group_sum($group) / $group_count($group)}]]
    }
    foreach partition $::partitions {
        set pin [get_pins -quiet $partition/$name]
        if {$pin eq ""} continue
        set pin_latency [latencies $pin $clock]
        if {[dict exists $pin_latency $source]} {
            puts $figures [format "%-22s %.1f" pin_$partition [dict get $pin_latency $source]]
        }
    }
    dict for {base pins} $interface_pins {
        set times {}
        foreach pin_name $pins {
            if {[dict exists $found $pin_name $source]} {
                lappend times [dict get $found $pin_name $source]
            }
        }
        if {[llength $times] == 0} continue
        set times [lsort -real $times]
        puts $figures [format "%-22s %.1f to %.1f, %d registers" ports_$base [lindex $times 0] \
            [lindex $times end] [llength $times]]
    }
    result [expr {$spread <= $limit_ps ? "PASS" : "FAIL"}] $item [format %.1fps $spread] "<=${limit_ps}ps"
    puts [format "note %s %s edge, worst pair %s (%.1f ps) and %s (%.1f ps)" $name \
        [expr {$source eq "^" ? "rise" : "fall"}] [lindex $low 1] [lindex $low 0] [lindex $high 1] [lindex $high 0]]
}

close $figures
finish
