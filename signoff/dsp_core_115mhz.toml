# Hogback-DSP core: the part of the 115 MHz grade (core_clk at 8.70 ns), shared by releases 1.0 to 1.4 and 2.0

# Modes
[[mode]]
name = "func"
sdc = ["constraints/dsp_core_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dsp_core_shift.sdc"]

# The bound on crossings and the reset, one core period
[timing]
max_delay_ns = 8.70
