# =============================================================================
# views.sdc : every clock at once, for the bank's timing views
# =============================================================================

set bank_drivers 0
source [file join [file dirname [info script]] flow.sdc]

# The top level applies its own uncertainty to paths through the bank
set_clock_uncertainty -setup 0 [all_clocks]
set_clock_uncertainty -hold  0 [all_clocks]
