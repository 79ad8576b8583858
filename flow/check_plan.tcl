# ============================================================================
# check_plan.tcl  Placed design against the floorplan and scan targets
# ============================================================================

set design $::env(DESIGN)
set build  $::env(BUILD_DIR)
set level  $::env(LEVEL)

if {[info exists ::env(PLAN_DB)] && $::env(PLAN_DB) ne ""} {
  set database $::env(PLAN_DB)
} else {
  set database $build/6_detail_place.odb
}
read_db $database

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$tech getDbUnitsPerMicron]
set die   [$block getDieArea]
set core  [$block getCoreArea]
set halo  [expr {int(round($::env(MACRO_HALO) * $dbu))}]

# A case from tests/cases edits the design here before the checks
if {[info exists ::env(PLAN_CASE)] && $::env(PLAN_CASE) ne ""} {
  source $::env(PLAN_CASE)
}

set failures 0
proc verdict {name passed detail} {
  puts [format "%-28s %-4s  %s" $name [expr {$passed ? "PASS" : "FAIL"}] $detail]
  if {!$passed} {
    incr ::failures
  }
}

proc microns {value} {
  return [format %.2f [expr {$value / double($::dbu)}]]
}

# Locked routing limits of the level
set channel [open signoff/$design.limits.toml]
set limits [read $channel]
close $channel
regexp -line {^top_layer\s*=\s*"(\S+)"} $limits -> top_layer
regexp -line {^top_supply_layer\s*=\s*"(\S+)"} $limits -> top_supply_layer

# ============================================================================
# Objects by query
# ============================================================================

set memories {}
set blocks   {}
set cells    {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] in $::env(BLOCKS)} {
    lappend blocks $inst
  } elseif {[$master isBlock]} {
    lappend memories $inst
  } else {
    lappend cells $inst
  }
}

proc by_y {a b} {
  return [expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}]
}

proc by_x {a b} {
  return [expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}]
}

proc overlaps {box x1 y1 x2 y2} {
  return [expr {[$box xMin] < $x2 && [$box xMax] > $x1 && [$box yMin] < $y2 && [$box yMax] > $y1}]
}

# Cells and rows inside a rectangle
proc intruders {x1 y1 x2 y2} {
  set found 0
  foreach inst $::cells {
    if {[$inst isPlaced] && [overlaps [$inst getBBox] $x1 $y1 $x2 $y2]} {
      incr found
    }
  }
  foreach row [$::block getRows] {
    if {[overlaps [$row getBBox] $x1 $y1 $x2 $y2]} {
      incr found
    }
  }
  return $found
}

proc blocked {x1 y1 x2 y2} {
  foreach blockage [$::block getBlockages] {
    set box [$blockage getBBox]
    if {[$box xMin] <= $x1 && [$box yMin] <= $y1 && [$box xMax] >= $x2 && [$box yMax] >= $y2} {
      return 1
    }
  }
  return 0
}

proc halo_box {inst} {
  set box [$inst getBBox]
  return [list \
    [expr {max([$::core xMin], [$box xMin] - $::halo)}] \
    [expr {max([$::core yMin], [$box yMin] - $::halo)}] \
    [expr {min([$::core xMax], [$box xMax] + $::halo)}] \
    [expr {min([$::core yMax], [$box yMax] + $::halo)}]]
}

# Pin boxes of a port: edge, centre and layers
proc pin_place {term} {
  set layers {}
  set x 0
  set y 0
  foreach pin [$term getBPins] {
    foreach box [$pin getBoxes] {
      lappend layers [[$box getTechLayer] getName]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
  }
  set edge ""
  set tolerance [expr {2 * $::dbu}]
  if {$x - [$::die xMin] < $tolerance} {
    set edge west
  } elseif {[$::die xMax] - $x < $tolerance} {
    set edge east
  } elseif {$y - [$::die yMin] < $tolerance} {
    set edge south
  } elseif {[$::die yMax] - $y < $tolerance} {
    set edge north
  }
  return [list $edge $x $y [lsort -unique $layers]]
}

# Ports whose names match any of the patterns
proc ports {patterns} {
  set found {}
  foreach term [$::block getBTerms] {
    if {[$term getSigType] in {POWER GROUND}} {
      continue
    }
    foreach pattern $patterns {
      if {[string match $pattern [$term getName]]} {
        lappend found $term
        break
      }
    }
  }
  return $found
}

# Ports on the wrong edge or outside an x or y range
proc misplaced {patterns edge {low ""} {high ""} {axis x}} {
  set wrong {}
  foreach term [ports $patterns] {
    lassign [pin_place $term] side x y
    set position [expr {$axis eq "x" ? $x : $y}]
    if {$side ne $edge || ($low ne "" && ($position < $low || $position > $high))} {
      lappend wrong [$term getName]
    }
  }
  return $wrong
}

# ============================================================================
# Placement
# ============================================================================

set unplaced 0
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    incr unplaced
  }
}
set legal [expr {![catch {check_placement} message]}]
verdict "placement legal" [expr {$legal && $unplaced == 0}] \
  "check_placement [expr {$legal ? "clean" : "fails"}], $unplaced unplaced"

set grid [$tech getManufacturingGrid]
set bad {}
foreach inst [concat $memories $blocks] {
  set box [$inst getBBox]
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]
      || [$box xMin] % $grid || [$box yMin] % $grid || [$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend bad [$inst getName]
  }
  foreach other [concat $memories $blocks] {
    set other_box [$other getBBox]
    if {$other ne $inst && [overlaps $box [$other_box xMin] [$other_box yMin] [$other_box xMax] [$other_box yMax]]} {
      lappend bad [$inst getName]
    }
  }
}
verdict "macros legal" [expr {[llength $bad] == 0}] \
  "[llength [concat $memories $blocks]] macros inside the die, on grid, fixed, apart [lsort -unique $bad]"

# ============================================================================
# Utilization
# ============================================================================

# Synthesized cells with every flop at its scan twin's area, over the core
# less the SRAMs and their halos
if {$level eq "pfom_corr"} {
  set channel [open $build/1_synth.v]
  set netlist [read $channel]
  close $channel
  set synthesized 0.0
  foreach {line name} [regexp -all -inline -line {^\s*(sg13g2_\w+)\s} $netlist] {
    set master [[ord::get_db] findMaster $name]
    set twin [[ord::get_db] findMaster [regsub {^sg13g2_} $name sg13g2_s]]
    if {[$master isSequential] && $twin ne "NULL"} {
      set master $twin
    }
    set synthesized [expr {$synthesized + [$master getWidth] * [$master getHeight]}]
  }
  set placed 0.0
  foreach inst $cells {
    set master [$inst getMaster]
    set placed [expr {$placed + [$master getWidth] * [$master getHeight]}]
  }
  set free [expr {double([$core dx]) * [$core dy]}]
  foreach inst $memories {
    lassign [halo_box $inst] x1 y1 x2 y2
    set free [expr {$free - double($x2 - $x1) * ($y2 - $y1)}]
  }
  set starting [expr {$synthesized / $free}]
  set target   $::env(UTILIZATION)
  set limit    $::env(UTILIZATION_LIMIT)
  verdict "starting utilization" [expr {abs($starting - $target) <= $limit}] \
    [format "%.3f against %.2f +- %.2f (placed cells now %.3f)" $starting $target $limit [expr {$placed / $free}]]
}

# ============================================================================
# Keep-outs
# ============================================================================

set bad {}
foreach inst $memories {
  lassign [halo_box $inst] x1 y1 x2 y2
  if {![blocked $x1 $y1 $x2 $y2] || [intruders $x1 $y1 $x2 $y2] > 0} {
    lappend bad [$inst getName]
  }
}
verdict "SRAM halos" [expr {[llength $bad] == 0}] \
  "[llength $memories] SRAMs, [microns $halo] um blocked and empty [join $bad]"

# ============================================================================
# Macro orientation
# ============================================================================

set stack [lsort -command by_y $memories]
set found [lmap inst $stack {list [[$inst getMaster] getName] [$inst getOrient]}]
if {$level eq "pfom_corr"} {
  set expected [list [list [lindex $found 0 0] MX] [list [lindex $found 1 0] R0]]
  set order 1
} else {
  set expected {
    {RM_IHPSG13_1P_512x64_c2_bm_bist MX} {RM_IHPSG13_1P_64x64_c2_bm_bist MX}
    {RM_IHPSG13_1P_64x64_c2_bm_bist R0} {RM_IHPSG13_1P_512x64_c2_bm_bist R0}}
  # Frame buffer 1 at the south edge, spectrum buffer 0 above it
  set names [lmap inst $stack {$inst getName}]
  set order [expr {[string compare [lindex $names 0] [lindex $names 3]] > 0
                   && [string compare [lindex $names 1] [lindex $names 2]] < 0}]
  foreach inst $blocks {
    if {[$inst getOrient] ne "R0"} {
      set order 0
    }
  }
}
verdict "macro orientation" [expr {[lrange $found 0 end] eq [lrange $expected 0 end] && $order}] \
  "south to north: [join [lmap pair $found {lindex $pair 1}] { }]"

# ============================================================================
# Pins
# ============================================================================

set width  [$die dx]
set height [$die dy]

if {$level eq "pfom_corr"} {
  set south_memory [lindex $stack 0]
  set north_memory [lindex $stack end]
  set band_low  [expr {[[$south_memory getBBox] yMax] + $halo}]
  set band_high [expr {[[$north_memory getBBox] yMin] - $halo}]
  set wrong [concat \
    [misplaced {bc_*_i* rt_*_o* scan_in*} west $band_low $band_high y] \
    [misplaced {bc_*_o* rt_*_i* scan_out*} east $band_low $band_high y] \
    [misplaced {clk rst_n scan_en scan_mode} south]]

  # Each west pin at the height of its east partner
  set unmatched {}
  foreach term [ports {bc_*_i* rt_*_o* scan_in*}] {
    set name [$term getName]
    if {[string match scan_in* $name]} {
      set partner [string map {scan_in scan_out} $name]
    } elseif {[string match bc_* $name]} {
      set partner [regsub {_i(\[|$)} $name {_o\1}]
    } else {
      set partner [regsub {_o(\[|$)} $name {_i\1}]
    }
    set other [$block findBTerm $partner]
    if {$other ne "NULL" && [lindex [pin_place $term] 2] != [lindex [pin_place $other] 2]} {
      lappend unmatched $name
    }
  }
  verdict "pin sides" [expr {[llength $wrong] == 0}] \
    "edge and band of [llength [ports *]] ports [lrange $wrong 0 4]"
  verdict "pin heights" [expr {[llength $unmatched] == 0}] \
    "west and east partners level [lrange $unmatched 0 4]"
} else {
  set third [expr {$width / 3}]
  # The clock pin stands on the south edge under P1, the second partition
  # from the west, midway between the partitions' clock pins
  set p1 [[lindex [lsort -command by_x $blocks] 1] getBBox]
  set wrong [concat \
    [misplaced {rx_* scan_en scan_mode scan_in*} north 0 $third] \
    [misplaced {res_* rst_n} south 0 $third] \
    [misplaced {clk} south [$p1 xMin] [$p1 xMax]] \
    [misplaced {scan_out*} south [expr {$width - 25 * $dbu}] $width]]
  set short_edges {}
  foreach term [ports *] {
    if {[lindex [pin_place $term] 0] in {west east}} {
      lappend short_edges [$term getName]
    }
  }
  verdict "pin sides" [expr {[llength $wrong] == 0}] \
    "streams in the west third, clock under P1, scan out at the east end [lrange $wrong 0 4]"
  verdict "short edges" [expr {[llength $short_edges] == 0}] \
    "no pin on the west or east edge [lrange $short_edges 0 4]"
}

# ============================================================================
# Channels
# ============================================================================

if {$level eq "pfom"} {
  set region [expr {int(round($::env(REGION_WIDTH) * $dbu))}]
  set limit  [expr {25 * $dbu}]
  set row    [lsort -command by_x $blocks]
  set widths {}
  set bad    0
  set west   $region
  foreach inst [concat $row {{}}] {
    set east [expr {$inst eq "" ? [$die xMax] : [[$inst getBBox] xMin]}]
    lappend widths [microns [expr {$east - $west}]]
    set bottom [[[lindex $row 0] getBBox] yMin]
    if {$east - $west > $limit || ![blocked $west $bottom [expr {min($east, [$core xMax])}] [$core yMax]]
        || [intruders $west $bottom $east [$core yMax]] > 0} {
      incr bad
    }
    if {$inst ne ""} {
      set west [[$inst getBBox] xMax]
    }
  }
  set north [intruders [[[lindex $row 0] getBBox] xMin] [[[lindex $row 0] getBBox] yMax] [$die xMax] [$die yMax]]
  verdict "channels" [expr {$bad == 0 && $north == 0}] \
    "widths [join $widths {, }] um, at most 25, blocked and empty"
}

# ============================================================================
# Scan
# ============================================================================

set flops 0
set plain 0
foreach inst $cells {
  set master [$inst getMaster]
  if {![$master isSequential] || [$master findMTerm CLK] eq "NULL" || [$master findMTerm GCLK] ne "NULL"} {
    continue
  }
  incr flops
  if {[$master findMTerm SCD] eq "NULL"} {
    incr plain
  }
}
verdict "scan flops" [expr {$flops > 0 && $plain == 0}] "$flops flops, $plain without scan"

# Each chain is followed pin by pin from scan_in to scan_out, through
# buffers, delay cells and, at the top, across the partitions in order
proc passes {inst} {
  set name [[$inst getMaster] getName]
  return [expr {[string match sg13g2_buf_* $name] || [string match sg13g2_dlygate* $name]}]
}

# The AND gate that holds a partition's scan_out low outside scan_mode
proc mode_gate {inst pin} {
  if {$pin ne "A" || ![string match sg13g2_and2_* [[$inst getMaster] getName]]} {
    return 0
  }
  set mode_net [[[ord::get_db_block] findBTerm scan_mode] getNet]
  return [expr {[source_net [[$inst findITerm B] getNet]] eq $mode_net}]
}

proc lockup {inst} {
  return [string match sg13g2_dllrq_* [[$inst getMaster] getName]]
}

# Scan loads of a net: scan inputs of flops, lockup latches, partition
# scan inputs and the scan_out port
proc scan_loads {net chain} {
  set found {}
  set nets [list $net]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set pin  [[$iterm getMTerm] getName]
      if {[passes $inst] || [mode_gate $inst $pin]} {
        set next [[$inst findITerm X] getNet]
        if {$next ne "NULL"} {
          lappend nets $next
        }
      } elseif {$pin eq "SCD" || ($pin eq "D" && [lockup $inst])} {
        lappend found [list pin $iterm]
      } elseif {$pin eq "scan_in\[$chain\]"} {
        lappend found [list partition $iterm]
      }
    }
    foreach term [$net getBTerms] {
      if {[$term getName] eq "scan_out\[$chain\]"} {
        lappend found [list port $term]
      }
    }
  }
  return $found
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# Net that drives a pin, before any buffers
proc source_net {net} {
  while {$net ne "NULL"} {
    set inst [net_driver $net]
    if {$inst eq "" || ![passes $inst]} {
      return $net
    }
    set net [[$inst findITerm A] getNet]
  }
  return NULL
}

set scan_flops {}
foreach inst $cells {
  if {[[$inst getMaster] findMTerm SCD] ne "NULL"} {
    lappend scan_flops $inst
  }
}

set chains   $::env(SCAN_CHAINS)
set faults   {}
set lengths  {}
set on_chain [dict create]
for {set chain 0} {$chain < $chains} {incr chain} {
  set term [$block findBTerm scan_in\[$chain\]]
  if {$term eq "NULL" || [$block findBTerm scan_out\[$chain\]] eq "NULL"} {
    lappend faults "chain $chain has no scan ports"
    continue
  }
  set net    [$term getNet]
  set last   "scan_in\[$chain\]"
  set latch  ""
  set length 0
  set previous ""
  while 1 {
    set loads [scan_loads $net $chain]
    if {[llength $loads] != 1} {
      lappend faults "chain $chain [expr {[llength $loads] ? "forks" : "breaks"}] after $last"
      break
    }
    lassign [lindex $loads 0] kind load
    if {$kind eq "port"} {
      if {$latch eq ""} {
        lappend faults "chain $chain reaches [$load getName] without a lockup latch"
      }
      break
    }
    if {$kind eq "partition"} {
      if {$latch eq ""} {
        lappend faults "chain $chain reaches [[$load getInst] getName] without a lockup latch"
        break
      }
      # Through the next partition, whose own chain ends in its latch
      set net [[[$load getInst] findITerm scan_out\[$chain\]] getNet]
      set last [[$load getInst] getName]
      if {$net eq "NULL"} {
        lappend faults "chain $chain breaks at $last"
        break
      }
      continue
    }
    set inst [$load getInst]
    if {$latch ne ""} {
      lappend faults "chain $chain goes on past lockup latch [$latch getName]"
      break
    }
    if {[lockup $inst]} {
      set clock_net [[$inst findITerm GATE_N] getNet]
      set reset_net [[$inst findITerm RESET_B] getNet]
      set tie [expr {$reset_net eq "NULL" ? "" : [net_driver $reset_net]}]
      if {$clock_net eq "NULL" || $previous eq "" || $tie eq ""
          || [source_net $clock_net] ne [source_net [[$previous findITerm CLK] getNet]]
          || ![string match sg13g2_tiehi* [[$tie getMaster] getName]]} {
        lappend faults "chain $chain lockup latch [$inst getName] is not on the clock of $last with its reset tied high"
      }
      set latch $inst
    } else {
      if {[dict exists $on_chain $inst]} {
        lappend faults "chain $chain loops back to [$inst getName]"
        break
      }
      dict set on_chain $inst $chain
      set previous $inst
      incr length
    }
    set last [$inst getName]
    set net [[$inst findITerm Q] getNet]
    if {$net eq "NULL"} {
      lappend faults "chain $chain breaks at $last"
      break
    }
  }
  lappend lengths $length
}

set missed 0
set enable 0
set scan_en [$block findBTerm scan_en]
foreach inst $scan_flops {
  if {![dict exists $on_chain $inst]} {
    incr missed
  }
  set net [[$inst findITerm SCE] getNet]
  if {$net eq "NULL" || $scan_en eq "NULL" || [source_net $net] ne [$scan_en getNet]} {
    incr enable
  }
}
if {$missed > 0} {
  lappend faults "$missed scan flops on no chain"
}
if {$enable > 0} {
  lappend faults "$enable scan enables off scan_en"
}
verdict "scan chains" [expr {$chains == 8 && [llength [ports scan_in*]] == $chains
                             && [llength [ports scan_out*]] == $chains && [llength $faults] == 0}] \
  "$chains chains of [join $lengths { }] flops, [dict size $on_chain] of [llength $scan_flops] [lrange $faults 0 2]"

# ============================================================================
# Routing layers
# ============================================================================

set limit_level [[$tech findLayer $top_layer] getRoutingLevel]
set bad {}
foreach term [ports *] {
  foreach layer [lindex [pin_place $term] 3] {
    if {[[$tech findLayer $layer] getRoutingLevel] > $limit_level} {
      lappend bad [$term getName]
    }
  }
}
set flow_top [lindex [split $::env(SIGNAL_LAYERS) -] end]
verdict "signal layers" [expr {[llength $bad] == 0 && $flow_top eq $top_layer}] \
  "pins and flow up to $flow_top, limit $top_layer [lrange $bad 0 4]"

set supply_layers {}
foreach term [$block getBTerms] {
  if {[$term getSigType] in {POWER GROUND}} {
    foreach pin [$term getBPins] {
      foreach box [$pin getBoxes] {
        lappend supply_layers [[$box getTechLayer] getName]
      }
    }
  }
}
set supply_layers [lsort -unique $supply_layers]
verdict "supply pin layer" [expr {$supply_layers eq $top_supply_layer}] \
  "supply pins on [join $supply_layers { }], limit $top_supply_layer"

# ============================================================================
# Verdict
# ============================================================================

puts [format "%-28s %s" "plan check of $design" [expr {$failures == 0 ? "PASS" : "FAIL ($failures)"}]]
if {$failures > 0} {
  exit 1
}
