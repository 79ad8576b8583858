# ============================================================================
# load.tcl  Corners, constraints and checks shared by every stage
# ============================================================================

set design $::env(DESIGN)
set build  $::env(BUILD_DIR)
set flow   $::env(FLOW_DIR)

file mkdir $build/reports

# ============================================================================
# Corners
# ============================================================================

# Setup is closed at slow and hold at fast. A timing view is written in a
# session with its own corner alone
if {[info exists ::env(VIEW_CORNER)]} {
  set corners [list $::env(VIEW_CORNER)]
} else {
  set corners {slow fast}
}
define_corners {*}$corners
foreach corner $corners {
  foreach lib $::env([string toupper $corner]_LIBS) {
    read_liberty -corner $corner $lib
  }
}

# ============================================================================
# Constraints
# ============================================================================

# Scan enable stays free in the flow, so that shift paths get hold repair
# along with the functional ones
set ::flow_scan_free 1

# Sign-off times slow at maximum RC and fast at minimum RC, whose wire
# capacitance lies 12% above and below nominal. The extracted SPEF is scaled
# to match for each corner, and so are the estimates of a stage that sets
# corner_rc_estimates. Placement, the clock tree and global routing estimate
# at nominal RC: with the higher estimates their repair crowded the corners
# of the partition's memories until global routing failed.
set rc_scale {slow 1.12 fast 0.88}
set corner_rc_estimates 0

proc set_corner_rc {} {
  set setting $::env(PLATFORM_DIR)/setRC.tcl
  source $setting
  if {!$::corner_rc_estimates} {
    return
  }
  set channel [open $setting]
  set lines [split [read $channel] \n]
  close $channel

  foreach {corner scale} $::rc_scale {
    if {$corner ni $::corners} {
      continue
    }
    set scaled 0
    foreach line $lines {
      if {![regexp {^\s*(set_layer_rc|set_wire_rc)\s+(.*)$} $line -> command arguments]} {
        continue
      }
      if {[regexp -- {-capacitance\s+(\S+)} $arguments -> capacitance]} {
        regsub -- {-capacitance\s+\S+} $arguments "-capacitance [expr {$capacitance * $scale}]" arguments
        incr scaled
      }
      $command {*}$arguments -corner $corner
    }
    if {$scaled == 0} {
      error "no wire capacitance found in $setting"
    }
  }
}

# A copy of the extracted SPEF for each corner, its capacitance unit scaled
proc write_corner_spef {spef corner} {
  set target [file rootname $spef]_$corner.spef
  set scale  [expr {[dict exists $::rc_scale $corner] ? [dict get $::rc_scale $corner] : 1.0}]
  set input  [open $spef]
  set text   [read $input]
  close $input
  if {[regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $scale PF" text] != 1} {
    error "no capacitance unit of 1 PF in $spef"
  }
  set output [open $target w]
  puts -nonewline $output $text
  close $output
  return $target
}

# A constraint that matches nothing stops the flow
proc load_constraints {} {
  utl::teeStringBegin
  read_sdc $::env(SDC_FUNC)
  set messages [utl::teeStringEnd]
  foreach line [split $messages \n] {
    if {[regexp {\[WARNING STA-0\d+\].*not found} $line]} {
      error "constraint matches nothing: $line"
    }
  }

  set_corner_rc
  set_routing_layers -signal $::env(SIGNAL_LAYERS)

  set_dont_use [lmap cell $::env(DONT_USE_CELLS) {get_lib_cells */$cell}]
}

# An unconstrained endpoint, an unclocked register or a combinational loop
# stops the flow, with two exceptions that are listed in the report:
# - the scan inputs of flops, open until the chains are stitched
# - an endpoint fed only from a hardened block's pins that its timing view
#   leaves untimed, because the block drives them from a constant
proc check_constraints {report} {
  utl::teeStringBegin
  check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock \
    -loops -generated_clocks
  set messages [split [string trim [utl::teeStringEnd]] \n]

  set unstitched 0
  set untimed    {}
  set problems   {}
  foreach line $messages {
    set name [string trim $line]
    if {$name eq "" || [regexp {unconstrained endpoints\.$} $name]} {
      continue
    }
    set pin [sta::find_pin $name]
    if {$pin ne "NULL" && [regexp {/SC[DE]$} $name] && [$pin net] eq "NULL"} {
      incr unstitched
      continue
    }
    if {$pin ne "NULL" && [llength $::env(BLOCKS)] > 0} {
      set sources [get_fanin -to $pin -startpoints_only -flat]
      set others  0
      foreach source $sources {
        if {[get_property $source is_port] || [get_property [$source instance] ref_name] ni $::env(BLOCKS)} {
          incr others
        }
      }
      if {[llength $sources] > 0 && $others == 0} {
        lappend untimed $name
        continue
      }
    }
    lappend problems $line
  }

  set channel [open $report w]
  puts $channel "open scan pins, chains not stitched yet: $unstitched"
  puts $channel "fed only from untimed block pins: [llength $untimed]"
  foreach name $untimed {
    puts $channel "  $name"
  }
  puts $channel "findings: [llength $problems]"
  puts $channel [join $problems \n]
  close $channel
  if {[llength $problems] > 0} {
    error "check_setup found [llength $problems] problems, see $report"
  }
}

# ============================================================================
# Timing report
# ============================================================================

# Setup at slow, hold at fast; the summary lines lead the report
proc report_stage_timing {report} {
  set slow [sta::find_scene slow]
  set fast [sta::find_scene fast]
  set channel [open $report w]
  puts $channel [format "%-22s %9.3f" "setup wns slow (ns)" [sta::time_sta_ui [sta::worst_slack_scene $slow max]]]
  puts $channel [format "%-22s %9.3f" "setup tns slow (ns)" [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $slow max]]]
  puts $channel [format "%-22s %9.3f" "hold wns fast (ns)"  [sta::time_sta_ui [sta::worst_slack_scene $fast min]]]
  puts $channel [format "%-22s %9.3f" "hold wns slow (ns)"  [sta::time_sta_ui [sta::worst_slack_scene $slow min]]]
  puts $channel ""
  close $channel
  report_checks -path_delay max -scenes slow -group_path_count 20 -format end >> $report
  report_checks -path_delay max -scenes slow -group_path_count 3 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 3 >> $report
  report_checks -path_delay min -scenes fast -group_path_count 3 -digits 3 >> $report
}

# ============================================================================
# Supply connection
# ============================================================================

# Every supply pin of every instance sits on a net: one that does not stops
# the flow
proc check_supply_pins {} {
  set open {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
        continue
      }
      if {[$iterm getNet] eq "NULL"} {
        lappend open [$inst getName]/[[$iterm getMTerm] getName]
      }
    }
  }
  if {[llength $open] > 0} {
    error "[llength $open] supply pins are unconnected, such as [lrange $open 0 4]"
  }
}

# ============================================================================
# Macro legality
# ============================================================================

# check_placement judges macros only once every cell is legal, so until
# detailed placement each macro is checked here: fixed, inside the core, on
# the manufacturing grid, clear of rows and of the other macros
proc check_macros {} {
  set block  [ord::get_db_block]
  set core   [$block getCoreArea]
  set grid   [[ord::get_db_tech] getManufacturingGrid]
  set macros [lmap inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set inst
  }]
  set faults {}
  foreach inst $macros {
    set box  [$inst getBBox]
    set name [$inst getName]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      lappend faults "$name is not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend faults "$name leaves the core"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
      lappend faults "$name is off the manufacturing grid"
    }
    foreach other $macros {
      set other_box [$other getBBox]
      if {$other ne $inst && [$box xMin] < [$other_box xMax] && [$box xMax] > [$other_box xMin]
          && [$box yMin] < [$other_box yMax] && [$box yMax] > [$other_box yMin]} {
        lappend faults "$name overlaps [$other getName]"
      }
    }
    foreach row [$block getRows] {
      set row_box [$row getBBox]
      if {[$box xMin] < [$row_box xMax] && [$box xMax] > [$row_box xMin]
          && [$box yMin] < [$row_box yMax] && [$box yMax] > [$row_box yMin]} {
        lappend faults "$name lies over row [$row getName]"
        break
      }
    }
  }
  if {[llength $faults] > 0} {
    error "illegal macros: [join $faults {; }]"
  }
}

# ============================================================================
# Buffer chains
# ============================================================================

# Setup repair can string dozens of single-input buffers in series on one
# path and then give up on it. The chained ones are taken out again before
# the next repair pass.
proc remove_buffer_chains {} {
  set chained {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match rebuffer* [$inst getName]]} {
      continue
    }
    set driver_net [[$inst findITerm A] getNet]
    foreach iterm [$driver_net getITerms] {
      if {[$iterm isOutputSignal] && [string match rebuffer* [[$iterm getInst] getName]]} {
        lappend chained [$inst getName]
      }
    }
  }
  puts "chained repair buffers removed: [llength $chained]"
  # remove_buffers without names strips every buffer, the clock tree too
  if {[llength $chained] > 0} {
    remove_buffers {*}$chained
  }
}
