# =============================================================================
# views.sdc : every clock at once, for the top's timing views
# =============================================================================

set top_drivers 0
source [file join [file dirname [info script]] flow.sdc]

# The level above applies its own uncertainty to paths through the top
set_clock_uncertainty -setup 0 [all_clocks]
set_clock_uncertainty -hold  0 [all_clocks]
