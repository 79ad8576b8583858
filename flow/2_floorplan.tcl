# ============================================================================
# 2_floorplan.tcl  Outline, macros, pins, keep-outs and tracks
# ============================================================================

source $::env(FLOW_DIR)/load.tcl

# ============================================================================
# Netlist
# ============================================================================

read_lef $::env(TECH_LEF)
read_lef $::env(STDCELL_LEF)
foreach lef [concat $::env(MACRO_LEFS) $::env(BLOCK_LEFS)] {
  read_lef $lef
}

read_verilog $build/1_synth.v
link_design $design

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$tech getDbUnitsPerMicron]

# ============================================================================
# Synthesized cell area with scan flops
# ============================================================================

# Every flop is counted at the area of its scan twin (sg13g2_dfrbpq_1 at
# sg13g2_sdfrbpq_1), since scan replacement follows the outline
set cell_area  0.0
set flop_count 0
set scan_extra 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  set twin [[ord::get_db] findMaster [regsub {^sg13g2_} [$master getName] sg13g2_s]]
  if {[$master isSequential] && $twin ne "NULL"} {
    set twin_area [expr {[$twin getWidth] * [$twin getHeight] / double($dbu * $dbu)}]
    set scan_extra [expr {$scan_extra + $twin_area - $area}]
    set area $twin_area
    incr flop_count
  }
  set cell_area [expr {$cell_area + $area}]
}

# ============================================================================
# Level outline
# ============================================================================

foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite CoreSite]
  if {$site ne "NULL"} {
    break
  }
}
set row_height [expr {[$site getHeight] / double($dbu)}]
set site_width [expr {[$site getWidth] / double($dbu)}]

# Tracks, made by the level's script once the outline stands. Metal1 to
# Metal5 follow the cells' own grid: 0.48 across, 0.42 along the rows
proc make_level_tracks {} {
  foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
  }
  make_tracks TopMetal1
  make_tracks TopMetal2
}

source $flow/floorplan_$::env(LEVEL).tcl

load_constraints

# ============================================================================
# Ties, checks and checkpoint
# ============================================================================

# One tie cell for each load, placed beside it later
foreach {cell port} {sg13g2_tielo L_LO sg13g2_tiehi L_HI} {
  set library [get_name [get_property [lindex [get_lib_cells */$cell] 0] library]]
  repair_tie_fanout -separation 0 $library/$cell/$port
}

# The new ties stand at their loads, some in SRAM halos: global placement
# places them afresh
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus NONE
  }
}

check_constraints $build/reports/2_floorplan_check_setup.txt
check_macros

write_db $build/2_floorplan.odb
