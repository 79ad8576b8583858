# ============================================================================
# eco_patch.tcl  Patched fan-in cones copied into the routed partition
# ============================================================================

source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/eco_cones.tcl
source $::env(FLOW_DIR)/checked_route.tcl
source $::env(FLOW_DIR)/eco_common.tcl

set start   $::env(ECO_START)
set objects $build/objects
file mkdir $objects

# ============================================================================
# Netlists as data
# ============================================================================

# A session links one design, so each synthesized netlist is read in a
# session of its own and written out as data
proc netlist_data {netlist data} {
  exec env ECO_NETLIST=$netlist ECO_NETLIST_DATA=$data \
    openroad -exit -no_splash -threads 1 $::flow/eco_netlist.tcl >@ stdout 2>@ stderr
}
netlist_data $start/1_synth.v $objects/eco_frozen.tcl
netlist_data $build/1_synth.v $objects/eco_patched.tcl
read_netlist_data frozen  $objects/eco_frozen.tcl
foreach {name frozen_name} [rename_registers frozen patched $objects/eco_patched.tcl] {
  puts "register $name keeps its frozen name $frozen_name"
}
read_netlist_data patched $objects/eco_patched.tcl

# ============================================================================
# Registers, new and removed
# ============================================================================

set new_registers     {}
set removed_registers {}
foreach name $::cone::cells(patched) {
  if {[cell_class patched $name] ne "register"} {
    continue
  }
  if {![cell_exists frozen $name]} {
    lappend new_registers $name
  } elseif {$::cone::cell_master(frozen,$name) ne $::cone::cell_master(patched,$name)} {
    error "$name changes from $::cone::cell_master(frozen,$name) to $::cone::cell_master(patched,$name)"
  }
}
foreach name $::cone::cells(frozen) {
  if {[cell_class frozen $name] eq "register" && ![cell_exists patched $name]} {
    lappend removed_registers $name
  }
}
if {[llength $removed_registers] > 0} {
  error "the patched netlist drops registers, which the patch does not remove: [lrange $removed_registers 0 9]"
}
foreach name $new_registers {
  if {$::cone::cell_master(patched,$name) ni {sg13g2_dfrbpq_1 sg13g2_dfrbpq_2}} {
    error "new register $name is a $::cone::cell_master(patched,$name), which has no scan flop of the frozen kind"
  }
}

# ============================================================================
# Changed endpoints
# ============================================================================

# An endpoint (a register's input pin or an output port) is unchanged when
# its cone has the frozen structure. Resynthesis maps unchanged logic of a
# patched module afresh, so a cone of another structure over the frozen
# boundary is proved equal or unequal by ABC. Only what is new or unequal
# is copied.
set frozen_endpoints  [cone_endpoints frozen]
set patched_endpoints [cone_endpoints patched]

set changed {}
set proved  {}
set pairs   {}
set same    0
dict for {key net} $patched_endpoints {
  if {![dict exists $frozen_endpoints $key]} {
    dict set changed $key "new register"
    continue
  }
  set frozen_net [dict get $frozen_endpoints $key]
  if {[net_signature frozen $frozen_net 0] eq [net_signature patched $net 0]} {
    incr same
    continue
  }
  lassign [cone_of frozen $frozen_net] frozen_gates frozen_leaves
  lassign [cone_of patched $net] patched_gates patched_leaves
  set new_leaves {}
  foreach leaf $patched_leaves {
    if {[regexp {^R:(.*)/[^/]+$} $leaf -> register] && ![cell_exists frozen $register]} {
      lappend new_leaves $leaf
    }
  }
  if {[llength $new_leaves] > 0} {
    dict set changed $key "reads [llength $new_leaves] new registers"
    continue
  }
  lappend pairs $key
}

# Cones of another structure over the frozen boundary, proved by ABC
set verdicts [prove_each $objects/eco_proof $pairs \
  frozen  [lmap key $pairs {dict get $frozen_endpoints $key}] \
  patched [lmap key $pairs {dict get $patched_endpoints $key}] $::env(SLOW_STDCELL_LIB)]
set equal 0
foreach key $pairs verdict $verdicts {
  if {$verdict eq "equal"} {
    dict set proved $key 1
    incr equal
  } else {
    dict set changed $key "not equal to the frozen cone"
  }
}
puts "endpoints: [dict size $patched_endpoints], of other structure [llength $pairs] ($equal proved equal), changed [dict size $changed]"

# Changed registers and output ports
set changed_registers {}
set changed_ports     {}
dict for {key reason} $changed {
  if {[regexp {^O:(.*)$} $key -> port]} {
    lappend changed_ports $port
  } else {
    regexp {^(.*)/[^/]+$} $key -> register
    dict lappend changed_registers $register $key
  }
}

# ============================================================================
# Register report
# ============================================================================

# Boundary names of one list that the other lacks
proc boundary_missing {leaves others} {
  set names {}
  foreach leaf $leaves {
    if {$leaf ni $others} {
      lappend names [regsub {^[RP]:} $leaf {}]
    }
  }
  return $names
}

set channel [open $build/reports/eco_registers.txt w]
puts $channel "Registers whose fan-in cone differs from the frozen netlist's"
puts $channel ""
puts $channel [format "%-34s %8d" "endpoints of the patched netlist" [dict size $patched_endpoints]]
puts $channel [format "%-34s %8d" "of the frozen structure" $same]
puts $channel [format "%-34s %8d" "of another structure, proved equal" $equal]
puts $channel [format "%-34s %8d" "changed endpoints" [dict size $changed]]
puts $channel [format "%-34s %8d" "new registers" [llength $new_registers]]
puts $channel [format "%-34s %8d" "changed registers, new included" [dict size $changed_registers]]
puts $channel [format "%-34s %8d" "changed output ports" [llength $changed_ports]]
puts $channel ""
puts $channel [format "%-60s %-8s %13s %13s  %s" register status "frozen gates" "patched gates" "boundary added / removed"]
foreach register [lsort -dictionary [dict keys $changed_registers]] {
  set status [expr {$register in $new_registers ? "new" : "changed"}]
  foreach key [lsort [dict get $changed_registers $register]] {
    set pin [lindex [split $key /] end]
    lassign [cone_of patched [dict get $patched_endpoints $key]] patched_gates patched_leaves
    set frozen_gates  {}
    set frozen_leaves {}
    if {[dict exists $frozen_endpoints $key]} {
      lassign [cone_of frozen [dict get $frozen_endpoints $key]] frozen_gates frozen_leaves
    }
    set added   [boundary_missing $patched_leaves $frozen_leaves]
    set removed [boundary_missing $frozen_leaves $patched_leaves]
    puts $channel [format "%-60s %-8s %13d %13d  +%d -%d %s" $register/$pin $status [llength $frozen_gates] [llength $patched_gates] \
      [llength $added] [llength $removed] [lrange [concat $added $removed] 0 2]]
  }
}
foreach port $changed_ports {
  lassign [cone_of patched $::cone::port_net(patched,$port)] patched_gates patched_leaves
  lassign [cone_of frozen $::cone::port_net(frozen,$port)] frozen_gates frozen_leaves
  puts $channel [format "%-60s %-8s %13d %13d  +%s -%s" "port $port" changed [llength $frozen_gates] [llength $patched_gates] \
    [boundary_missing $patched_leaves $frozen_leaves] [boundary_missing $frozen_leaves $patched_leaves]]
}
puts $channel ""
puts $channel "Endpoints of another structure, proved equal and kept"
foreach key [lsort -dictionary [dict keys $proved]] {
  puts $channel "  $key"
}
close $channel

# ============================================================================
# Frozen layout
# ============================================================================

read_db $start/10_final.odb
set ::clock_tree_built 1
load_constraints

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDefUnits]

remove_fillers

# Layout helpers
proc inst_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

# A memory's pin counts from its own shape, not from the memory's centre
proc iterm_point {iterm} {
  set inst [$iterm getInst]
  if {![[$inst getMaster] isBlock]} {
    return [inst_centre $inst]
  }
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

proc net_driver_iterm {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc net_fanout {net} {
  set loads [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      incr loads
    }
  }
  return $loads
}

# The columns beside the memories, between a memory's side edge and the
# core's. Their rows reach the band between the memories only across the
# column's edge that faces it.
set core    [$block getCoreArea]
set columns {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend columns [list [$core xMin] [$box yMin] [$box xMin] [$box yMax]] \
      [list [$box xMax] [$box yMin] [$core xMax] [$box yMax]]
  }
}
proc column_of {x y} {
  set index 0
  foreach column $::columns {
    lassign $column x_min y_min x_max y_max
    if {$x >= $x_min && $x < $x_max && $y >= $y_min && $y < $y_max} {
      return $index
    }
    incr index
  }
  return -1
}

# Signal nets with pins in a column and outside it, for each column
proc column_crossings {} {
  set counts [lrepeat [llength $::columns] 0]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set seen {}
    foreach iterm [$net getITerms] {
      dict set seen [column_of {*}[iterm_point $iterm]] 1
    }
    foreach bterm [$net getBTerms] {
      set box [$bterm getBBox]
      dict set seen [column_of [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]] 1
    }
    if {[dict size $seen] > 1} {
      foreach index [dict keys $seen] {
        if {$index >= 0} {
          lset counts $index [expr {[lindex $counts $index] + 1}]
        }
      }
    }
  }
  return $counts
}
set crossings_frozen [column_crossings]
puts "nets across the columns' edges, frozen layout: $crossings_frozen"

write_netlist_data $objects/eco_layout_start.tcl
read_netlist_data layout $objects/eco_layout_start.tcl
read_cell_functions $::env(SLOW_STDCELL_LIB)

# Layout nets that the patch can reuse, by normalized signature (the same
# gates, through any buffers that repair added) and by simulated word (the
# same function of the same registers and ports). Delay cells' nets are
# left to their hold paths, and constant words to the ties.
set layout_nets {}
foreach key [array names ::cone::net_driver layout,*] {
  set net [string range $key 7 end]
  dict lappend layout_nets [net_signature layout $net 1] $net
  set word [net_value layout $net full]
  if {$word != 0 && $word != $::cone::mask} {
    dict lappend layout_nets F:$word $net
  }
}

# ============================================================================
# Rectification
# ============================================================================

# Resynthesis maps a changed module afresh, so the patched cone of a
# changed register shares little structure with its layout cone even where
# the change is small (the accumulators' adders are the same, and only
# their base changes). A patched net that is new, but equals a layout net
# while the new registers read 0 (their reset value), is that layout net's
# counterpart. The lowest such nets replace their counterparts in the
# layout cones, and every endpoint that the replaced nets reach must then
# simulate as its patched cone, or the replacements in its cone are
# dropped. Endpoints that pass keep their layout cones; the others are
# copied whole.
proc reusable {net} {
  global layout_nets
  return [expr {[dict exists $layout_nets [net_signature patched $net 1]]
    || [dict exists $layout_nets F:[net_value patched $net full]]}]
}

# Patched nets below the changed endpoints that the layout lacks
set missing {}
set stack {}
dict for {key reason} $changed {
  if {$reason ne "new register"} {
    lappend stack [dict get $patched_endpoints $key]
  }
}
while {[llength $stack] > 0} {
  set net   [lindex $stack end]
  set stack [lrange $stack 0 end-1]
  if {[dict exists $missing $net] || ![info exists ::cone::net_driver(patched,$net)]} {
    continue
  }
  lassign $::cone::net_driver(patched,$net) kind name pin
  if {$kind eq "port" || [cell_class patched $name] ne "logic" || [reusable $net]} {
    continue
  }
  dict set missing $net 1
  foreach {input input_net} $::cone::cell_pins(patched,$name) {
    if {$input ni $::cone::master_outputs($::cone::cell_master(patched,$name))} {
      lappend stack $input_net
    }
  }
}

# Layout nets in the old cones of the changed endpoints
set old_cone_nets {}
dict for {key reason} $changed {
  if {$reason eq "new register"} {
    continue
  }
  if {[regexp {^O:(.*)$} $key -> port]} {
    set net $::cone::port_net(layout,$port)
  } else {
    regexp {^(.*)/([^/]+)$} $key -> name pin
    set net [cell_pin_net layout $name $pin]
  }
  dict set old_cone_nets $net 1
  foreach gate [lindex [cone_of layout $net] 0] {
    foreach output $::cone::master_outputs($::cone::cell_master(layout,$gate)) {
      dict set old_cone_nets [cell_pin_net layout $gate $output] 1
    }
  }
}

# Counterparts, of either polarity, driven by a gate other than a buffer,
# and with no port
set counterparts {}
dict for {net flag} $missing {
  set word [net_value patched $net restricted]
  if {$word == 0 || $word == $::cone::mask} {
    continue
  }
  set candidates {}
  foreach {key inverted} [list F:$word 0 F:[expr {$word ^ $::cone::mask}] 1] {
    if {[dict exists $layout_nets $key]} {
      foreach candidate [dict get $layout_nets $key] {
        lappend candidates [list $candidate $inverted]
      }
    }
  }
  foreach entry $candidates {
    lassign $entry candidate inverted
    lassign $::cone::net_driver(layout,$candidate) kind name pin
    if {[dict exists $old_cone_nets $candidate] && $kind eq "cell" && [cell_class layout $name] eq "logic"
        && ![cone_is_buffer $::cone::cell_master(layout,$name)]
        && [llength [lsearch -all -index 0 -exact $::cone::net_loads(layout,$candidate) port]] == 0} {
      dict lappend counterparts $net [list $candidate $inverted]
    }
  }
}

# Layout nets with a counterpart are affected by the patch. The lowest
# affected ones, whose own cones hold no other, are replaced, each by its
# lowest counterpart (one with no counterpart in its own patched cone), so
# that every affected net lies behind a replacement.
proc cone_holds {label net set} {
  set stack {}
  lassign $::cone::net_driver($label,$net) kind name pin
  foreach input $::cone::master_inputs($::cone::cell_master($label,$name)) {
    lappend stack [cell_pin_net $label $name $input]
  }
  set seen {}
  while {[llength $stack] > 0} {
    set net   [lindex $stack end]
    set stack [lrange $stack 0 end-1]
    if {$net eq "" || [dict exists $seen $net] || ![info exists ::cone::net_driver($label,$net)]} {
      continue
    }
    dict set seen $net 1
    if {[dict exists $set $net]} {
      return 1
    }
    lassign $::cone::net_driver($label,$net) kind name pin
    if {$kind ne "cell" || [cell_class $label $name] ne "logic"} {
      continue
    }
    foreach input $::cone::master_inputs($::cone::cell_master($label,$name)) {
      lappend stack [cell_pin_net $label $name $input]
    }
  }
  return 0
}

set affected {}
dict for {net candidates} $counterparts {
  foreach entry $candidates {
    lassign $entry candidate inverted
    dict lappend affected $candidate [list $net $inverted]
  }
}
set replacements {}
dict for {candidate entries} $affected {
  if {[cone_holds layout $candidate $affected]} {
    continue
  }
  set choice [lindex $entries 0]
  foreach entry $entries {
    if {![cone_holds patched [lindex $entry 0] $counterparts]} {
      set choice $entry
      break
    }
  }
  dict set replacements $candidate $choice
}

# Replacements stand while every endpoint that they reach is a changed
# one. Of those endpoints, each that simulates as its patched cone keeps
# its layout cone; the others are copied whole, and their old cones are
# left to the sweep.
set reached {}
dict for {candidate entry} $replacements {
  dict set reached $candidate [fanout_endpoints layout $candidate]
}
while {1} {
  set dropped 0
  foreach candidate [dict keys $replacements] {
    foreach key [dict get $reached $candidate] {
      if {![dict exists $changed $key] || ![dict exists $patched_endpoints $key]} {
        dict unset replacements $candidate
        incr dropped
        break
      }
    }
  }
  if {$dropped == 0} {
    break
  }
}
array unset ::cone::substitute
dict for {candidate entry} $replacements {
  set ::cone::substitute($candidate) $entry
}
set rectified {}
dict for {candidate entry} $replacements {
  foreach key [dict get $reached $candidate] {
    if {[dict exists $rectified $key]} {
      continue
    }
    if {[regexp {^O:(.*)$} $key -> port]} {
      set layout_endpoint $::cone::port_net(layout,$port)
    } else {
      regexp {^(.*)/([^/]+)$} $key -> name pin
      set layout_endpoint [cell_pin_net layout $name $pin]
    }
    if {[net_value layout $layout_endpoint substituted] == [net_value patched [dict get $patched_endpoints $key] full]} {
      dict set rectified $key 1
    }
  }
}
# A replacement that reaches an endpoint that fails is dropped for every
# endpoint that it reaches, and so on through the replacements that those
# reach, so that an adder is either kept whole or copied whole. Kept in
# part, its copy stands beside it and neither can be swept.
set failed [dict keys $replacements]
while {[llength $failed] > 0} {
  set next {}
  foreach candidate $failed {
    set broken 0
    foreach key [dict get $reached $candidate] {
      if {![dict exists $rectified $key]} {
        set broken 1
      }
    }
    if {!$broken} {
      continue
    }
    foreach key [dict get $reached $candidate] {
      if {[dict exists $rectified $key]} {
        dict unset rectified $key
        lappend next $key
      }
    }
  }
  set failed {}
  if {[llength $next] > 0} {
    dict for {candidate keys} $reached {
      foreach key $next {
        if {$key in $keys} {
          lappend failed $candidate
          break
        }
      }
    }
  }
}
foreach candidate [dict keys $replacements] {
  set used 0
  foreach key [dict get $reached $candidate] {
    if {[dict exists $rectified $key]} {
      set used 1
    }
  }
  if {!$used} {
    dict unset replacements $candidate
  }
}
puts "rectification: [dict size $replacements] layout nets replaced, [dict size $rectified] changed endpoints keep their layout cones"

# Behind the replacements, layout nets take their patched functions: the
# nets whose simulated word changes leave the reuse tables under their old
# signature and word, and enter them under the new word, so that copied
# cones can reuse them (an adder's low bits, below a copied top)
array unset ::cone::substitute
dict for {candidate entry} $replacements {
  set ::cone::substitute($candidate) $entry
}
array unset ::cone::value layout,substituted,*
set moved {}
foreach net [dict keys $old_cone_nets] {
  set before [net_value layout $net full]
  set after  [net_value layout $net substituted]
  if {$before != $after} {
    dict set moved $net $after
  }
}
set kept {}
dict for {key names} $layout_nets {
  foreach name $names {
    if {![dict exists $moved $name]} {
      dict lappend kept $key $name
    }
  }
}
set layout_nets $kept
dict for {net word} $moved {
  if {$word != 0 && $word != $::cone::mask} {
    dict lappend layout_nets F:$word $net
  }
}
puts "rectification: [dict size $moved] layout nets change function behind the replacements"

# ============================================================================
# Copy plan
# ============================================================================

# Each net that a changed endpoint reads is reused where the layout holds
# the same logic, and copied otherwise. A replacement's net is copied and
# drives its counterpart's net, never reused, since behind the replacement
# its counterpart computes it. A changed output port gets a driver of its
# own.
set port_nets {}
foreach port $changed_ports {
  if {![dict exists $rectified O:$port]} {
    dict set port_nets $::cone::port_net(patched,$port) $port
  }
}

set plan      {}
set copies    {}
set reuse_key {}
set replacing {}
foreach entry [dict values $replacements] {
  dict set replacing [lindex $entry 0] 1
}
proc plan_net {net} {
  global plan copies layout_nets port_nets reuse_key replacing
  if {[dict exists $plan $net]} {
    return
  }
  if {![info exists ::cone::net_driver(patched,$net)]} {
    error "patched net $net has no driver"
  }
  lassign $::cone::net_driver(patched,$net) kind name pin
  set signature [net_signature patched $net 1]
  set word      F:[net_value patched $net full]
  if {$kind eq "port" || [cell_class patched $name] eq "register"} {
    if {$kind eq "cell" && ![cell_exists layout $name]} {
      dict set plan $net new
    } elseif {[dict exists $layout_nets $signature]} {
      dict set plan $net reuse
      dict set reuse_key $net $signature
    } else {
      dict set plan $net new
    }
    return
  }
  if {[cell_class patched $name] eq "tie"} {
    dict set plan $net [expr {$pin eq "L_HI" ? "tie1" : "tie0"}]
    return
  }
  if {![dict exists $port_nets $net] && ![dict exists $replacing $net]} {
    foreach key [list $signature $word] {
      if {[dict exists $layout_nets $key]} {
        dict set plan $net reuse
        dict set reuse_key $net $key
        return
      }
    }
  }
  dict set plan $net copy
  dict set copies $name 1
  foreach {input input_net} $::cone::cell_pins(patched,$name) {
    if {$input ni $::cone::master_outputs($::cone::cell_master(patched,$name))} {
      plan_net $input_net
    }
  }
}

dict for {key reason} $changed {
  if {![dict exists $rectified $key]} {
    plan_net [dict get $patched_endpoints $key]
  }
}
foreach entry [dict values $replacements] {
  plan_net [lindex $entry 0]
}
foreach name $new_registers {
  foreach {pin net} $::cone::cell_pins(patched,$name) {
    if {$pin in $::cone::master_outputs($::cone::cell_master(patched,$name))} {
      plan_net $net
    }
  }
}
set counts {}
dict for {net how} $plan {
  dict incr counts $how
}
puts "copy plan: [dict size $copies] gates copied, nets $counts"

# ============================================================================
# Global route, incremental from here
# ============================================================================

# Global routing settings of the frozen flow
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.50
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15

# Metal4 over the memories is closed to routes. Their supply pins run
# upright on it across the whole macro, and the router counts the space
# between them as free: the patch's added wiring in the band sent frozen
# nets across the south memory on Metal4, where 1,941 shorts with the
# supply pins stood after the detailed router's second pass.
set gcell [expr {7.2 * $dbu}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    set_global_routing_region_adjustment [list \
      [expr {([$box xMin] + $gcell) / $dbu}] [expr {([$box yMin] + $gcell) / $dbu}] \
      [expr {([$box xMax] - $gcell) / $dbu}] [expr {([$box yMax] - $gcell) / $dbu}]] \
      -layer Metal4 -adjustment 1.0
  }
}
set_routing_layers -clock $::env(CLOCK_LAYERS)

# Connections as they stand, to find the nets to route again
proc net_connections {} {
  set connections {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set pins [lmap iterm [$net getITerms] {list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]
    dict set connections [$net getName] [lsort $pins]
  }
  return $connections
}
# ============================================================================
# Bit slices of the frozen cones
# ============================================================================

# Each frozen bit slice stands beside the registers of its bit: in
# corr-route-12 a carry stage of a lane's sum drives 10 to 30 fF. Started
# from the mean of their nets, copied adders zigzagged across the band
# (carry stages of 70 to 100 fF in corr-eco-10, setup -8.46 ns at slow).
# A cell's slice is the set of changed registers, present in both
# netlists, that it reaches through gates alone. A copied cell whose slice
# the frozen layout holds starts at the mean place of the frozen cells of
# that slice.
proc is_sequential {inst} {
  set master [$inst getMaster]
  return [expr {[$master isBlock] || [regexp {df|dll|dlh|lgcp} [$master getName]]}]
}

# Slice of each gate behind the given registers: dict inst -> sorted names
proc slice_keys {registers {only {}}} {
  set block [ord::get_db_block]
  set reach {}
  foreach name $registers {
    set register [$block findInst $name]
    if {$register eq "NULL"} {
      continue
    }
    set seen  {}
    set stack {}
    foreach iterm [$register getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ni {CLK GATE GATE_N SCD SCE RESET_B}} {
        lappend stack $iterm
      }
    }
    while {[llength $stack] > 0} {
      set iterm [lindex $stack end]
      set stack [lrange $stack 0 end-1]
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} {
        continue
      }
      foreach driver [$net getITerms] {
        if {![$driver isOutputSignal]} {
          continue
        }
        set inst [$driver getInst]
        if {[dict exists $seen $inst] || [is_sequential $inst]} {
          continue
        }
        dict set seen $inst 1
        dict lappend reach $inst $name
        foreach input [$inst getITerms] {
          if {[$input isInputSignal]} {
            lappend stack $input
          }
        }
      }
    }
  }
  set keys {}
  dict for {inst names} $reach {
    if {[llength $only] == 0 || [dict exists $only $inst]} {
      dict set keys $inst [join [lsort $names] " "]
    }
  }
  return $keys
}

set slice_registers {}
foreach register [dict keys $changed_registers] {
  if {[cell_exists frozen $register]} {
    lappend slice_registers $register
  }
}
set frozen_slices {}
dict for {inst key} [slice_keys $slice_registers] {
  dict lappend frozen_slices $key [inst_centre $inst]
}
set slice_places {}
dict for {key points} $frozen_slices {
  set x 0.0
  set y 0.0
  foreach point $points {
    set x [expr {$x + [lindex $point 0]}]
    set y [expr {$y + [lindex $point 1]}]
  }
  dict set slice_places $key [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
}
puts "bit slices of the frozen cones: [dict size $slice_places], behind [llength $slice_registers] registers"

# Start places of the given new cells whose slice the frozen layout holds
proc slice_starts {insts} {
  set only {}
  foreach inst $insts {
    dict set only $inst 1
  }
  set starts {}
  dict for {inst key} [slice_keys $::slice_registers $only] {
    if {[dict exists $::slice_places $key]} {
      dict set starts $inst [dict get $::slice_places $key]
    }
  }
  return $starts
}

set connections_before [net_connections]
set cells_before  {}
set places_before {}
foreach inst [$block getInsts] {
  dict set cells_before  [$inst getName] [[$inst getMaster] getName]
  dict set places_before [$inst getName] [list [$inst getLocation] [$inst getOrient]]
}

# ============================================================================
# New cells
# ============================================================================

# New registers take the scan flop of their kind
set new_cells {}
foreach name $new_registers {
  set master [$db findMaster [regsub {^sg13g2_} $::cone::cell_master(patched,$name) sg13g2_s]]
  set inst   [odb::dbInst_create $block $master $name]
  dict set new_cells $name $inst
}

set index 0
set copy_names {}
foreach name [lsort -dictionary [dict keys $copies]] {
  set inst [odb::dbInst_create $block [$db findMaster $::cone::cell_master(patched,$name)] eco_cell_$index]
  dict set new_cells $name $inst
  dict set copy_names $name eco_cell_$index
  incr index
}

# A copied or new net becomes a net of its own, or the net of the layout
# that it replaces in the same polarity, or the port's net for a changed
# output port. The old drivers of those nets are cut off, and where one
# patched net replaces several layout nets, their loads join the first.
set replaced {}
dict for {candidate entry} $replacements {
  lassign $entry net inverted
  dict lappend replaced $net,$inverted $candidate
}
set cut {}
proc take_over {names} {
  global block cut
  set targets [lmap name $names {$block findNet $name}]
  foreach target $targets {
    foreach iterm [$target getITerms] {
      if {[$iterm isOutputSignal]} {
        $iterm disconnect
        lappend cut [$iterm getInst]
      } elseif {$target ne [lindex $targets 0]} {
        $iterm disconnect
        $iterm connect [lindex $targets 0]
      }
    }
  }
  return [lindex $targets 0]
}

set layout_net {}
set index 0
dict for {net how} $plan {
  if {$how ni {copy new}} {
    continue
  }
  if {[dict exists $replaced $net,0]} {
    dict set layout_net $net [take_over [dict get $replaced $net,0]]
  } elseif {[dict exists $port_nets $net]} {
    set layout_port [[$block findBTerm [dict get $port_nets $net]] getNet]
    foreach iterm [$layout_port getITerms] {
      if {[$iterm isOutputSignal]} {
        $iterm disconnect
        lappend cut [$iterm getInst]
      }
    }
    dict set layout_net $net $layout_port
  } else {
    dict set layout_net $net [odb::dbNet_create $block eco_net_$index]
    incr index
    lassign $::cone::net_driver(patched,$net) kind name pin
    if {$kind eq "cell" && $how eq "new" && [cell_exists layout $name]} {
      [[$block findInst $name] findITerm $pin] connect [dict get $layout_net $net]
    }
  }
}

# Outputs of the new cells
dict for {name inst} $new_cells {
  foreach {pin net} $::cone::cell_pins(patched,$name) {
    if {$pin in $::cone::master_outputs($::cone::cell_master(patched,$name))} {
      if {[dict exists $layout_net $net]} {
        [$inst findITerm $pin] connect [dict get $layout_net $net]
      }
    }
  }
}

# Layout nets replaced in the other polarity take an inverter each
set inverters {}
dict for {key names} $replaced {
  regexp {^(.*),([01])$} $key -> net inverted
  if {!$inverted} {
    continue
  }
  set inverter [odb::dbInst_create $block [$db findMaster sg13g2_inv_1] eco_inverter_[llength $inverters]]
  [$inverter findITerm A] connect [dict get $layout_net $net]
  [$inverter findITerm Y] connect [take_over $names]
  lassign $::cone::net_driver(patched,$net) kind name pin
  lappend inverters [list $inverter [dict get $new_cells $name]]
}

# ============================================================================
# Loads
# ============================================================================

# Loads of copied and new nets are connected here, constants get a tie cell
# each, as in the frozen flow, and loads of reused nets wait for placement
set pending  {}
set ties     {}
set old_nets {}
proc connect_load {inst pin net} {
  global plan layout_net pending ties block db reuse_key
  set how [dict get $plan $net]
  set iterm [$inst findITerm $pin]
  switch -- $how {
    copy -
    new {
      $iterm connect [dict get $layout_net $net]
    }
    reuse {
      lappend pending [list $inst $pin [dict get $reuse_key $net]]
    }
    tie0 -
    tie1 {
      set cell [expr {$how eq "tie1" ? "sg13g2_tiehi" : "sg13g2_tielo"}]
      set port [expr {$how eq "tie1" ? "L_HI" : "L_LO"}]
      set count   [llength $ties]
      set tie     [odb::dbInst_create $block [$db findMaster $cell] eco_tie_$count]
      set tie_net [odb::dbNet_create $block eco_tie_net_$count]
      [$tie findITerm $port] connect $tie_net
      $iterm connect $tie_net
      lappend ties [list $tie $inst]
    }
  }
}

dict for {name inst} $new_cells {
  foreach {pin net} $::cone::cell_pins(patched,$name) {
    if {$pin ni $::cone::master_outputs($::cone::cell_master(patched,$name))} {
      connect_load $inst $pin $net
    }
  }
}

# Changed pins of the layout's registers and memories leave their old nets,
# unless their layout cones were rectified
dict for {key reason} $changed {
  if {[string match O:* $key] || ![regexp {^(.*)/([^/]+)$} $key -> name pin] || [dict exists $new_cells $name]
      || [dict exists $rectified $key]} {
    continue
  }
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "register $name is not in the layout"
  }
  set iterm [$inst findITerm $pin]
  if {[$iterm getNet] ne "NULL"} {
    lappend old_nets [$iterm getNet]
    $iterm disconnect
  }
  connect_load $inst $pin [dict get $patched_endpoints $key]
}
foreach inst $cut {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend old_nets [$iterm getNet]
    }
  }
}

# ============================================================================
# Sweep
# ============================================================================

# Gates and ties that drive nothing any more are removed, back through
# their cones, with the antenna cells on their nets. Registers and
# memories stay, and so do the nets that the patch reuses until their loads
# have joined: a second sweep after that takes the copies left unused.
proc is_antenna {iterm} {
  return [string match sg13g2_antenna* [[[$iterm getInst] getMaster] getName]]
}

proc sweep_nets {work reserved} {
  set removed   {}
  set destroyed {}
  while {[llength $work] > 0} {
    set net  [lindex $work end]
    set work [lrange $work 0 end-1]
    if {[dict exists $destroyed $net] || [dict exists $reserved [$net getName]]} {
      continue
    }
    set loads  [llength [$net getBTerms]]
    set driver ""
    set diodes {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } elseif {[is_antenna $iterm]} {
        lappend diodes [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$loads > 0} {
      continue
    }
    if {$driver ne ""} {
      set master [$driver getMaster]
      if {[cone_master_class $master] eq "register"} {
        continue
      }
      foreach iterm [$driver getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
          lappend work [$iterm getNet]
        }
      }
      lappend removed [list [$driver getName] [$master getName]]
      odb::dbInst_destroy $driver
    }
    foreach diode $diodes {
      lappend removed [list [$diode getName] [[$diode getMaster] getName]]
      odb::dbInst_destroy $diode
    }
    dict set destroyed $net 1
    odb::dbNet_destroy $net
  }
  return $removed
}

set reserved {}
dict for {net how} $plan {
  if {$how eq "reuse"} {
    foreach name [dict get $layout_nets [dict get $reuse_key $net]] {
      dict set reserved $name 1
    }
  }
}
set work $old_nets
foreach inst $cut {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] eq "NULL"} {
      set dead [odb::dbNet_create $block eco_cut_[llength $work]]
      $iterm connect $dead
      lappend work $dead
    }
  }
}
set removed_cells [sweep_nets $work $reserved]
puts "swept: [llength $removed_cells] cells"

# ============================================================================
# Placement of the new cells
# ============================================================================


# Start positions from the placed cells that each new cell is wired to:
# every new cell moves to the mean, over its nets, of the other pins'
# centre, a few dozen times, with the placed cells held. Reused nets with
# one layout copy count as a placed pin; wider ones (reset, scan, clock) do
# not pull.
set new_insts {}
foreach inst [dict values $new_cells] {
  dict set new_insts $inst 1
}
set members {}
dict for {net how} $plan {
  set points {}
  set member_cells {}
  if {$how in {copy new}} {
    set layout [dict get $layout_net $net]
    foreach iterm [$layout getITerms] {
      set inst [$iterm getInst]
      if {[dict exists $new_insts $inst]} {
        lappend member_cells $inst
      } else {
        lappend points [iterm_point $iterm]
      }
    }
    foreach bterm [$layout getBTerms] {
      set box [$bterm getBBox]
      lappend points [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
    }
  } elseif {$how eq "reuse"} {
    set candidates [dict get $layout_nets [dict get $reuse_key $net]]
    if {[llength $candidates] != 1 || ![info exists ::cone::net_loads(patched,$net)]} {
      continue
    }
    set driver [net_driver_iterm [$block findNet [lindex $candidates 0]]]
    if {$driver ne "NULL"} {
      lappend points [iterm_point $driver]
    }
    foreach load $::cone::net_loads(patched,$net) {
      lassign $load kind name pin
      if {$kind eq "cell" && [dict exists $new_cells $name]} {
        lappend member_cells [dict get $new_cells $name]
      }
    }
  }
  if {[llength $member_cells] + [llength $points] > 1 && [llength $member_cells] > 0} {
    set fixed_x 0.0
    set fixed_y 0.0
    foreach point $points {
      set fixed_x [expr {$fixed_x + [lindex $point 0]}]
      set fixed_y [expr {$fixed_y + [lindex $point 1]}]
    }
    lappend members [list $member_cells $fixed_x $fixed_y [expr {[llength $member_cells] + [llength $points]}]]
  }
}

# A cell with a placed pin starts at the mean of its placed pins, and the
# others, wave by wave outward from those, at the mean of their started
# neighbours, so that long chains of new gates (the adders) start near
# their ends. Then every cell moves, two hundred times, to the mean over
# its nets of the other pins.
set nets_of {}
set index 0
foreach entry $members {
  lassign $entry member_cells fixed_x fixed_y pins
  foreach inst $member_cells {
    dict lappend nets_of $inst $index
  }
  incr index
}
set wave {}
dict for {inst indices} $nets_of {
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach index $indices {
    lassign [lindex $members $index] member_cells fixed_x fixed_y pins
    set fixed [expr {$pins - [llength $member_cells]}]
    if {$fixed > 0} {
      set sum_x [expr {$sum_x + $fixed_x}]
      set sum_y [expr {$sum_y + $fixed_y}]
      incr count $fixed
    }
  }
  if {$count > 0} {
    set position_x($inst) [expr {$sum_x / $count}]
    set position_y($inst) [expr {$sum_y / $count}]
    lappend wave $inst
  }
}
while {[llength $wave] > 0} {
  set next {}
  foreach inst $wave {
    foreach index [dict get $nets_of $inst] {
      foreach other [lindex $members $index 0] {
        if {![info exists position_x($other)]} {
          dict lappend next $other $inst
        }
      }
    }
  }
  dict for {inst sources} $next {
    set position_x($inst) [expr {[tcl::mathop::+ 0.0 {*}[lmap source $sources {set position_x($source)}]] / [llength $sources]}]
    set position_y($inst) [expr {[tcl::mathop::+ 0.0 {*}[lmap source $sources {set position_y($source)}]] / [llength $sources]}]
  }
  set wave [dict keys $next]
}

# Cells on no net with a placed pin start at the core's centre
set core [$block getCoreArea]
foreach inst [dict keys $new_insts] {
  if {![info exists position_x($inst)]} {
    set position_x($inst) [expr {([$core xMin] + [$core xMax]) / 2.0}]
    set position_y($inst) [expr {([$core yMin] + [$core yMax]) / 2.0}]
  }
}

# Copies of a frozen slice start at its place and hold it
set slice_start [slice_starts [dict keys $new_insts]]
dict for {inst point} $slice_start {
  lassign $point position_x($inst) position_y($inst)
}
puts "new cells that start at their frozen slice: [dict size $slice_start] of [dict size $new_insts]"

for {set pass 0} {$pass < 200} {incr pass} {
  dict for {inst indices} $nets_of {
    if {[dict exists $slice_start $inst]} {
      continue
    }
    set target_x 0.0
    set target_y 0.0
    foreach index $indices {
      lassign [lindex $members $index] member_cells fixed_x fixed_y pins
      foreach other $member_cells {
        if {$other ne $inst} {
          set fixed_x [expr {$fixed_x + $position_x($other)}]
          set fixed_y [expr {$fixed_y + $position_y($other)}]
        }
      }
      set target_x [expr {$target_x + $fixed_x / ($pins - 1)}]
      set target_y [expr {$target_y + $fixed_y / ($pins - 1)}]
    }
    set position_x($inst) [expr {$target_x / [llength $indices]}]
    set position_y($inst) [expr {$target_y / [llength $indices]}]
  }
}
set positions {}
foreach inst [dict keys $new_insts] {
  dict set positions $inst [list $position_x($inst) $position_y($inst)]
}

# Ties stand beside their loads, inverters beside their drivers
foreach entry [concat $ties $inverters] {
  lassign $entry tie load
  if {[dict exists $positions $load]} {
    dict set positions $tie [dict get $positions $load]
  } else {
    dict set positions $tie [inst_centre $load]
  }
}

# Each new cell goes to the free gap nearest its start position that holds
# it with its padding, the widest cells first, and only where a 20 um bin
# stays under the density limit. The frozen placement left gaps of two
# sites between padded cells, and few of the 35 that a scan flop needs
# (a legalizer that searched the whole core put the lanes' new flops
# 600 um away, in the side columns). Where no gap lies within 20 um, the
# frozen cells of one row beside the start position are packed sideways
# within their row to open one, when that costs less in distance and
# displacement. Only new cells and those packed cells move.
set density_bin   [expr {20 * $dbu}]
set density_limit 0.9
set shift_reach   [expr {20 * $dbu}]
set shift_rows    8
set shifted       {}

# After a detailed route no routed cell may move, since the router's
# incremental pass that follows the antenna repair knows only the repaired
# nets. It broke a net's connection in corr-eco-5 and 6 (DRT-0206), and
# packing a row for an antenna cell is one way to do that.
set shift_allowed 1

# Slacks order the legalizer once every new cell is connected. Timed while
# the loads of reused nets were still open, a copy of this stage stopped
# in the timer's threads (heap corruption, signal 6).
set slack_order 0


# Rows, and each row's cells as padded site intervals {first last inst},
# or {first last fixed} for what never moves
proc collect_rows {skip} {
  set block [ord::get_db_block]
  set pad   $::env(PLACE_PADDING)
  set rows  {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    lappend rows [list [$box yMin] [$box yMax] [lindex [$row getOrigin] 0] [[$row getSite] getWidth] [$row getSiteCount] [$row getOrient]]
  }
  set ::gap_rows [lsort -integer -index 0 $rows]

  # Rows beside a memory stay closed to new cells that start elsewhere:
  # their nets would cross the memory on Metal5 alone, and global routing
  # overflowed there. A cell that starts beside a memory, among frozen
  # registers there, may stay.
  set memories {}
  set ::memory_boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend memories $box
      lappend ::memory_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set ::row_open {}
  foreach row $::gap_rows {
    lassign $row y_min y_max x_origin site_width sites
    set open 1
    foreach box $memories {
      if {$y_min >= [$box yMin] && $y_max <= [$box yMax]
          && ($x_origin >= [$box xMax] || $x_origin + $sites * $site_width <= [$box xMin])} {
        set open 0
      }
    }
    lappend ::row_open $open
  }
  set shapes {}
  foreach inst [$block getInsts] {
    if {[dict exists $skip $inst] || [$inst getPlacementStatus] eq "NONE"} {
      continue
    }
    if {[[$inst getMaster] isBlock]} {
      lappend shapes [list [$inst getBBox] 0 fixed]
    } elseif {[is_clock_cell $inst]} {
      lappend shapes [list [$inst getBBox] $pad fixed]
    } else {
      lappend shapes [list [$inst getBBox] $pad $inst]
    }
  }
  foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} {
      lappend shapes [list [$blockage getBBox] 0 fixed]
    }
  }
  set items {}
  foreach shape $shapes {
    lassign $shape box extra owner
    set index 0
    foreach row $::gap_rows {
      lassign $row y_min y_max x_origin site_width sites
      if {[$box yMin] < $y_max && [$box yMax] > $y_min
          && [$box xMax] > $x_origin && [$box xMin] < $x_origin + $sites * $site_width} {
        set first [expr {int(floor(double([$box xMin] - $x_origin) / $site_width)) - $extra}]
        set last  [expr {int(ceil(double([$box xMax] - $x_origin) / $site_width)) + $extra}]
        dict lappend items $index [list $first $last $owner]
      }
      incr index
    }
  }
  set ::row_items {}
  set ::gaps {}
  for {set index 0} {$index < [llength $::gap_rows]} {incr index} {
    set list {}
    if {[dict exists $items $index]} {
      set list [lsort -integer -index 0 [dict get $items $index]]
    }
    dict set ::row_items $index $list
    row_gaps $index
  }
}

# Free site intervals of one row, from its cells
proc row_gaps {index} {
  set sites [lindex $::gap_rows $index 4]
  set free  {}
  set edge  0
  foreach item [dict get $::row_items $index] {
    lassign $item first last
    if {$first > $edge} {
      lappend free [list $edge [expr {min($first, $sites)}]]
    }
    set edge [expr {max($edge, $last)}]
  }
  if {$edge < $sites} {
    lappend free [list $edge $sites]
  }
  dict set ::gaps $index $free
}

proc add_item {index first last inst} {
  dict set ::row_items $index [lsort -integer -index 0 [concat [dict get $::row_items $index] [list [list $first $last $inst]]]]
  row_gaps $index
}

proc bin_key {x y} {
  return [expr {int($x / $::density_bin)}],[expr {int($y / $::density_bin)}]
}

proc fill_bins {skip} {
  set ::bin_used {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[dict exists $skip $inst] || [$inst getPlacementStatus] eq "NONE" || [[$inst getMaster] isBlock]} {
      continue
    }
    set master [$inst getMaster]
    dict incr ::bin_used [bin_key {*}[inst_centre $inst]] [expr {[$master getWidth] * [$master getHeight]}]
  }
}

proc bin_room {x y area} {
  set key   [bin_key $x $y]
  set used  [expr {[dict exists $::bin_used $key] ? [dict get $::bin_used $key] : 0}]
  return [expr {$used + $area <= $::density_limit * $::density_bin * $::density_bin}]
}

proc beside_memory {x y} {
  foreach box $::memory_boxes {
    lassign $box x_min y_min x_max y_max
    if {$y > $y_min && $y < $y_max && ($x < $x_min || $x > $x_max)} {
      return 1
    }
  }
  return 0
}

# Rows by distance from a target height
proc rows_near {target_y height} {
  set order {}
  set index 0
  foreach row $::gap_rows {
    lappend order [list $index [expr {abs([lindex $row 0] + $height / 2.0 - $target_y)}]]
    incr index
  }
  return [lsort -real -index 1 $order]
}

# Best free gap: {cost row site x}
proc best_gap {inst target_x target_y pad} {
  set master [$inst getMaster]
  set width  [$master getWidth]
  set height [$master getHeight]
  set best   ""
  set beside [beside_memory $target_x $target_y]
  foreach entry [rows_near $target_y $height] {
    lassign $entry index row_distance
    if {$best ne "" && $row_distance >= [lindex $best 0]} {
      break
    }
    if {![lindex $::row_open $index] && !$beside} {
      continue
    }
    lassign [lindex $::gap_rows $index] y_min y_max x_origin site_width
    set need [expr {int(ceil(double($width) / $site_width)) + 2 * $pad}]
    set want [expr {int(round(($target_x - $width / 2.0 - $x_origin) / $site_width)) - $pad}]
    foreach gap [dict get $::gaps $index] {
      lassign $gap first last
      if {$best ne ""} {
        if {$row_distance + $x_origin + $first * $site_width - $target_x >= [lindex $best 0]} {
          break
        }
        if {$row_distance + $target_x - $x_origin - $last * $site_width >= [lindex $best 0]} {
          continue
        }
      }
      if {$last - $first < $need} {
        continue
      }
      set site [expr {min(max($want, $first), $last - $need)}]
      set x    [expr {$x_origin + ($site + $pad) * $site_width}]
      set cost [expr {$row_distance + abs($x + $width / 2.0 - $target_x)}]
      if {($best eq "" || $cost < [lindex $best 0]) && [bin_room [expr {$x + $width / 2.0}] [expr {$y_min + $height / 2.0}] [expr {$width * $height}]]} {
        set best [list $cost $index $site $x]
      }
    }
  }
  return $best
}

# Best opening by packing one row's cells sideways beside the target:
# {cost row site x moves}, the moves as {item_position new_first}
proc best_shift {inst target_x target_y pad rows reach} {
  set master [$inst getMaster]
  set width  [$master getWidth]
  set height [$master getHeight]
  set best   ""
  set beside [beside_memory $target_x $target_y]
  foreach entry [lrange [rows_near $target_y $height] 0 [expr {2 * $rows}]] {
    lassign $entry index row_distance
    if {![lindex $::row_open $index] && !$beside} {
      continue
    }
    lassign [lindex $::gap_rows $index] y_min y_max x_origin site_width sites
    set need  [expr {int(ceil(double($width) / $site_width)) + 2 * $pad}]
    set want  [expr {int(round(($target_x - $width / 2.0 - $x_origin) / $site_width)) - $pad}]
    set items [dict get $::row_items $index]
    set count [llength $items]

    # Insertion point, and the free sites on each side of each cell
    set split 0
    while {$split < $count && [lindex $items $split 0] < $want} {
      incr split
    }
    set left  [expr {$split - 1}]
    set right $split
    set edge_left  [expr {$left >= 0 ? [lindex $items $left 1] : 0}]
    set edge_right [expr {$right < $count ? [lindex $items $right 0] : $sites}]
    set free [expr {$edge_right - $edge_left}]
    set moved_left  {}
    set moved_right {}
    set reach_sites [expr {$reach / $site_width}]
    while {$free < $need} {
      set gain_left -1
      if {$left >= 0 && [lindex $items $left 2] ne "fixed" && $want - [lindex $items $left 0] < $reach_sites} {
        set before [expr {$left > 0 ? [lindex $items [expr {$left - 1}] 1] : 0}]
        set gain_left [expr {max(0, [lindex $items $left 0] - $before)}]
      }
      set gain_right -1
      if {$right < $count && [lindex $items $right 2] ne "fixed" && [lindex $items $right 1] - $want < $reach_sites} {
        set after [expr {$right < $count - 1 ? [lindex $items [expr {$right + 1}] 0] : $sites}]
        set gain_right [expr {max(0, $after - [lindex $items $right 1])}]
      }
      if {$gain_left < 0 && $gain_right < 0} {
        break
      }
      if {$gain_left >= $gain_right} {
        lappend moved_left $left
        incr free $gain_left
        incr left -1
      } else {
        lappend moved_right $right
        incr free $gain_right
        incr right
      }
    }
    if {$free < $need} {
      continue
    }

    # Cells on the left pack leftwards, those on the right rightwards
    set moves {}
    set displacement 0
    set edge [expr {$left >= 0 ? [lindex $items $left 1] : 0}]
    foreach position [lreverse $moved_left] {
      lassign [lindex $items $position] first last
      set new_first [expr {$first > $edge ? $edge : $first}]
      lappend moves [list $position $new_first]
      incr displacement [expr {$first - $new_first}]
      set edge [expr {$new_first + $last - $first}]
    }
    set opening_first $edge
    set edge [expr {$right < $count ? [lindex $items $right 0] : $sites}]
    foreach position [lreverse $moved_right] {
      lassign [lindex $items $position] first last
      set new_last  [expr {$last < $edge ? $edge : $last}]
      set new_first [expr {$new_last - ($last - $first)}]
      lappend moves [list $position $new_first]
      incr displacement [expr {$new_first - $first}]
      set edge $new_first
    }
    set opening_last $edge

    # The opening lies within the row
    set opening_first [expr {max($opening_first, 0)}]
    set opening_last  [expr {min($opening_last, $sites)}]
    if {$opening_last - $opening_first < $need} {
      continue
    }
    set site [expr {min(max($want, $opening_first), $opening_last - $need)}]
    set x    [expr {$x_origin + ($site + $pad) * $site_width}]
    set cost [expr {$row_distance + abs($x + $width / 2.0 - $target_x) + $displacement * $site_width}]
    if {$best eq "" || $cost < [lindex $best 0]} {
      set best [list $cost $index $site $x $moves]
    }
  }
  return $best
}

proc place_in_gap {inst target_x target_y pad {trigger ""} {most ""}} {
  set master [$inst getMaster]
  set width  [$master getWidth]
  set height [$master getHeight]
  set gap    [best_gap $inst $target_x $target_y $pad]
  set shift  ""
  if {$trigger eq ""} {
    set trigger $::shift_reach
  }
  if {$most ne "" && $most < $trigger} {
    set trigger $most
  }
  if {$::shift_allowed && ($gap eq "" || [lindex $gap 0] > $trigger)} {
    set shift [best_shift $inst $target_x $target_y $pad $::shift_rows $::shift_reach]
  }

  # A cell with a limit takes no place that costs more, and is left as it
  # stands for the caller
  if {$most ne ""} {
    if {$gap ne "" && [lindex $gap 0] > $most} {
      set gap ""
    }
    if {$shift ne "" && [lindex $shift 0] > $most} {
      set shift ""
    }
    if {$gap eq "" && $shift eq ""} {
      return 0
    }
  }

  # Where no row beside the start can open, the search widens
  set rows  $::shift_rows
  set reach $::shift_reach
  while {$::shift_allowed && $gap eq "" && $shift eq "" && $rows < [llength $::gap_rows]} {
    set rows  [expr {$rows * 4}]
    set reach [expr {$reach * 2}]
    set shift [best_shift $inst $target_x $target_y $pad $rows $reach]
  }
  if {$shift ne "" && ($gap eq "" || [lindex $shift 0] < [lindex $gap 0])} {
    lassign $shift cost index site x moves
    lassign [lindex $::gap_rows $index] y_min y_max x_origin site_width
    set items [dict get $::row_items $index]
    foreach move $moves {
      lassign $move position new_first
      lassign [lindex $items $position] first last other
      set offset [expr {($new_first - $first) * $site_width}]
      lassign [$other getLocation] other_x other_y
      $other setLocation [expr {$other_x + $offset}] $other_y
      dict set ::shifted $other 1
      lset items $position [list $new_first [expr {$last + $new_first - $first}] $other]
    }
    dict set ::row_items $index $items
  } elseif {$gap ne ""} {
    lassign $gap cost index site x
  } else {
    error "no free gap holds [$inst getName] ([$master getName])"
  }
  lassign [lindex $::gap_rows $index] y_min y_max x_origin site_width sites orient
  set need [expr {int(ceil(double($width) / $site_width)) + 2 * $pad}]
  add_item $index $site [expr {$site + $need}] $inst
  $inst setOrient $orient
  $inst setLocation [expr {int($x)}] $y_min
  $inst setPlacementStatus PLACED
  dict incr ::bin_used [bin_key [expr {$x + $width / 2.0}] [expr {$y_min + $height / 2.0}]] [expr {$width * $height}]
  return 1
}

# Where no place lies near, a gate or buffer with time to spare gives up
# its sites: {cost row site x evicted}. The lanes' rows were full within
# 20 um of the repaired cells in a trial of this stage, and 30 of the 40
# cells that the placement's repair resized found their nearest gap 37 to
# 350 um away. A cell may go when its outputs have more than 1 ns of setup
# slack at slow; frozen registers, the clock tree, antenna cells and the
# cells being placed stay.
proc evictable {inst} {
  if {[dict exists $::evict_cache $inst]} {
    return [dict get $::evict_cache $inst]
  }
  set ok 0
  set master [[$inst getMaster] getName]
  if {![dict exists $::placed_new $inst] && ![is_clock_cell $inst] && ![regexp {antenna|tie} $master]
      && !([is_sequential $inst] && [dict exists $::cells_before [$inst getName]])} {
    set slack [dict get [cell_slack_now [list $inst]] $inst]
    set ok [expr {$slack > 1.0}]
  }
  dict set ::evict_cache $inst $ok
  return $ok
}

proc best_evict {inst target_x target_y pad rows reach} {
  set master [$inst getMaster]
  set width  [$master getWidth]
  set height [$master getHeight]
  set best   ""
  set beside [beside_memory $target_x $target_y]
  foreach entry [lrange [rows_near $target_y $height] 0 [expr {2 * $rows}]] {
    lassign $entry index row_distance
    if {![lindex $::row_open $index] && !$beside} {
      continue
    }
    lassign [lindex $::gap_rows $index] y_min y_max x_origin site_width sites
    set need  [expr {int(ceil(double($width) / $site_width)) + 2 * $pad}]
    set want  [expr {int(round(($target_x - $width / 2.0 - $x_origin) / $site_width)) - $pad}]
    set reach_sites [expr {$reach / $site_width}]
    set items [dict get $::row_items $index]
    set count [llength $items]
    set left_edge 0
    for {set k 0} {$k < $count} {incr k} {
      lassign [lindex $items $k] first last owner
      if {$owner ne "fixed" && abs($first - $want) < $reach_sites && [evictable $owner]} {
        set right_edge [expr {min($k < $count - 1 ? [lindex $items [expr {$k + 1}] 0] : $sites, $sites)}]
        if {$right_edge - $left_edge >= $need} {
          set site [expr {min(max($want, $left_edge), $right_edge - $need)}]
          set x    [expr {$x_origin + ($site + $pad) * $site_width}]
          set cost [expr {$row_distance + abs($x + $width / 2.0 - $target_x)}]
          if {$best eq "" || $cost < [lindex $best 0]} {
            set best [list $cost $index $site $x $owner]
          }
        }
      }
      set left_edge [expr {max($left_edge, $last)}]
    }
  }
  return $best
}

proc place_by_eviction {inst target_x target_y pad most} {
  set best [best_evict $inst $target_x $target_y $pad $::shift_rows $::shift_reach]
  if {$best eq "" || [lindex $best 0] > $most} {
    return 0
  }
  lassign $best cost index site x evicted
  set items [dict get $::row_items $index]
  set at [lsearch -exact -index 2 $items $evicted]
  dict set ::row_items $index [lreplace $items $at $at]
  row_gaps $index
  dict set ::evict_cache $evicted 0
  dict set ::evict_cache $inst 0

  set master [$inst getMaster]
  lassign [lindex $::gap_rows $index] y_min y_max x_origin site_width sites orient
  set need [expr {int(ceil(double([$master getWidth]) / $site_width)) + 2 * $pad}]
  add_item $index $site [expr {$site + $need}] $inst
  $inst setOrient $orient
  $inst setLocation [expr {int($x)}] $y_min
  $inst setPlacementStatus PLACED

  set evicted_pad [expr {[[$evicted getMaster] getName] in {sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_2} ? 0 : $::env(PLACE_PADDING)}]
  place_in_gap $evicted {*}[inst_centre $evicted] $evicted_pad
  incr ::evictions
  return 1
}

# The sites that a cell of the given master takes where the cell stands,
# as {row first last} for each row that it covers
proc footprint {inst master pad} {
  lassign [$inst getLocation] x y
  set x_max [expr {$x + [$master getWidth]}]
  set y_max [expr {$y + [$master getHeight]}]
  set sites {}
  set index 0
  foreach row $::gap_rows {
    lassign $row y_min y_max_row x_origin site_width row_sites
    if {$y < $y_max_row && $y_max > $y_min && $x_max > $x_origin && $x < $x_origin + $row_sites * $site_width} {
      lappend sites [list $index \
        [expr {int(floor(double($x - $x_origin) / $site_width)) - $pad}] \
        [expr {int(ceil(double($x_max - $x_origin) / $site_width)) + $pad}]]
    }
    incr index
  }
  return $sites
}
proc remove_item {index first last} {
  set items [dict get $::row_items $index]
  set at [lsearch -exact $items [list $first $last fixed]]
  if {$at >= 0} {
    dict set ::row_items $index [lreplace $items $at $at]
    row_gaps $index
  }
}

# Worst slack at slow of each cell's outputs, on placement parasitics with
# the cells where they stand, legal or not
proc cell_slacks {insts} {
  estimate_parasitics -placement
  return [cell_slack_now $insts]
}
proc cell_slack_now {insts} {
  set slacks {}
  foreach inst $insts {
    set worst 1e30
    # Names of the frozen netlist hold their escapes already
    set name [$inst getName]
    if {[string first "\\" $name] < 0} {
      set name [string map {[ \\[ ] \\]} $name]
    }
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set pin [get_pins -quiet $name/[[$iterm getMTerm] getName]]
      if {[llength $pin] != 1} {
        continue
      }
      set slack [get_property $pin slack_max]
      if {[string is double -strict $slack] && $slack < $worst} {
        set worst $slack
      }
    }
    dict set slacks $inst $worst
  }
  return $slacks
}

# The cells of ::placed_new, each from the centre of where it stands. A
# limit in place of the density limit lets cells that the timing repair
# resized or inserted stay where the repair put them: under the 90% limit
# the legalizer moved them up to 376 um from the bins of the lanes.
# The cells that miss setup come first, the worst first, so that they take
# the places nearest their starts, and they pack a row's cells sideways
# rather than take a free gap more than 2 um away. In corr-eco-10 the
# widest came first, and the legalizer spread the copied adders' carry
# chains.
# Cells in resized (inst -> master before the repair) keep their old sites
# until their turn. A resized cell that finds no place within 10 um of
# where it stands, even by moving a cell with time to spare, takes its old
# master and its old sites again: in the repair round of corr-eco-11,
# buffers upsized to size 16 moved up to 554 um, and frozen adder gates of
# size 2 up to 94 um, which took the round's estimate of +0.03 ns to
# -2.31 ns after the route.
proc place_new_cells {{improve 0} {limit ""} {resized {}}} {
  set saved_limit $::density_limit
  if {$limit ne ""} {
    set ::density_limit $limit
  }
  set block [ord::get_db_block]
  set dbu   [$block getDefUnits]
  set db    [ord::get_db]
  collect_rows $::placed_new
  fill_bins $::placed_new
  set reserved {}
  dict for {inst old} $resized {
    if {![dict exists $::placed_new $inst]} {
      continue
    }
    set pad [expr {$old in {sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_2} ? 0 : $::env(PLACE_PADDING)}]
    set sites [footprint $inst [$db findMaster $old] $pad]
    foreach site $sites {
      lassign $site index first last
      add_item $index $first $last fixed
    }
    dict set reserved $inst [list $sites [$inst getLocation] [$inst getOrient]]
  }
  set reverted 0
  set reverted_cells {}
  if {$::slack_order} {
    set slacks [cell_slacks [dict keys $::placed_new]]
  } else {
    set slacks {}
    foreach inst [dict keys $::placed_new] {
      dict set slacks $inst 1e30
    }
  }
  set ::evict_cache {}
  set ::evictions 0
  set order {}
  foreach inst [dict keys $::placed_new] {
    set slack [dict get $slacks $inst]
    lappend order [list $inst [[$inst getMaster] getWidth] [expr {$slack < 0 ? $slack : 0.0}]]
  }
  set order [lsort -real -increasing -index 2 [lsort -integer -decreasing -index 1 $order]]
  set core     [$block getCoreArea]
  set middle   [expr {[$core yMin] + [$core yMax]}]
  set memories {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend memories [$inst getBBox]
    }
  }
  set critical 0
  foreach entry $order {
    lassign $entry inst width slack
    set trigger ""
    if {$slack < 0} {
      set trigger [expr {2 * $dbu}]
      incr critical
    }
    lassign [inst_centre $inst] x y

    # A start inside a memory moves to the nearer of the memory's edge
    # that faces the band between the memories and its side edges, where
    # frozen registers of the lanes stand in the columns beside it
    foreach box $memories {
      if {$x > [$box xMin] && $x < [$box xMax] && $y > [$box yMin] && $y < [$box yMax]} {
        set band_y [expr {[$box yMin] + [$box yMax] < $middle ? [$box yMax] : [$box yMin]}]
        set side_x [expr {$x - [$box xMin] < [$box xMax] - $x ? [$box xMin] - 1 : [$box xMax] + 1}]
        if {abs($band_y - $y) <= abs($side_x - $x)} {
          set y $band_y
        } else {
          set x $side_x
        }
      }
    }
    # A new buffer or delay cell that an input port drives stands beside
    # the port's pin: in corr-eco-10 a delay cell that the hold repair put
    # on scan_in[0], 267 um from the pin, broke the antenna rule (ratio 330
    # on Metal4), since a port's wire has no diode in the partition
    set iterms {}
    if {[regexp {buf|dlygate} [[$inst getMaster] getName]] && ![dict exists $::cells_before [$inst getName]]} {
      set iterms [$inst getITerms]
    }
    foreach iterm $iterms {
      set net [$iterm getNet]
      if {[$iterm isInputSignal] && $net ne "NULL" && ![$net isSpecial] && [llength [$net getBTerms]] == 1} {
        set bterm [lindex [$net getBTerms] 0]
        if {[$bterm getIoType] eq "INPUT"} {
          set box [$bterm getBBox]
          set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
          set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
        }
      }
    }
    set pad [expr {[[$inst getMaster] getName] in {sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_2} ? 0 : $::env(PLACE_PADDING)}]
    set near [expr {10 * $dbu}]
    if {![dict exists $reserved $inst]} {
      if {$slack < 0 && ([place_in_gap $inst $x $y $pad $trigger $near] || [place_by_eviction $inst $x $y $pad $near])} {
        continue
      }
      place_in_gap $inst $x $y $pad $trigger
      continue
    }
    lassign [dict get $reserved $inst] sites location orient
    foreach site $sites {
      remove_item {*}$site
    }
    if {[place_in_gap $inst $x $y $pad $trigger $near] || [place_by_eviction $inst $x $y $pad $near]} {
      continue
    }
    $inst swapMaster [$db findMaster [dict get $resized $inst]]
    $inst setLocation {*}$location
    $inst setOrient $orient
    $inst setPlacementStatus PLACED
    foreach site $sites {
      lassign $site index first last
      add_item $index $first $last $inst
    }
    dict set reverted_cells $inst 1
    incr reverted
  }
  puts "legalized [llength $order] cells, [expr {$critical}] missing setup first, [expr {$reverted}] resized cells back to their old master, $::evictions new cells moved away for them"

  # A cell back on its old sites stands as the frozen flow placed it, which
  # may be closer to its neighbours than the padding, and is held
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && (![dict exists $::placed_new $inst] || [dict exists $reverted_cells $inst])} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  set_placement_padding -global -left $::env(PLACE_PADDING) -right $::env(PLACE_PADDING)
  set_placement_padding -masters {sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_2} -left 0 -right 0
  detailed_placement -max_displacement {20 10}
  if {$improve} {
    improve_placement
  }
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }

  # The padding binds the new cells alone: cells that the frozen flow
  # placed without it (antenna cells, repair buffers) keep their spots
  set_placement_padding -global -left 0 -right 0
  set ::density_limit $saved_limit
}

# Masters of every cell, and the cells new or resized since such a list:
# the latter go to ::placed_new, and the resized ones come back as a dict
# inst -> master before
proc masters_now {} {
  set masters {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set masters $inst [[$inst getMaster] getName]
  }
  return $masters
}
proc changes_since {before} {
  set ::placed_new {}
  set resized {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![dict exists $before $inst]} {
      dict set ::placed_new $inst 1
    } elseif {[dict get $before $inst] ne [[$inst getMaster] getName]} {
      dict set ::placed_new $inst 1
      dict set resized $inst [dict get $before $inst]
    }
  }
  return $resized
}

# Sizing in place: each resized cell keeps its centre, and the detailed
# placement legalizes the whole partition, the clock tree held, so that
# neighbours move aside by a few sites. The partition's placement is not
# frozen, and every wire is routed again after each legalization. In
# corr-eco-13 the lanes' rows had no gap within 10 um for most upsized
# cells: at the placement stage they took the nearest room (+0.001 ns on
# the repair's estimate, -0.726 ns after it), and in the round 69 of them
# took their old size back (-0.618 ns, then -1.380 ns). Without padding,
# since the frozen flow placed its own repair cells without it.
proc legalize_in_place {resized} {
  set block [ord::get_db_block]
  set db    [ord::get_db]
  dict for {inst old} $resized {
    set grow [expr {[[$inst getMaster] getWidth] - [[$db findMaster $old] getWidth]}]
    lassign [$inst getLocation] x y
    $inst setLocation [expr {$x - $grow / 2}] $y
  }
  set held     {}
  set released {}
  foreach inst [$block getInsts] {
    set status [$inst getPlacementStatus]
    if {[[$inst getMaster] isBlock] || $status ni {PLACED LOCKED}} {
      continue
    }
    if {[is_clock_cell $inst]} {
      if {$status eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend held $inst
      }
    } elseif {$status eq "LOCKED"} {
      $inst setPlacementStatus PLACED
      lappend released $inst
    }
  }
  set before {}
  set orients {}
  foreach inst [$block getInsts] {
    dict set before $inst [$inst getLocation]
    dict set orients $inst [$inst getOrient]
  }
  # The reach widens where the lanes' rows hold no room for a wide cell: in
  # corr-eco-14's round two frozen flops found none within 40 um and two
  # rows (DPL-0036)
  set_placement_padding -global -left 0 -right 0
  set reach ""
  foreach displacement {{40 10} {100 30} {200 60}} {
    if {![catch {detailed_placement -max_displacement $displacement} message]} {
      set reach $displacement
      break
    }
    puts "sized in place: the legalization within $displacement um failed: $message"
    # A failed legalization leaves cells moved, and not the same ones from
    # run to run: corr-eco-18 and its rebuild corr-eco-19 met DPL-0036 on
    # the same input with one and with no rip-up success, and went on from
    # there. The next reach starts from the positions before the first.
    dict for {inst location} $before {
      $inst setOrient [dict get $orients $inst]
      $inst setLocation {*}$location
    }
  }
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  foreach inst $released {
    $inst setPlacementStatus LOCKED
  }
  set moved 0
  set farthest 0
  dict for {inst location} $before {
    lassign $location x y
    lassign [$inst getLocation] new_x new_y
    set distance [expr {abs($new_x - $x) + abs($new_y - $y)}]
    if {$distance > 0} {
      incr moved
      set farthest [expr {max($farthest, $distance)}]
    }
  }
  if {$reach eq ""} {
    error "sized in place: no legalization within 200 um"
  }
  puts [format "sized in place: %d cells resized, %d cells moved by the legalization within {%s} um, farthest %.2f um" \
    [dict size $resized] $moved $reach [expr {double($farthest) / [$block getDefUnits]}]]
}

set placed_new {}
dict for {inst position} $positions {
  lassign $position x y
  set master [$inst getMaster]
  $inst setLocation [expr {int($x - [$master getWidth] / 2)}] [expr {int($y - [$master getHeight] / 2)}]
  $inst setPlacementStatus PLACED
  dict set placed_new $inst 1
}
# The legalizer moves the new cells out of their crowded start positions,
# and the detailed placement optimizer then shortens their nets, the
# placed cells still held
place_new_cells 1
check_placement -verbose

# ============================================================================
# Reused nets, clocks and scan
# ============================================================================

# Each load of a reused net joins the nearest layout copy with room under
# the kit's fanout limit of 8. A clock pin joins a leaf of its clock's
# tree, never a trunk, and only a leaf with a sink within the tree
# builder's cluster diameter of 60 um. Where no copy will do, the nearest
# copy's driving buffer is cloned beside the load, on the same input net,
# and the clone's net joins the copies; a copy driven by a register takes
# the load over the limit and is buffered by the electrical repair below.
# Copies behind delay cells are left to their hold paths.
set max_fanout    8
set cluster_reach [expr {60 * $dbu}]
set clones        {}

proc is_clock_leaf {net} {
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "CLK" && ![$iterm isOutputSignal]} {
      return 1
    }
  }
  return 0
}

# The copies of a signature that a data or a clock pin may join, each with
# the points that its distance counts from: the driver, or for a clock
# leaf its sinks, as the tree builder's clusters are measured
set copy_points {}
proc copies_of {signature clock} {
  global copy_points layout_nets block
  if {[dict exists $copy_points $signature,$clock]} {
    return [dict get $copy_points $signature,$clock]
  }
  set copies {}
  foreach name [dict get $layout_nets $signature] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      continue
    }
    set driver [net_driver_iterm $net]
    if {$driver ne "NULL" && [string match sg13g2_dlygate* [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    set points {}
    if {$clock} {
      foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] eq "CLK" && ![$iterm isOutputSignal]} {
          lappend points [inst_centre [$iterm getInst]]
        }
      }
    } elseif {$driver ne "NULL"} {
      lappend points [inst_centre [$driver getInst]]
    } else {
      set box [[lindex [$net getBTerms] 0] getBBox]
      lappend points [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
    }
    if {[llength $points] > 0} {
      lappend copies [list $net $points]
    }
  }
  dict set copy_points $signature,$clock $copies
  return $copies
}

proc join_nearest_copy {inst pin signature} {
  global copy_points block max_fanout cluster_reach clones
  set iterm [$inst findITerm $pin]
  set clock [expr {$pin eq "CLK" || ($pin in {GATE GATE_N} && [[$inst getMaster] findMTerm CLK] eq "NULL")}]
  lassign [inst_centre $inst] x y

  # Copies by distance
  set copies {}
  foreach entry [copies_of $signature $clock] {
    lassign $entry net points
    set nearest ""
    foreach point $points {
      set distance [expr {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y)}]
      if {$nearest eq "" || $distance < $nearest} {
        set nearest $distance
      }
    }
    lappend copies [list $net $nearest]
  }
  if {[llength $copies] == 0} {
    error "no layout copy of [$inst getName]/$pin's net ($signature)"
  }
  set copies [lsort -real -index 1 $copies]

  foreach entry $copies {
    lassign $entry net distance
    if {$clock && $distance > $cluster_reach} {
      break
    }
    if {[net_fanout $net] < $max_fanout} {
      $iterm connect $net
      return
    }
  }

  # A clone of the nearest copy's buffer whose input net has room
  foreach entry $copies {
    set net    [lindex $entry 0]
    set driver [net_driver_iterm $net]
    if {$driver eq "NULL" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    set buffer [$driver getInst]
    set input  [[$buffer findITerm A] getNet]
    if {[net_fanout $input] >= $max_fanout} {
      continue
    }
    set count  [llength $clones]
    set kind   [expr {$clock ? "clock_" : ""}]
    set clone  [odb::dbInst_create $block [$buffer getMaster] eco_${kind}buffer_$count]
    set output [odb::dbNet_create $block eco_${kind}net_$count]
    $output setSigType [$net getSigType]
    [$clone findITerm A] connect $input
    [$clone findITerm X] connect $output
    $iterm connect $output
    set box [$inst getBBox]
    $clone setLocation [$box xMin] [$box yMin]
    $clone setPlacementStatus PLACED
    lappend clones $clone
    dict lappend copy_points $signature,$clock [list $output [list [list $x $y]]]
    return
  }
  # A data pin whose copies are all full joins the nearest one, and the
  # electrical repair that follows buffers that net
  if {$clock} {
    error "no leaf of [$inst getName]/$pin's clock ($signature) has room, and none can be cloned"
  }
  $iterm connect [lindex $copies 0 0]
}

foreach entry $pending {
  join_nearest_copy {*}$entry
}
puts "reused nets joined: [llength $pending] loads"

# Each chain, traced from its scan_in pin through buffers and delay cells
# to its lockup latch: the chain of each flop, the lengths, and the faults
# found. The next link is the one scan input or latch that the net reaches
# through buffers.
proc scan_successor {net} {
  set found {}
  set nets  [list $net]
  for {set index 0} {$index < [llength $nets]} {incr index} {
    foreach iterm [[lindex $nets $index] getITerms] {
      set inst   [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin    [[$iterm getMTerm] getName]
      if {$pin eq "SCD" || ($pin eq "D" && [string match sg13g2_dllrq* $master])} {
        lappend found $inst
      } elseif {$pin eq "A" && [regexp {^sg13g2_(buf|dlygate)} $master] && [[$inst findITerm X] getNet] ne "NULL"} {
        lappend nets [[$inst findITerm X] getNet]
      }
    }
  }
  return $found
}

proc trace_chains {} {
  set block   [ord::get_db_block]
  set flops   {}
  set lengths {}
  set faults  {}
  for {set chain 0} {$chain < $::env(SCAN_CHAINS)} {incr chain} {
    set net    [[$block findBTerm scan_in\[$chain\]] getNet]
    set length 0
    while {1} {
      set next [scan_successor $net]
      if {[llength $next] != 1} {
        lappend faults "chain $chain reaches [llength $next] scan inputs from net [$net getName]"
        break
      }
      set inst [lindex $next 0]
      if {[string match sg13g2_dllrq* [[$inst getMaster] getName]]} {
        break
      }
      if {[dict exists $flops $inst]} {
        lappend faults "chain $chain passes [$inst getName] twice"
        break
      }
      dict set flops $inst $chain
      incr length
      set net [[$inst findITerm Q] getNet]
    }
    lappend lengths $length
  }
  return [list $flops $lengths $faults]
}

# Scan: each new flop goes into a chain ahead of a stitched scan flop,
# whose scan input it takes over. The chains run in bands from south to
# north, and the new flops gather in the lanes' bands, so each goes to the
# shortest chain among the flops within 100 um of its nearest one. The
# reset synchronizer's stages stay together.
lassign [trace_chains] chain_of chain_lengths chain_faults
if {[llength $chain_faults] > 0} {
  error "the frozen chains do not trace: [lindex $chain_faults 0]"
}
set stitched {}
dict for {inst chain} $chain_of {
  if {![string match {*u_rstsync.*} [$inst getName]]} {
    lappend stitched [list $inst {*}[inst_centre $inst]]
  }
}
set scan_reach [expr {100 * $dbu}]
set scan_enable P:scan_en
set insertions {}
foreach name $new_registers {
  set inst [dict get $new_cells $name]
  lassign [inst_centre $inst] x y
  set near {}
  set region [column_of $x $y]
  foreach entry $stitched {
    lassign $entry other other_x other_y
    lappend near [list $other [expr {abs($other_x - $x) + abs($other_y - $y)}] [expr {[column_of $other_x $other_y] == $region}]]
  }
  # A flop joins a chain on its own side of a column's edge, where one is
  # near, so that the chain crosses the edge no more often than before
  set near [lsort -real -index 1 $near]
  set same [lsearch -all -inline -index 2 $near 1]
  if {[llength $same] > 0 && [lindex $same 0 1] <= [lindex $near 0 1] + $scan_reach} {
    set near $same
  }
  set limit [expr {[lindex $near 0 1] + $scan_reach}]
  set next ""
  foreach entry $near {
    lassign $entry other distance
    if {$distance > $limit} {
      break
    }
    set chain [dict get $chain_of $other]
    if {$next eq "" || [lindex $chain_lengths $chain] < [lindex $chain_lengths [dict get $chain_of $next]]} {
      set next $other
    }
  }
  set chain [dict get $chain_of $next]
  lset chain_lengths $chain [expr {[lindex $chain_lengths $chain] + 1}]
  set scan_net [[$next findITerm SCD] getNet]
  [$next findITerm SCD] disconnect
  [$inst findITerm SCD] connect $scan_net
  set output [[$inst findITerm Q] getNet]
  if {$output eq "NULL"} {
    set output [odb::dbNet_create $block eco_scan_[llength $insertions]]
    [$inst findITerm Q] connect $output
  }
  [$next findITerm SCD] connect $output
  join_nearest_copy $inst SCE $scan_enable
  lappend insertions [list $name [$next getName]]
}
puts "scan flops inserted into chains: [llength $insertions]"

# Cloned buffers stand where their first load is, until legalized
set slack_order 1
set placed_new {}
foreach clone $clones {
  dict set placed_new $clone 1
}
if {[llength $clones] > 0} {
  place_new_cells
}
puts "buffers cloned for room under the fanout limit: [llength $clones]"

# Reused copies that no load joined
set work {}
foreach name [dict keys $reserved] {
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    lappend work $net
  }
}
set unused [sweep_nets $work {}]
set removed_cells [concat $removed_cells $unused]
puts "swept after joining: [llength $unused] cells"

# The gain of moving a new cell to the other side: nets that stop crossing
# less nets that start to
proc fm_gain {inst} {
  set side [dict get $::fm_side $inst]
  set gain 0
  foreach name [dict get $::fm_nets_of $inst] {
    lassign [dict get $::fm_count $name] outside inside
    if {$side} {
      set from $inside
      set to   $outside
    } else {
      set from $outside
      set to   $inside
    }
    if {$from == 1 && $to > 0} {
      incr gain
    } elseif {$to == 0 && $from > 1} {
      incr gain -1
    }
  }
  return $gain
}
proc fm_move {inst} {
  set side [dict get $::fm_side $inst]
  foreach name [dict get $::fm_nets_of $inst] {
    lassign [dict get $::fm_count $name] outside inside
    if {$side} {
      dict set ::fm_count $name [list [incr outside] [incr inside -1]]
    } else {
      dict set ::fm_count $name [list [incr outside -1] [incr inside]]
    }
  }
  dict set ::fm_side $inst [expr {!$side}]
  set area [dict get $::fm_area $inst]
  set ::fm_room [expr {$side ? $::fm_room + $area : $::fm_room - $area}]
}

# A position moves into the column that its cell takes, or out of one that
# it does not, to the edge that faces the band
proc on_side {inst x y} {
  set want [expr {[dict exists $::column_side $inst] ? [dict get $::column_side $inst] : -1}]
  set at   [column_of $x $y]
  if {$want == $at} {
    return [list $x $y]
  }
  set margin [expr {3 * [[ord::get_db_block] getDefUnits]}]
  if {$want >= 0} {
    lassign [lindex $::columns $want] x_min y_min x_max y_max
    return [list [expr {min(max($x, $x_min + $margin), $x_max - $margin)}] [expr {min(max($y, $y_min + $margin), $y_max - $margin)}]]
  }
  lassign [lindex $::columns $at] x_min y_min x_max y_max
  set core [[ord::get_db_block] getCoreArea]
  if {$y_min + $y_max < [$core yMin] + [$core yMax]} {
    return [list $x [expr {$y_max + $margin}]]
  }
  return [list $x [expr {$y_min - $margin}]]
}

# The start positions knew only the nets with one layout copy, and the
# loads of the others joined their nearest copy from where the legalizer
# put them, up to 700 um away. With every connection now made, the new
# cells take their sides of the columns' edges, start again from the mean
# of their nets' other pins, with the placed cells held, and are placed
# again. The loads of reused nets then join the copies nearest to where
# they stand, which changes the nets that the partition counts, so the
# round runs twice.
set crossings_before [column_crossings]
for {set round 1} {$round <= 2} {incr round} {
  set placed_new {}
  foreach inst [$block getInsts] {
    if {![dict exists $cells_before [$inst getName]]} {
      dict set placed_new $inst 1
    }
  }
  # Copies of a frozen slice return to its place, and take no part in the
  # partition or in the moves below
  set slice_start [slice_starts [dict keys $placed_new]]
  dict for {inst point} $slice_start {
    lassign $point x y
    set master [$inst getMaster]
    $inst setLocation [expr {int($x - [$master getWidth] / 2)}] [expr {int($y - [$master getHeight] / 2)}]
  }
  puts "placement round $round: new cells at their frozen slice [dict size $slice_start] of [dict size $placed_new]"

  set cell_nets {}
  dict for {inst flag} $placed_new {
    lassign [inst_centre $inst] position_x($inst) position_y($inst)
    if {[dict exists $slice_start $inst]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] eq "CLOCK"} {
        continue
      }
      # A wide net pulls only the cell that drives it, with the weight of
      # its loads: in corr-eco-13 the lanes' new bound selects (positive_real,
      # 21 loads each) followed their one input alone and stood 380 to 520 um
      # from their loads' centre, and their buffer trees of size 1 took 2.4 ns
      set pins   [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
      set weight 1
      if {$pins > 16} {
        if {![$iterm isOutputSignal] || [$net getSigType] ne "SIGNAL"} {
          continue
        }
        set weight [expr {$pins - 1}]
      }
      set fixed_x 0.0
      set fixed_y 0.0
      set others  {}
      foreach other [$net getITerms] {
        set other_inst [$other getInst]
        if {$other_inst eq $inst} {
          continue
        }
        if {[dict exists $placed_new $other_inst]} {
          lappend others $other_inst
        } else {
          lassign [iterm_point $other] x y
          set fixed_x [expr {$fixed_x + $x}]
          set fixed_y [expr {$fixed_y + $y}]
        }
      }
      foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        set fixed_x [expr {$fixed_x + ([$box xMin] + [$box xMax]) / 2.0}]
        set fixed_y [expr {$fixed_y + ([$box yMin] + [$box yMax]) / 2.0}]
      }
      dict lappend cell_nets $inst [list $fixed_x $fixed_y [expr {$pins - 1}] $others $weight]
    }
  }

  # Each new cell takes a side of each column's edge: in the column or out
  # of it. The frozen layout's nets between the band and the lane registers
  # in the columns use most of the edge's upright tracks already, and in
  # corr-eco-3 the nets that the patch added across the south-west column's
  # edge (186 against 120) overflowed across the memory, where the detailed
  # router shorted them to its supply pins. A Fiduccia-Mattheyses partition
  # of the new cells, the frozen ones held where they stand, minimizes the
  # nets with pins on both sides. Nets of more than 32 pins (reset, scan
  # enable, clocks) cross anyway and do not count. A column takes new cells
  # up to its free area under the density limit.
  set partition_pins 32
  set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
  set padding    [expr {2 * $::env(PLACE_PADDING) * $site_width}]
  set column_side {}
  for {set column 0} {$column < [llength $columns]} {incr column} {
    lassign [lindex $columns $column] x_min y_min x_max y_max

    # Nets of the new cells: {outside inside} pin counts, and their cells
    set fm_side {}
    set fm_count {}
    set fm_cells {}
    set fm_nets_of {}
    dict for {inst flag} $placed_new {
      dict set fm_side $inst [expr {[column_of {*}[inst_centre $inst]] == $column}]
    }
    set anchored {}
    dict for {inst flag} $placed_new {
      set nets {}
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] ne "SIGNAL"} {
          continue
        }
        set name [$net getName]
        if {[dict exists $fm_count $name]} {
          if {$name ni $nets} {
            lappend nets $name
          }
          continue
        }
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] > $partition_pins} {
          continue
        }
        set inside  0
        set outside 0
        set cells   {}
        foreach other [$net getITerms] {
          set other_inst [$other getInst]
          if {[dict exists $placed_new $other_inst]} {
            if {$other_inst ni $cells} {
              lappend cells $other_inst
              if {[dict get $fm_side $other_inst]} { incr inside } else { incr outside }
            }
          } elseif {[column_of {*}[iterm_point $other]] == $column} {
            incr inside
            dict set anchored $name 1
          } else {
            incr outside
          }
        }
        foreach bterm [$net getBTerms] {
          set box [$bterm getBBox]
          if {[column_of [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]] == $column} {
            incr inside
            dict set anchored $name 1
          } else {
            incr outside
          }
        }
        dict set fm_count $name [list $outside $inside]
        dict set fm_cells $name $cells
        lappend nets $name
      }
      dict set fm_nets_of $inst $nets
    }
    if {[dict size $anchored] == 0} {
      continue
    }

    # Candidates: the new cells within three nets of a frozen pin in the
    # column
    set candidates {}
    foreach name [dict keys $anchored] {
      foreach inst [dict get $fm_cells $name] {
        dict set candidates $inst 1
      }
    }
    for {set hop 1} {$hop < 3} {incr hop} {
      foreach inst [dict keys $candidates] {
        foreach name [dict get $fm_nets_of $inst] {
          foreach other [dict get $fm_cells $name] {
            dict set candidates $other 1
          }
        }
      }
    }
    foreach inst [dict keys $slice_start] {
      dict unset candidates $inst
    }

    # Free area of the column: its rows under the density limit, less the
    # padded cells that stay
    set fm_room [expr {$density_limit * ($x_max - $x_min) * ($y_max - $y_min)}]
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if {[$master isBlock] || [dict exists $candidates $inst]} {
        continue
      }
      if {[column_of {*}[inst_centre $inst]] == $column} {
        set fm_room [expr {$fm_room - ([$master getWidth] + $padding) * [$master getHeight]}]
      }
    }
    set fm_area {}
    dict for {inst flag} $candidates {
      set master [$inst getMaster]
      dict set fm_area $inst [expr {([$master getWidth] + $padding) * [$master getHeight]}]
      if {[dict get $fm_side $inst]} {
        set fm_room [expr {$fm_room - [dict get $fm_area $inst]}]
      }
    }

    set cut 0
    dict for {name pins} $fm_count {
      if {[lindex $pins 0] > 0 && [lindex $pins 1] > 0} {
        incr cut
      }
    }
    set cut_start $cut
    for {set pass 0} {$pass < 8} {incr pass} {
      set gains {}
      foreach inst [dict keys $candidates] {
        dict set gains $inst [fm_gain $inst]
      }
      set moves    {}
      set best     $cut
      set best_end 0
      while {[dict size $gains] > 0} {
        set pick ""
        dict for {inst gain} $gains {
          if {($pick eq "" || $gain > $pick_gain) && ([dict get $fm_side $inst] || [dict get $fm_area $inst] <= $fm_room)} {
            set pick      $inst
            set pick_gain $gain
          }
        }
        if {$pick eq ""} {
          break
        }
        fm_move $pick
        dict unset gains $pick
        set cut [expr {$cut - $pick_gain}]
        lappend moves $pick
        foreach name [dict get $fm_nets_of $pick] {
          foreach other [dict get $fm_cells $name] {
            if {[dict exists $gains $other]} {
              dict set gains $other [fm_gain $other]
            }
          }
        }
        if {$cut < $best} {
          set best     $cut
          set best_end [llength $moves]
        }
      }
      foreach inst [lreverse [lrange $moves $best_end end]] {
        fm_move $inst
      }
      set cut $best
      if {$best_end == 0} {
        break
      }
    }
    set inside_cells {}
    dict for {inst flag} $candidates {
      if {[dict get $fm_side $inst]} {
        dict set column_side $inst $column
        lappend inside_cells $inst
      }
    }
    puts "column $column: nets across its edge among the new cells' nets $cut_start -> $cut, new cells inside [llength $inside_cells]"
  }

  for {set pass 0} {$pass < 30} {incr pass} {
    dict for {inst entries} $cell_nets {
      set target_x 0.0
      set target_y 0.0
      set weights  0
      foreach entry $entries {
        lassign $entry fixed_x fixed_y count others weight
        foreach other $others {
          set fixed_x [expr {$fixed_x + $position_x($other)}]
          set fixed_y [expr {$fixed_y + $position_y($other)}]
        }
        set target_x [expr {$target_x + $weight * $fixed_x / $count}]
        set target_y [expr {$target_y + $weight * $fixed_y / $count}]
        incr weights $weight
      }
      lassign [on_side $inst [expr {$target_x / $weights}] [expr {$target_y / $weights}]] \
        position_x($inst) position_y($inst)
    }
  }
  dict for {inst flag} $placed_new {
    if {[dict exists $slice_start $inst]} {
      continue
    }
    lassign [on_side $inst $position_x($inst) $position_y($inst)] x y
    set master [$inst getMaster]
    $inst setLocation [expr {int($x - [$master getWidth] / 2)}] [expr {int($y - [$master getHeight] / 2)}]
  }
  place_new_cells 1
  puts "new cells placed again from their connections: [dict size $placed_new]"
  puts "nets across the columns' edges after placement round $round: [column_crossings]"

  # Loads of the reused nets join again the nearest copy from where they
  # now stand: the partition moves cells into and out of the columns, where
  # the layout holds copies of its own of the select nets. Copies that keep
  # no load are swept, and new clones are placed.
  set copy_points {}
  set clone_count [llength $clones]
  set left     {}
  set rejoined 0
  foreach entry $pending {
    lassign $entry inst pin signature
    if {$pin in {CLK GATE GATE_N}} {
      continue
    }
    set iterm [$inst findITerm $pin]
    set old   [$iterm getNet]
    $iterm disconnect
    join_nearest_copy $inst $pin $signature
    if {[$iterm getNet] ne $old} {
      incr rejoined
      if {$old ne "NULL"} {
        lappend left $old
      }
    }
  }
  set unused [sweep_nets [lsort -unique $left] {}]
  set removed_cells [concat $removed_cells $unused]
  set placed_new {}
  foreach clone [lrange $clones $clone_count end] {
    dict set placed_new $clone 1
  }
  if {[dict size $placed_new] > 0} {
    place_new_cells
  }
  puts "loads joined again after placement round $round: $rejoined, cells swept [llength $unused], buffers cloned [dict size $placed_new]"
}

# The patched netlist comes from synthesis, so its nets are buffered here
# as the frozen flow buffered them at placement: the base selects of the
# accumulators drive up to 27 loads, against the kit's fanout limit of 8
estimate_parasitics -placement
set before_repair {}
foreach inst [$block getInsts] {
  dict set before_repair $inst 1
}
repair_design -slew_margin 20 -cap_margin 20
set placed_new {}
foreach inst [$block getInsts] {
  if {![dict exists $before_repair $inst]} {
    dict set placed_new $inst 1
  }
}
if {[dict size $placed_new] > 0} {
  place_new_cells
}
puts "buffers from the electrical repair: [dict size $placed_new]"

# The copied cones come from synthesis unsized, as the frozen netlist came
# to placement, and the frozen flow sized them at placement and after the
# clock tree: in corr-eco-6, whose route skipped this step, the extracted
# layout stood at -6.08 ns of setup at slow on the real sums' copied
# adders, all of their gates of size 1. They are repaired here on the
# placement's parasitics, as the frozen placement stage repairs, without
# removing buffers, cloning gates or swapping pins, and the new and resized
# cells are placed again.
set before_timing [masters_now]
# The repair estimates the wires at nominal RC and keeps no margin: the
# frozen layout's worst slack on this estimate is +0.005 ns, so a margin, or
# sign-off's slow RC, sets the repair on frozen paths, and in a trial it
# strung more than 30 buffers on a multiplier's path.
estimate_parasitics -placement
set setup_placed [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene slow] max]]
repair_timing -setup -skip_last_gasp -skip_pin_swap -skip_gate_cloning -skip_buffer_removal \
  -repair_tns $::env(REPAIR_TNS)
repair_timing -setup -skip_last_gasp -skip_pin_swap -skip_gate_cloning -skip_buffer_removal \
  -skip_buffering -repair_tns $::env(REPAIR_TNS)
set resized_now [changes_since $before_timing]
# Resized cells keep their places and their neighbours move aside: in a
# trial of this stage the repair's estimate went from +0.005 ns to -0.572
# ns when resized cells took the nearest room, and to -0.019 ns when they
# were sized in place (-1.096 and -0.470 ns at sign-off's RC)
if {[dict size $placed_new] > 0} {
  legalize_in_place $resized_now
}
estimate_parasitics -placement
puts [format "timing repair on placement: setup at slow %.3f ns before, %.3f ns after; %d cells new or resized" \
  $setup_placed [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene slow] max]] [dict size $placed_new]]

# The new cells alone are sized again at sign-off's RC, the frozen cells
# held. The repair above met -0.019 ns at nominal RC in corr-eco-14, where
# the patch's extraction read -1.349 ns: the worst paths ran from a sum
# enable through two new buffers of size 1 with eight loads each (0.18 and
# 0.15 pF, 1.0 ns each) into the copied base selects. At sign-off's RC the
# frozen layout reads -0.17 ns, and a repair that could touch it resized or
# added over 650 cells in a trial.
set corner_rc_estimates 1
set_corner_rc
estimate_parasitics -placement
set setup_scaled [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene slow] max]]
set held {}
foreach inst [$block getInsts] {
  if {[dict exists $cells_before [$inst getName]] && ![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    lappend held $inst
  }
}
set before_scaled [masters_now]
if {[catch {repair_timing -setup -skip_last_gasp -skip_pin_swap -skip_gate_cloning -skip_buffer_removal \
    -skip_buffering -repair_tns $::env(REPAIR_TNS)} message]} {
  puts "timing repair at sign-off's RC stopped: $message"
}
foreach inst $held {
  $inst setDoNotTouch 0
}
set resized_now [changes_since $before_scaled]
if {[dict size $placed_new] > 0} {
  legalize_in_place $resized_now
}
estimate_parasitics -placement
puts [format "new cells sized at sign-off's RC: setup at slow %.3f ns before, %.3f ns after; %d cells resized" \
  $setup_scaled [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene slow] max]] [dict size $resized_now]]
set corner_rc_estimates 0
set_corner_rc
estimate_parasitics -placement

# ============================================================================
# Checks
# ============================================================================

# A case from tests/cases edits the patched layout here, before the checks
if {[info exists ::env(ECO_CASE)] && $::env(ECO_CASE) ne ""} {
  source $::env(ECO_CASE)
}

set faults {}

# Nets whose pins changed, for the fanout check and the route
set connections_after [net_connections]
set changed_nets {}
dict for {name pins} $connections_after {
  if {![dict exists $connections_before $name] || [dict get $connections_before $name] ne $pins} {
    lappend changed_nets $name
  }
}

# Nets of the frozen cells that were packed sideways, whose pins moved
set moved_cells {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $places_before $name] && [dict get $places_before $name] ne [list [$inst getLocation] [$inst getOrient]]} {
    lappend moved_cells $name
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        lappend changed_nets [$net getName]
      }
    }
  }
}
set changed_nets [lsort -unique $changed_nets]

# The kit's fanout limit on every net that the patch touched
foreach name $changed_nets {
  set fanout [net_fanout [$block findNet $name]]
  if {$fanout > $max_fanout} {
    lappend faults "net $name has $fanout loads, over the limit of $max_fanout"
  }
}

lassign [trace_chains] chain_flops chain_lengths chain_faults
lappend faults {*}$chain_faults
set scan_flops 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm SCD] ne "NULL"} {
    incr scan_flops
    if {![dict exists $chain_flops $inst]} {
      lappend faults "scan flop [$inst getName] is on no chain"
    }
  }
}
puts "scan chains: $scan_flops flops in chains of [join $chain_lengths { }]"

# Every changed endpoint reads, in the layout, the patched netlist's cone:
# the same structure, or failing that a cone that ABC proves equal. Every
# other endpoint reads the same structure as before the patch.
write_netlist_data $objects/eco_layout_patched.tcl
read_netlist_data patched_layout $objects/eco_layout_patched.tcl
set layout_endpoints  [cone_endpoints layout]
set patched_layout_endpoints [cone_endpoints patched_layout]
set unproved {}
set structural 0
dict for {key net} $patched_endpoints {
  if {![dict exists $changed $key]} {
    continue
  }
  set layout_signature [net_signature patched_layout [dict get $patched_layout_endpoints $key] 1]
  if {$layout_signature eq [net_signature patched $net 1]} {
    incr structural
  } else {
    lappend unproved $key
  }
}
set verdicts [prove_each $objects/eco_check $unproved \
  patched_layout [lmap key $unproved {dict get $patched_layout_endpoints $key}] \
  patched        [lmap key $unproved {dict get $patched_endpoints $key}] $::env(SLOW_STDCELL_LIB)]
set mismatches 0
foreach key $unproved verdict $verdicts {
  if {$verdict ne "equal"} {
    lappend faults "changed endpoint $key does not read the patched cone"
    incr mismatches
  }
}
set disturbed 0
dict for {key net} $layout_endpoints {
  if {[dict exists $changed $key] || [regexp {/(SCD|SCE)$} $key] || ![dict exists $patched_layout_endpoints $key]} {
    continue
  }
  if {[net_signature layout $net 1] ne [net_signature patched_layout [dict get $patched_layout_endpoints $key] 1]} {
    lappend faults "unchanged endpoint $key reads another cone after the patch"
    incr disturbed
  }
}
puts "cone check: [dict size $changed] changed endpoints, $structural of the patched structure, [llength $unproved] proved by ABC, $mismatches unequal; $disturbed other endpoints disturbed"

if {[llength $faults] > 0} {
  foreach fault [lrange $faults 0 19] {
    puts "eco fault: $fault"
  }
  error "the patched layout fails [llength $faults] checks"
}

# ============================================================================
# Incremental route
# ============================================================================

# The patch touches a quarter of the nets and packs a thousand frozen
# cells sideways, so the partition is routed again whole from the patched
# placement (everything = 1), global routes included. Kept, the frozen wires
# crossed the new cells' free sites, and the router met 49,219 violations
# in its first pass and still 11,363 after its third, and incremental
# global routes of the touched nets alone ended with congestion where a
# whole global route had no overflow. The repair round routes the whole
# partition again as well; routing only the nets that it changes
# (everything = 0) remains for a later use. Rerouted wires can break an
# antenna rule, so a round of antenna repair follows where they do.
# The antenna repair routes its nets again globally without the first
# route's allowance for congestion, and marks their guides congested while
# any tile is over capacity: corr-eco-4 left 77 such tiles beside the south
# memory, which the detailed router resolved to no violation, and the
# router then refused the repaired nets' guides (DRT-0352). Those guides
# are kept as the global router drew them, without the mark, as the first
# route's allowance leaves every other guide.
proc unmark_congested_guides {} {
  set count 0
  foreach net [[ord::get_db_block] getNets] {
    foreach guide [$net getGuides] {
      if {![$guide isCongested]} {
        continue
      }
      set copy [odb::dbGuide_create $net [$guide getLayer] [$guide getViaLayer] [$guide getBox] 0]
      $copy setIsJumper [$guide isJumper]
      $copy setIsConnectedToTerm [$guide isConnectedToTerm]
      odb::dbGuide_destroy $guide
      incr count
    }
  }
  puts "guides of the antenna repair unmarked as congested: $count"
}

# The antenna repair legalizes its cells among the placed ones, and in
# corr-eco-10 nine buffers of the frozen clock tree moved beside its antenna
# cells. The tree's cells are locked while it runs.
proc repair_antennas_clock_held {args} {
  set held {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [is_clock_cell $inst]} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  close_antenna_name_gaps [ord::get_db_block]
  set failed [catch {repair_antennas {*}$args} message options]
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  if {$failed} {
    return -options $options $message
  }
}

# everything: 0 routes the named nets alone, 1 routes every net from a new
# global route, and "guides" routes every net on the global route that
# stands, which the caller has brought up to date for the changed nets
# (global_route -end_incremental): in corr-eco-15 the round's new global
# route moved a feedthrough that the round had not touched, an 840 um wire
# from bc_data_i[12] to bc_data_o[12], from +0.089 ns to -0.458 ns.
proc route_changed_nets {names report everything} {
  set block [ord::get_db_block]
  global_connect
  if {$everything ne "0"} {
    foreach net [$block getNets] {
      if {![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    if {$everything ne "guides"} {
      checked_global_route $::build/reports/${report}_congestion.rpt -congestion_iterations 30 -allow_congestion -verbose
    }

    # Antenna cells on the global route, as the frozen flow's global route
    # stage places them: in corr-eco-5 the repair after the detailed route
    # met 14 violations, and the router's incremental pass after it broke
    # a repaired net's connection (DRT-0206)
    repair_antennas_clock_held sg13g2_antennanp -iterations 5 -ratio_margin 20 -allow_congestion
    global_connect

    # A placement that the antenna repair leaves illegal is legalized once
    # more: in corr-eco-17's round the repair placed 18 diodes and the check
    # then failed on one new gate's padding (DPL-0011, DPL-0033)
    if {[catch {check_placement -verbose} message]} {
      puts "placement check after the antenna repair: $message; legalized again"
      legalize_in_place {}
      check_placement -verbose
    }
  } else {
    foreach name $names {
      set net [$block findNet $name]
      if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    global_route -end_incremental -allow_congestion -congestion_report_file $::build/reports/${report}_congestion.rpt
  }
  detailed_route \
    -output_drc           $::build/reports/${report}_drc.rpt \
    -droute_end_iter      $::env(DRT_END_ITER) \
    -verbose              1
  write_db $::objects/${report}_routed_before_antennas.odb

  utl::redirectFileBegin $::build/reports/${report}_antenna.txt
  set violations [check_antennas -report_violating_nets]
  utl::redirectFileEnd
  if {$violations > 0} {
    set before {}
    foreach inst [$block getInsts] {
      dict set before $inst 1
    }
    repair_antennas_clock_held sg13g2_antennanp -iterations 3 -ratio_margin 10
    set ::placed_new {}
    foreach inst [$block getInsts] {
      if {![dict exists $before $inst]} {
        dict set ::placed_new $inst 1
      }
    }
    global_connect
    set ::shift_allowed 0
    place_new_cells
    set ::shift_allowed 1
    unmark_congested_guides
    detailed_route \
      -output_drc           $::build/reports/${report}_drc.rpt \
      -droute_end_iter      $::env(DRT_END_ITER) \
      -verbose              1
    utl::redirectFileBegin $::build/reports/${report}_antenna.txt
    check_antennas -report_violating_nets
    utl::redirectFileEnd
  }
}

puts "nets with new pins: [llength $changed_nets], every wire routed again"
route_changed_nets $changed_nets eco_patch 1
set rerouted $changed_nets

# ============================================================================
# Repair round on extracted parasitics
# ============================================================================

# Extraction rebuilds every wire and drops the detailed router's patches, so
# it runs in a session of its own on a copy, as in the frozen repair stage
proc extract {odb spef} {
  set script $::objects/eco_extract.tcl
  set channel [open $script w]
  puts $channel "read_db $odb"
  puts $channel "define_process_corner -ext_model_index 0 X"
  puts $channel "extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/IHP_rcx_patterns.rules"
  puts $channel "write_spef $spef"
  close $channel
  exec openroad -exit -no_splash -threads $::env(THREADS) $script >@ stdout 2>@ stderr
}

# Hold at the flops' scan inputs, read in a session of its own from the
# routed database and its extraction. This session's timer, which has
# followed every edit of the patch, read the new flops' scan paths into the
# frozen chains at +0.018 ns at fast in corr-eco-13, where a session that
# read the same database and parasitics afresh read -0.138 ns (sign-off
# -0.136 ns at fast, -0.245 ns at slow), so the round's hold repair never
# saw them. Each scan input under the margin at either corner takes delay
# cells of its own in the round where it lies under half the margin, as
# the frozen flow's leftovers do (9_eco.tcl).
proc fresh_scan_holds {odb spef margin} {
  set script  $::objects/eco_fresh_hold.tcl
  set listing $::objects/eco_fresh_hold.txt
  file delete $listing
  set channel [open $script w]
  puts $channel "source \$::env(FLOW_DIR)/load.tcl"
  puts $channel "read_db $odb"
  puts $channel "set ::clock_tree_built 1"
  puts $channel "load_constraints"
  puts $channel "foreach corner \$corners {"
  puts $channel "  read_spef -corner \$corner \[write_corner_spef $spef \$corner\]"
  puts $channel "}"
  puts $channel "set channel \[open $listing w\]"
  puts $channel "foreach corner \$corners {"
  puts $channel "  foreach end \[find_timing_paths -path_delay min -scenes \[sta::find_scene \$corner\] -slack_max $margin -group_path_count 100000 -endpoint_path_count 1\] {"
  puts $channel "    set iterm \[sta::sta_to_db_pin \[\$end pin\]\]"
  puts $channel "    if {\$iterm eq \"NULL\"} { continue }"
  puts $channel "    puts \$channel \[list \$corner \[\[\$iterm getInst\] getName\] \[\[\$iterm getMTerm\] getName\] \[expr {\[\$end slack\] * 1e9}\]\]"
  puts $channel "  }"
  puts $channel "}"
  puts $channel "close \$channel"
  close $channel
  exec openroad -exit -no_splash -threads $::env(THREADS) $script >@ stdout 2>@ stderr
  if {![file exists $listing]} {
    error "fresh hold check: $listing was not written"
  }
  # inst -> {fast slack, slow slack} of its scan input, where under the margin
  set holds {}
  set others 0
  set channel [open $listing r]
  while {[gets $channel line] >= 0} {
    lassign $line corner name pin slack
    if {$pin ne "SCD" || $slack >= $margin / 2.0} {
      incr others
      continue
    }
    if {![dict exists $holds $name]} {
      dict set holds $name [dict create fast 1e30 slow 1e30]
    }
    if {$corner in {fast slow}} {
      dict set holds $name $corner [expr {min([dict get $holds $name $corner], $slack)}]
    }
  }
  close $channel
  puts "fresh hold check: [dict size $holds] scan inputs under [format %.3f [expr {$margin / 2.0}]] ns, $others other endpoints under [format %.3f $margin] ns left to the round's hold repair"
  return $holds
}

# A delay cell gives about 0.2 ns at fast and 0.45 ns at slow, and a scan
# input takes as many as its worse corner needs, at most three
proc delay_scan_inputs {holds margin} {
  set block  [ord::get_db_block]
  set master [[ord::get_db] findMaster sg13g2_dlygate4sd3_1]
  set count  0
  if {![info exists ::scan_hold_cells]} {
    set ::scan_hold_cells 0
  }
  dict for {name slacks} $holds {
    set inst  [$block findInst $name]
    set iterm [$inst findITerm SCD]
    set input [$iterm getNet]
    set need  1
    foreach {corner step} {fast 0.2 slow 0.45} {
      set slack [dict get $slacks $corner]
      if {$slack < 1e29} {
        set need [expr {max($need, int(ceil(($margin - $slack) / $step)))}]
      }
    }
    set need [expr {min($need, 3)}]
    $iterm disconnect
    for {set k 0} {$k < $need} {incr k} {
      set cell [odb::dbInst_create $block $master eco_scan_hold_$::scan_hold_cells]
      set net  [odb::dbNet_create $block eco_scan_hold_net_$::scan_hold_cells]
      [$cell findITerm A] connect $input
      [$cell findITerm X] connect $net
      $cell setLocation {*}[$inst getLocation]
      $cell setPlacementStatus PLACED
      dict set ::placed_new $cell 1
      set input $net
      incr count
      incr ::scan_hold_cells
    }
    $iterm connect $input
    set read {}
    foreach corner {fast slow} {
      set slack [dict get $slacks $corner]
      lappend read [expr {$slack < 1e29 ? [format "%.3f ns at %s" $slack $corner] : "over the margin at $corner"}]
    }
    puts "scan hold: $name/SCD [join $read {, }], $need delay cells"
  }
  return $count
}

# Rounds of repair on extracted parasitics. Each reads the routed layout's
# extraction, repairs and routes the partition again, and the next round
# reads the new extraction. In corr-eco-13 the route after its one round
# cost about 0.9 ns against the round's own figure, since the round times
# the nets of moved cells on their old extraction.
set slow     [sta::find_scene slow]
set fast     [sta::find_scene fast]
set margin   $::env(ECO_SETUP_MARGIN)
set repaired 0

# The round's sizing aims above the margin: each whole route after it moves
# the slack of paths that it did not touch. corr-eco-15's route took the
# round's -0.013 ns to -0.458 ns, on a feedthrough from bc_data_i[12] to
# bc_data_o[12] whose 840 um wire went from its patch route to 0.32 pF.
set sizing_margin $::env(ECO_SIZING_MARGIN)
for {set round 1} {$round <= $::env(ECO_REPAIR_ROUNDS)} {incr round} {
  # The first round keeps the names of the reports and objects that the
  # records cite
  set suffix [expr {$round == 1 ? "" : "_$round"}]
  set routed [expr {$round == 1 ? "eco_routed" : "eco_round${round}_routed"}]
  set ::round_spef $objects/$routed.spef
  write_db $objects/$routed.odb
  extract $objects/$routed.odb $::round_spef

  # Nets that the repair changes are estimated from placement, and every
  # other net keeps its extracted parasitics
  set corner_rc_estimates 1
  set_corner_rc
  estimate_parasitics -placement
  foreach corner $corners {
    read_spef -corner $corner [write_corner_spef $::round_spef $corner]
  }
  report_stage_timing $build/reports/[expr {$round == 1 ? "eco_patch_routed" : "eco_round${round}_routed"}].txt

  # The frozen stage's setup margin covers the gap between this extraction
  # and sign-off's
  set setup [sta::time_sta_ui [sta::worst_slack_scene $slow max]]
  set hold  [sta::time_sta_ui [sta::worst_slack_scene $fast min]]
  if {$round == 1} {
    puts [format "patched layout: extracted setup at slow %.3f ns, hold at fast %.3f ns" $setup $hold]
  } else {
    puts [format "repair round %d: extracted setup at slow %.3f ns, hold at fast %.3f ns before it" $round $setup $hold]
  }
  set scan_holds [fresh_scan_holds $objects/$routed.odb $::round_spef $::env(ECO_HOLD_MARGIN)]
  if {$setup >= $margin && $hold >= 0 && [dict size $scan_holds] == 0} {
    puts "repair round $round: not needed"
    break
  }
  set repaired 1

  # The round starts from a whole global route, since the resizer met a
  # net whose global route missed a pin in corr-eco-7 and 8 (RSZ-0074).
  # Each global route names its congestion report, which the router
  # otherwise writes under a garbled name in the working folder.
  global_route -congestion_iterations 30 -allow_congestion -congestion_report_file $build/reports/eco_round${suffix}_congestion.rpt
  global_route -start_incremental
  set round_connections [net_connections]
  set round_cells {}
  foreach inst [$block getInsts] {
    dict set round_cells $inst [list [[$inst getMaster] getName] [$inst getLocation]]
  }

  # Pins keep their nets, and no gate is cloned and no buffer removed, as
  # in the frozen repair stage. The electrical repair is left out: on a
  # routed partition it stopped with RSZ-0074, a global route that misses
  # a pin, on a net that the patch had not touched.
  # Setup is repaired by sizing alone: the resizer's buffering builds its
  # trees from global routes, and it stopped on a net whose route missed a
  # pin in corr-eco-7 to 9 (RSZ-0074), a whole global route notwithstanding.
  # A repair that stops all the same leaves the round to route what it
  # changed, and the log says so.
  # Each pass sizes in place, legalizes, and reads the timing again, and
  # the next pass sizes others on the same paths
  proc round_parasitics {} {
    estimate_parasitics -placement
    foreach corner $::corners {
      read_spef -corner $corner [write_corner_spef $::round_spef $corner]
    }
  }
  for {set pass 1} {$pass <= 3} {incr pass} {
    set before [masters_now]
    if {[catch {repair_timing -setup -setup_margin $sizing_margin -skip_last_gasp -skip_pin_swap -skip_gate_cloning \
        -skip_buffer_removal -skip_buffering -repair_tns $::env(REPAIR_TNS)} message]} {
      puts "repair round $round: setup repair stopped: $message"
    }
    set resized_now [changes_since $before]
    if {[dict size $::placed_new] == 0} {
      break
    }
    legalize_in_place $resized_now
    round_parasitics
    set setup_now [sta::time_sta_ui [sta::worst_slack_scene $slow max]]
    puts [format "repair round $round, pass %d: %d cells new or resized, setup at slow %.3f ns after legalizing" \
      $pass [dict size $::placed_new] $setup_now]
    if {$setup_now >= $sizing_margin} {
      break
    }
  }
  set before [masters_now]
  if {[catch {repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -max_buffer_percent 5} message]} {
    puts "repair round $round: hold repair stopped: $message"
  }
  set resized_now [changes_since $before]
  puts "repair round $round: scan inputs delayed [dict size $scan_holds], delay cells [delay_scan_inputs $scan_holds $::env(ECO_HOLD_MARGIN)]"
  if {[dict size $::placed_new] > 0} {
    place_new_cells 0 "" $resized_now
  }
  check_placement -verbose
  round_parasitics
  puts [format "repair round $round: after legalizing, setup at slow %.3f ns, hold at fast %.3f ns on the same parasitics" \
    [sta::time_sta_ui [sta::worst_slack_scene $slow max]] [sta::time_sta_ui [sta::worst_slack_scene $fast min]]]
  set ::placed_new {}
  foreach inst [$block getInsts] {
    if {![dict exists $round_cells $inst] || [lindex [dict get $round_cells $inst] 0] ne [[$inst getMaster] getName]} {
      dict set ::placed_new $inst 1
    }
  }

  # Nets on new, resized or moved cells, and nets whose pins changed
  set names {}
  dict for {name pins} [net_connections] {
    if {![dict exists $round_connections $name] || [dict get $round_connections $name] ne $pins} {
      dict set names $name 1
    }
  }
  foreach inst [$block getInsts] {
    if {[dict exists $round_cells $inst] && [dict get $round_cells $inst] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set names [$net getName] 1
      }
    }
  }
  puts "repair round $round: [dict size $::placed_new] cells new or resized, [dict size $names] nets routed again"
  # The round's detailed route takes every net again, as the patch's did:
  # in corr-eco-6 the router's incremental pass after the round's antenna
  # repair broke a net's connection (DRT-0206), as in corr-eco-5. Its
  # global route is the round's own, which the resizer's incremental route
  # ends here, so that the nets that the round left alone keep the global
  # route that the round was timed on.
  global_route -end_incremental -allow_congestion -congestion_report_file $build/reports/eco_round${suffix}_resized_congestion.rpt
  route_changed_nets [dict keys $names] eco_repair$suffix guides
  set rerouted [lsort -unique [concat $rerouted [dict keys $names]]]
}

# ============================================================================
# Reports and checkpoint
# ============================================================================

set added {}
foreach inst [$block getInsts] {
  if {![dict exists $cells_before [$inst getName]]} {
    lappend added [list [$inst getName] [[$inst getMaster] getName]]
  }
}
set resized {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $cells_before $name] && [dict get $cells_before $name] ne [[$inst getMaster] getName]} {
    lappend resized [list $name [dict get $cells_before $name] [[$inst getMaster] getName]]
  }
}
set channel [open $build/reports/eco_cells.txt w]
puts $channel [format "%-24s %8d" "cells added" [llength $added]]
puts $channel [format "%-24s %8d" "cells removed" [llength $removed_cells]]
puts $channel [format "%-24s %8d" "cells resized" [llength $resized]]
puts $channel [format "%-24s %8d" "cells moved" [llength $moved_cells]]
puts $channel [format "%-24s %8d" "nets with new pins" [llength $rerouted]]
puts $channel [format "%-24s %8s" "repair round" [expr {$repaired ? "run" : "not needed"}]]
puts $channel [format "%-24s %8d" "scan flops inserted" [llength $insertions]]
puts $channel [format "%-24s %s" "scan chain lengths" [join $chain_lengths { }]]
foreach {title list} [list added $added removed $removed_cells] {
  set masters {}
  foreach entry $list {
    dict incr masters [lindex $entry 1]
  }
  puts $channel ""
  puts $channel "Cells $title by master"
  dict for {master count} $masters {
    puts $channel [format "  %-24s %6d" $master $count]
  }
}
puts $channel ""
puts $channel "Scan insertions, new flop ahead of"
foreach entry $insertions {
  puts $channel "  [lindex $entry 0]  [lindex $entry 1]"
}
foreach {title list} [list added $added removed $removed_cells resized $resized] {
  puts $channel ""
  puts $channel "Cells $title"
  foreach entry [lsort -dictionary -index 0 $list] {
    puts $channel "  [join $entry {  }]"
  }
}
close $channel

check_placement -verbose
check_supply_pins

# Written under the repair stage's name, which the final stage reads
write_db $build/9_eco.odb
