# ----------------------------------------------------------------------------
# prec_top.toml    Sign-off configuration of the top, both outlines
# ----------------------------------------------------------------------------

include = "signoff/prec_top.limits.toml"
name    = "prec_top-$variant"
design  = "designs/prec_top.json"

[vars]
variant = "base"

[files]
synth = "build/top/1_synth.v"
odb   = "build/top_$variant/7_final.odb"
gds   = "build/top_$variant/7_final.gds"

[[macro]]
name  = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

# ============================================================================
# Modes
# ============================================================================

[[mode]]
name = "func"
sdc  = ["constraints/prec_top.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/prec_top.sdc"]

# ============================================================================
# Scan
# ============================================================================

[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "flops are swapped for scan flops after floorplan and stitched after global placement"

[[macro]]
name = "prec_slice"

# ============================================================================
# Port budgets beyond the specification's
# ============================================================================

# Scan pins are timed in both modes against their chain's clock, with a fifth
# of the core cycle outside
[[timing.port]]
name      = ["scan_in*", "scan_out*"]
input_ns  = [0.0, 0.2]
output_ns = [0.0, 0.2]

# In shift mode the functional pins keep their functional budgets against the
# 10 ns shift clocks
[[timing.port]]
name      = ["in_*"]
modes     = ["shift"]
input_ns  = [0.0, 0.400]
output_ns = [0.0, 0.400]

[[timing.port]]
name      = ["ifft_*"]
modes     = ["shift"]
input_ns  = [0.0, 0.450]
output_ns = [0.0, 0.450]

[[timing.port]]
name      = ["ahb_*"]
modes     = ["shift"]
input_ns  = [0.0, 1.250]
output_ns = [0.0, 1.250]
