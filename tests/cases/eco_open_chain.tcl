# ============================================================================
# eco_open_chain.tcl  ECO case: a new flop's scan input left open
# ============================================================================

[[[ord::get_db_block] findInst {u_drain.return_flag$_DFF_PN0_}] findITerm SCD] disconnect
