        li s0, 0x3000
        li a0, 11
        vld v11, 0(s0)
        addi a0, a0, 1
        addi a0, a0, 2
        addi a0, a0, 3 | vadd.16 v11, v11, v11
        vst v11, 8(s0)
        addi a0, a0, 4
        addi a0, a0, 100 | vadd.16 v12, v1, v2
        addi a0, a0, 200
        ebreak
