# ============================================================================
# pfom_corr.toml  Sign-off configuration of the correlation partition
# ============================================================================

include = "signoff/pfom_corr.limits.toml"
design  = "designs/pfom_corr.json"

# Build folder, which a trial run can point elsewhere (-D build=...)
[vars]
build = "build/pfom_corr"

[files]
synth = "$build/1_synth.v"
odb   = "$build/10_final.odb"
gds   = "$build/10_final.gds"

# Top-level memories, simulated where the partition is tested
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

# Partition pins around each reset release, and traffic after it
[[extra_bench]]
top      = "pfom_corr_reset_tb"
files    = ["tb/pfom_corr_reset_tb.sv"]
plusargs = ["+seed=1", "+seed=2", "+seed=3"]

# Modes
[[mode]]
name = "func"
sdc  = ["constraints/pfom_corr.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/pfom_corr.shift.sdc"]

# Scan added by the flow
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops and chains are inserted after synthesis; the RTL ties scan_out low"

# Lockup latches that end the scan chains
[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "each chain ends in a lockup latch, so that the next partition's first scan flop captures half a cycle later"

# Reserved return flag, driven low until the accumulators saturate
[[allow]]
what   = "constant_output"
names  = ["rt_flag_o[0]"]
reason = "the partition's own return flag is reserved and driven low in this revision"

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
