# EBREAK halts after its bundle, START resumes at the next bundle

        li s0, 0x3000
        li a0, 1
        vld v1, 0(s0)
        addi a0, a0, 2
        nop
        nop | vadd.16 v2, v1, v1
        sw a0, 0(s0) | vadd.16 v2, v2, v2
        ebreak | vsub.16 v3, v2, v1
        addi a0, a0, 4 | vadd.16 v3, v3, v3
        sw a0, 8(s0)
        vst v3, 16(s0)
        ebreak
        addi a0, a0, 8
        sw a0, 24(s0)
        ebreak
