# prec_top: layer mapper, dispatch, read sequencer and register port

kind = "block"
kit = "asap7"
cells = 32000                      # planned size for the size check: twice the estimate of 16,000

[limits]
ir_drop_pct = 1.5                  # the top's share of the 3% static drop per rail

[routing]
top_layer = "M7"
top_supply_layer = "M7"

# Functional clocks
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["fabric_clk"]
modes = ["func"]
period_ns = 2.5
uncertainty_ns = [0.008, 0.075]

# Scan shift clocks
[[timing.clock]]
name = ["fabric_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.075]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# Drivers and loads at every port
[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

# Symbol input from the adjacent modulator
[[timing.port]]
name = ["in_*"]
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]

# IFFT interface
[[timing.port]]
name = ["ifft_*"]
modes = ["func"]
input_ns = [0.0, 0.450]
output_ns = [0.0, 0.450]

# AHB-Lite from the remote fabric
[[timing.port]]
name = ["ahb_*"]
modes = ["func"]
input_ns = [0.0, 1.250]
output_ns = [0.0, 1.250]
load_ff = 10.0

# Sustained four-layer workload
[[goal]]
figure = "bench_cycles_per_symbol"
max = 2100

# Outline: bounding rectangle of the L around slices at 53% utilisation,
# both revisions
[[goal]]
figure = "die_area_um2"
max = 256000
