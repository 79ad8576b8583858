# ============================================================================
# views.tcl  Abstract and timing view of the routed partition
# ============================================================================

# The model would count a clock driver into every arc
set ::views_without_clock_driver 1

source $::env(FLOW_DIR)/load.tcl

read_db $build/10_final.odb
set ::clock_tree_built 1
load_constraints

set corner $::env(VIEW_CORNER)
set views  $build/views
file mkdir $views

read_spef -corner $corner [write_corner_spef $build/10_final.spef $corner]

# The top adds its own source latency
set_clock_latency -source 0 [all_clocks]

# Each scan_out is the chain's lockup latch through an AND gate that
# scan_mode opens. The functional constraints hold scan_mode at 0, which
# leaves the outputs constant and without an arc, and the top then has no
# launching clock for the next partition's scan_in in either mode
# (top-route-15). The gates alone are held open here, so the view carries
# the latch's arc from the clock's falling edge.
set scan_out_gates [get_pins -quiet scan_out_gate_*/B]
if {[llength $scan_out_gates] != $::env(SCAN_CHAINS)} {
  error "views: [llength $scan_out_gates] scan_out gates found, $::env(SCAN_CHAINS) chains expected"
}
set_case_analysis 1 $scan_out_gates

write_timing_model -library_name ${design}_$corner -cell_name $design $views/${design}_$corner.lib

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/$design.lef
}
