# =============================================================================
# environment.sdc : derates, port drivers and loads
# =============================================================================

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late  1.05

# The spill SRAMs have a typical view only, so their own delays carry 10%.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram7_256x32]
set_timing_derate -cell_delay -late  1.10 [get_lib_cells */fakeram7_256x32]

# Drivers and loads
# The timing views are written without drivers (views.sdc), since the
# model would count the driving cell into every arc
if {![info exists top_drivers] || $top_drivers} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [all_outputs]
