# ----------------------------------------------------------------------------
# prec_slice.toml    Sign-off configuration of the hardened slice
# ----------------------------------------------------------------------------

include = "signoff/prec_slice.limits.toml"
design  = "designs/prec_slice.json"

[files]
synth = "build/slice/1_synth.v"
odb   = "build/slice/7_final.odb"
gds   = "build/slice/7_final.gds"

[[macro]]
name  = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

# ============================================================================
# Modes
# ============================================================================

[[mode]]
name = "func"
sdc  = ["constraints/prec_slice.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/prec_slice.sdc"]

# ============================================================================
# Scan
# ============================================================================

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "flops are swapped for scan flops after floorplan and stitched after global placement"

# ============================================================================
# Port budgets
# ============================================================================

# Every slice pin is registered on both sides; the top's repeater and wire
# take at most 550 ps of the cycle (derived in the specification)
[[timing.port]]
name      = ["*"]
input_ns  = [0.0, 0.55]
output_ns = [0.0, 0.55]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 10.0

# ============================================================================
# Coverage
# ============================================================================

[[coverage.exclude]]
module = "prec_slice_input"
text   = ["queue_head <= head_shift ? queue_tail : push_entry;"]
reason = "the second descriptor entry is never used, so the head never shifts from the tail. A new symbol needs a free buffer half, and by the time one is free the start entry of the symbol before it has left every dispatch FIFO and popped the queue. An assertion in prec_slice_input checks in every run that the queue never holds two entries."
