# Crossings of the response and the interrupt sources in the fixed releases 1.4.1, 1.4.2, 2.0.1, 1.5.1 and 1.5.2

# Bus handshake
[[crossing]]
scheme = "qualified"
from = ["u_agent.response_q", "u_agent.error_q"]
reason = "loaded by the core side before the acknowledge rises and held until the next access, through a core reset too since neither register has a reset, and loaded by the bus side on the synchronized acknowledge"

# Interrupt sources
[[crossing]]
scheme = "synchroniser"
from = ["u_regs.ebreak_count_q", "u_regs.illegal_count_q", "u_regs.program_count_q"]
reason = "two-bit Gray counts of the rising edges of the core-domain interrupt conditions, each bit through a two-flop synchronizer into the bus domain; one bit changes for each edge and the edges of one source are two core cycles apart or more, so every change is seen, and the change of a core reset arrives while the alive flag is low, which masks it"
