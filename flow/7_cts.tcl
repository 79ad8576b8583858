# ============================================================================
# 7_cts.tcl  Clock tree, port budgets from the tree, repair
# ============================================================================

source $::env(FLOW_DIR)/load.tcl

read_db $build/6_detail_place.odb
load_constraints

# ============================================================================
# Clock tree
# ============================================================================

# The kit's fanout limit of 8 holds on clock nets too, so clusters stay at 8
estimate_parasitics -placement
clock_tree_synthesis \
  -root_buf                     sg13g2_buf_16 \
  -buf_list                     {sg13g2_buf_4 sg13g2_buf_8} \
  -sink_clustering_enable \
  -sink_clustering_size         8 \
  -sink_clustering_max_diameter 60 \
  -distance_between_buffers     $::env(CTS_BUFFER_DISTANCE) \
  -repair_clock_nets

set_placement_padding -global -left $::env(PLACE_PADDING) -right $::env(PLACE_PADDING)
detailed_placement

# ============================================================================
# Port budgets against the built tree
# ============================================================================

# The constraints are read again, so that port delays count from the mean
# arrival of the tree at the registers
set ::clock_tree_built 1
load_constraints
estimate_parasitics -placement
report_stage_timing $build/reports/7_cts_before_repair.txt

# ============================================================================
# Setup and hold repair
# ============================================================================

repair_timing -setup -skip_last_gasp -repair_tns $::env(REPAIR_TNS)
remove_buffer_chains
estimate_parasitics -placement
repair_design -slew_margin 20 -cap_margin 20
detailed_placement
estimate_parasitics -placement
repair_timing -setup -skip_last_gasp -repair_tns $::env(REPAIR_TNS)
remove_buffer_chains
estimate_parasitics -placement
repair_timing -setup -skip_last_gasp -skip_buffering -repair_tns $::env(REPAIR_TNS)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_buffer_percent 20

global_connect
detailed_placement

# Legalizing the hold buffers moves some cells far from their nets: those
# paths are mended by sizing only
estimate_parasitics -placement
repair_timing -setup -skip_last_gasp -skip_buffering -repair_tns $::env(REPAIR_TNS)
detailed_placement
optimize_mirroring
check_placement -verbose

# ============================================================================
# Reports and checkpoint
# ============================================================================

estimate_parasitics -placement
report_stage_timing $build/reports/7_cts_timing.txt

utl::redirectFileBegin $build/reports/7_cts_clock.txt
report_clock_skew -setup
report_clock_skew -hold
report_clock_min_period
utl::redirectFileEnd

utl::redirectFileBegin $build/reports/7_cts_area.txt
report_design_area
report_cell_usage
report_check_types -max_slew -max_capacitance -max_fanout -violators
utl::redirectFileEnd

check_supply_pins

write_db $build/7_cts.odb

save_image -resolution 2 $build/reports/7_cts.png
