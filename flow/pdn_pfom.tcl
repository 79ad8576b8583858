# ============================================================================
# pdn_pfom.tcl  Top grid joining the partitions from TopMetal2
# ============================================================================

set block [ord::get_db_block]

proc masters_of {kind} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] && ([$master getName] in $::env(BLOCKS)) == ($kind eq "block")} {
      lappend names [$master getName]
    }
  }
  return [lsort -unique $names]
}

# Rails, TopMetal1 straps and TopMetal2 straps across the whole die. The
# partitions' obstructions cut the TopMetal1 straps, which leaves them over
# the top region and the clock channel. One TopMetal2 pair lies in the clock
# channel to feed its rails
define_pdn_grid -name core -voltage_domains CORE -pins $::env(TOP_STRAP_LAYER)
add_pdn_stripe -grid core -layer Metal1 -width $::env(RAIL_WIDTH) -followpins
add_pdn_stripe -grid core -layer $::env(STRAP_LAYER) -width $::env(STRAP_WIDTH) \
  -pitch $::env(STRAP_PITCH) -offset $::env(STRAP_OFFSET) -spacing $::env(STRAP_SPACING)
add_pdn_stripe -grid core -layer $::env(TOP_STRAP_LAYER) -width $::env(TOP_STRAP_WIDTH) \
  -pitch $::env(TOP_STRAP_PITCH) -offset $::env(TOP_STRAP_OFFSET) -spacing $::env(STRAP_SPACING)

# The partitions cut the TopMetal1 straps, so rows in a strip between two
# partitions, or east of the last one, that no strap of the pitch crosses
# are fed along their Metal1 rails alone: the tie cells east of P3 read a
# VSS drop of 6.9% (top-route-10). One strap pair stands in each such strip.
set dbu      [$block getDefUnits]
set core_x   [expr {[[$block getCoreArea] xMin] / double($dbu)}]
set core_x2  [expr {[[$block getCoreArea] xMax] / double($dbu)}]
set pair     [expr {2 * $::env(STRAP_WIDTH) + $::env(STRAP_SPACING)}]
set edges    {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $::env(BLOCKS)} {
    set box [$inst getBBox]
    lappend edges [list [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}]]
  }
}
set edges  [lsort -real -index 0 $edges]
set strips {}
for {set index 0} {$index < [llength $edges]} {incr index} {
  set start [lindex $edges $index 1]
  set end   [expr {$index + 1 < [llength $edges] ? [lindex $edges [expr {$index + 1}] 0] : $core_x2}]
  lappend strips [list $start $end]
}
set strip_straps 0
foreach strip $strips {
  lassign $strip start end
  # A strap pair of the pitch inside the strip already feeds it
  set first [expr {$core_x + $::env(STRAP_OFFSET)}]
  set k     [expr {int(ceil(($start - $first) / $::env(STRAP_PITCH)))}]
  if {$first + $k * $::env(STRAP_PITCH) + $pair <= $end} {
    continue
  }
  if {$end - $start < $pair + 2 * $::env(STRAP_SPACING)} {
    error "the strip from $start to $end um is too narrow for a strap pair"
  }
  set offset [expr {($start + $end - $pair) / 2.0 - $core_x}]
  set left   [expr {$core_x + $offset - $::env(STRAP_SPACING)}]
  set right  [expr {$core_x + $offset + $pair + $::env(STRAP_SPACING)}]
  foreach j [list [expr {$k - 1}] $k] {
    set other [expr {$first + $j * $::env(STRAP_PITCH)}]
    if {$other < $right && $other + $pair > $left} {
      error "a strap pair of the pitch at $other um crosses the strip from $start to $end um"
    }
  }
  add_pdn_stripe -grid core -layer $::env(STRAP_LAYER) -width $::env(STRAP_WIDTH) \
    -spacing $::env(STRAP_SPACING) -pitch $::env(STRAP_PITCH) -offset $offset -number_of_straps 1
  incr strip_straps
}
puts "strap pairs in strips beside the partitions: $strip_straps"

add_pdn_connect -grid core -layers [list Metal1 $::env(STRAP_LAYER)]
add_pdn_connect -grid core -layers [list $::env(STRAP_LAYER) $::env(TOP_STRAP_LAYER)]

# Metal5 straps across each SRAM's upright Metal4 supply pins
define_pdn_grid -name memory -macro -voltage_domains CORE -cells [masters_of memory]
add_pdn_stripe -grid memory -layer Metal5 -width $::env(MACRO_STRAP_WIDTH) \
  -pitch $::env(MACRO_STRAP_PITCH) -offset $::env(MACRO_STRAP_OFFSET)
add_pdn_connect -grid memory -layers {Metal4 Metal5}
add_pdn_connect -grid memory -layers [list Metal5 $::env(STRAP_LAYER)]

# Partitions: vias from the TopMetal2 straps down to their TopMetal1 pins
define_pdn_grid -name partition -macro -voltage_domains CORE -cells [masters_of block]
add_pdn_connect -grid partition -layers [list $::env(STRAP_LAYER) $::env(TOP_STRAP_LAYER)]
