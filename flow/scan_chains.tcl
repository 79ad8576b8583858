# ============================================================================
# scan_chains.tcl  Scan chain stitching by placed location
# ============================================================================

set ::scan_lockup_cell  sg13g2_dllrq_1
set ::scan_tie_cell     sg13g2_tiehi
set ::scan_gate_cell    sg13g2_and2_1
set ::scan_synchronizer {*u_rstsync.*}

# ============================================================================
# Net helpers
# ============================================================================

proc scan_is_buffer {inst} {
  return [string match sg13g2_buf_* [[$inst getMaster] getName]]
}

proc scan_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Net of an input port, past the port buffer if it has one
proc scan_port_net {block name} {
  set net [[$block findBTerm $name] getNet]
  set loads [$net getITerms]
  if {[llength $loads] == 1 && [scan_is_buffer [[lindex $loads 0] getInst]]} {
    set net [[[lindex $loads 0] getInst] findITerm X]
    set net [$net getNet]
  }
  return $net
}

proc scan_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Serpentine walk of a band: strips from west to east, taken north and
# south in turn. The strip width balances the strip turns against the
# zigzag inside a strip, so that tall bands beside the SRAMs stay short
proc scan_walk {items} {
  set xs [lmap item $items {lindex $item 1}]
  set ys [lmap item $items {lindex $item 2}]
  set west  [tcl::mathfunc::min {*}$xs]
  set width [expr {max(1, [tcl::mathfunc::max {*}$xs] - $west)}]
  set height [expr {max(1, [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])}]
  set strip [expr {max(1.0, sqrt(3.0 * $width * $height / [llength $items]))}]
  set keyed {}
  foreach item $items {
    lassign $item unit x y
    set column [expr {int(($x - $west) / $strip)}]
    set key [expr {$column % 2 ? -$y : $y}]
    lappend keyed [list $column $key $item]
  }
  set keyed [lsort -integer -index 1 $keyed]
  set keyed [lsort -integer -index 0 $keyed]
  return [lmap entry $keyed {lindex $entry 2}]
}

# ============================================================================
# Chain stitching
# ============================================================================

proc stitch_scan_chains {} {
  set block  [ord::get_db_block]
  set db     [ord::get_db]
  set dbu    [[ord::get_db_tech] getDbUnitsPerMicron]
  set chains $::env(SCAN_CHAINS)
  set build  $::env(BUILD_DIR)

  # Scan flops, open scan pins
  set flops {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master findMTerm SCD] eq "NULL" || [$master findMTerm SCE] eq "NULL"} {
      continue
    }
    if {[[$inst findITerm SCD] getNet] ne "NULL" || [[$inst findITerm SCE] getNet] ne "NULL"} {
      error "[$inst getName] is stitched already"
    }
    lappend flops $inst
  }
  set count [llength $flops]
  if {$count < $chains} {
    error "$count scan flops for $chains chains"
  }

  # The synchronizer's stages stay together in chain order, so that its
  # first stage feeds its second alone and never ends a chain
  set units {}
  set stages {}
  foreach inst $flops {
    if {[string match $::scan_synchronizer [$inst getName]]} {
      lappend stages $inst
    } else {
      lappend units [list $inst]
    }
  }
  if {[llength $stages] > 0} {
    set ordered {}
    set rest $stages
    while {[llength $rest] > 0} {
      set found ""
      foreach inst $rest {
        set driver [scan_driver [[$inst findITerm D] getNet]]
        if {$driver eq "NULL" || [$driver getInst] ni $rest} {
          set found $inst
          break
        }
      }
      if {$found eq ""} {
        error "synchronizer stages form a loop"
      }
      lappend ordered $found
      set rest [lsearch -all -inline -not -exact $rest $found]
    }
    lappend units $ordered
  }

  # Entry net and exit pin of each chain. At the top the chain enters the
  # first partition's scan_in, which the scan_in port feeds; in a partition
  # it leaves through the scan_out port, which the RTL ties low
  set scan_en [scan_port_net $block scan_en]
  set entries {}
  set exits   {}
  set ties    {}
  set heights {}
  for {set chain 0} {$chain < $chains} {incr chain} {
    set entry [scan_port_net $block scan_in\[$chain\]]
    set exit  ""
    foreach iterm [$entry getITerms] {
      if {[[[$iterm getInst] getMaster] isBlock] && [[$iterm getMTerm] getName] eq "scan_in\[$chain\]"} {
        set exit $iterm
        lassign [$iterm getAvgXY] valid x y
      }
    }
    set tie ""
    if {$exit eq ""} {
      set port [$block findBTerm scan_out\[$chain\]]
      set y [[$port getBBox] yMin]
      set exit $port
      set driver [scan_driver [$exit getNet]]
      while {$driver ne "NULL" && [scan_is_buffer [$driver getInst]]} {
        set exit   [[$driver getInst] findITerm A]
        set driver [scan_driver [$exit getNet]]
      }
      if {$driver eq "NULL" || ![string match sg13g2_tielo* [[[$driver getInst] getMaster] getName]]} {
        error "scan_out\[$chain\] is not tied low in the netlist"
      }
      set tie [$driver getInst]
    }
    lappend entries $entry
    lappend exits   $exit
    lappend ties    $tie
    lappend heights [list $chain $y]
  }

  # Exit heights set which band each chain takes
  set band_chains [lmap pair [lsort -integer -index 1 $heights] {lindex $pair 0}]

  # Balanced lengths, the extra flops to the southern bands
  set base  [expr {$count / $chains}]
  set extra [expr {$count % $chains}]

  # Bands from south to north
  set placed {}
  foreach unit $units {
    lassign [scan_centre [lindex $unit 0]] x y
    lappend placed [list $unit $x $y]
  }
  set placed [lsort -integer -index 2 $placed]
  set members [lrepeat $chains {}]
  set band 0
  set size 0
  foreach item $placed {
    set limit [expr {$base + ($band < $extra)}]
    if {$size >= $limit && $band < $chains - 1} {
      incr band
      set size 0
    }
    set chain [lindex $band_chains $band]
    lset members $chain [concat [lindex $members $chain] [list $item]]
    incr size [llength [lindex $item 0]]
  }

  # ==========================================================================
  # Connections
  # ==========================================================================

  set lockup_master [$db findMaster $::scan_lockup_cell]
  set tie_master    [$db findMaster $::scan_tie_cell]
  set gate_master   [$db findMaster $::scan_gate_cell]
  set scan_mode     [scan_port_net $block scan_mode]
  set report {}
  for {set chain 0} {$chain < $chains} {incr chain} {
    set order {}
    foreach item [scan_walk [lindex $members $chain]] {
      lappend order {*}[lindex $item 0]
    }

    set net  [lindex $entries $chain]
    set wire 0
    set height 0
    set previous ""
    foreach inst $order {
      [$inst findITerm SCD] connect $net
      [$inst findITerm SCE] connect $scan_en
      set net [[$inst findITerm Q] getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block scan_q_[$inst getId]]
        [$inst findITerm Q] connect $net
      }
      if {$previous ne ""} {
        lassign [scan_centre $previous] x1 y1
        lassign [scan_centre $inst] x2 y2
        set wire [expr {$wire + abs($x2 - $x1) + abs($y2 - $y1)}]
      }
      set height [expr {$height + [lindex [scan_centre $inst] 1]}]
      set previous $inst
    }
    set last [lindex $order end]

    # Lockup latch beside the last flop, open while its clock is low
    set box    [$last getBBox]
    set x      [expr {min([$box xMax], [[$block getCoreArea] xMax] - [$lockup_master getWidth] - [$tie_master getWidth])}]
    set lockup [odb::dbInst_create $block $lockup_master scan_lockup_$chain]
    set tie    [odb::dbInst_create $block $tie_master scan_lockup_tie_$chain]
    $lockup setLocation $x [$box yMin]
    $lockup setPlacementStatus PLACED
    $tie setLocation [expr {$x + [$lockup_master getWidth]}] [$box yMin]
    $tie setPlacementStatus PLACED

    set high [odb::dbNet_create $block scan_lockup_high_$chain]
    [$tie findITerm L_HI] connect $high
    [$lockup findITerm RESET_B] connect $high
    [$lockup findITerm GATE_N] connect [[$last findITerm CLK] getNet]
    [$lockup findITerm D] connect $net

    # The exit pin leaves its tie cell for the latch. A partition's scan_out
    # is gated by scan_mode, so that in mode func the port is constant and
    # the latch's half-cycle path carries no timing to the next partition.
    set exit [lindex $exits $chain]
    set link [odb::dbNet_create $block scan_link_$chain]
    [$lockup findITerm Q] connect $link
    if {[lindex $ties $chain] ne ""} {
      set gate [odb::dbInst_create $block $gate_master scan_out_gate_$chain]
      $gate setLocation [expr {$x - [$gate_master getWidth]}] [$box yMin]
      $gate setPlacementStatus PLACED
      [$gate findITerm A] connect $link
      [$gate findITerm B] connect $scan_mode
      set link [odb::dbNet_create $block scan_out_gated_$chain]
      [$gate findITerm X] connect $link
    }
    $exit disconnect
    $exit connect $link
    set old_tie [lindex $ties $chain]
    if {$old_tie ne ""} {
      set tie_net [[$old_tie findITerm L_LO] getNet]
      if {[llength [$tie_net getITerms]] == 1 && [llength [$tie_net getBTerms]] == 0} {
        odb::dbInst_destroy $old_tie
        odb::dbNet_destroy $tie_net
      }
    }

    if {[string match $::scan_synchronizer [$last getName]]} {
      foreach iterm [[[$last findITerm Q] getNet] getITerms] {
        if {[[$iterm getMTerm] getName] eq "D" && [string match $::scan_synchronizer [[$iterm getInst] getName]]} {
          error "chain $chain ends on the synchronizer's first stage [$last getName]"
        }
      }
    }

    lappend report [list $chain [llength $order] [expr {$wire / double($dbu)}] \
      [expr {$height / double($dbu) / [llength $order]}] [[lindex $order 0] getName] [$last getName]]
  }

  # ==========================================================================
  # Report and check
  # ==========================================================================

  set open {}
  foreach inst $flops {
    if {[[$inst findITerm SCD] getNet] eq "NULL" || [[$inst findITerm SCE] getNet] eq "NULL"} {
      lappend open [$inst getName]
    }
  }

  set lengths [lmap row $report {lindex $row 1}]
  set channel [open $build/reports/scan_chains.txt w]
  puts $channel [format "%-20s %8d" "scan flops" $count]
  puts $channel [format "%-20s %8d" "chains" $chains]
  puts $channel [format "%-20s %8d" "shortest" [tcl::mathfunc::min {*}$lengths]]
  puts $channel [format "%-20s %8d" "longest" [tcl::mathfunc::max {*}$lengths]]
  puts $channel [format "%-20s %8d" "unstitched" [llength $open]]
  puts $channel ""
  puts $channel [format "%-6s %7s %10s %12s  %s" chain flops "wire (um)" "mean y (um)" "first and last flop"]
  foreach row $report {
    lassign $row chain length wire y first last
    puts $channel [format "%-6d %7d %10.0f %12.1f  %s" $chain $length $wire $y $first]
    puts $channel [format "%-6s %7s %10s %12s  %s" "" "" "" "" $last]
  }
  close $channel
  puts "scan chains: $count flops in $chains chains of [join $lengths { }]"

  if {[llength $open] > 0} {
    error "[llength $open] scan flops are on no chain, such as [lrange $open 0 4]"
  }
}
