# ============================================================================
# 9_detail_route.tcl  Detailed route and antenna check
# ============================================================================

source $::env(FLOW_DIR)/load.tcl

read_db $build/8_global_route.odb
set ::clock_tree_built 1
load_constraints

# ============================================================================
# Detailed route
# ============================================================================

detailed_route \
  -output_drc           $build/reports/9_detail_route_drc.rpt \
  -droute_end_iter      $::env(DRT_END_ITER) \
  -verbose              1

# ============================================================================
# Antennas left by the router
# ============================================================================

# A second round repairs what the routed wires show and routes again
utl::redirectFileBegin $build/reports/9_detail_route_antenna.txt
set violations [check_antennas -report_violating_nets]
utl::redirectFileEnd
if {$violations > 0} {
  repair_antennas sg13g2_antennanp -iterations 3 -ratio_margin 10
  global_connect
  detailed_placement
  detailed_route \
    -output_drc           $build/reports/9_detail_route_drc.rpt \
    -droute_end_iter      $::env(DRT_END_ITER) \
    -verbose              1
  utl::redirectFileBegin $build/reports/9_detail_route_antenna.txt
  check_antennas -report_violating_nets
  utl::redirectFileEnd
}

# ============================================================================
# Reports and checkpoint
# ============================================================================

check_supply_pins

write_db $build/9_detail_route.odb
