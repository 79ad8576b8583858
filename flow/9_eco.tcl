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
# Repairs
# ============================================================================

# Slew and capacitance. Under the functional constraints scan_mode is a
# constant, and repair leaves a constant net alone: at the top its net
# reached 7.3 ns of slew at the clock gates' test inputs and the antenna
# cells beside the partitions' pins (top-route-15). Its case analysis is
# lifted for this step alone. The margins cover the memories' pin limits at
# typical, which no loaded corner carries (0.476 ns, against 0.595 ns at
# slow and 0.38 ns at fast). It runs in the first round alone: on the
# partition a second round's repair stopped with RSZ-0074, a global route
# that missed a pin (corr-route-12).
proc eco_repair_design {} {
  set mode_ports [get_ports -quiet scan_mode]
  if {[llength $mode_ports] > 0} {
    unset_case_analysis $mode_ports
  }
  repair_design -slew_margin 20 -cap_margin 10
  if {[llength $mode_ports] > 0} {
    set_case_analysis 0 $mode_ports
  }
}

# The hold repair can leave endpoints below its margin (RSZ-0064): at the
# top, two scan inputs behind the spectrum capture registers, -0.033 ns at
# sign-off (top-route-15). Each pin left under half the margin gets a delay
# cell of its own where its setup slack at slow is above 1 ns.
proc eco_hold_leftovers {slow fast round} {
  set margin [expr {$::env(HOLD_MARGIN) * 1e-9}]

  # Pins and slacks first, since an insertion ends the paths found
  set pins {}
  set ends [find_timing_paths -path_delay min -scenes $fast -slack_max $::env(HOLD_MARGIN) \
    -group_path_count 100 -endpoint_path_count 1]
  foreach end $ends {
    set pin [$end pin]
    if {[$end slack] < $margin / 2 && [get_ports -quiet [get_full_name $pin]] eq ""} {
      lappend pins [list [get_full_name $pin] [expr {[$end slack] * 1e9}]]
    }
  }
  set fixes {}
  foreach entry $pins {
    lassign $entry name slack
    set setup_ends [find_timing_paths -path_delay max -scenes $slow -to [get_pins $name] -group_path_count 1]
    if {[llength $setup_ends] > 0 && [[lindex $setup_ends 0] slack] < 1e-9} {
      puts "hold leftover: $name kept, its setup slack is under 1 ns"
    } else {
      lappend fixes $entry
    }
  }

  set count 0
  foreach entry $fixes {
    lassign $entry name slack
    insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -load_pins [list $name] \
      -buffer_name eco_hold_${round}_$count -net_name eco_hold_net_${round}_$count
    puts [format "hold leftover: %s %.3f ns, delay cell eco_hold_%d_%d" $name $slack $round $count]
    incr count
  }
  return $count
}

# ============================================================================
# Rounds
# ============================================================================

# A setup margin (ECO_SETUP_MARGIN, ns) covers the gap between this
# extraction and sign-off's: the partition's second round left -0.003 ns at
# sign-off (corr-route-11)
set setup_margin 0.0
if {[info exists ::env(ECO_SETUP_MARGIN)] && $::env(ECO_SETUP_MARGIN) ne ""} {
  set setup_margin $::env(ECO_SETUP_MARGIN)
}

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
  if {$setup >= $setup_margin && $hold >= 0} {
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
  if {$round == 1} {
    eco_repair_design
  }
  repair_timing -setup -setup_margin $setup_margin -skip_last_gasp -skip_pin_swap -skip_gate_cloning -skip_buffer_removal -repair_tns $::env(REPAIR_TNS)
  repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_buffer_percent 5
  puts "round $round: delay cells at hold leftovers: [eco_hold_leftovers $slow $fast $round]"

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
