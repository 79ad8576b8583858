# ============================================================================
# pfom_corr_eco.toml  Sign-off configuration of the partition's saturation ECO
# ============================================================================

include = "signoff/pfom_corr.limits.toml"
design  = "designs/pfom_corr_eco.json"

# Build folder, which a trial run can point elsewhere (-D build=...)
[vars]
build = "build/pfom_corr_eco"

# The patched RTL's synthesis, and the frozen layout with the patched cones
[files]
synth = "$build/1_synth.v"
odb   = "$build/10_final.odb"
gds   = "$build/10_final.gds"

# Top-level memories, simulated where the partition is tested
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

# Partition pins around each reset release, and traffic after it, from the
# patched copy of the benches
[[extra_bench]]
top      = "pfom_corr_reset_tb"
files    = ["build/eco/src/tb/pfom_corr_reset_tb.sv"]
plusargs = ["+seed=1", "+seed=2", "+seed=3"]

# Modes
[[mode]]
name = "func"
sdc  = ["constraints/pfom_corr.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/pfom_corr.shift.sdc"]

# Scan added by the flow, new flops of the ECO included
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops and chains are inserted after synthesis, the ECO's new flops by the patch script; the RTL ties scan_out low"

# Lockup latches that end the scan chains
[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "each chain ends in a lockup latch, so that the next partition's first scan flop captures half a cycle later"

# ============================================================================
# Frozen layout
# ============================================================================

# Ports, pin shapes and order, the outline and the supply layers stay as the
# frozen run left them. The clock tree keeps its cells and places, and
# differs by the new flops among its sinks and the leaf buffers cloned
# beside full leaves, each named in except. Placement is not kept, since the
# old cones of the changed registers are removed.
[frozen]
start  = "build/pfom_corr/10_final.odb"
keep   = ["ports", "pins", "pin_order", "outline", "clock_tree"]
layers = ["TopMetal1", "TopMetal2"]
except = [
  "g_lane*.u_lane.positive_*",          # bound selects of the sum read next
  "g_lane*.u_lane.negative_*",
  "g_lane*.u_lane.sum_written*",        # update copies
  "g_lane*.u_lane.sum_first*",
  "g_lane*.u_lane.operands_*",          # operand signs of the update
  "g_lane*.u_lane.g_sum*.state*",       # saturation bits and flag
  "u_drain.shadow_saturation*",         # their shadow copy
  "u_drain.return_flag*",               # the flag's return register
  "eco_clock_buffer_*",                 # leaf buffers cloned beside full leaves
]
reason = "the ECO's new flops join the clock tree, each at a leaf with room under the fanout limit or at a clone of a full leaf's buffer"

# ============================================================================
# ECO targets
# ============================================================================

# Frozen cells that the patch packed sideways within their rows to open
# room for the new scan flops, recorded
[[goal]]
figure = "cells_moved"

# Size of the patch, recorded
[[goal]]
figure = "cells_added"

[[goal]]
figure = "cells_removed"

[[goal]]
figure = "cells_resized"

[[goal]]
figure = "nets_rerouted"

# ============================================================================
# Port budgets of the partition, set by P3 (plan section 8, review R2 and R11)
# ============================================================================

# Broadcast in: top launch, three feedthroughs and channels
[[timing.port]]
name     = "bc_*_i*"
modes    = ["func", "shift"]
input_ns = [0.0, 4.9]
driver   = "sg13g2_buf_4"
load_ff  = 10

# Broadcast out: leaves the 1.0 ns feedthrough of 9.408 - 4.9 - 3.508
[[timing.port]]
name      = "bc_*_o*"
modes     = ["func", "shift"]
output_ns = [0.0, 3.508]
driver    = "sg13g2_buf_4"
load_ff   = 10

# Return in: from the east neighbour's pin across a 0.1 ns channel
[[timing.port]]
name     = "rt_*_i*"
modes    = ["func", "shift"]
input_ns = [0.0, 0.1]
driver   = "sg13g2_buf_4"
load_ff  = 10

# Return out: 1.0 ns from the return register, and the feedthrough
[[timing.port]]
name      = "rt_*_o*"
modes     = ["func", "shift"]
output_ns = [0.0, 8.408]
driver    = "sg13g2_buf_4"
load_ff   = 10

# Reset release from the top's synchronizer
[[timing.port]]
name     = "rst_n"
modes    = ["func", "shift"]
input_ns = [0.0, 4.9]
driver   = "sg13g2_buf_4"
load_ff  = 10

# Scan ports
[[timing.port]]
name      = "scan_*"
modes     = ["func", "shift"]
input_ns  = [0.0, 4.9]
output_ns = [0.0, 4.9]
driver    = "sg13g2_buf_4"
load_ff   = 10

# Clock
[[timing.port]]
name    = "clk"
modes   = ["func", "shift"]
driver  = "sg13g2_buf_4"
load_ff = 10
