# ============================================================================
# 8_global_route.tcl  Input antenna cells, global route, antenna repair
# ============================================================================

source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/checked_route.tcl

read_db $build/7_cts.odb
set ::clock_tree_built 1
load_constraints

set block [ord::get_db_block]
set dbu   [$block getDefUnits]

# ============================================================================
# Antenna cells at the inputs
# ============================================================================

# The abstract of a hardened partition has no antenna values, so the top's
# wire to an input pin is judged only in the flat GDS. Every input net gets
# a diode near its pin.
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set diodes 0
foreach term [$block getBTerms] {
  if {[$term getIoType] ne "INPUT" || [$term getSigType] ne "SIGNAL"} {
    continue
  }
  set net  [$term getNet]
  set pin  [lindex [$term getBPins] 0]
  set box  [$pin getBBox]
  set x    [expr {([$box xMin] + [$box xMax]) / 2}]
  set y    [expr {([$box yMin] + [$box yMax]) / 2}]
  # The diode goes beside the port's input buffer, since a pin over a
  # memory has no row near it
  foreach load [$net getITerms] {
    set buffer [$load getInst]
    if {[$load getIoType] eq "INPUT" && [[$buffer getMaster] getType] eq "CORE"} {
      lassign [$buffer getLocation] x y
      break
    }
  }
  set inst [odb::dbInst_create $block $diode_master [$term getName]_diode]
  [$inst findITerm A] connect $net
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  incr diodes
}
puts "input antenna cells: $diodes"

# The same holds for a gate that a partition drives: its net is judged only
# in the flat GDS, so each such gate gets a diode beside it
set driven 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $::env(BLOCKS)} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm getIoType] ne "OUTPUT" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    foreach load [$net getITerms] {
      set gate [$load getInst]
      if {[$load getIoType] ne "INPUT" || [[$gate getMaster] isBlock]} {
        continue
      }
      set diode [odb::dbInst_create $block $diode_master [$gate getName]_[[$load getMTerm] getName]_diode]
      [$diode findITerm A] connect $net
      $diode setLocation {*}[$gate getLocation]
      $diode setPlacementStatus PLACED
      incr driven
    }
  }
}
puts "antenna cells at gates driven by partitions: $driven"

global_connect
set_placement_padding -global -left $::env(PLACE_PADDING) -right $::env(PLACE_PADDING)
detailed_placement
check_placement -verbose

# ============================================================================
# Global route
# ============================================================================

# Metal2 carries the pin access of every cell, so it is reserved most
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.50
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
if {[lsearch -exact [split $::env(SIGNAL_LAYERS) -] TopMetal1] >= 0} {
  set_global_routing_layer_adjustment TopMetal1 0.15
}
set_routing_layers -clock $::env(CLOCK_LAYERS)

# A few tiles at the memories' corners stay over capacity, which the
# detailed router resolves. More than the level's limit stops the flow.
checked_global_route $build/reports/8_global_route_congestion.rpt \
  -congestion_iterations 100 -allow_congestion -verbose

# ============================================================================
# Repair on global route parasitics
# ============================================================================

# Routed nets come out longer than placement estimates them, mostly at the
# high-fanout selects of the lanes. The global route estimate reads about
# 0.5 ns worse than extraction, so repairing it to zero leaves a margin.
estimate_parasitics -global_routing
report_stage_timing $build/reports/8_global_route_before_repair.txt

# With ROUTE_REPAIR incremental, the router follows every change of the
# repair. With rebuild, only slew, capacitance and fanout are repaired, on
# the global route's parasitics as they stand, and the whole global route
# is built again after it. At the top every move of a timing repair
# re-routes its nets in the crowded grid (the estimate's update calls the
# maze router), whether the route is incremental or not: repair_design
# inside an incremental route had not ended after 80 minutes, and the
# setup repair after it made no pass in 15. Setup and hold there stand as
# the clock tree stage's repair left them.
set repair_tns $::env(REPAIR_TNS)
set margin     $::env(ROUTE_SETUP_MARGIN)
switch -- $::env(ROUTE_REPAIR) {
  incremental {
    global_route -start_incremental
    repair_design -slew_margin 20 -cap_margin 20
    # Buffers cannot be removed while the routing is incremental (the tool
    # crashes in remove_buffers), so this pass only sizes and buffers
    repair_timing -setup -skip_last_gasp -setup_margin $margin -repair_tns $repair_tns
    repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_buffer_percent 20
    detailed_placement
    global_connect
    # The repair buffers leave a few crowded tiles, which detailed routing
    # clears
    set report $build/reports/8_global_route_congestion_repair.rpt
    file delete -force $report
    global_route -end_incremental -allow_congestion -congestion_report_file $report
  }
  rebuild {
    repair_design -slew_margin 20 -cap_margin 20
    detailed_placement
    global_connect
    checked_global_route $build/reports/8_global_route_congestion_repair.rpt \
      -congestion_iterations 100 -allow_congestion -verbose
  }
  default {
    error "ROUTE_REPAIR is '$::env(ROUTE_REPAIR)', neither incremental nor rebuild"
  }
}

# ============================================================================
# Antenna repair
# ============================================================================

repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 20 -allow_congestion
global_connect
check_placement -verbose

utl::redirectFileBegin $build/reports/8_global_route_antenna.txt
check_antennas -report_violating_nets
utl::redirectFileEnd

# ============================================================================
# Reports and checkpoint
# ============================================================================

estimate_parasitics -global_routing
report_stage_timing $build/reports/8_global_route_timing.txt

check_supply_pins

write_guides $build/8_global_route.guide
write_db $build/8_global_route.odb
