# =============================================================================
# target_vt.tcl : SLVT share of the standard cells of a level
# =============================================================================

set limit_percent 32.0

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
# Cell count by threshold voltage
# -----------------------------------------------------------------------------

# Fill, decap and tap cells carry the LEF classes CORE SPACER and CORE
# WELLTAP and are left out. Tie cells, clock buffers and clock gates count.
set physical_types {CORE_SPACER CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST ENDCAP_TOPLEFT
                    ENDCAP_TOPRIGHT ENDCAP_BOTTOMLEFT ENDCAP_BOTTOMRIGHT}

array set count {R 0 L 0 SL 0}
set physical 0
set blocks   {}
set unknown  {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name   [$master getName]
    if {[$master isBlock]} {
        dict incr blocks $name
        continue
    }
    if {[$master getType] in $physical_types} {
        incr physical
        continue
    }
    if {[regexp {_(R|L|SL)$} $name -> vt]} {
        incr count($vt)
    } else {
        lappend unknown $name
    }
}
set cells [expr {$count(R) + $count(L) + $count(SL)}]

set figures [open $out_file w]
puts $figures [format "%-16s %s" level $level]
puts $figures [format "%-16s %s" def $def_file]
foreach vt {R L SL} {
    puts $figures [format "%-16s %d" cells_$vt $count($vt)]
}
puts $figures [format "%-16s %d" cells $cells]
puts $figures [format "%-16s %d" physical_only $physical]
dict for {name number} $blocks {
    puts $figures [format "%-16s %d" block_$name $number]
}

# -----------------------------------------------------------------------------
# Level
# -----------------------------------------------------------------------------

if {[llength $unknown] > 0} {
    result FAIL vt_names "[llength $unknown]_cells" "_R/_L/_SL"
    puts "not a standard cell of the kit: [lrange [lsort -unique $unknown] 0 9]"
}
if {$cells == 0} {
    result FAIL slvt_share "no_cells" "<=${limit_percent}%"
    close $figures
    finish
}
set share [expr {100.0 * $count(SL) / $cells}]
puts $figures [format "%-16s %.2f" slvt_percent $share]
result [expr {$share <= $limit_percent ? "PASS" : "FAIL"}] slvt_share \
    [format "%.2f%%" $share] "<=${limit_percent}%"

# -----------------------------------------------------------------------------
# Whole design
# -----------------------------------------------------------------------------

# The top counts each placed partition once per instance, from the
# partition's own figures.
set partition_figures [setting TARGET_PARTITION_FIGURES]
if {$partition_figures ne ""} {
    set partition [setting TARGET_PARTITION nmc_bank]
    set instances [expr {[dict exists $blocks $partition] ? [dict get $blocks $partition] : 0}]
    set part {}
    if {[file readable $partition_figures]} {
        set file [open $partition_figures]
        foreach line [split [read $file] \n] {
            if {[regexp {^(\S+)\s+(\S+)$} $line -> key value]} {
                dict set part $key $value
            }
        }
        close $file
    }
    if {$instances == 0} {
        result FAIL slvt_share_whole "no_$partition" "<=${limit_percent}%"
    } elseif {![dict exists $part cells_SL] || ![dict exists $part cells]} {
        result FAIL slvt_share_whole "[file tail $partition_figures]:missing" "<=${limit_percent}%"
    } else {
        set whole_sl    [expr {$count(SL) + $instances * [dict get $part cells_SL]}]
        set whole_cells [expr {$cells + $instances * [dict get $part cells]}]
        set whole [expr {100.0 * $whole_sl / $whole_cells}]
        puts $figures [format "%-16s %d" partitions $instances]
        puts $figures [format "%-16s %d" whole_cells_SL $whole_sl]
        puts $figures [format "%-16s %d" whole_cells $whole_cells]
        puts $figures [format "%-16s %.2f" whole_percent $whole]
        result [expr {$whole <= $limit_percent ? "PASS" : "FAIL"}] slvt_share_whole \
            [format "%.2f%%" $whole] "<=${limit_percent}%"
    }
}

close $figures
finish
