# ============================================================================
# 6_detail_place.tcl  Repair, detailed placement and placed timing
# ============================================================================

source $::env(FLOW_DIR)/load.tcl

read_db $build/5_global_place.odb
load_constraints

source $flow/scan_chains.tcl
stitch_scan_chains

# ============================================================================
# Electrical repair and legal placement
# ============================================================================

# repair_design leaves a net under case analysis alone, and the test mode
# net spans the die, so its case is lifted for the repair
estimate_parasitics -placement
unset_case_analysis [get_ports scan_mode]
repair_design -slew_margin 20 -cap_margin 20
set_case_analysis 0 [get_ports scan_mode]
global_connect

set_placement_padding -global -left $::env(PLACE_PADDING) -right $::env(PLACE_PADDING)
detailed_placement

# ============================================================================
# Setup repair on placement parasitics
# ============================================================================

# Clocks are still ideal here; hold is repaired once the tree is built
estimate_parasitics -placement
repair_timing -setup -skip_last_gasp -repair_tns $::env(REPAIR_TNS)
remove_buffer_chains
estimate_parasitics -placement
repair_timing -setup -skip_last_gasp -skip_buffering -repair_tns $::env(REPAIR_TNS)
global_connect
detailed_placement
optimize_mirroring
check_placement -verbose

# ============================================================================
# Reports and checkpoint
# ============================================================================

estimate_parasitics -placement
report_stage_timing $build/reports/6_detail_place_timing.txt

utl::redirectFileBegin $build/reports/6_detail_place_area.txt
report_design_area
report_cell_usage
report_check_types -max_slew -max_capacitance -max_fanout -violators
utl::redirectFileEnd

check_supply_pins

write_db $build/6_detail_place.odb

save_image -resolution 2 $build/reports/6_detail_place.png
