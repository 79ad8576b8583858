# ============================================================================
# 3_scan.tcl  Scan flop replacement
# ============================================================================

source $::env(FLOW_DIR)/load.tcl

read_db $build/2_floorplan.odb
load_constraints

# Chains are stitched after placement. The kit's scan_replace fails once the
# power grid is built, so flops are swapped here
set_dft_config -max_chains $::env(SCAN_CHAINS) -clock_mixing no_mix \
  -scan_enable_name_pattern scan_en \
  -scan_in_name_pattern {scan_in[{}]} \
  -scan_out_name_pattern {scan_out[{}]}
report_dft_config

scan_replace

# ============================================================================
# Report
# ============================================================================

set flops 0
set scan_flops 0
set masters {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] || [$master findMTerm CLK] eq "NULL" || [$master findMTerm GCLK] ne "NULL"} {
    continue
  }
  incr flops
  dict incr masters [$master getName]
  if {[$master findMTerm SCE] ne "NULL"} {
    incr scan_flops
  }
}

set channel [open $build/reports/3_scan.txt w]
puts $channel [format "%-20s %8d" "flops" $flops]
puts $channel [format "%-20s %8d" "scan flops" $scan_flops]
puts $channel [format "%-20s %8d" "chains" $::env(SCAN_CHAINS)]
puts $channel ""
dict for {name count} $masters {
  puts $channel [format "%-20s %8d" $name $count]
}
close $channel

if {$scan_flops != $flops} {
  error "[expr {$flops - $scan_flops}] flops have no scan twin"
}

write_db $build/3_scan.odb
