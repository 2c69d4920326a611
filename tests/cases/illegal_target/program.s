# Taken jump to a target with bits 2:0 not zero

        li s0, 0x3000
        li a0, 21
        li a1, 5
        vld v1, 0(s0)
        vld v2, 8(s0)
        addi a0, a0, 1

# a branch to such a target that is not taken is legal
        bne a1, a1, misaligned + 4
        addi a0, a0, 2
        sw a0, 0(s0) | vadd.16 v3, v1, v1

# the jump does not execute: no link, no SIMD result
jump:   jal ra, misaligned + 4 | vadd.16 v1, v1, v1
        addi a0, a0, 100
misaligned:
        addi a0, a0, 200
        addi a0, a0, 300
        ebreak
