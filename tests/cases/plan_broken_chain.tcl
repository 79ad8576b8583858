# ============================================================================
# plan_broken_chain.tcl  Bad input: one scan input cut
# ============================================================================

# The flop in the middle of the sorted names loses its scan input
set flops {}
foreach inst [[ord::get_db_block] getInsts] {
  set scan_input [$inst findITerm SCD]
  if {$scan_input ne "NULL" && [$scan_input getNet] ne "NULL"} {
    lappend flops [$inst getName]
  }
}
set victim [[ord::get_db_block] findInst [lindex [lsort $flops] [expr {[llength $flops] / 2}]]]
puts "scan input cut at [$victim getName]"
[$victim findITerm SCD] disconnect
