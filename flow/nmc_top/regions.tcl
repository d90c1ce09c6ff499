# =============================================================================
# regions.tcl : utilization of the strips and columns of nmc_top
# =============================================================================

source flow/nmc_top/setup.tcl
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "5_place_detail"}]
read_db $build_dir/$stage.odb

set block [ord::get_db_block]
proc um {value} { ord::dbu_to_microns $value }

set bank_end [expr {$bank_x + 3 * $bank_pitch + $bank_width}]
set bank_top [expr {$bank_y + $bank_height}]
set regions [list \
    "south strip"  $bank_x   0.0       $bank_end   $bank_y \
    "north strip"  $bank_x   $bank_top $bank_end   $die_height \
    "west column"  0.0       0.0       $bank_x     $die_height \
    "east column"  $bank_end 0.0       $die_width  $die_height]

# Overlap of a box with a region, in um2
proc overlap {box x0 y0 x1 y1} {
    set width  [expr {min([um [$box xMax]], $x1) - max([um [$box xMin]], $x0)}]
    set height [expr {min([um [$box yMax]], $y1) - max([um [$box yMin]], $y0)}]
    expr {($width > 0 && $height > 0) ? $width * $height : 0.0}
}

set report [open $build_dir/reports/${stage}_regions.rpt w]
puts $report [format "%-12s %10s %10s %10s %8s" region rows_um2 cells_um2 taps_um2 util_pct]
foreach {name x0 y0 x1 y1} $regions {
    set rows 0.0
    foreach row [$block getRows] {
        set rows [expr {$rows + [overlap [$row getBBox] $x0 $y0 $x1 $y1]}]
    }
    set cells 0.0
    set taps 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master isFiller]} continue
        set area [overlap [$inst getBBox] $x0 $y0 $x1 $y1]
        if {[$master getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
            set taps [expr {$taps + $area}]
        } else {
            set cells [expr {$cells + $area}]
        }
    }
    set utilization [expr {$rows > 0 ? 100.0 * ($cells + $taps) / $rows : 0.0}]
    puts $report [format "%-12s %10.1f %10.1f %10.1f %8.1f" $name $rows $cells $taps $utilization]
}
close $report
puts [read [open $build_dir/reports/${stage}_regions.rpt]]
