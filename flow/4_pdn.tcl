# ============================================================================
# 4_pdn.tcl  Power grid and supply checks
# ============================================================================

source $::env(FLOW_DIR)/load.tcl

read_db $build/3_scan.odb
load_constraints

# ============================================================================
# Supplies
# ============================================================================

# The SRAMs' periphery (VDD!) and array (VDDARRAY!) share the core supply
add_global_connection -net VDD -power  -pin_pattern {^VDD$}
add_global_connection -net VDD         -pin_pattern {^VDD!$}
add_global_connection -net VDD         -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -ground -pin_pattern {^VSS$}
add_global_connection -net VSS         -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

source $flow/pdn_$::env(LEVEL).tcl

pdngen

# ============================================================================
# Checks and checkpoint
# ============================================================================

check_supply_pins
check_power_grid -net VDD -error_file $build/reports/4_pdn_VDD.rpt
check_power_grid -net VSS -error_file $build/reports/4_pdn_VSS.rpt

write_db $build/4_pdn.odb
