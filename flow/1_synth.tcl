# ============================================================================
# 1_synth.tcl  Hierarchical synthesis with Yosys
# ============================================================================

yosys -import

set design     $::env(DESIGN)
set build      $::env(BUILD_DIR)
set slow_lib   $::env(SLOW_STDCELL_LIB)
set dont_use   {}
foreach cell $::env(DONT_USE_CELLS) {
  lappend dont_use -dont_use $cell
}

# ============================================================================
# Read
# ============================================================================

# Kit cells and macros as black boxes
read_liberty -lib $slow_lib
foreach lib $::env(SYNTH_LIBS) {
  read_liberty -lib $lib
}

set blackboxes {}
foreach module $::env(BLACKBOXES) {
  lappend blackboxes --blackboxed-module $module
}

read_slang --top $design --keep-hierarchy --threads $::env(THREADS) \
  {*}$blackboxes {*}$::env(RTL_FILES)
hierarchy -check -top $design

# Assertions are for simulation only
chformal -remove
delete t:\$print

# The frontend hands a black box's local parameters to its instances, which
# the kit's tools cannot bind: strip them
foreach module $::env(BLACKBOXES) {
  set dump [tee -q -s result.string dump t:$module]
  foreach {line name} [regexp -all -inline -line {^\s*parameter \\(\S+)} $dump] {
    setparam -unset $name t:$module
  }
}

# ============================================================================
# Generic synthesis, hierarchy kept
# ============================================================================

synth -top $design -run :fine

# With PREFIX_ADDERS set (a parallel prefix form that Yosys ships, such as
# han-carlson), every adder and comparator carry chain of the level is built
# as that prefix tree in place of a ripple chain. ABC keeps the depth of the
# chain that it is given: at the top the inverse transform's pair and fold
# sums, two ripple adders in one cycle, took 10.7 ns of the 9.708 ns period
# after the clock tree (top-route-11), and a tighter ABC target did not
# shorten them.
if {$::env(PREFIX_ADDERS) ne ""} {
  set choice [file join [file dirname [exec yosys-config --datdir/choices/x]] $::env(PREFIX_ADDERS).v]
  if {![file exists $choice]} {
    error "PREFIX_ADDERS names $::env(PREFIX_ADDERS), which Yosys does not ship ($choice)"
  }
  techmap -map +/techmap.v -map $choice
}

# With SYNTH_KEEP_REGISTERS set, no register is merged into another with
# the same next state. At the top such merges (a position copy in the
# inverse transform, a peak search angle bit, the polar frame release)
# left the sign-off's RTL comparison without partners for five registers,
# and 741 registers behind them failed that comparison (top-route-15).
if {$::env(SYNTH_KEEP_REGISTERS) ne ""} {
  setattr -set keep 1 {t:$*dff*} {t:$_*DFF*}
}
synth -top $design -run fine:check -noabc

# Flops keep their RTL register names
splitnets
yosys rename -wire t:*DFF*

# ============================================================================
# Mapping
# ============================================================================

dfflibmap -liberty $slow_lib {*}$dont_use
opt

setundef -zero

set constraints $build/objects/abc.constr
file mkdir [file dirname $constraints]
set channel [open $constraints w]
puts $channel "set_driving_cell $::env(ABC_DRIVER_CELL)"
puts $channel "set_load $::env(ABC_LOAD_FF)"
close $channel

# Inline so that ABC sees the delay target in place of {D}
set channel [open $::env(FLOW_DIR)/abc_delay.script]
set commands {}
foreach line [split [read $channel] \n] {
  if {[string trim $line] ne "" && ![string match #* $line]} {
    lappend commands [string map {" " ,} [string trim $line]]
  }
}
close $channel
set script "+[join $commands {;}]"

# Modules named in ABC_KEEP_STRUCTURE are mapped first, on the structure
# that synthesis gives them: without ABC's rewriting (dc2, dch), which takes
# the module's longest path as its target and rebuilds shorter carry chains
# as ripple chains. ABC sees no input arrive late, so in the inverse
# transform the pair sums behind the return bus, which arrives late, became
# ripple chains too, and missed setup by 1.273 ns (top-route-15). Mapped on
# the prefix trees, that path took 1.89 ns in place of 3.64 ns unplaced.
set keep_commands {}
foreach command $commands {
  if {![regexp {^(dc2|dch)\M} $command]} {
    lappend keep_commands $command
  }
}
set keep_script "+[join $keep_commands {;}]"
foreach module $::env(ABC_KEEP_STRUCTURE) {
  if {[string trim [tee -q -s result.string select -list ${module}*]] eq ""} {
    error "ABC_KEEP_STRUCTURE names $module, which the design does not hold"
  }
  abc -script $keep_script -liberty $slow_lib {*}$dont_use \
    -constr $constraints -D $::env(CLOCK_PERIOD_PS) ${module}*
}

# Modules named in ABC_MODULE_TARGETS (module:ps) are mapped first to a
# tighter delay target. ABC counts no wire load, so at the clock period it
# traded depth for area until placed paths missed; the rest then keep the
# period. Modules already mapped are left alone by the second run.
foreach target $::env(ABC_MODULE_TARGETS) {
  lassign [split $target :] module delay
  if {[string trim [tee -q -s result.string select -list ${module}*]] eq ""} {
    error "ABC_MODULE_TARGETS names $module, which the design does not hold"
  }
  abc -script $script -liberty $slow_lib {*}$dont_use \
    -constr $constraints -D $delay ${module}*
}
abc -script $script -liberty $slow_lib {*}$dont_use \
  -constr $constraints -D $::env(CLOCK_PERIOD_PS)

opt_clean -purge

# ============================================================================
# Reports by module, then flatten
# ============================================================================

set stat_libs [list -liberty $slow_lib]
foreach lib $::env(SLOW_MACRO_LIBS) {
  lappend stat_libs -liberty $lib
}
set stat [tee -s result.string -o $build/reports/1_synth_modules.txt stat {*}$stat_libs]

# Cells and area by module, adding up the copies of each
set modules {}
foreach line [split $stat \n] {
  if {[regexp {^=== (.+) ===} $line -> name]} {
    if {$name eq "design hierarchy"} {
      break
    }
    set module [lindex [split $name \$] 0]
    if {![dict exists $modules $module]} {
      dict set modules $module [dict create copies 0 cells 0 area 0.0]
    }
    dict set modules $module copies [expr {[dict get $modules $module copies] + 1}]
    set counted 0
  } elseif {[regexp {^\s+(\d+)\s+\S+ cells$} $line -> count] && !$counted} {
    dict set modules $module cells [expr {[dict get $modules $module cells] + $count}]
    set counted 1
  } elseif {[regexp {Chip area for module '[^']+': ([0-9.]+)} $line -> area]} {
    dict set modules $module area [expr {[dict get $modules $module area] + $area}]
  }
}
set channel [open $build/reports/1_synth_summary.txt w]
puts $channel [format "%-22s %7s %9s %12s" module copies cells area_um2]
dict for {module entry} $modules {
  puts $channel [format "%-22s %7d %9d %12.1f" $module [dict get $entry copies] [dict get $entry cells] [dict get $entry area]]
}
regexp {\n\s+(\d+)\s+\S+ cells\n[^=]*$} $stat -> total_cells
regexp {Chip area for top module '[^']+': ([0-9.]+)} $stat -> total_area
puts $channel [format "%-22s %7s %9d %12.1f" total "" $total_cells $total_area]
close $channel

flatten
opt_clean -purge
splitnets

hilomap -singleton -hicell sg13g2_tiehi L_HI -locell sg13g2_tielo L_LO

# Feedthroughs need a cell between the two ports
insbuf -buf sg13g2_buf_1 A X

tee -o $build/reports/1_synth_check.txt check -assert -mapped
tee -o $build/reports/1_synth_stat.txt stat -liberty $slow_lib

write_verilog -noattr -noexpr -nohex -nodec $build/1_synth.v
