# Hogback-DSP core: settings shared by every release, with nothing that follows from the core period
# (the modes' constraints and the bound on crossings stand in the part of each speed grade)

# SRAMs
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

# Design rules and the bound on crossings
[timing]
max_fanout = 8
max_slew_ns = 1.0

# Port drivers and loads
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"

[[timing.port]]
name = "h*"
load_ff = 50

[[timing.port]]
name = "irq"
load_ff = 50

[[timing.port]]
name = "mic_*"
load_ff = 15

[[timing.port]]
name = "rcv_*"
load_ff = 15

[[timing.port]]
name = "scan_out*"
load_ff = 15

# Bus reset, timed like the bus inputs
[[timing.port]]
name = "fabric_rst_n"
input_ns = [0.0, 10.0]

# Test ports
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 3.5]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 3.5]

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 10.0]

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 10.0]

# Functional ports while the chains shift
[[timing.port]]
name = "mic_*"
modes = ["shift"]
input_ns = [0.0, 3.5]
output_ns = [0.0, 3.5]

[[timing.port]]
name = "rcv_*"
modes = ["shift"]
input_ns = [0.0, 3.5]
output_ns = [0.0, 3.5]

[[timing.port]]
name = "h*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[timing.port]]
name = "irq"
modes = ["shift"]
output_ns = [0.0, 10.0]

# Scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added in the layout after synthesis; test_mode selects the reset bypass and opens the clock gates"

# Resets
[[crossing]]
scheme = "other"
from = ["core_rst_n"]
modes = ["shift"]
reason = "test_mode bypasses the core reset synchronizer, and the tester holds core_rst_n steady while the chains shift"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
modes = ["func"]
reason = "outside pin; asserted and released through the two-flop core reset synchronizer, and clears the alive-flag synchronizer of the bus side"

# Bus handshake
[[crossing]]
scheme = "synchroniser"
from = ["u_bridge.request_q", "u_agent.ack_q", "u_agent.busy_q", "u_agent.alive_q"]
reason = "four-phase request and acknowledge, the core side's busy level and the core-alive flag, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_bridge.hold_address_q", "u_bridge.hold_wdata_q", "u_bridge.hold_write_q", "u_bridge.hold_size_q", "u_bridge.hold_region_q"]
reason = "held by the bus side from before the request rises until the acknowledge returns, and loaded by the core side on the synchronized request"

# Power
[power]
mode = "func"
from_ns = "program_start_ns"
to_ns = "program_end_ns"

# Unread inputs
[[allow]]
what = "unread_input"
names = ["htrans[0]"]
reason = "BUSY is treated as IDLE, so only htrans[1] tells a transfer from none"
