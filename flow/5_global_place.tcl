# ============================================================================
# 5_global_place.tcl  Port buffers and global placement
# ============================================================================

source $::env(FLOW_DIR)/load.tcl

read_db $build/4_pdn.odb
load_constraints
check_constraints $build/reports/5_global_place_check_setup.txt
check_macros

# ============================================================================
# Port buffers
# ============================================================================

buffer_ports

# buffer_ports leaves out inputs held by case analysis, which would keep
# their long nets out of repair: they get a buffer of their own
set block [ord::get_db_block]
foreach term [$block getBTerms] {
  if {[$term getIoType] ne "INPUT" || [$term getSigType] ne "SIGNAL"} {
    continue
  }
  set loads [[$term getNet] getITerms]
  if {[llength $loads] == 0 || [sta::is_clock [sta::find_pin [$term getName]]]} {
    continue
  }
  set first [[[lindex $loads 0] getInst] getMaster]
  if {[llength $loads] == 1 && [string match sg13g2_buf_* [$first getName]]} {
    continue
  }
  insert_buffer -buffer_cell sg13g2_buf_4 -buffer_name [$term getName]_input \
    -load_pins [get_pins -of_objects [get_nets [[$term getNet] getName]]]
}
global_connect

# ============================================================================
# Placement
# ============================================================================

# PLACE_TIMING_DRIVEN weights the nets of failing paths; without it setup
# is repaired in detailed placement alone. At the top, whose units spread
# over the whole main band, the inverse transform's sums lost 5.7 ns between
# synthesis and the clock tree (top-route-11), most of it in wire load on
# nets of two or three pins. The placer's own repair keeps its buffers, so
# the nets from the scan_in ports to the partition's scan_in pins are held
# untouched: the chains are stitched in at the partition's pin (see
# scan_chains.tcl), where a buffer would stand in their way.
set timing_driven {}
set held_nets     {}
if {$::env(PLACE_TIMING_DRIVEN) ne ""} {
  set timing_driven -timing_driven
  foreach port [get_ports scan_in*] {
    set nets [list [[$block findBTerm [get_full_name $port]] getNet]]
    for {set index 0} {$index < [llength $nets]} {incr index} {
      foreach load [[lindex $nets $index] getITerms] {
        set inst [$load getInst]
        if {[$load getIoType] eq "INPUT" && [string match sg13g2_buf_* [[$inst getMaster] getName]]} {
          lappend nets [[$inst findITerm X] getNet]
        }
      }
    }
    lappend held_nets {*}[lmap net $nets {sta::find_net [$net getName]}]
  }
  set_dont_touch $held_nets
}
global_placement -density $::env(PLACE_DENSITY) -routability_driven {*}$timing_driven \
  -pad_left $::env(PLACE_PADDING) -pad_right $::env(PLACE_PADDING)

# Timing-driven placement keeps the buffers of its own repair, which come
# without supply connections
global_connect
if {[llength $held_nets] > 0} {
  unset_dont_touch $held_nets
}

estimate_parasitics -placement
report_stage_timing $build/reports/5_global_place_timing.txt

check_supply_pins

write_db $build/5_global_place.odb
