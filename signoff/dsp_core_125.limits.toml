# Hogback-DSP core limits, speed grade at 125 MHz

kind = "block"
kit = "ihp-sg13g2"

# Twice the planned 33,000 placed cells
cells = 66000

[limits]
ir_drop_pct = 3

# Signals up to Metal5, grid on Metal5 and TopMetal1, TopMetal2 left to the chip
[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# Functional clocks
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 8.00
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = "fabric_clk"
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.6]

# Scan shift at 25 MHz on both clock ports
[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = "fabric_clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.6]

# Audio streams on core_clk
[[timing.port]]
name = "mic_*"
modes = ["func"]
input_ns = [0.0, 3.5]
output_ns = [0.0, 3.5]

[[timing.port]]
name = "rcv_*"
modes = ["func"]
input_ns = [0.0, 3.5]
output_ns = [0.0, 3.5]

# AHB-Lite slave and interrupt on fabric_clk
[[timing.port]]
name = "h*"
modes = ["func"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[timing.port]]
name = "irq"
modes = ["func"]
output_ns = [0.0, 10.0]

# One SIMD operation retired every cycle in the workload's steady window
[[goal]]
figure = "bench_simd_ops_per_cycle"
min = 1.0

# Outline of release 1.4: die 1100.64 x 1534.68 um, core 1085.28 x 1519.56 um
[[goal]]
figure = "die_area_um2"
max = 1689200
