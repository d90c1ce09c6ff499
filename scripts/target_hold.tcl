# =============================================================================
# target_hold.tcl : area of hold repair buffers of a level
# =============================================================================

set limit_percent 10.0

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
    puts [format "%-4s %-18s %-16s %s" $status $item $figure $limit]
}

proc finish {} {
    exit [expr {$::failures > 0}]
}

# -----------------------------------------------------------------------------
# Inputs
# -----------------------------------------------------------------------------

set level    [setting TARGET_LEVEL]
set def_file [setting TARGET_DEF]
set out_file [setting TARGET_OUT]
set platform [setting PLATFORM_DIR [setting FLOW_HOME]/platforms/asap7]

# repair_timing -hold names each buffer it inserts hold<N>. The kit's delay
# cells (HB*) are counted wherever they stand.
set hold_names   [setting TARGET_HOLD_NAMES {hold[0-9]*}]
set hold_masters [setting TARGET_HOLD_MASTERS {HB[0-9]*}]

set lefs [list $platform/lef/asap7_tech_1x_201209.lef]
foreach vt {R L SL} {
    lappend lefs $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
lappend lefs {*}[setting TARGET_LEFS]

if {$level eq "" || $out_file eq ""} {
    result FAIL read "level:'$level',out:'$out_file'" "both-set"
    finish
}
file mkdir [file dirname $out_file]
file delete $out_file

foreach path [concat $lefs [list $def_file]] {
    if {$path eq "" || ![file readable $path]} {
        result FAIL read "[file tail $path]:missing" readable
        finish
    }
}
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
if {$block eq "NULL" || $block eq ""} {
    result FAIL read "[file tail $def_file]:empty" design
    finish
}

# -----------------------------------------------------------------------------
# Cell area
# -----------------------------------------------------------------------------

# Fill, decap and tap cells and the macros are no part of the cell area.
set physical_types {CORE_SPACER CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST ENDCAP_TOPLEFT
                    ENDCAP_TOPRIGHT ENDCAP_BOTTOMLEFT ENDCAP_BOTTOMRIGHT}
set dbu [$block getDbUnitsPerMicron]

set cells      0
set cell_area  0.0
set holds      0
set hold_area  0.0
set hold_mix   {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in $physical_types} continue
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    incr cells
    set cell_area [expr {$cell_area + $area}]

    set is_hold 0
    foreach pattern $hold_names {
        if {[string match $pattern [$inst getName]]} {
            set is_hold 1
        }
    }
    foreach pattern $hold_masters {
        if {[string match $pattern [$master getName]]} {
            set is_hold 1
        }
    }
    if {$is_hold} {
        incr holds
        set hold_area [expr {$hold_area + $area}]
        dict incr hold_mix [$master getName]
    }
}

set figures [open $out_file w]
puts $figures [format "%-16s %s" level $level]
puts $figures [format "%-16s %s" def $def_file]
puts $figures [format "%-16s %s" hold_names $hold_names]
puts $figures [format "%-16s %s" hold_masters $hold_masters]
puts $figures [format "%-16s %d" cells $cells]
puts $figures [format "%-16s %.3f" cell_area_um2 $cell_area]
puts $figures [format "%-16s %d" hold_cells $holds]
puts $figures [format "%-16s %.3f" hold_area_um2 $hold_area]
dict for {name number} $hold_mix {
    puts $figures [format "%-16s %d" hold_$name $number]
}

if {$cells == 0} {
    result FAIL hold_area "no_cells" "<${limit_percent}%"
    close $figures
    finish
}
set share [expr {100.0 * $hold_area / $cell_area}]
puts $figures [format "%-16s %.2f" hold_percent $share]

# Hold cells in the cones of the input ports, up to the first register,
# by the port's name without its index. Reported, not judged.
proc is_hold_cell {inst} {
    foreach pattern $::hold_names {
        if {[string match $pattern [$inst getName]]} {
            return 1
        }
    }
    foreach pattern $::hold_masters {
        if {[string match $pattern [[$inst getMaster] getName]]} {
            return 1
        }
    }
    return 0
}

proc stops_cone {inst} {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        return 1
    }
    foreach mterm [$master getMTerms] {
        if {[$mterm getName] in {CLK clk}} {
            return 1
        }
    }
    return 0
}

set cone_area {}
set seen [dict create]
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] in {POWER GROUND CLOCK}} continue
    set group [regsub {\[[0-9]+\]$} [$bterm getName] ""]
    set nets [list [$bterm getNet]]
    while {[llength $nets] > 0} {
        set nets [lassign $nets net]
        if {$net eq "NULL"} continue
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[dict exists $seen $inst] || [stops_cone $inst]} continue
            dict set seen $inst 1
            if {[is_hold_cell $inst]} {
                set master [$inst getMaster]
                if {![dict exists $cone_area $group]} {
                    dict set cone_area $group 0.0
                }
                dict set cone_area $group [expr {[dict get $cone_area $group] + \
                    double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
            }
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal]} {
                    lappend nets [$output getNet]
                }
            }
        }
    }
}
set cone_total 0.0
foreach group [lsort [dict keys $cone_area]] {
    set area [dict get $cone_area $group]
    set cone_total [expr {$cone_total + $area}]
    puts $figures [format "%-16s %.3f %s" input_cone_um2 $area $group]
}
puts $figures [format "%-16s %.3f" input_cones_um2 $cone_total]
close $figures
puts [format "note input_cone_hold_area %.1f um2 (%.1f%% of hold cells)" $cone_total \
    [expr {$hold_area > 0 ? 100.0 * $cone_total / $hold_area : 0.0}]]

result [expr {$share < $limit_percent ? "PASS" : "FAIL"}] hold_area \
    [format "%.2f%%" $share] "<${limit_percent}%"
finish
