        li s0, 0x3000
        li a0, 11
        vld v15, 0(s0)
        addi a0, a0, 1
        addi a0, a0, 2
        addi a0, a0, 3 | vadd.16 v15, v15, v15
        vst v15, 8(s0)
        addi a0, a0, 4
        addi a0, a0, 100 | vadd.16 v16, v1, v2
        addi a0, a0, 200
        ebreak
