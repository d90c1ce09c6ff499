# =============================================================================
# clock_trim.tcl : clk balance of the routed top against the banks
# =============================================================================

# Sourced by eco.tcl on the routed database, before its other edits. The
# clock stage aims the bank branches from the placement estimate, which put
# the top's registers some 55 ps later than extraction does (run record
# nmc_top_clock_03), so the banks' registers came 50 to 100 ps after the
# top's. Here the arrivals are measured on the routed top with the kit's
# extraction rules, and two trims follow:
#  1. each bank whose registers come more than half a delay buffer before
#     the latest bank's, at the middle of SS and FF, gets delay buffers in
#     front of its tap;
#  2. the top's register tree gets delay buffers behind its multiplexer, as
#     many as bring the top's mean register arrival nearest the banks' at
#     SS and FF together, from the flat arrivals of both levels.
# For step 1 a bank's register arrival is the arrival at its clock pin plus
# the bank's own mean insertion delay (build/nmc_bank/insertion.txt). Read
# alone with an ideal edge at its pin, that insertion is 10 to 20 ps shorter
# than in the top, so step 2 starts from the flat reading instead. The
# effect of each buffer is the difference of two placement estimates, and
# the log gives every count considered.

set insertion_file build/nmc_bank/insertion.txt
if {![file exists $insertion_file]} {
    error "clock trim: $insertion_file is missing, the bank's views come first"
}
set insertion {}
set channel [open $insertion_file]
foreach line [split [read $channel] \n] {
    if {[regexp {^(\w+)\s+(\w+)\s+([-0-9.]+)} $line -> clock corner value]} {
        dict set insertion $clock $corner $value
    }
}
close $channel

# Mean of the early and late rising arrival at a pin, in ps
proc trim_arrival {pin clock scene} {
    tee -variable text -quiet [list report_arrival -scene $scene -digits 2 $pin]
    if {[regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
        return [expr {($early + $late) / 2.0}]
    }
    error "clock trim: no $clock arrival at $pin"
}

set trim_scenes {slow fast}
set trim_banks  {u_bank0 u_bank1 u_bank2 u_bank3}

# The top's registers on clk, SRAMs left out as in the skew report
set top_pins {}
foreach pin [all_registers -rise_clock clk -edge_triggered -clock_pins] {
    if {[get_property [$pin instance] is_macro]} continue
    lappend top_pins $pin
}
if {![llength $top_pins]} {
    error "clock trim: no register of the top on clk"
}
# Every top register lies behind the multiplexer, so a buffer there moves
# them all alike and one of them stands for the rest
set probe [lindex $top_pins 0]

# -----------------------------------------------------------------------------
# Extracted arrivals
# -----------------------------------------------------------------------------

# Arrivals as in the functional mode
set trim_case_ports [get_ports {test_mode scan_en shift_clk_b0 shift_clk_b1 shift_clk_b2 shift_clk_b3 shift_clk_top}]
set_case_analysis 0 $trim_case_ports

# The extraction goes into the database; the timer reads it back as SPEF
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
set trim_spef $build_dir/reports/9_eco_trim.spef
write_spef $trim_spef
foreach scene $trim_scenes {
    read_spef -corner $scene $trim_spef
}
foreach scene $trim_scenes {
    set total 0.0
    foreach pin $top_pins {
        set total [expr {$total + [trim_arrival $pin clk $scene]}]
    }
    dict set base top $scene [expr {$total / [llength $top_pins]}]
    dict set base probe $scene [trim_arrival $probe clk $scene]
    foreach bank $trim_banks {
        dict set base $bank $scene [trim_arrival [get_pins $bank/clk] clk $scene]
    }
}

# -----------------------------------------------------------------------------
# Estimated changes
# -----------------------------------------------------------------------------

estimate_parasitics -placement
foreach scene $trim_scenes {
    dict set est0 probe $scene [trim_arrival $probe clk $scene]
    foreach bank $trim_banks {
        dict set est0 $bank $scene [trim_arrival [get_pins $bank/clk] clk $scene]
    }
}

# Register arrival of a bank, or the top's mean, after the trims so far
proc trim_now {name scene} {
    global base est0 insertion probe
    if {$name eq "top"} {
        return [expr {[dict get $base top $scene] + [trim_arrival $probe clk $scene] \
            - [dict get $est0 probe $scene]}]
    }
    set now [trim_arrival [get_pins $name/clk] clk $scene]
    expr {[dict get $base $name $scene] + $now - [dict get $est0 $name $scene] \
        + [dict get $insertion clk $scene]}
}

proc trim_mid {name} {
    expr {([trim_now $name slow] + [trim_now $name fast]) / 2.0}
}

proc trim_report {label} {
    foreach scene $::trim_scenes {
        set line [format "clock trim: %-7s %-4s top %6.1f" $label $scene [trim_now top $scene]]
        foreach bank $::trim_banks {
            append line [format "  %s %6.1f" $bank [trim_now $bank $scene]]
        }
        puts $line
    }
}
trim_report before

# -----------------------------------------------------------------------------
# 1 Banks against each other
# -----------------------------------------------------------------------------

# A BUFx2 with its short wire adds about 20 ps at SS and 12 ps at FF
set block [ord::get_db_block]
for {set round 0} {$round < 4} {incr round} {
    set mids {}
    foreach bank $trim_banks {
        dict set mids $bank [trim_mid $bank]
    }
    set latest [tcl::mathfunc::max {*}[dict values $mids]]
    set added 0
    foreach bank $trim_banks {
        if {$latest - [dict get $mids $bank] < 8.0} continue
        set tap_pin [get_pins ${bank}_clk_tap/A]
        lappend touched [[[$block findInst ${bank}_clk_tap] findITerm A] getNet]
        insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins [list $tap_pin] \
            -buffer_name ${bank}_clk_trim -net_name ${bank}_clk_trim_net
        lappend touched [[[$block findInst ${bank}_clk_tap] findITerm A] getNet]
        incr added
    }
    if {!$added} break
    estimate_parasitics -placement
}
trim_report banks

# -----------------------------------------------------------------------------
# 2 Top against the banks
# -----------------------------------------------------------------------------

proc trim_offsets {} {
    set offsets {}
    foreach scene $::trim_scenes {
        set total 0.0
        foreach bank $::trim_banks {
            set total [expr {$total + [trim_now $bank $scene]}]
        }
        dict set offsets $scene [expr {[trim_now top $scene] - $total / [llength $::trim_banks]}]
    }
    return $offsets
}

# Flat arrivals of the routed top before this stage, one line each:
# clk CORNER top|u_bankN MEAN (build/nmc_top/arrivals, written by make)
set arrivals_file $build_dir/arrivals/arrivals.txt
if {![file exists $arrivals_file]} {
    error "clock trim: $arrivals_file is missing, the flat arrivals come first"
}
set flat {}
set channel [open $arrivals_file]
foreach line [split [read $channel] \n] {
    if {[regexp {^clk\s+(SS|FF)\s+(\w+)\s+([-0-9.]+)$} $line -> corner name value]} {
        dict set flat [dict get {SS slow FF fast} $corner] $name $value
    } elseif {[string trim $line] ne ""} {
        error "clock trim: unparsed line in $arrivals_file: $line"
    }
}
close $channel

# Top less banks as read flat, with the bank trims of step 1 added to the
# banks as this session estimates them
set flat_offsets {}
foreach scene $trim_scenes {
    if {[dict size [dict get $flat $scene]] != 5} {
        error "clock trim: $arrivals_file lacks means at $scene"
    }
    set total 0.0
    foreach bank $trim_banks {
        set added [expr {[trim_arrival [get_pins $bank/clk] clk $scene] - [dict get $est0 $bank $scene]}]
        set total [expr {$total + [dict get $flat $scene $bank] + $added}]
    }
    dict set flat_offsets $scene [expr {[dict get $flat $scene top] - $total / [llength $trim_banks]}]
}

set mux_net [[[$block findInst u_clk_mux.u_mux] findITerm Y] getNet]
set before [trim_offsets]
insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -net [$mux_net getName] \
    -buffer_name clk_register_trim -net_name clk_register_trim_net
lappend touched $mux_net [[[$block findInst u_clk_mux.u_mux] findITerm Y] getNet]
estimate_parasitics -placement
set after [trim_offsets]

# The count whose larger offset of the top from the banks, at SS or FF,
# is the smallest
set steps {}
foreach scene $trim_scenes {
    dict set steps $scene [expr {[dict get $after $scene] - [dict get $before $scene]}]
    puts [format "clock trim: %s step %.1f ps a buffer, top less banks %.1f ps flat before any" \
        $scene [dict get $steps $scene] [dict get $flat_offsets $scene]]
}
set best 0
set best_worst inf
for {set count 0} {$count <= 8} {incr count} {
    set worst 0.0
    set line [format "clock trim: %d buffers," $count]
    foreach scene $trim_scenes {
        set offset [expr {[dict get $flat_offsets $scene] + $count * [dict get $steps $scene]}]
        set worst [expr {max($worst, abs($offset))}]
        append line [format " %+.1f ps %s" $offset [dict get {slow SS fast FF} $scene]]
    }
    puts $line
    if {$worst < $best_worst} {
        set best $count
        set best_worst $worst
    }
}
if {$best == 0} {
    set trim [lindex [lsort [lmap inst [$block getInsts] {
        expr {[string match clk_register_trim* [$inst getName]] ? [$inst getName] : [continue]}
    }]] 0]
    if {$trim eq "" || ![llength [get_cells -quiet $trim]]} {
        error "clock trim: the trial buffer is not found"
    }
    remove_buffers [get_cells $trim]
}
for {set count 2} {$count <= $best} {incr count} {
    set net [[[$block findInst u_clk_mux.u_mux] findITerm Y] getNet]
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -net [$net getName] \
        -buffer_name clk_register_trim -net_name clk_register_trim_net
    lappend touched $net [[[$block findInst u_clk_mux.u_mux] findITerm Y] getNet]
}
estimate_parasitics -placement
trim_report top
set offsets [trim_offsets]
puts [format "clock trim: %d buffers behind u_clk_mux, top less banks %.1f ps SS, %.1f ps FF" \
    $best [dict get $offsets slow] [dict get $offsets fast]]
unset_case_analysis $trim_case_ports
