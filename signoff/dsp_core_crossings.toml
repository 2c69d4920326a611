# Crossings of the response and the interrupt sources in releases 1.0 to 1.5 and 2.0

# Bus handshake
[[crossing]]
scheme = "qualified"
from = ["u_agent.response_q", "u_agent.error_q"]
reason = "held by the core side while the acknowledge is high, and loaded by the bus side on the synchronized acknowledge"

# Interrupt sources
[[crossing]]
scheme = "synchroniser"
from = ["u_regs.halt_ebreak_q", "u_regs.halt_illegal_q", "u_regs.program_irq_q"]
reason = "core-domain interrupt levels, each through a two-flop synchronizer into the bus domain"
