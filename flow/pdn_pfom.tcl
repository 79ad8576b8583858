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
