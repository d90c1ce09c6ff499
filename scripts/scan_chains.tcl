# =============================================================================
# scan_chains.tcl : netlist and scan chain table of a layout
# =============================================================================

set level     $::env(SCAN_LEVEL)
set def_file  $::env(SCAN_DEF)
set out_dir   $::env(SCAN_OUT)
set platform  $::env(FLOW_HOME)/platforms/asap7
set chain_count 8
file mkdir $out_dir

# -----------------------------------------------------------------------------
# Views and layout
# -----------------------------------------------------------------------------

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram_256x128 fakeram_256x64 fakeram7_256x32} {
    read_lef $platform/lef/$macro.lef
}
if {$level eq "nmc_top"} {
    read_lef $::env(SCAN_BANK_LEF)
}
read_def $def_file

set block [ord::get_db_block]

# -----------------------------------------------------------------------------
# Netlist
# -----------------------------------------------------------------------------

set physical {}
foreach master [lsort -unique [lmap inst [$block getInsts] { [$inst getMaster] getName }]] {
    if {[regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
        lappend physical $master
    }
}
write_verilog -remove_cells $physical $out_dir/$level.v

# -----------------------------------------------------------------------------
# Netlist tracing
# -----------------------------------------------------------------------------

proc plain_name {object} {
    string map {\\ {}} [$object getName]
}

proc master_of {iterm} {
    [[$iterm getInst] getMaster] getName
}

proc pin_of {iterm} {
    [$iterm getMTerm] getName
}

proc output_of {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return {}
}

proc is_repeater {master} {
    regexp {^(BUF|HB|INV)} $master
}

proc is_inverter {master} {
    string match INV* $master
}

# The scan stage that a net feeds: a flop's SI, a lockup latch's D, a bank's
# scan_in or a scan_out port. Buffers and inverters that repair or hold
# fixing put on the way are walked through, and returned with the stage.
proc next_stage {net depth} {
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set master [master_of $iterm]
        set pin [pin_of $iterm]
        if {[string match SDFH* $master] && $pin eq "SI"} {
            return [list [list flop $iterm]]
        }
        if {[string match DLL* $master] && $pin eq "D"} {
            return [list [list latch $iterm]]
        }
        if {[[[$iterm getInst] getMaster] isBlock] && [string match scan_in* $pin]} {
            return [list [list bank $iterm]]
        }
    }
    foreach bterm [$net getBTerms] {
        if {[string match scan_out* [$bterm getName]]} {
            return [list [list port $bterm]]
        }
    }
    if {$depth >= 400} {
        return {}
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal] || ![is_repeater [master_of $iterm]]} continue
        set output [output_of [$iterm getInst]]
        if {$output eq "" || [$output getNet] eq "NULL"} continue
        set rest [next_stage [$output getNet] [expr {$depth + 1}]]
        if {[llength $rest]} {
            set kind [expr {[is_inverter [master_of $iterm]] ? "inverter" : "buffer"}]
            return [concat [list [list $kind $iterm]] $rest]
        }
    }
    return {}
}

# The shift clock port behind a clock pin and the number of inversions on
# the way. A clock multiplexer is left by the input that reaches a shift
# clock port, the other inputs of a gate are not followed.
proc clock_port {iterm depth} {
    set net [$iterm getNet]
    if {$net eq "NULL" || $depth > 40} {
        return {}
    }
    foreach bterm [$net getBTerms] {
        return [list [$bterm getName] 0]
    }
    set driver {}
    foreach other [$net getITerms] {
        if {[$other isOutputSignal]} {
            set driver [$other getInst]
        }
    }
    if {$driver eq ""} {
        return {}
    }
    set master [[$driver getMaster] getName]
    set inverting [is_inverter $master]
    foreach pin {A CLK B1 A1 B2 A2} {
        set input [$driver findITerm $pin]
        if {$input eq "NULL"} continue
        set found [clock_port $input [expr {$depth + 1}]]
        if {[llength $found] && [string match shift_clk* [lindex $found 0]]} {
            lassign $found port inversions
            return [list $port [expr {$inversions + $inverting}]]
        }
    }
    return {}
}

proc clock_name {found} {
    if {![llength $found]} {
        return none
    }
    lassign $found port inversions
    expr {$inversions % 2 ? "~$port" : $port}
}

# A bank's clock at the top: the port behind the bank pin that its own table
# names, with the inversions of both levels
proc bank_clock {inst name} {
    set inverted [string match ~* $name]
    set found [clock_port [$inst findITerm [string trimleft $name ~]] 0]
    if {![llength $found]} {
        return none
    }
    lassign $found port inversions
    clock_name [list $port [expr {$inversions + $inverted}]]
}

# -----------------------------------------------------------------------------
# Bank segments at the top
# -----------------------------------------------------------------------------

# A bank is a macro here, so each of its chains is taken from the bank's
# own table: chain, clock, length, inverting stages and lockup clock.
set bank_chains {}
if {$level eq "nmc_top"} {
    set channel [open $::env(SCAN_BANK_TABLE)]
    foreach line [split [read $channel] \n] {
        if {[regexp {^\s*#} $line] || [llength $line] != 6} continue
        lassign $line chain segment clock length inverting lockup
        dict set bank_chains $chain [list $clock $length $inverting $lockup]
    }
    close $channel
}

# -----------------------------------------------------------------------------
# Chains
# -----------------------------------------------------------------------------

set table [open $out_dir/chains.tbl w]
set listing [open $out_dir/chains.txt w]
puts $table "# [format {%-5s %-10s %-14s %6s %9s  %s} chain segment clock length inverting lockup]"
puts $listing "Scan chains of $level from [file tail $def_file]\n"
set summary {}
set failed 0

# A segment is a run of flops on one clock, or a bank at the top, with the
# buffers and inverters up to the next segment. A lockup latch or a bank
# closes its segment, and the next flop opens a new one.
proc new_segment {name} {
    dict create name $name clock - length 0 inverting 0 lockup - closed 0
}

for {set chain 0} {$chain < $chain_count} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set segments {}
    set segment [new_segment $level]
    set stages {}
    set complete 0
    set last_sequential none
    set clocks {}
    set seen {}

    while {!$complete} {
        if {[dict exists $seen [$net getId]]} {
            puts "scan chains: chain $chain loops at net [plain_name $net]"
            break
        }
        dict set seen [$net getId] 1
        set path [next_stage $net 0]
        if {![llength $path]} {
            puts "scan chains: chain $chain breaks at net [plain_name $net]"
            break
        }
        foreach step $path {
            lassign $step kind object
            if {$kind eq "port"} {
                set complete 1
                break
            }
            set inst [$object getInst]
            set master [[$inst getMaster] getName]
            switch $kind {
                bank {
                    regexp {\[(\d+)\]} [pin_of $object] -> bank_chain
                    lassign [dict get $bank_chains $bank_chain] bank_clock bank_length bank_inverting bank_lockup
                    if {[dict get $segment length] > 0 || [dict get $segment inverting] > 0} {
                        lappend segments $segment
                    }
                    set segment [new_segment [plain_name $inst]]
                    dict set segment clock [bank_clock $inst $bank_clock]
                    dict set segment length $bank_length
                    dict set segment inverting $bank_inverting
                    if {$bank_lockup ne "-"} {
                        dict set segment lockup [bank_clock $inst $bank_lockup]
                    }
                    dict set segment closed 1
                    set last_sequential bank
                    lappend stages [list [plain_name $inst] $master "bank chain $bank_chain"]
                    set net [[$inst findITerm "scan_out\[$bank_chain\]"] getNet]
                }
                flop {
                    if {[dict get $segment closed]} {
                        lappend segments $segment
                        set segment [new_segment $level]
                    }
                    set flop_clock [clock_name [clock_port [$inst findITerm CLK] 0]]
                    dict incr clocks $flop_clock
                    if {[dict get $segment length] == 0} {
                        dict set segment clock $flop_clock
                    } elseif {[dict get $segment clock] ne $flop_clock} {
                        dict set segment clock mixed
                    }
                    dict incr segment length
                    dict incr segment inverting
                    set last_sequential flop
                    lappend stages [list [plain_name $inst] $master "flop $flop_clock"]
                    set net [[output_of $inst] getNet]
                }
                latch {
                    set latch_clock [clock_name [clock_port [$inst findITerm CLK] 0]]
                    dict set segment lockup $latch_clock
                    dict set segment closed 1
                    set last_sequential latch
                    lappend stages [list [plain_name $inst] $master "lockup $latch_clock"]
                    set net [[output_of $inst] getNet]
                }
                buffer - inverter {
                    if {$kind eq "inverter"} {
                        dict incr segment inverting
                    }
                    lappend stages [list [plain_name $inst] $master $kind]
                    set net [[output_of $inst] getNet]
                }
            }
        }
    }
    lappend segments $segment

    # Table for the testbench
    set total_length 0
    set total_inverting 0
    foreach segment $segments {
        dict with segment {
            puts $table "  [format {%-5d %-10s %-14s %6d %9d  %s} $chain $name $clock $length $inverting $lockup]"
            incr total_length $length
            incr total_inverting $inverting
        }
    }
    if {!$complete} {
        incr failed
    }

    # Listing
    set ending [dict get {latch "a lockup latch" flop "a flop" bank "a bank" none "no stage"} $last_sequential]
    puts $listing [format "Chain %d: length %d, inverting stages %d, %s, ends in %s" $chain \
        $total_length $total_inverting [expr {$complete ? "complete" : "broken"}] $ending]
    foreach segment $segments {
        dict with segment {
            puts $listing [format "  segment %-8s clock %-14s length %5d inverting %5d lockup %s" \
                $name $clock $length $inverting [expr {$lockup eq "-" ? "none" : "on $lockup"}]]
        }
    }
    if {[dict size $clocks] > 1} {
        puts $listing "  flop clocks: $clocks"
    }
    set position 0
    foreach stage $stages {
        lassign $stage name master kind
        puts $listing [format "  %5d  %-24s %-24s %s" [incr position] $master $kind $name]
    }
    puts $listing ""
    lappend summary "$chain:$total_length/$total_inverting[expr {$last_sequential eq "latch" ? "L" : ""}]"
}
close $table
close $listing

# Full scan: every flop of the level lies on one of its chains
set flop_count 0
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        incr flop_count
    }
}
set stitched 0
foreach line [split [read [set channel [open $out_dir/chains.txt]]] \n] {
    if {[regexp {^\s+\d+\s+SDFH} $line]} {
        incr stitched
    }
}
close $channel

puts "scan chains: $level $summary, $stitched of $flop_count flops on chains"
if {$failed} {
    error "scan chains: $failed chains do not reach scan_out"
}
if {$stitched != $flop_count} {
    error "scan chains: [expr {$flop_count - $stitched}] flops are on no chain"
}
