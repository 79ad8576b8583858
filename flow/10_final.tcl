# ============================================================================
# 10_final.tcl  Fill, extraction, final reports and views
# ============================================================================

source $::env(FLOW_DIR)/load.tcl

read_db $build/9_eco.odb
set ::clock_tree_built 1
load_constraints

# ============================================================================
# Fill
# ============================================================================

# Placement blockages one row high are the top's capture band stretches
# (floorplan_pfom.tcl), which keep logic out of the bands while cells move.
# Left in place, they kept fill out of the gaps beside fixed cells at the
# bands' ends, where the wells then broke NW.b (top-route-15). No cell moves
# after this point, so they go ahead of fill.
set block      [ord::get_db_block]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set band_blockages 0
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {![$blockage isSoft] && [$box yMax] - [$box yMin] == $row_height} {
    odb::dbBlockage_destroy $blockage
    incr band_blockages
  }
}
puts "band blockages taken out ahead of fill: $band_blockages"

# Plain fill only: the kit's decap cells are left out
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose

# ============================================================================
# Checkpoint and exports
# ============================================================================

# Written ahead of extraction, which rebuilds every wire and drops the
# detailed router's minimum-area patches
check_supply_pins

write_db      $build/10_final.odb
write_def     $build/10_final.def
write_verilog $build/10_final.v
write_verilog -include_pwr_gnd $build/10_final_power.v

# ============================================================================
# Extraction and routed timing
# ============================================================================

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/IHP_rcx_patterns.rules
write_spef $build/10_final.spef

foreach corner $corners {
  read_spef -corner $corner [write_corner_spef $build/10_final.spef $corner]
}
report_stage_timing $build/reports/10_final_timing.txt

utl::redirectFileBegin $build/reports/10_final_checks.txt
report_design_area
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_clock_skew -setup
report_clock_skew -hold
utl::redirectFileEnd

save_image -resolution 2 $build/reports/10_final.png
