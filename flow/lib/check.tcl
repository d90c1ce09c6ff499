# =============================================================================
# check.tcl : constraints, macros and supplies of a saved stage
# =============================================================================

source flow/lib/common.tcl

set failures {}
proc fail {what} {
    global failures
    lappend failures $what
    puts "check FAIL: $what"
}

load_libraries
read_db $build_dir/$::env(CHECK_STAGE).odb
load_parasitics_model
set sdc $::env(CHECK_SDC)

# -----------------------------------------------------------------------------
# Constraints
# -----------------------------------------------------------------------------

# A name that matches nothing is only a warning of the SDC reader
tee -variable sdc_log [list read_sdc $sdc]
foreach line [split $sdc_log \n] {
    if {[regexp -nocase {warning|error} $line] && ![regexp {STA-1140|STA-1122} $line]} {
        fail "sdc $sdc: $line"
    }
}

# The flow SDC times shift_clk and the functional clocks on the same
# registers on purpose, so only the mode files are held to one clock a pin
set checks {-unconstrained_endpoints -no_clock -loops -generated_clocks}
if {[file tail $sdc] ne "flow.sdc"} {
    lappend checks -multiple_clock
}
estimate_parasitics -placement
tee -variable setup_log [list check_setup -verbose {*}$checks]
foreach line [split $setup_log \n] {
    if {[string trim $line] ne ""} {
        fail "check_setup $sdc: $line"
    }
}

# -----------------------------------------------------------------------------
# Macros
# -----------------------------------------------------------------------------

set block [ord::get_db_block]
set die   [$block getDieArea]
set grid  [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
foreach inst $macros {
    set box  [$inst getBBox]
    set name [$inst getName]
    if {![$inst isFixed] && [$inst getPlacementStatus] ne "FIRM"} {
        fail "macro $name is not fixed"
    }
    if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] ||
        [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
        fail "macro $name lies outside the die"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
        fail "macro $name is off the manufacturing grid"
    }
    foreach other $macros {
        if {$other eq $inst} continue
        set box2 [$other getBBox]
        if {[$box xMin] < [$box2 xMax] && [$box2 xMin] < [$box xMax] &&
            [$box yMin] < [$box2 yMax] && [$box2 yMin] < [$box yMax]} {
            fail "macro $name overlaps [$other getName]"
        }
    }
}

# -----------------------------------------------------------------------------
# Supplies
# -----------------------------------------------------------------------------

set open_supplies 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            incr open_supplies
            if {$open_supplies <= 10} {
                fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
            }
        }
    }
}
# Cells are judged above; the grid itself with the fixed macros and taps
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net -floorplanning} message]} {
        fail "power grid $net: $message"
    }
}

if {[llength $failures]} {
    puts "check: [llength $failures] failures for $sdc"
    exit 1
}
puts "check: $sdc clean, [llength $macros] macros, supplies connected"
