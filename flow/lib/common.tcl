# =============================================================================
# common.tcl : libraries and stage files of every level
# =============================================================================

source flow/$::env(LEVEL)/setup.tcl
file mkdir $build_dir/reports

# Slow corner for setup, fast corner for hold
set corners  {slow fast}
set corner_tag(slow) SS
set corner_tag(fast) FF

proc load_libraries {} {
    global platform vts macros corners corner_tag dont_use
    define_corners {*}$corners
    foreach corner $corners {
        set tag $corner_tag($corner)
        foreach vt $vts {
            foreach {group release} {INVBUF 220122 SIMPLE 211120 AO 211120 OA 211120 SEQ 220123} {
                set name asap7sc7p5t_${group}_${vt}VT_${tag}_nldm_$release.lib
                read_liberty -corner $corner [lindex [glob $platform/lib/NLDM/$name*] 0]
            }
        }
        # The SRAMs have a typical view only, derated in the SDC
        foreach macro $macros {
            read_liberty -corner $corner $platform/lib/NLDM/$macro.lib
        }
        # Views of the level's own blocks, such as {slow FILE fast FILE}
        if {[info exists ::extra_libs] && [dict exists $::extra_libs $corner]} {
            foreach lib [dict get $::extra_libs $corner] {
                read_liberty -corner $corner $lib
            }
        }
    }
    set_dont_use $dont_use
}

proc load_parasitics_model {} {
    global platform
    source $platform/setRC.tcl
    set_wire_rc -clock -layer M5
}

proc load_stage {stage} {
    global build_dir sdc_file
    load_libraries
    read_db $build_dir/$stage.odb
    read_sdc $sdc_file
    load_parasitics_model
}

proc save_stage {stage} {
    global build_dir
    write_db $build_dir/$stage.odb
    write_def $build_dir/$stage.def
}

# Setup at the slow corner, hold at both, and the size of the layout
proc report_stage {stage} {
    global build_dir
    set file $build_dir/reports/$stage.rpt
    set commands {
        {report_tns -digits 1}
        {report_wns -digits 1}
        {report_worst_slack -max -digits 1}
        {report_worst_slack -min -digits 1}
        {report_design_area}
        {report_checks -corner slow -path_delay max -group_path_count 10 -fields {fanout cap slew} -digits 1}
        {report_checks -corner fast -path_delay min -group_path_count 5 -digits 1}
        {report_check_types -max_slew -max_capacitance -max_fanout -violators}
    }
    file delete $file
    foreach command $commands {
        tee -file $file -append -quiet $command
    }
    puts "report: $file"
}
