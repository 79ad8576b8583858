# ============================================================================
# eco_antennas.tcl  Antenna repair of the routed ECO partition
# ============================================================================

# The patch stage's last route repairs antennas once after its detailed
# route and reports what is left; corr-eco-18 left two nets over the rule
# (net455 at hold3131/A, ratio 227.7 on Metal4; net457 at _09837_/A, 552.5
# on Metal3), which the sign-off command's antenna check failed. This stage
# reads the sizing stage's database, repairs until no net breaks the rule,
# at most three times, and stops where one still does.

source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/eco_common.tcl

read_db $build/9_eco_sized.odb
set ::clock_tree_built 1
load_constraints

set block [ord::get_db_block]

eco_routing_settings $block

proc antenna_violations {report} {
  utl::redirectFileBegin $report
  set count [check_antennas -report_violating_nets]
  utl::redirectFileEnd
  return $count
}

set violations [antenna_violations $build/reports/eco_antennas_before.txt]
puts "antenna repair: $violations nets break the rule in the sizing stage's database"

set round 0
while {$violations > 0} {
  incr round
  if {$round > 3} {
    error "antenna repair: $violations nets still break the rule after three repairs, see $build/reports/eco_antennas_after.txt"
  }
  if {$round == 1} {
    global_route -congestion_iterations 30 -allow_congestion \
      -congestion_report_file $build/reports/eco_antennas_congestion.rpt
  }

  # The clock tree's cells stay where they are while the diodes are placed
  set held {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [is_clock_cell $inst]} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  set cells_before [llength [$block getInsts]]
  close_antenna_name_gaps $block
  repair_antennas sg13g2_antennanp -iterations 3 -ratio_margin 10
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  global_connect
  check_placement -verbose
  puts "antenna repair $round: [expr {[llength [$block getInsts]] - $cells_before}] cells added"

  keep_congested_guides $block
  detailed_route \
    -output_drc      $build/reports/eco_antennas_drc_$round.rpt \
    -droute_end_iter $::env(DRT_END_ITER) \
    -verbose         1
  set violations [antenna_violations $build/reports/eco_antennas_after.txt]
  puts "antenna repair $round: $violations nets break the rule after the detailed route"
}

check_placement -verbose
check_supply_pins
write_db $build/9_eco.odb
