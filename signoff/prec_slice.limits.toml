# prec_slice: one of the eight hardened slices

kind = "block"
kit = "asap7"
cells = 48000                      # planned size for the size check: twice the estimate of 24,000

[limits]
ir_drop_pct = 1.5                  # the slice's share of the 3% static drop per rail

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw.fakeram_256x128 = 1.8     # each SRAM as the specification takes it

# Functional clock
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

# Scan shift clocks
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# Outline: the slice at 53% utilisation, routed, with room for the routed
# cell area to grow by about 4%
[[goal]]
figure = "die_area_um2"
max = 21200
