# ============================================================================
# eco_antennas.tcl  Antenna repair of the routed ECO partition
# ============================================================================

# The patch stage's last route repairs antennas once after its detailed
# route and reports what is left; corr-eco-18 left two nets over the rule
# (net455 at hold3131/A, ratio 227.7 on Metal4; net457 at _09837_/A, 552.5
# on Metal3), which the sign-off command's antenna check failed. This stage
# reads the patch stage's database, repairs until no net breaks the rule,
# at most three times, and stops where one still does.

source $::env(FLOW_DIR)/load.tcl

read_db $build/9_eco_patch.odb
set ::clock_tree_built 1
load_constraints

set block [ord::get_db_block]
set dbu   [$block getDefUnits]

# The patch stage's global routing settings. With them a global route of
# the routed patch repeats its stored guides for every net (corr-eco-15),
# so the nets that the repair leaves alone keep their routes.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.50
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
set gcell [expr {7.2 * $dbu}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    set_global_routing_region_adjustment [list \
      [expr {([$box xMin] + $gcell) / $dbu}] [expr {([$box yMin] + $gcell) / $dbu}] \
      [expr {([$box xMax] - $gcell) / $dbu}] [expr {([$box yMax] - $gcell) / $dbu}]] \
      -layer Metal4 -adjustment 1.0
  }
}
set_routing_layers -clock $::env(CLOCK_LAYERS)

proc antenna_violations {report} {
  utl::redirectFileBegin $report
  set count [check_antennas -report_violating_nets]
  utl::redirectFileEnd
  return $count
}

proc is_clock_cell {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}

set violations [antenna_violations $build/reports/eco_antennas_before.txt]
puts "antenna repair: $violations nets break the rule in the patch stage's database"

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
  repair_antennas sg13g2_antennanp -iterations 3 -ratio_margin 10
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  global_connect
  check_placement -verbose
  puts "antenna repair $round: [expr {[llength [$block getInsts]] - $cells_before}] cells added"

  # Guides that the repair marks congested are kept as drawn, as in the
  # patch stage: the detailed router refuses marked guides (DRT-0352)
  foreach net [$block getNets] {
    foreach guide [$net getGuides] {
      if {[$guide isCongested]} {
        set copy [odb::dbGuide_create $net [$guide getLayer] [$guide getViaLayer] [$guide getBox] 0]
        $copy setIsJumper [$guide isJumper]
        $copy setIsConnectedToTerm [$guide isConnectedToTerm]
        odb::dbGuide_destroy $guide
      }
    }
  }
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
