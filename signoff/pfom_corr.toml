# ============================================================================
# pfom_corr.toml  Sign-off configuration of the correlation partition
# ============================================================================

include = "signoff/pfom_corr.limits.toml"
design  = "designs/pfom_corr.json"

[files]
synth = "build/pfom_corr/1_synth.v"
odb   = "build/pfom_corr/6_final.odb"
gds   = "build/pfom_corr/6_final.gds"

# Top-level memories, simulated where the partition is tested
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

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
