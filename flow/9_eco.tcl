# ============================================================================
# 9_eco.tcl  Repair on extracted parasitics, incremental reroute
# ============================================================================

source $::env(FLOW_DIR)/load.tcl

# The input antenna cells are named after their ports. Bus brackets in an
# instance name do not survive the netlist and SPEF, so they become
# underscores before anything is written.
set rename {
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[string match *_diode $name] && [regexp {[][]} $name]} {
      $inst rename [string map {[ _ ] {} \\ {}} $name]
    }
  }
}

# Extraction rebuilds every wire and drops the detailed router's patches, so
# it runs in a session of its own on a copy that is never written back
proc extract {odb spef} {
  set script $::build/objects/9_eco_extract.tcl
  file mkdir [file dirname $script]
  set channel [open $script w]
  puts $channel "read_db $odb"
  puts $channel $::rename
  puts $channel "define_process_corner -ext_model_index 0 X"
  puts $channel "extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/IHP_rcx_patterns.rules"
  puts $channel "write_spef $spef"
  close $channel
  exec openroad -exit -no_splash -threads $::env(THREADS) $script >@ stdout 2>@ stderr
}

read_db $build/9_detail_route.odb
eval $rename
set ::clock_tree_built 1
set corner_rc_estimates 1
load_constraints

set block [ord::get_db_block]
set slow  [sta::find_scene slow]
set fast  [sta::find_scene fast]

set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.50
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
if {[lsearch -exact [split $::env(SIGNAL_LAYERS) -] TopMetal1] >= 0} {
  set_global_routing_layer_adjustment TopMetal1 0.15
}
set_routing_layers -clock $::env(CLOCK_LAYERS)

# ============================================================================
# Rounds
# ============================================================================

for {set round 1} {$round <= $::env(ECO_ROUNDS)} {incr round} {
  set source $build/9_detail_route.odb
  if {$round > 1} {
    set source $build/objects/9_eco_round.odb
    write_db $source
  }
  extract $source $build/objects/9_eco.spef

  # Global routing is rebuilt with the settings of its stage and then
  # follows every change, since the repair builds its buffer trees from it.
  # Nets the repair changes are estimated from their global routes, and
  # every other net keeps its extracted parasitics.
  global_route -congestion_iterations 30 -allow_congestion
  global_route -start_incremental
  estimate_parasitics -global_routing
  foreach corner $corners {
    read_spef -corner $corner [write_corner_spef $build/objects/9_eco.spef $corner]
  }
  report_stage_timing $build/reports/9_eco_round${round}.txt

  set setup [sta::time_sta_ui [sta::worst_slack_scene $slow max]]
  set hold  [sta::time_sta_ui [sta::worst_slack_scene $fast min]]
  puts [format "round %d: extracted setup at slow %.3f ns, hold at fast %.3f ns" $round $setup $hold]
  if {$setup >= 0 && $hold >= 0} {
    global_route -end_incremental -allow_congestion
    break
  }

  # Cells as they stand, to find what the repair changes
  set before {}
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }

  # Pins keep their nets, and no gate is cloned and no buffer removed, so
  # that the nets to route again are those on new, resized or moved cells
  repair_timing -setup -skip_last_gasp -skip_pin_swap -skip_gate_cloning -skip_buffer_removal -repair_tns $::env(REPAIR_TNS)
  repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_buffer_percent 5

  # Unchanged cells stay where they are, so only new and resized cells move
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]
        && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  global_connect

  # Each net on a new, resized or moved cell loses its wires and is routed
  # again, and every other wire stays
  set changed {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [dict get $before $name] ne [list [[$inst getMaster] getName] [$inst getLocation]]} {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
          dict set changed [$net getName] $net
        }
      }
    }
  }
  puts "round $round: nets routed again: [dict size $changed]"
  dict for {name net} $changed {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental -allow_congestion
  detailed_route \
    -output_drc           $build/reports/9_eco_drc.rpt \
    -droute_end_iter      64 \
    -verbose              1

  # Rerouted nets can break an antenna rule again
  set violations [check_antennas]
  if {$violations > 0} {
    repair_antennas sg13g2_antennanp -iterations 3 -ratio_margin 10
    global_connect
    detailed_placement
    detailed_route \
      -output_drc           $build/reports/9_eco_drc.rpt \
      -droute_end_iter      64 \
      -verbose              1
  }
}

# ============================================================================
# Reports and checkpoint
# ============================================================================

utl::redirectFileBegin $build/reports/9_eco_antenna.txt
check_antennas -report_violating_nets
utl::redirectFileEnd

check_supply_pins

write_db $build/9_eco.odb
