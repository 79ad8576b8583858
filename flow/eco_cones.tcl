# ============================================================================
# eco_cones.tcl  Netlist data and structural signatures of fan-in cones
# ============================================================================

# A netlist is held as Tcl data under a label (frozen, patched, layout), so
# that netlists read in sessions of their own can be compared in one.
# Registers, clock gates, memories, ports and tie cells bound the cones.

interp recursionlimit {} 20000
namespace eval cone {}

# ============================================================================
# Cell classes
# ============================================================================

# Liberty marks no master as sequential in the database, so a register is
# known by its clock or gate pin
proc cone_master_class {master} {
  if {[$master isBlock]} {
    return register
  }
  set name [$master getName]
  if {[string match sg13g2_tie* $name]} {
    return tie
  }
  foreach pin {CLK GATE GATE_N} {
    if {[$master findMTerm $pin] ne "NULL"} {
      return register
    }
  }
  return logic
}

# Buffers and delay cells are transparent in a normalized signature
proc cone_is_buffer {master_name} {
  return [regexp {^sg13g2_(buf|dlygate)} $master_name]
}

# ============================================================================
# Netlist data
# ============================================================================

# One line a master, cell and port of the loaded block
proc write_netlist_data {file} {
  set block   [ord::get_db_block]
  set channel [open $file w]
  set written {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name   [$master getName]
    if {![dict exists $written $name]} {
      set outputs {}
      set inputs  {}
      foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} {
          continue
        }
        if {[$mterm getIoType] eq "OUTPUT"} {
          lappend outputs [$mterm getName]
        } else {
          lappend inputs [$mterm getName]
        }
      }
      puts $channel [list netlist_master $name [cone_master_class $master] [lsort $outputs] [lsort $inputs]]
      dict set written $name 1
    }
    set pins {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} {
        continue
      }
      lappend pins [[$iterm getMTerm] getName] [$net getName]
    }
    puts $channel [list netlist_cell [$inst getName] $name $pins]
  }
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND} || [$bterm getNet] eq "NULL"} {
      continue
    }
    puts $channel [list netlist_port [$bterm getName] [$bterm getIoType] [[$bterm getNet] getName]]
  }
  close $channel
}

proc read_netlist_data {label file} {
  set ::cone::netlist_label $label
  set ::cone::cells($label) {}
  set ::cone::output_ports($label) {}
  source $file
}

proc netlist_master {name class outputs inputs} {
  set ::cone::master_class($name)   $class
  set ::cone::master_outputs($name) $outputs
  set ::cone::master_inputs($name)  $inputs
}

proc netlist_cell {name master pins} {
  set label $::cone::netlist_label
  if {[info exists ::cone::renamed($label,$name)]} {
    set name $::cone::renamed($label,$name)
  }
  set ::cone::cell_master($label,$name) $master
  set ::cone::cell_pins($label,$name)   $pins
  lappend ::cone::cells($label) $name
  foreach {pin net} $pins {
    if {$pin in $::cone::master_outputs($master)} {
      set ::cone::net_driver($label,$net) [list cell $name $pin]
    } else {
      lappend ::cone::net_loads($label,$net) [list cell $name $pin]
    }
  }
}

# Synthesis names a register after its output and its flop type, so one
# that gains or loses a reset comes out under another name. A register of
# a netlist data file that the loaded netlist lacks takes the loaded name
# of the same register and master, when only the type differs.
proc rename_registers {loaded label file} {
  set classes {}
  set names   {}
  set channel [open $file]
  while {[gets $channel line] >= 0} {
    switch -- [lindex $line 0] {
      netlist_master { dict set classes [lindex $line 1] [lindex $line 2] }
      netlist_cell   { dict set names [lindex $line 1] [lindex $line 2] }
    }
  }
  close $channel

  set loaded_registers {}
  foreach name $::cone::cells($loaded) {
    if {[cell_class $loaded $name] eq "register" && ![dict exists $names $name]} {
      dict lappend loaded_registers [regsub {\$_[A-Z0-9_]+_$} $name {}] $name
    }
  }

  set renamed {}
  dict for {name master} $names {
    if {[dict get $classes $master] ne "register" || [cell_exists $loaded $name]} {
      continue
    }
    set base [regsub {\$_[A-Z0-9_]+_$} $name {}]
    if {$base eq $name || ![dict exists $loaded_registers $base]} {
      continue
    }
    set matches [dict get $loaded_registers $base]
    if {[llength $matches] == 1 && $::cone::cell_master($loaded,[lindex $matches 0]) eq $master} {
      set ::cone::renamed($label,$name) [lindex $matches 0]
      lappend renamed $name [lindex $matches 0]
    }
  }
  return $renamed
}

proc netlist_port {name direction net} {
  set label $::cone::netlist_label
  if {$direction eq "INPUT"} {
    set ::cone::net_driver($label,$net) [list port $name {}]
  } else {
    lappend ::cone::net_loads($label,$net) [list port $name {}]
    lappend ::cone::output_ports($label) $name
    set ::cone::port_net($label,$name) $net
  }
}

proc cell_exists {label name} {
  return [info exists ::cone::cell_master($label,$name)]
}

proc cell_class {label name} {
  return $::cone::master_class($::cone::cell_master($label,$name))
}

proc cell_pin_net {label name pin} {
  foreach {cell_pin net} $::cone::cell_pins($label,$name) {
    if {$cell_pin eq $pin} {
      return $net
    }
  }
  return ""
}

# ============================================================================
# Signatures
# ============================================================================

# The signature of a net names what bounds its cone (a register's output
# pin, an input port, a constant) and is otherwise a hash over each gate's
# cell, output pin and the signatures of its inputs, in pin order. Equal
# signatures mean the same gates in the same structure over the same
# boundary. A normalized signature drops cell sizes and passes through
# buffers and delay cells, so that a layout after repair can be matched
# against a netlist.
proc net_signature {label net normalized} {
  set key $label,$normalized,$net
  if {[info exists ::cone::signature($key)]} {
    return $::cone::signature($key)
  }
  if {$net eq "" || ![info exists ::cone::net_driver($label,$net)]} {
    set result U
  } else {
    lassign $::cone::net_driver($label,$net) kind name pin
    if {$kind eq "port"} {
      set result P:$name
    } else {
      set master $::cone::cell_master($label,$name)
      switch -- $::cone::master_class($master) {
        tie {
          set result [expr {$pin eq "L_HI" ? "C1" : "C0"}]
        }
        register {
          set result R:$name/$pin
        }
        default {
          if {$normalized && [cone_is_buffer $master]} {
            set result [net_signature $label [cell_pin_net $label $name A] 1]
          } else {
            set cell $master
            if {$normalized} {
              regsub {_\d+$} $cell {} cell
            }
            set text $cell/$pin
            foreach input $::cone::master_inputs($master) {
              append text " $input=[net_signature $label [cell_pin_net $label $name $input] $normalized]"
            }
            set result [format H%08x%08x%08x [zlib crc32 $text] [zlib crc32 $text 7] [zlib adler32 $text]]
          }
        }
      }
    }
  }
  set ::cone::signature($key) $result
  return $result
}

# Register input pins and output ports, each with the net it reads
proc cone_endpoints {label} {
  set endpoints {}
  foreach name $::cone::cells($label) {
    set master $::cone::cell_master($label,$name)
    if {$::cone::master_class($master) ne "register"} {
      continue
    }
    foreach pin $::cone::master_inputs($master) {
      dict set endpoints $name/$pin [cell_pin_net $label $name $pin]
    }
  }
  foreach port $::cone::output_ports($label) {
    dict set endpoints O:$port $::cone::port_net($label,$port)
  }
  return $endpoints
}

# Gates and boundary of the cone behind a net
proc cone_of {label net} {
  set gates  {}
  set leaves {}
  set stack  [list $net]
  set seen   {}
  while {[llength $stack] > 0} {
    set net   [lindex $stack end]
    set stack [lrange $stack 0 end-1]
    if {[dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    set leaf [net_signature $label $net 0]
    if {![string match H* $leaf]} {
      dict set leaves $leaf 1
      continue
    }
    lassign $::cone::net_driver($label,$net) kind name pin
    dict set gates $name 1
    foreach input $::cone::master_inputs($::cone::cell_master($label,$name)) {
      lappend stack [cell_pin_net $label $name $input]
    }
  }
  return [list [dict keys $gates] [lsort [dict keys $leaves]]]
}

# ============================================================================
# Cones as Verilog
# ============================================================================

# The cones behind a list of nets as a module whose inputs are the given
# boundary names in order and whose outputs follow the nets, so that two
# sets of cones over one boundary can be proved equal
proc write_cone_module {channel label module nets boundary} {
  set gates {}
  foreach net $nets {
    foreach gate [lindex [cone_of $label $net] 0] {
      dict set gates $gate 1
    }
  }
  set ports {}
  foreach leaf $boundary {
    dict set ports $leaf in_[dict size $ports]
  }
  set wires {}
  proc cone_wire_name {label net ports wires_var} {
    upvar $wires_var wires
    set leaf [net_signature $label $net 0]
    switch -glob -- $leaf {
      C0  { return 1'b0 }
      C1  { return 1'b1 }
      H*  {
        if {![dict exists $wires $net]} {
          dict set wires $net w_[dict size $wires]
        }
        return [dict get $wires $net]
      }
      default { return [dict get $ports $leaf] }
    }
  }
  set body {}
  foreach gate [dict keys $gates] {
    set master $::cone::cell_master($label,$gate)
    set connections {}
    foreach {pin pin_net} $::cone::cell_pins($label,$gate) {
      lappend connections ".$pin\([cone_wire_name $label $pin_net $ports wires]\)"
    }
    lappend body "  $master g_[llength $body] ([join $connections {, }]);"
  }
  set outputs {}
  foreach net $nets {
    lappend outputs "  assign out_[llength $outputs] = [cone_wire_name $label $net $ports wires];"
  }
  set names [dict values $ports]
  for {set index 0} {$index < [llength $nets]} {incr index} {
    lappend names out_$index
  }
  puts $channel "module $module ([join $names {, }]);"
  foreach port [dict values $ports] {
    puts $channel "  input $port;"
  }
  for {set index 0} {$index < [llength $nets]} {incr index} {
    puts $channel "  output out_$index;"
  }
  foreach wire [dict values $wires] {
    puts $channel "  wire $wire;"
  }
  puts $channel [join $body \n]
  puts $channel [join $outputs \n]
  puts $channel "endmodule"
}

# ============================================================================
# Simulation
# ============================================================================

# Nets are simulated 256 patterns at a time, as one integer of 256 bits.
# Each boundary name (register output, input port) draws its own random
# word, the same in every netlist, so that nets of two netlists can be
# matched by their words and then proved equal.
set ::cone::mask [expr {2**256 - 1}]
expr {srand(1)}

# Cell functions from Liberty, each as a lambda over its input pins
proc read_cell_functions {liberty} {
  set channel [open $liberty]
  set cell ""
  set pin  ""
  while {[gets $channel line] >= 0} {
    if {[regexp {^\s*cell\s*\(\s*"?(\w+)"?\s*\)} $line -> cell]} {
      set pin ""
    } elseif {[regexp {^\s*pin\s*\(\s*"?(\w+)"?\s*\)} $line -> pin]} {
    } elseif {$cell ne "" && $pin ne "" && [regexp {^\s*function\s*:\s*"([^"]*)"} $line -> function]} {
      set ::cone::function($cell,$pin) $function
    }
  }
  close $channel
}

proc cone_lambda {master pin} {
  if {![info exists ::cone::lambda($master,$pin)]} {
    if {![info exists ::cone::function($master,$pin)]} {
      error "Liberty gives no function of $master/$pin"
    }
    set body [string map {! ~ * & + |} [regsub -all {[A-Za-z_]\w*} $::cone::function($master,$pin) {$\0}]]
    set ::cone::lambda($master,$pin) [list $::cone::master_inputs($master) "expr {($body) & \$::cone::mask}"]
  }
  return $::cone::lambda($master,$pin)
}

proc leaf_word {name} {
  if {![info exists ::cone::word($name)]} {
    set word 0
    for {set part 0} {$part < 8} {incr part} {
      set word [expr {($word << 32) | int(rand() * 4294967296.0)}]
    }
    set ::cone::word($name) $word
  }
  return $::cone::word($name)
}

# The word of a net. In mode "restricted" the registers that the layout
# lacks read 0, which is their reset value; in mode "substituted" a layout
# net named in ::cone::substitute reads the patched net given there, or
# its complement where the entry says inverted.
proc net_value {label net mode} {
  set key $label,$mode,$net
  if {[info exists ::cone::value($key)]} {
    return $::cone::value($key)
  }
  if {$mode eq "substituted" && [info exists ::cone::substitute($net)]} {
    lassign $::cone::substitute($net) patched_net inverted
    set result [net_value patched $patched_net full]
    if {$inverted} {
      set result [expr {$result ^ $::cone::mask}]
    }
  } elseif {$net eq "" || ![info exists ::cone::net_driver($label,$net)]} {
    set result 0
  } else {
    lassign $::cone::net_driver($label,$net) kind name pin
    if {$kind eq "port"} {
      set result [leaf_word P:$name]
    } else {
      set master $::cone::cell_master($label,$name)
      switch -- $::cone::master_class($master) {
        tie {
          set result [expr {$pin eq "L_HI" ? $::cone::mask : 0}]
        }
        register {
          if {$mode eq "restricted" && ![cell_exists layout $name]} {
            set result 0
          } else {
            set result [leaf_word R:$name/$pin]
          }
        }
        default {
          set inputs {}
          foreach input $::cone::master_inputs($master) {
            lappend inputs [net_value $label [cell_pin_net $label $name $input] $mode]
          }
          set result [apply [cone_lambda $master $pin] {*}$inputs]
        }
      }
    }
  }
  set ::cone::value($key) $result
  return $result
}

# Endpoints that a layout net reaches forward through gates
proc fanout_endpoints {label net} {
  set found {}
  set stack [list $net]
  set seen  {}
  while {[llength $stack] > 0} {
    set net   [lindex $stack end]
    set stack [lrange $stack 0 end-1]
    if {[dict exists $seen $net] || ![info exists ::cone::net_loads($label,$net)]} {
      continue
    }
    dict set seen $net 1
    foreach load $::cone::net_loads($label,$net) {
      lassign $load kind name pin
      if {$kind eq "port"} {
        dict set found O:$name 1
        continue
      }
      set master $::cone::cell_master($label,$name)
      switch -- $::cone::master_class($master) {
        register {
          dict set found $name/$pin 1
        }
        logic {
          foreach output $::cone::master_outputs($master) {
            set output_net [cell_pin_net $label $name $output]
            if {$output_net ne ""} {
              lappend stack $output_net
            }
          }
        }
      }
    }
  }
  return [dict keys $found]
}

# ============================================================================
# Proofs
# ============================================================================

# Each pair {label nets label nets} of cone sets is proved equal or
# unequal by ABC, over the union of their boundaries: the cones go to a
# file each, become miters in one Yosys session, and ABC gives each its
# verdict. An answer other than the two that ABC gives stops the flow.
proc prove_cones {directory pairs liberty} {
  file mkdir $directory
  file delete -force {*}[glob -nocomplain $directory/*]
  set index 0
  foreach pair $pairs {
    lassign $pair first_label first_nets second_label second_nets
    set boundary {}
    foreach net $first_nets {
      lappend boundary {*}[lindex [cone_of $first_label $net] 1]
    }
    foreach net $second_nets {
      lappend boundary {*}[lindex [cone_of $second_label $net] 1]
    }
    set boundary [lsearch -all -inline -not -regexp [lsort -unique $boundary] {^C[01]$}]
    set channel  [open $directory/cones_$index.v w]
    write_cone_module $channel $first_label  cone_first  $first_nets  $boundary
    write_cone_module $channel $second_label cone_second $second_nets $boundary
    close $channel
    incr index
  }
  if {$index == 0} {
    return {}
  }

  set channel [open $directory/miters.tcl w]
  puts $channel "yosys -import"
  puts $channel "read_liberty -ignore_miss_func $liberty"
  puts $channel "design -save cells"
  puts $channel "for {set index 0} {\$index < $index} {incr index} {"
  puts $channel "  design -load cells"
  puts $channel "  read_verilog $directory/cones_\$index.v"
  puts $channel "  miter -equiv -flatten cone_first cone_second miter"
  puts $channel "  hierarchy -top miter"
  puts $channel "  techmap"
  puts $channel "  opt -fast"
  puts $channel "  aigmap"
  puts $channel "  write_aiger -zinit $directory/miter_\$index.aig"
  puts $channel "}"
  close $channel
  exec yosys -q -c $directory/miters.tcl > $directory/miters.log 2>@1

  set verdicts {}
  for {set pair 0} {$pair < $index} {incr pair} {
    set answer [exec yosys-abc -c "&r $directory/miter_$pair.aig; &cec -m" 2>@1]
    if {[string match "*Networks are equivalent*" $answer]} {
      lappend verdicts equal
    } elseif {[string match "*NOT EQUIVALENT*" $answer]} {
      lappend verdicts unequal
    } else {
      error "ABC gave no verdict on the cones of [lindex $pairs $pair]: $answer"
    }
  }
  return $verdicts
}

# Per-cone verdicts, keyed like the lists given: all in one miter first,
# each on its own where that one fails
proc prove_each {directory keys first_label first_nets second_label second_nets liberty} {
  if {[llength $keys] == 0} {
    return {}
  }
  set verdict [prove_cones $directory [list [list $first_label $first_nets $second_label $second_nets]] $liberty]
  if {$verdict eq "equal"} {
    return [lrepeat [llength $keys] equal]
  }
  set pairs {}
  foreach first $first_nets second $second_nets {
    lappend pairs [list $first_label [list $first] $second_label [list $second]]
  }
  return [prove_cones $directory $pairs $liberty]
}
