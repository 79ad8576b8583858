# ============================================================================
# eco_sizing.tcl  Last electrical and setup repair of the routed ECO
# ============================================================================

# The patch stage's rounds leave the ECO with no setup margin at sign-off,
# and which side of zero a run lands on follows the path that its placement
# takes: +0.005 ns in corr-eco-18, +0.000 ns in corr-eco-19 and -0.017 ns in
# corr-eco-20, each on the accumulators' bound selects. This stage reads the
# patch stage's routed database with its own extraction at sign-off's RC,
# repairs slew and capacitance on it, sizes the cells on the paths under
# ECO_FINAL_MARGIN (no buffers, no clones, no pin swaps), legalizes with only the clock tree held, so that
# neighbours move aside by a few sites, and routes again the nets of the
# cells that changed or moved. The antenna stage then repairs what the
# route leaves. On corr-eco-20's database, 5 cells resized and 31 nets
# routed again took sign-off's setup from -0.017 ns to +0.036 ns.

source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/eco_common.tcl

set source $build/9_eco_patch.odb
set spef   $build/objects/eco_sizing.spef

# Extraction rebuilds every wire, so it runs in a session of its own on
# the database as it was read
file mkdir $build/objects
set script $build/objects/eco_sizing_extract.tcl
set channel [open $script w]
puts $channel "read_db $source"
puts $channel "define_process_corner -ext_model_index 0 X"
puts $channel "extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/IHP_rcx_patterns.rules"
puts $channel "write_spef $spef"
close $channel
exec openroad -exit -no_splash -threads $::env(THREADS) $script >@ stdout 2>@ stderr

read_db $source
set ::clock_tree_built 1
load_constraints
set block [ord::get_db_block]
set slow  [sta::find_scene slow]
set fast  [sta::find_scene fast]

proc worst {scene kind} {
  return [sta::time_sta_ui [sta::worst_slack_scene $scene $kind]]
}

set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# Electrical repair on the extraction. The hold repair of the patch stage's
# rounds drives several template memory address pins from delay cells, 0.81
# ns of slew at slow against the pins' 0.595 ns (corr-eco-24), which its
# estimates did not show. Each memory pin over 90% of its slew limit gets a
# buffer of its own, and a cell over 90% of its capacitance limit the next
# size. repair_design is not used: its buffers on placement estimates cost
# 0.83 ns of setup that the stale extraction of their nets hid (corr-eco-25).
estimate_parasitics -placement
foreach corner $corners {
  read_spef -corner $corner [write_corner_spef $spef $corner]
}
puts [format "sizing: extracted setup at slow %.3f ns, hold at fast %.3f ns before" [worst $slow max] [worst $fast min]]
set_max_transition 0.535 [current_design]
set_max_capacitance 0.27 [current_design]
utl::redirectStringBegin
report_check_types -max_slew -max_capacitance -violators
set report [utl::redirectStringEnd]
set cells {}
foreach inst [$block getInsts] {
  dict set cells [string map {\\ ""} [$inst getName]] $inst
}
set section ""
set buffers 0
set upsized 0
foreach line [split $report "\n"] {
  if {[string match "max slew*" $line]} {
    set section slew
  } elseif {[string match "max capacitance*" $line]} {
    set section capacitance
  }
  if {![regexp {^(\S+)/(\S+)\s+\S+\s+\S+\s+\S+ \(VIOLATED\)} $line -> inst_name pin_name]} {
    continue
  }
  if {![dict exists $cells $inst_name]} {
    error "sizing: no cell $inst_name in the electrical report"
  }
  set inst [dict get $cells $inst_name]
  if {$section eq "slew" && [[$inst getMaster] isBlock]} {
    set box [[$inst findITerm $pin_name] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / [$block getDefUnits]}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / [$block getDefUnits]}]
    insert_buffer -buffer_cell sg13g2_buf_2 -load_pins [get_pins $inst_name/$pin_name] -location [list $x $y] \
      -buffer_name eco_pin_buffer_$buffers -net_name eco_pin_net_$buffers
    puts "sizing: buffer at $inst_name/$pin_name"
    incr buffers
  } elseif {$section eq "capacitance" && ![[$inst getMaster] isBlock]} {
    set master [[$inst getMaster] getName]
    if {[regexp {^(.*)_1$} $master -> family] && [[ord::get_db] findMaster ${family}_2] ne "NULL"} {
      $inst swapMaster [[ord::get_db] findMaster ${family}_2]
      puts "sizing: $inst_name from $master to ${family}_2"
      incr upsized
    }
  }
}
puts "sizing: $buffers buffers at memory pins, $upsized cells sized up for capacitance"

# The resizer follows its sizing on the global route, which a global route
# of the routed patch gives with the patch stage's settings; every net
# keeps its extracted parasitics until a change
eco_routing_settings $block
global_route -congestion_iterations 30 -allow_congestion \
  -congestion_report_file $build/reports/eco_sizing_congestion.rpt
global_route -start_incremental
estimate_parasitics -global_routing
foreach corner $corners {
  read_spef -corner $corner [write_corner_spef $spef $corner]
}
puts [format "sizing: setup at slow %.3f ns, hold at fast %.3f ns after the electrical repair" [worst $slow max] [worst $fast min]]

repair_timing -setup -setup_margin $::env(ECO_FINAL_MARGIN) -skip_last_gasp -skip_pin_swap -skip_gate_cloning \
  -skip_buffer_removal -skip_buffering -repair_tns $::env(REPAIR_TNS)
puts [format "sizing: setup at slow %.3f ns, hold at fast %.3f ns after sizing" [worst $slow max] [worst $fast min]]

# Each resized cell keeps its centre, and every cell but the clock tree's
# may move aside. A failed reach is undone before the next.
set resized 0
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]]} {
    continue
  }
  set old [lindex [dict get $before [$inst getName]] 0]
  if {$old ne [[$inst getMaster] getName]} {
    set grow [expr {[[$inst getMaster] getWidth] - [[[ord::get_db] findMaster $old] getWidth]}]
    lassign [$inst getLocation] x y
    $inst setLocation [expr {$x - $grow / 2}] $y
    incr resized
  }
}
set held {}
set released {}
set start {}
foreach inst [$block getInsts] {
  dict set start $inst [list [$inst getLocation] [$inst getOrient]]
  set status [$inst getPlacementStatus]
  if {[[$inst getMaster] isBlock] || $status ni {PLACED LOCKED}} {
    continue
  }
  if {[is_clock_cell $inst]} {
    if {$status eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  } elseif {$status eq "LOCKED"} {
    $inst setPlacementStatus PLACED
    lappend released $inst
  }
}
set_placement_padding -global -left 0 -right 0
set reach ""
foreach displacement {{40 10} {100 30} {200 60}} {
  if {![catch {detailed_placement -max_displacement $displacement} message]} {
    set reach $displacement
    break
  }
  puts "sizing: the legalization within $displacement um failed: $message"
  dict for {inst entry} $start {
    lassign $entry location orient
    $inst setOrient $orient
    $inst setLocation {*}$location
  }
}
foreach inst $held {
  $inst setPlacementStatus PLACED
}
foreach inst $released {
  $inst setPlacementStatus LOCKED
}
if {$reach eq ""} {
  error "sizing: no legalization within 200 um"
}
global_connect
check_placement -verbose

# The nets of each resized or moved cell are routed again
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
puts "sizing: $resized cells resized, legalized within {$reach} um, [dict size $changed] nets routed again"
dict for {name net} $changed {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental -allow_congestion
keep_congested_guides $block
detailed_route \
  -output_drc      $build/reports/eco_sizing_drc.rpt \
  -droute_end_iter $::env(DRT_END_ITER) \
  -verbose         1

check_placement -verbose
write_db $build/9_eco_sized.odb
