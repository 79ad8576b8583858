# ============================================================================
# views.tcl  Abstract and timing view of the placed partition
# ============================================================================

# The model would count a clock driver into every arc
set ::views_without_clock_driver 1

source $::env(FLOW_DIR)/load.tcl

read_db $build/6_detail_place.odb
load_constraints

set corner $::env(VIEW_CORNER)
set views  $build/views
file mkdir $views

estimate_parasitics -placement

# The top adds its own source latency
set_clock_latency -source 0 [all_clocks]

write_timing_model -library_name ${design}_$corner -cell_name $design $views/${design}_$corner.lib

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/$design.lef
}
