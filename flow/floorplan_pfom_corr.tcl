# ============================================================================
# floorplan_pfom_corr.tcl  Partition outline, template SRAMs and pins
# ============================================================================

set width    $::env(DIE_WIDTH)
set margin_x $::env(CORE_MARGIN_X)
set margin_y $::env(CORE_MARGIN_Y)
set halo     $::env(MACRO_HALO)

set memories {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend memories $inst
  }
}
if {[llength $memories] != 2} {
  error "the partition holds [llength $memories] macros, not two template SRAMs"
}

# ============================================================================
# Height from the starting utilization
# ============================================================================

# Each SRAM lies against the core's north or south edge, so its halo
# takes core area on three sides only
set core_width [expr {floor(($width - 2 * $margin_x) / $site_width) * $site_width}]
set keepout    0.0
foreach inst $memories {
  set master [$inst getMaster]
  set memory_width  [expr {[$master getWidth] / double($dbu)}]
  set memory_height [expr {[$master getHeight] / double($dbu)}]
  set keepout [expr {$keepout + ($memory_width + 2 * $halo) * ($memory_height + $halo)}]
}

set free_area   [expr {$cell_area / $::env(UTILIZATION)}]
set core_rows   [expr {int(ceil(($free_area + $keepout) / ($core_width * $row_height)))}]
set core_height [expr {$core_rows * $row_height}]
set height      [expr {$core_height + 2 * $margin_y}]
if {$height > $::env(MAX_HEIGHT)} {
  error "partition height [format %.2f $height] um exceeds the top's [format %.2f $::env(MAX_HEIGHT)] um"
}

initialize_floorplan -site CoreSite \
  -die_area  [list 0 0 $width $height] \
  -core_area [list $margin_x $margin_y [expr {$width - $margin_x}] [expr {$height - $margin_y}]]
make_level_tracks

set core [$block getCoreArea]
set core_llx [expr {[$core xMin] / double($dbu)}]
set core_lly [expr {[$core yMin] / double($dbu)}]
set core_urx [expr {[$core xMax] / double($dbu)}]
set core_ury [expr {[$core yMax] / double($dbu)}]

# ============================================================================
# Template SRAMs
# ============================================================================

# North memory R0 with its pins facing south, south memory MX with its pins
# facing north, both centred so that the logic band lies between the pin rows
foreach inst $memories {
  set master [$inst getMaster]
  set memory_width  [expr {[$master getWidth] / double($dbu)}]
  set memory_height [expr {[$master getHeight] / double($dbu)}]
  set x [expr {round(($width - $memory_width) / 2 / $site_width) * $site_width}]
  if {[string match *north* [$inst getName]]} {
    set y [expr {$core_ury - $memory_height}]
    set orientation R0
    set band_top [expr {$y - $halo}]
  } else {
    set y $core_lly
    set orientation MX
    set band_bottom [expr {$y + $memory_height + $halo}]
  }
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM

  # Halo as a hard placement blockage, clipped to the core
  set box [$inst getBBox]
  odb::dbBlockage_create $block \
    [expr {max([$core xMin], [$box xMin] - int($halo * $dbu))}] \
    [expr {max([$core yMin], [$box yMin] - int($halo * $dbu))}] \
    [expr {min([$core xMax], [$box xMax] + int($halo * $dbu))}] \
    [expr {min([$core yMax], [$box yMax] + int($halo * $dbu))}]
}

cut_rows -halo_width_x $halo -halo_width_y $halo

# ============================================================================
# Edge pins
# ============================================================================

# Each west pin faces its east partner at the same height, so the wires in
# the channels between partitions run straight
set slots {}
foreach port [lsort -dictionary [lmap port [get_ports {bc_*_i*}] {get_name $port}]] {
  lappend slots [list $port [regsub {_i(\[|$)} $port {_o\1}]]
}
foreach port [lsort -dictionary [lmap port [get_ports {rt_*_o*}] {get_name $port}]] {
  set partner [regsub {_o(\[|$)} $port {_i\1}]
  if {[llength [get_ports -quiet $partner]] == 0} {
    set partner ""
  }
  lappend slots [list $port $partner]
}
foreach port [lsort -dictionary [lmap port [get_ports {scan_in*}] {get_name $port}]] {
  lappend slots [list $port [string map {scan_in scan_out} $port]]
}

# Unpaired west pins after the pairs, each group in index order
set slots [concat [lsearch -all -inline -not -index 1 $slots ""] [lsearch -all -inline -index 1 $slots ""]]

# Whole Metal3 tracks apart, centred in the logic band
set track      0.42
set band       [expr {$band_top - $band_bottom}]
set slot_pitch [expr {floor(0.9 * $band / [llength $slots] / $track) * $track}]
if {$slot_pitch < 2 * $track} {
  error "[llength $slots] edge pins do not fit the [format %.1f $band] um band"
}
set first [expr {round(($band_bottom + ($band - ([llength $slots] - 1) * $slot_pitch) / 2) / $track) * $track}]

set index 0
foreach slot $slots {
  lassign $slot west east
  set y [expr {$first + $index * $slot_pitch}]
  place_pin -pin_name $west -layer $::env(PIN_LAYER) -location [list 0 $y] \
    -pin_size {0.80 0.20} -force_to_die_boundary
  if {$east ne ""} {
    place_pin -pin_name $east -layer $::env(PIN_LAYER) -location [list $width $y] \
      -pin_size {0.80 0.20} -force_to_die_boundary
  }
  incr index
}

# Clock, reset and scan controls come up from the top's clock channel, in
# the strip west of the south memory
set south_ports {clk rst_n scan_en scan_mode}
set x [expr {round(($core_llx + ($width - $memory_width) / 2) / 2 / $site_width) * $site_width}]
foreach port $south_ports {
  place_pin -pin_name $port -layer $::env(SOUTH_PIN_LAYER) -location [list $x 0] \
    -pin_size {0.20 0.80} -force_to_die_boundary
  set x [expr {$x + 10 * $site_width}]
}

set unplaced {}
foreach term [$block getBTerms] {
  if {[$term getFirstPinPlacementStatus] eq "NONE"} {
    lappend unplaced [$term getName]
  }
}
if {[llength $unplaced] > 0} {
  error "pins without a place: $unplaced"
}

# ============================================================================
# Report
# ============================================================================

set channel [open $build/reports/2_floorplan.txt w]
puts $channel "Starting utilization of $design"
puts $channel ""
puts $channel [format "%-34s %12.1f um2" "cell area, flops as scan flops" $cell_area]
puts $channel [format "%-34s %12d"       "flops counted at scan area" $flop_count]
puts $channel [format "%-34s %12.1f um2" "of which scan area" $scan_extra]
puts $channel [format "%-34s %12.2f"     "starting utilization" $::env(UTILIZATION)]
puts $channel [format "%-34s %12.1f um2" "free area = cells / utilization" $free_area]
puts $channel [format "%-34s %12.1f um2" "SRAMs with halos of $halo um" $keepout]
puts $channel [format "%-34s %12.2f um"  "core width" $core_width]
puts $channel [format "%-34s %12d"       "core rows of [format %.2f $row_height] um" $core_rows]
puts $channel [format "%-34s %12.2f um"  "core height" $core_height]
puts $channel [format "%-34s %7.2f x %.2f um" "die" $width $height]
puts $channel [format "%-34s %7.2f to %.2f um" "logic band" $band_bottom $band_top]
puts $channel [format "%-34s %12d"       "edge pin slots" [llength $slots]]
puts $channel [format "%-34s %12.2f um"  "edge pin pitch" $slot_pitch]
close $channel
