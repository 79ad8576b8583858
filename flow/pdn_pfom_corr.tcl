# ============================================================================
# pdn_pfom_corr.tcl  Partition grid with TopMetal1 supply pins
# ============================================================================

# Rails and TopMetal1 straps, which are the partition's supply pins
define_pdn_grid -name core -voltage_domains CORE -pins $::env(STRAP_LAYER)
add_pdn_stripe -grid core -layer Metal1 -width $::env(RAIL_WIDTH) -followpins
add_pdn_stripe -grid core -layer $::env(STRAP_LAYER) -width $::env(STRAP_WIDTH) \
  -pitch $::env(STRAP_PITCH) -offset $::env(STRAP_OFFSET) -spacing $::env(STRAP_SPACING)
add_pdn_connect -grid core -layers [list Metal1 $::env(STRAP_LAYER)]

# Metal5 straps across each SRAM's upright Metal4 supply pins, dense enough
# to meet the short periphery pins as well as the array pins
define_pdn_grid -name memory -macro -voltage_domains CORE \
  -cells [lsort -unique [lmap inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    [$inst getMaster] getName
  }]]
add_pdn_stripe -grid memory -layer Metal5 -width $::env(MACRO_STRAP_WIDTH) \
  -pitch $::env(MACRO_STRAP_PITCH) -offset $::env(MACRO_STRAP_OFFSET)
add_pdn_connect -grid memory -layers {Metal4 Metal5}
add_pdn_connect -grid memory -layers [list Metal5 $::env(STRAP_LAYER)]
