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

write_timing_model -library_name ${design}_$corner -cell_name $design $views/${design}_$corner.lib

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/$design.lef
}
