# Hogback-DSP core: the part of the 125 MHz grade (core_clk at 8.00 ns), release 1.5

# Modes
[[mode]]
name = "func"
sdc = ["constraints/125mhz/dsp_core_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/125mhz/dsp_core_shift.sdc"]

# The bound on crossings and the reset, one core period
[timing]
max_delay_ns = 8.00
