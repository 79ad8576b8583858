# ============================================================================
# eco_top_db.tcl  Top database with the ECO partition's abstract
# ============================================================================

# The frozen top's DEF keeps its netlist, placement and routing, and the
# partition's master comes from the ECO partition's LEF
foreach lef $::env(ECO_TOP_LEFS) {
  read_lef $lef
}
read_def $::env(ECO_TOP_DEF)
write_db $::env(ECO_TOP_ODB)
