# ============================================================================
# pfom_eco.toml  Sign-off of the top around the ECO partition
# ============================================================================

include = "signoff/pfom.limits.toml"
design  = "designs/pfom_eco.json"
patience = 3

# Build folder, which a trial run can point elsewhere (-D build=...)
[vars]
build = "build/pfom"
eco   = "build/pfom_corr_eco"

# The top's netlist, placement and routing are the frozen top's, in a copy
# that the frozen check compares with the original, and its GDS holds the
# ECO partition's layout
[files]
synth = "$build/1_synth.v"
odb   = "build/pfom_eco/10_final.odb"
gds   = "build/pfom_eco/10_final.gds"

[frozen]
start  = "build/pfom/10_final.odb"
keep   = ["netlist", "clock_tree", "placement", "pins", "pin_order", "outline"]
layers = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]

# Hardened partition
[[macro]]
name = "pfom_corr"
lef  = "$eco/views/pfom_corr.lef"
gds  = "$eco/10_final.gds"
lib  = { slow = "$eco/views/pfom_corr_slow.lib", typical = "$eco/views/pfom_corr_typ.lib", fast = "$eco/views/pfom_corr_fast.lib" }

# Modes
[[mode]]
name = "func"
sdc  = ["constraints/pfom.func.sdc", "constraints/pfom_eco.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/pfom.shift.sdc", "constraints/pfom_eco.sdc"]

# Reset
[[crossing]]
scheme = "reset"
from   = ["rst_n"]
modes  = ["func"]
reason = "asynchronous reset pin, released through the two-stage synchronizer"

[[crossing]]
scheme = "other"
from   = ["rst_n"]
modes  = ["shift"]
reason = "scan_mode takes the internal reset from rst_n directly, so that the tester controls it"

# Lockup latches that end the top's part of each scan chain
[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "each chain leaves the top's flops through a lockup latch, so that the first partition's scan flop captures half a cycle later"

# Scan added by the flow
[[inserted]]
hold   = { scan_en = 0, "u_corr0/scan_in*" = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops and chains are inserted after synthesis; the RTL chains the partitions' tied-low scan_out and ties P0's scan_in low, which the layout drives from the top's lockup latches and which no partition reads with scan_en low"

# ============================================================================
# Ports the specification times in mode func alone
# ============================================================================

# The streams stand still in scan shift; they keep their functional budgets
[[timing.port]]
name      = "rx_*"
modes     = ["shift"]
input_ns  = [0.0, 3.4]
output_ns = [0.0, 3.4]
driver    = "sg13g2_buf_4"
load_ff   = 10

[[timing.port]]
name      = "res_*"
modes     = ["shift"]
input_ns  = [0.0, 4.4]
output_ns = [0.0, 4.4]
driver    = "sg13g2_buf_4"
load_ff   = 20

# Clock and asynchronous reset
[[timing.port]]
name    = "clk"
modes   = ["func", "shift"]
driver  = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name    = "rst_n"
modes   = ["func", "shift"]
driver  = "sg13g2_buf_4"
load_ff = 10

# ============================================================================
# Targets of the ECO
# ============================================================================

# The top takes the new partition as it is
[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "nets_rerouted"
max    = 0
