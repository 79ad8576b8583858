# ============================================================================
# 8_global_route.tcl  Input antenna cells, global route, antenna repair
# ============================================================================

source $::env(FLOW_DIR)/load.tcl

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
# a diode beside its pin.
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set diodes 0
foreach term [$block getBTerms] {
  if {[$term getIoType] ne "INPUT" || [$term getSigType] ne "SIGNAL"} {
    continue
  }
  set net  [$term getNet]
  set pin  [lindex [$term getBPins] 0]
  set box  [$pin getBBox]
  set inst [odb::dbInst_create $block $diode_master [$term getName]_diode]
  [$inst findITerm A] connect $net
  $inst setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
  $inst setPlacementStatus PLACED
  incr diodes
}
puts "input antenna cells: $diodes"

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

global_route -congestion_iterations 100 \
  -congestion_report_file $build/reports/8_global_route_congestion.rpt \
  -verbose

# ============================================================================
# Antenna repair
# ============================================================================

repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 20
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
