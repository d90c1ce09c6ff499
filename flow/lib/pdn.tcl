# =============================================================================
# pdn.tcl : supply connections and power grid
# =============================================================================

# Supply pins of cells, taps and macros
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Grid of the level
source flow/$level/pdn.tcl

pdngen

foreach net {VDD VSS} {
    check_power_grid -net $net
}
