# ============================================================================
# 5_global_place.tcl  Port buffers and global placement
# ============================================================================

source $::env(FLOW_DIR)/load.tcl

read_db $build/4_pdn.odb
load_constraints
check_constraints $build/reports/5_global_place_check_setup.txt
check_macros

# ============================================================================
# Port buffers
# ============================================================================

buffer_ports

# buffer_ports leaves out inputs held by case analysis, which would keep
# their long nets out of repair: they get a buffer of their own
set block [ord::get_db_block]
foreach term [$block getBTerms] {
  if {[$term getIoType] ne "INPUT" || [$term getSigType] ne "SIGNAL"} {
    continue
  }
  set loads [[$term getNet] getITerms]
  if {[llength $loads] == 0 || [sta::is_clock [sta::find_pin [$term getName]]]} {
    continue
  }
  set first [[[lindex $loads 0] getInst] getMaster]
  if {[llength $loads] == 1 && [string match sg13g2_buf_* [$first getName]]} {
    continue
  }
  insert_buffer -buffer_cell sg13g2_buf_4 -buffer_name [$term getName]_input \
    -load_pins [get_pins -of_objects [get_nets [[$term getNet] getName]]]
}
global_connect

# ============================================================================
# Placement
# ============================================================================

# Timing-driven mode is left off on this kit with scan flops; setup is
# repaired in detailed placement
global_placement -density $::env(PLACE_DENSITY) -routability_driven -pad_left $::env(PLACE_PADDING) -pad_right $::env(PLACE_PADDING)

estimate_parasitics -placement
report_stage_timing $build/reports/5_global_place_timing.txt

check_supply_pins

write_db $build/5_global_place.odb
