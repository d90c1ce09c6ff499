# =============================================================================
# ir_shift.tcl : static drop of a level in scan shift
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
    puts [format "%-4s %-26s %-10s %s" $status $item $figure $limit]
}

proc finish {} {
    exit [expr {$::failures > 0}]
}

proc stop {item message} {
    result FAIL $item $message -
    finish
}

proc readable {paths} {
    foreach path $paths {
        if {$path eq "" || ![file readable $path]} {
            stop read "[file tail $path]:missing"
        }
    }
}

# -----------------------------------------------------------------------------
# Settings
# -----------------------------------------------------------------------------

set level    [setting IR_SHIFT_LEVEL]
set def_file [setting IR_SHIFT_DEF]
set vcd_file [setting IR_SHIFT_VCD]
set scope    [setting IR_SHIFT_SCOPE]
set out_dir  [setting IR_SHIFT_OUT build/ir_shift]
set platform [setting PLATFORM_DIR [setting FLOW_HOME]/platforms/asap7]
set supply   [setting IR_SHIFT_SUPPLY 0.7]
set scale    [setting IR_SHIFT_SCALE 1.25]
set share_min [setting IR_SHIFT_SHARE_MIN 0.5]

# The split of 2.0% and 0.4% holds at peak power. The current here is
# scaled by 1.25, so the limits are scaled by the same factor.
set limits {nmc_bank 0.4 nmc_top 2.0}
if {![dict exists $limits $level]} {
    stop setting "IR_SHIFT_LEVEL:$level"
}
set limit [setting IR_SHIFT_LIMIT [expr {[dict get $limits $level] * $scale}]]

set run $level
if {[setting IR_SHIFT_INSTANCE] ne ""} {
    set run $level.[setting IR_SHIFT_INSTANCE]
}
file mkdir $out_dir
set stage [file rootname [file tail $def_file]]
puts [format "%-12s %s" level $level]
puts [format "%-12s %s" def $def_file]
puts [format "%-12s %s" stage $stage]
puts [format "%-12s %s" vcd $vcd_file]
puts [format "%-12s %s" scope $scope]
puts [format "%-12s %s V, current x %s, limit %.2f%%" supply $supply $scale $limit]

# -----------------------------------------------------------------------------
# Libraries and layout
# -----------------------------------------------------------------------------

set macros {fakeram_256x128 fakeram_256x64 fakeram7_256x32}

set libs {}
foreach vt {R L SL} {
    foreach {group release} {INVBUF 220122 SIMPLE 211120 AO 211120 OA 211120 SEQ 220123} {
        set pattern $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_TT_nldm_$release.lib*
        lappend libs [lindex [glob -nocomplain $pattern] 0]
    }
}
foreach macro $macros {
    lappend libs $platform/lib/NLDM/$macro.lib
}

set lefs [list $platform/lef/asap7_tech_1x_201209.lef]
foreach vt {R L SL} {
    lappend lefs $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macros {
    lappend lefs $platform/lef/$macro.lef
}
lappend lefs {*}[setting IR_SHIFT_LEFS]

set sdc_file    constraints/$level/shift.sdc
set bumps_file  [setting IR_SHIFT_BUMPS]
set power_files [setting IR_SHIFT_BLOCK_POWER]
readable [concat $libs $lefs [list $def_file $sdc_file $vcd_file] $power_files]
if {$bumps_file ne ""} {
    readable [list $bumps_file]
}

foreach lib $libs {
    if {[catch {read_liberty $lib} message]} {
        stop read "[file tail $lib]:unparsed"
    }
}
foreach lef $lefs {
    if {[catch {read_lef $lef} message]} {
        stop read "[file tail $lef]:unparsed"
    }
}
if {[catch {read_def $def_file} message]} {
    puts $message
    stop read "[file tail $def_file]:unparsed"
}
set block [ord::get_db_block]

# -----------------------------------------------------------------------------
# Shift constraints and parasitics
# -----------------------------------------------------------------------------

set ::clock_tree_built 1
if {[catch {read_sdc $sdc_file} message]} {
    puts $message
    stop read "[file tail $sdc_file]:unparsed"
}
source $platform/setRC.tcl

# Routed when most signal nets carry wires
set nets  0
set wired 0
foreach net [$block getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK}} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    incr nets
    if {[$net getWire] ne "NULL"} {
        incr wired
    }
}
if {$nets > 0 && $wired > $nets / 2} {
    set parasitics extracted
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
} else {
    set parasitics "placement estimate"
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
}
puts [format "%-12s %s (%d of %d nets wired)" parasitics $parasitics $wired $nets]

# -----------------------------------------------------------------------------
# Activity
# -----------------------------------------------------------------------------

# The shift VCD holds nets, which read_vcd matches only where they are
# ports. Every net of the scope is therefore counted here and put on all
# pins of that net, with the window in ps as the libraries' time unit. awk
# does the count, since Tcl takes minutes on the file.
if {[catch {read_vcd -scope $scope $vcd_file} message]} {
    puts $message
    stop activity "VCD:unparsed"
}

set table $out_dir/$run.activity
set counter {
    /^\$scope/    { path = (path == "" ? $3 : path "/" $3); next }
    /^\$upscope/  { sub(/\/?[^\/]*$/, "", path); next }
    /^\$var/ {
        if (path != scope) next
        names[$4] = names[$4] " " $5
        width[$4] = $3
        if ($3 > 1) {
            split(substr($6, 2, length($6) - 2), range, ":")
            msb[$4] = range[1]
            lsb[$4] = range[2]
        }
        next
    }
    /^\$timescale/ { timing = 1 }
    timing {
        text = text " " $0
        if ($0 !~ /\$end/) next
        timing = 0
        gsub(/\$timescale|\$end| /, "", text)
        match(text, /^[0-9]+/)
        unit = substr(text, RLENGTH + 1)
        factor = substr(text, 1, RLENGTH) * (unit == "s" ? 1e12 : unit == "ms" ? 1e9 : unit == "us" ? 1e6 : unit == "ns" ? 1e3 : unit == "fs" ? 1e-3 : 1)
        next
    }
    /^\$enddefinitions/ { body = 1; next }
    !body { next }
    /^#/ {
        now = substr($0, 2) + 0
        if (start == "") start = now
        next
    }
    /^[01xz]/ {
        code = substr($0, 2)
        if (code in width) change(code, 0, substr($0, 1, 1))
        next
    }
    /^b/ {
        code = $2
        if (!(code in width)) next
        value = substr($1, 2)
        fill = substr(value, 1, 1)
        if (fill == "1") fill = "0"
        while (length(value) < width[code]) value = fill value
        for (bit = 0; bit < width[code]; bit++) change(code, bit, substr(value, width[code] - bit, 1))
        next
    }
    function change(code, bit, value,    key) {
        key = bit ? code " " bit : code
        if (!(key in last)) {
            key_code[key] = code
            key_bit[key] = bit
        } else {
            if (last[key] != value && last[key] ~ /[01]/ && value ~ /[01]/) toggles[key]++
            if (last[key] == "1") high[key] += now - since[key]
        }
        last[key] = value
        since[key] = now
    }
    END {
        window = now - start
        print "window", window * (factor == "" ? 1 : factor)
        for (key in last) {
            code = key_code[key]
            if (last[key] == "1") high[key] += now - since[key]
            count = split(names[code], list, " ")
            for (n = 1; n <= count; n++) {
                net = list[n]
                if (width[code] > 1) {
                    step = msb[code] >= lsb[code] ? 1 : -1
                    net = net "[" (lsb[code] + step * key_bit[key]) "]"
                }
                printf "%s %d %.4f\n", net, toggles[key] + 0, (window > 0 ? high[key] / window : 0)
            }
        }
    }
}
if {[catch {exec awk -v scope=$scope $counter $vcd_file > $table} message]} {
    puts $message
    stop activity "VCD:uncounted"
}

set channel [open $table]
gets $channel line
set window [lindex $line 1]
if {![string is double -strict $window] || $window <= 0} {
    close $channel
    stop activity "window:empty"
}
set matched 0
set missing 0
while {[gets $channel line] >= 0} {
    lassign $line net count duty
    set pins [get_pins -quiet -of_objects [get_nets -quiet $net]]
    if {$pins eq ""} {
        incr missing
        continue
    }
    incr matched
    set_power_activity -pins $pins -density [expr {double($count) / $window}] -duty $duty
}
close $channel
puts [format "%-12s %d nets of the scope matched, %d not in the layout, window %.1f ns" \
    nets $matched $missing [expr {$window / 1000.0}]]
if {$matched == 0} {
    stop activity "scope:no_nets"
}

# The SRAMs are not accessed in shift, so they draw leakage only.
set sram_pins {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $macros} {
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
                lappend sram_pins [get_pins -quiet [$inst getName]/[[$iterm getMTerm] getName]]
            }
        }
    }
}
if {$sram_pins ne ""} {
    set_power_activity -pins $sram_pins -density 0 -duty 0
}

# Share of pins with an activity from the VCD or set here
set file $out_dir/$run.annotation
report_activity_annotation > $file
set channel [open $file]
set annotated 0
set unannotated 0
foreach line [split [read $channel] "\n"] {
    if {[llength $line] != 2 || ![string is integer -strict [lindex $line 1]]} continue
    if {[lindex $line 0] eq "unannotated"} {
        set unannotated [lindex $line 1]
    } else {
        incr annotated [lindex $line 1]
    }
}
close $channel
set total [expr {$annotated + $unannotated}]
if {$total == 0} {
    stop activity "annotation:unparsed"
}
set share [expr {double($annotated) / $total}]
set status [expr {$share >= $share_min ? "PASS" : "FAIL"}]
result $status ir_shift_${level}_activity [format "%.1f%%" [expr {100 * $share}]] \
    [format ">=%.0f%%" [expr {100 * $share_min}]]
if {$status ne "PASS"} {
    finish
}

# -----------------------------------------------------------------------------
# Power
# -----------------------------------------------------------------------------

report_power > $out_dir/$run.power.rpt
set scene [sta::cmd_scene]

# Instance powers, scaled, as the currents of the drop analysis. A
# hardened block has no power view, so its figure comes from its own run.
set cells_power 0.0
set sram_power  0.0
set block_power 0.0
set block_figures {}
foreach file $power_files {
    set channel [open $file]
    foreach line [split [read $channel] "\n"] {
        if {[llength $line] == 2} {
            dict set block_figures {*}$line
        }
    }
    close $channel
}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set inst_name [$inst getName]
    if {[$master isBlock] && [$master getName] ni $macros} {
        if {![dict exists $block_figures $inst_name]} {
            stop power "$inst_name:no_figure"
        }
        set power [dict get $block_figures $inst_name]
        set block_power [expr {$block_power + $power}]
    } else {
        set power [lindex [sta::instance_power [sta::find_instance $inst_name] $scene] 3]
        if {[$master getName] in $macros} {
            set sram_power [expr {$sram_power + $power}]
        } else {
            set cells_power [expr {$cells_power + $power}]
        }
    }
    if {$power > 0} {
        set_pdnsim_inst_power -inst $inst_name -power [expr {$power * $scale}]
    }
}
set total_power [expr {$cells_power + $sram_power + $block_power}]
puts [format "POWER ir_shift_%s %.3f mW (cells %.3f, SRAM leakage %.3f, blocks %.3f), %.3f mW scaled" \
    $level [expr {1e3 * $total_power}] [expr {1e3 * $cells_power}] [expr {1e3 * $sram_power}] \
    [expr {1e3 * $block_power}] [expr {1e3 * $total_power * $scale}]]

# Figure for the level above
if {[setting IR_SHIFT_INSTANCE] ne ""} {
    set channel [open $out_dir/$run.power w]
    puts $channel [format "%s %.6e" [setting IR_SHIFT_INSTANCE] $total_power]
    close $channel
}

# -----------------------------------------------------------------------------
# Sources
# -----------------------------------------------------------------------------

# The kit gives M8 and M9 no resistance, which stops the drop analysis.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 0
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 0

set volts {VDD 0 VSS 0}
dict set volts VDD $supply
set points {VDD {} VSS {}}
if {$bumps_file ne ""} {
    # Bump points on the M9 straps
    set point_size [setting IR_SHIFT_POINT_SIZE 1.6]
    set channel [open $bumps_file]
    set net ""
    foreach line [split [read $channel] "\n"] {
        if {[regexp {^sources\.(\w+)} $line -> net]} continue
        if {[regexp {\["(\w+)", ([\d.]+), ([\d.]+)\]} $line -> layer x y] && [dict exists $points $net]} {
            dict lappend points $net [list $x $y $point_size]
        }
    }
    close $channel
} else {
    # Block pins on their highest layer, a point every step along each pin
    set step [setting IR_SHIFT_PIN_STEP 0.54]
    set dbu [$block getDbUnitsPerMicron]
    foreach net {VDD VSS} {
        set boxes {}
        set top_level 0
        foreach bterm [[$block findNet $net] getBTerms] {
            foreach bpin [$bterm getBPins] {
                foreach box [$bpin getBoxes] {
                    set routing [[$box getTechLayer] getRoutingLevel]
                    if {$routing > $top_level} {
                        set top_level $routing
                        set boxes {}
                    }
                    if {$routing == $top_level} {
                        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                    }
                }
            }
        }
        foreach box [lsort -unique $boxes] {
            lassign [lmap value $box {expr {$value / double($dbu)}}] x0 y0 x1 y1
            set width [expr {min($x1 - $x0, $y1 - $y0)}]
            set length [expr {max($x1 - $x0, $y1 - $y0)}]
            if {$length < 2 * $width} continue
            set count [expr {int($length / $step)}]
            for {set index 0} {$index <= $count} {incr index} {
                set along [expr {min($index * $step + $width / 2, $length - $width / 2)}]
                if {$x1 - $x0 > $y1 - $y0} {
                    dict lappend points $net [list [expr {$x0 + $along}] [expr {($y0 + $y1) / 2}] $width]
                } else {
                    dict lappend points $net [list [expr {($x0 + $x1) / 2}] [expr {$y0 + $along}] $width]
                }
            }
        }
    }
}

# -----------------------------------------------------------------------------
# Drop per net
# -----------------------------------------------------------------------------

foreach net {VDD VSS} {
    set voltage [dict get $volts $net]
    if {[llength [dict get $points $net]] == 0} {
        result FAIL ir_shift_${level}_$net "sources:none" [format "%.3f" $limit]
        continue
    }
    set vsrc $out_dir/$run.$net.vsrc
    set channel [open $vsrc w]
    foreach point [dict get $points $net] {
        puts $channel [format "%.3f, %.3f, %.3f, %.3f" {*}$point $voltage]
    }
    close $channel
    puts [format "%-12s %d points in %s" sources [llength [dict get $points $net]] $vsrc]

    set_pdnsim_net_voltage -net $net -voltage $voltage
    set voltages $out_dir/$run.$net.voltage.csv
    file delete $voltages
    if {[catch {analyze_power_grid -net $net -vsrc $vsrc -voltage_file $voltages} message]} {
        puts $message
        result FAIL ir_shift_${level}_$net "analysis:failed" [format "%.3f" $limit]
        continue
    }

    # Worst instance pin of the net
    set worst -1
    set worst_line ""
    set channel [open $voltages]
    gets $channel
    while {[gets $channel line] >= 0} {
        set value [lindex [split $line ,] end]
        set drop [expr {abs($voltage - $value)}]
        if {$drop > $worst} {
            set worst $drop
            set worst_line $line
        }
    }
    close $channel
    if {$worst < 0} {
        result FAIL ir_shift_${level}_$net "voltages:none" [format "%.3f" $limit]
        continue
    }
    set percent [expr {100.0 * $worst / $supply}]
    puts [format "%-12s %s" worst $worst_line]
    set status [expr {$percent <= $limit ? "PASS" : "FAIL"}]
    result $status ir_shift_${level}_$net [format "%.3f" $percent] [format "%.3f" $limit]
    puts [format "%-12s %.3f%% at shift power against %.2f%%" unscaled \
        [expr {$percent / $scale}] [expr {$limit / $scale}]]
}

finish
