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
