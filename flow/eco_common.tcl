# ============================================================================
# eco_common.tcl  Settings and helpers shared by the ECO stages
# ============================================================================

# The patch stage's global routing settings. With them a global route of
# the routed patch repeats its stored guides for every net (corr-eco-15),
# so the nets that a stage leaves alone keep their routes.
proc eco_routing_settings {block} {
  set dbu [$block getDefUnits]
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
}

proc is_clock_cell {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}

# Guides that a repair marks congested are kept as drawn, as in the patch
# stage: the detailed router refuses marked guides (DRT-0352)
proc keep_congested_guides {block} {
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
}

# The antenna repair names its cells ANTENNA_<n> from the first number that
# no cell holds and then counts on without looking, so a name above a gap
# is taken twice and the tool stops (signal 11 in corr-eco-22, after the
# patch's sweep removed the frozen ANTENNA_7 and ANTENNA_13 with the old
# memory address cones). The highest numbers move down into the gaps
# before each repair.
proc close_antenna_name_gaps {block} {
  set taken {}
  foreach inst [$block getInsts] {
    if {[regexp {^ANTENNA_(\d+)$} [$inst getName] -> number]} {
      dict set taken $number $inst
    }
  }
  set count [dict size $taken]
  set free {}
  for {set number 1} {$number <= $count} {incr number} {
    if {![dict exists $taken $number]} {
      lappend free $number
    }
  }
  foreach number [lsort -integer -decreasing [dict keys $taken]] {
    if {$number <= $count} {
      break
    }
    set target [lindex $free 0]
    set free   [lrange $free 1 end]
    puts "antenna cell ANTENNA_$number renamed ANTENNA_$target"
    [dict get $taken $number] rename ANTENNA_$target
  }
}
