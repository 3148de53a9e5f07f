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
lef  = "build/slice/views/prec_slice.lef"
gds  = "build/slice/7_final.gds"
lib  = { slow = "build/slice/views/prec_slice_ss.lib", typical = "build/slice/views/prec_slice_tt.lib", fast = "build/slice/views/prec_slice_ff.lib" }

# ============================================================================
# Derates on the slice instances
# ============================================================================

[timing]
depth_derates = "the slice's timing views carry the slice's own 5% OCV in their setup and hold checks and in separate latest and earliest arcs at every output, so the model instances take a derate of 1.0 and the top's 5% would otherwise count a second time; flat timing, with the slices as netlists, applies 5% to every cell"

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

# ============================================================================
# Coverage
# ============================================================================

[[coverage.exclude]]
module = "prec_slice_input"
text   = ["queue_head <= head_shift ? queue_tail : push_entry;"]
reason = "the second descriptor entry is never used, so the head never shifts from the tail. A new symbol needs a free buffer half, and by the time one is free the start entry of the symbol before it has left every dispatch FIFO and popped the queue. An assertion in prec_slice_input checks in every run that the queue never holds two entries."

[[coverage.exclude]]
module = "prec_top_ahb_core"
text   = ["if (!req_seen) begin"]
reason = "req and the fabric reset towards the core change on the same fabric edge and pass synchronisers of equal depth, so in simulation the fabric reset term always returns the state to IDLE first. The early exit from TABLE is for silicon, where the two can resolve a cycle apart. The text also matches the same test in the answer state, which the bench covers."

[[coverage.exclude]]
module = "prec_top_regfile"
text   = ["default: access_rdata = 32'd0;"]
reason = "the fabric side launches only the mapped word indices 0 to 10, so access_index never holds 11 to 15. The default gives those codes a defined value."

# ============================================================================
# Structure
# ============================================================================

[[allow]]
what   = "unread_input"
names  = ["ahb_hburst", "ahb_hprot", "ahb_htrans[0]", "ahb_hwdata[12]", "ahb_hwdata[13]", "ahb_hwdata[14]",
          "ahb_hwdata[15]", "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]"]
reason = "the slave serves bursts as single accesses and treats NONSEQ and SEQ alike, and no register has a writable bit at 12 to 15 or 28 to 31"

# ============================================================================
# Clock-domain crossings
# ============================================================================

[[crossing]]
scheme = "reset"
from   = ["core_rst_n"]
to     = ["u_core_reset.stage1_reg", "u_core_reset.stage2_reg"]
reason = "the core reset asserts asynchronously and is released through a two-stage reset synchroniser"

[[crossing]]
scheme = "reset"
from   = ["u_core_reset.stage2_reg", "u_regs.fabric_rst_n_reg"]
reason = "each domain reads the other's reset state through a two-stage synchroniser, to refuse or abandon a register access"

[[crossing]]
scheme = "synchroniser"
from   = ["u_regs.ack_reg", "u_regs.req_reg"]
reason = "four-phase request and acknowledge between the AHB slave and the core's register port"

[[crossing]]
scheme = "qualified"
from   = ["u_regs.req_write_reg", "u_regs.req_wdata[*]_reg", "u_regs.req_index[*]_reg"]
reason = "the access fields are held while req is high, and the core captures them only once its synchronised req is high"

[[crossing]]
scheme = "qualified"
from   = ["u_regs.ack_rdata[*]_reg"]
reason = "the read data is held while ack is high, and the slave captures it only once its synchronised ack is high"
