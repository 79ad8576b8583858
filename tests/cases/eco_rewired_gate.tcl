# ============================================================================
# eco_rewired_gate.tcl  ECO case: a copied gate reads a shadow bit
# ============================================================================

set block [ord::get_db_block]
foreach inst [$block getInsts] {
  set pin [$inst findITerm A]
  if {[string match eco_cell_* [$inst getName]] && $pin ne "NULL"} {
    $pin disconnect
    $pin connect [$block findNet {u_drain.shadow\[2\]}]
    break
  }
}
