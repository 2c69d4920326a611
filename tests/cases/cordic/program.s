        li s0, 0x3000
        li s1, 0x4100
        li tp, 0x4100
        li gp, 2
        sw gp, 0x0C(tp)
        li gp, 1
        sw gp, 0x0C(tp)
        li a2, 4294967295
        sw a2, 0x48(s1)
        lw a4, 0x4C(s1)
        sw a4, 0(s0)
        sw a2, 0x48(s1)
        | vadd.16 v1, v1, v1
        lw a4, 0x4C(s1)
        sw a4, 4(s0)
        sw a2, 0x48(s1)
        | vadd.16 v1, v1, v1
        | vadd.16 v1, v1, v1
        lw a4, 0x4C(s1)
        sw a4, 8(s0)
        sw a2, 0x48(s1)
        | vadd.16 v1, v1, v1
        | vadd.16 v1, v1, v1
        | vadd.16 v1, v1, v1
        lw a4, 0x4C(s1)
        sw a4, 12(s0)
        sw a2, 0x48(s1)
        | vadd.16 v1, v1, v1
        | vadd.16 v1, v1, v1
        | vadd.16 v1, v1, v1
        | vadd.16 v1, v1, v1
        lw a4, 0x4C(s1)
        sw a4, 16(s0)
        sw a2, 0x48(s1)
        | vadd.16 v1, v1, v1
        | vadd.16 v1, v1, v1
        | vadd.16 v1, v1, v1
        | vadd.16 v1, v1, v1
        | vadd.16 v1, v1, v1
        lw a4, 0x4C(s1)
        sw a4, 20(s0)
        sw a2, 0x48(s1)
        | vadd.16 v1, v1, v1
        | vadd.16 v1, v1, v1
        | vadd.16 v1, v1, v1
        | vadd.16 v1, v1, v1
        | vadd.16 v1, v1, v1
        | vadd.16 v1, v1, v1
        lw a4, 0x4C(s1)
        sw a4, 24(s0)
        sw a2, 0x48(s1)
        | vadd.16 v1, v1, v1
        | vadd.16 v1, v1, v1
        | vadd.16 v1, v1, v1
        | vadd.16 v1, v1, v1
        | vadd.16 v1, v1, v1
        | vadd.16 v1, v1, v1
        | vadd.16 v1, v1, v1
        lw a4, 0x4C(s1)
        sw a4, 28(s0)
        sw a2, 0x48(s1)
        | vadd.16 v1, v1, v1
        | vadd.16 v1, v1, v1
        | vadd.16 v1, v1, v1
        | vadd.16 v1, v1, v1
        | vadd.16 v1, v1, v1
        | vadd.16 v1, v1, v1
        | vadd.16 v1, v1, v1
        | vadd.16 v1, v1, v1
        lw a4, 0x4C(s1)
        sw a4, 32(s0)
        sw a2, 0x48(s1)
        | vadd.16 v1, v1, v1
        | vadd.16 v1, v1, v1
        | vadd.16 v1, v1, v1
        | vadd.16 v1, v1, v1
        | vadd.16 v1, v1, v1
        | vadd.16 v1, v1, v1
        | vadd.16 v1, v1, v1
        | vadd.16 v1, v1, v1
        | vadd.16 v1, v1, v1
        lw a4, 0x4C(s1)
        sw a4, 36(s0)
        sw a2, 0x48(s1)
        | vadd.16 v1, v1, v1
        | vadd.16 v1, v1, v1
        | vadd.16 v1, v1, v1
        | vadd.16 v1, v1, v1
        | vadd.16 v1, v1, v1
        | vadd.16 v1, v1, v1
        | vadd.16 v1, v1, v1
        | vadd.16 v1, v1, v1
        | vadd.16 v1, v1, v1
        | vadd.16 v1, v1, v1
        lw a4, 0x4C(s1)
        sw a4, 40(s0)
        sw a2, 0x48(s1)
        | vadd.16 v1, v1, v1
        | vadd.16 v1, v1, v1
        | vadd.16 v1, v1, v1
        | vadd.16 v1, v1, v1
        | vadd.16 v1, v1, v1
        | vadd.16 v1, v1, v1
        | vadd.16 v1, v1, v1
        | vadd.16 v1, v1, v1
        | vadd.16 v1, v1, v1
        | vadd.16 v1, v1, v1
        | vadd.16 v1, v1, v1
        lw a4, 0x4C(s1)
        sw a4, 44(s0)
        sw a2, 0x48(s1)
        | vadd.16 v1, v1, v1
        | vadd.16 v1, v1, v1
        | vadd.16 v1, v1, v1
        | vadd.16 v1, v1, v1
        | vadd.16 v1, v1, v1
        | vadd.16 v1, v1, v1
        | vadd.16 v1, v1, v1
        | vadd.16 v1, v1, v1
        | vadd.16 v1, v1, v1
        | vadd.16 v1, v1, v1
        | vadd.16 v1, v1, v1
        | vadd.16 v1, v1, v1
        lw a4, 0x4C(s1)
        sw a4, 48(s0)
        sw a2, 0x48(s1)
        | vadd.16 v1, v1, v1
        | vadd.16 v1, v1, v1
        | vadd.16 v1, v1, v1
        | vadd.16 v1, v1, v1
        | vadd.16 v1, v1, v1
        | vadd.16 v1, v1, v1
        | vadd.16 v1, v1, v1
        | vadd.16 v1, v1, v1
        | vadd.16 v1, v1, v1
        | vadd.16 v1, v1, v1
        | vadd.16 v1, v1, v1
        | vadd.16 v1, v1, v1
        | vadd.16 v1, v1, v1
        lw a4, 0x4C(s1)
        sw a4, 52(s0)
        sw a2, 0x48(s1)
        | vadd.16 v1, v1, v1
        | vadd.16 v1, v1, v1
        | vadd.16 v1, v1, v1
        | vadd.16 v1, v1, v1
        | vadd.16 v1, v1, v1
        | vadd.16 v1, v1, v1
        | vadd.16 v1, v1, v1
        | vadd.16 v1, v1, v1
        | vadd.16 v1, v1, v1
        | vadd.16 v1, v1, v1
        | vadd.16 v1, v1, v1
        | vadd.16 v1, v1, v1
        | vadd.16 v1, v1, v1
        | vadd.16 v1, v1, v1
        lw a4, 0x4C(s1)
        sw a4, 56(s0)
        sw a2, 0x48(s1)
        | vadd.16 v1, v1, v1
        | vadd.16 v1, v1, v1
        | vadd.16 v1, v1, v1
        | vadd.16 v1, v1, v1
        | vadd.16 v1, v1, v1
        | vadd.16 v1, v1, v1
        | vadd.16 v1, v1, v1
        | vadd.16 v1, v1, v1
        | vadd.16 v1, v1, v1
        | vadd.16 v1, v1, v1
        | vadd.16 v1, v1, v1
        | vadd.16 v1, v1, v1
        | vadd.16 v1, v1, v1
        | vadd.16 v1, v1, v1
        | vadd.16 v1, v1, v1
        lw a4, 0x4C(s1)
        sw a4, 60(s0)
        sw a2, 0x48(s1)
        | vadd.16 v1, v1, v1
        | vadd.16 v1, v1, v1
        | vadd.16 v1, v1, v1
        | vadd.16 v1, v1, v1
        | vadd.16 v1, v1, v1
        | vadd.16 v1, v1, v1
        | vadd.16 v1, v1, v1
        | vadd.16 v1, v1, v1
        | vadd.16 v1, v1, v1
        | vadd.16 v1, v1, v1
        | vadd.16 v1, v1, v1
        | vadd.16 v1, v1, v1
        | vadd.16 v1, v1, v1
        | vadd.16 v1, v1, v1
        | vadd.16 v1, v1, v1
        | vadd.16 v1, v1, v1
        lw a4, 0x4C(s1)
        sw a4, 64(s0)
        sw a2, 0x48(s1)
        | vadd.16 v1, v1, v1
        | vadd.16 v1, v1, v1
        | vadd.16 v1, v1, v1
        | vadd.16 v1, v1, v1
        | vadd.16 v1, v1, v1
        | vadd.16 v1, v1, v1
        | vadd.16 v1, v1, v1
        | vadd.16 v1, v1, v1
        | vadd.16 v1, v1, v1
        | vadd.16 v1, v1, v1
        | vadd.16 v1, v1, v1
        | vadd.16 v1, v1, v1
        | vadd.16 v1, v1, v1
        | vadd.16 v1, v1, v1
        | vadd.16 v1, v1, v1
        | vadd.16 v1, v1, v1
        | vadd.16 v1, v1, v1
        lw a4, 0x4C(s1)
        sw a4, 68(s0)
        li a2, 12648430
        sw a2, 0x48(s1)
        lw a4, 0x4C(s1)
        sw a4, 72(s0)
        sw a2, 0x48(s1)
        lw t1, 0(s0)
        lw a4, 0x4C(s1)
        sw a4, 76(s0)
        sw a2, 0x48(s1)
        lw t1, 0(s0)
        addi t2, t1, 1
        lw a4, 0x4C(s1)
        sw a4, 80(s0)
        sw a2, 0x48(s1)
        lw t1, 0(s0)
        addi t2, t1, 1
        lw t1, 0(s0)
        lw a4, 0x4C(s1)
        sw a4, 84(s0)
        sw a2, 0x48(s1)
        lw t1, 0(s0)
        addi t2, t1, 1
        lw t1, 0(s0)
        addi t2, t1, 1
        lw a4, 0x4C(s1)
        sw a4, 88(s0)
        sw a2, 0x48(s1)
        lw t1, 0(s0)
        addi t2, t1, 1
        lw t1, 0(s0)
        addi t2, t1, 1
        lw t1, 0(s0)
        lw a4, 0x4C(s1)
        sw a4, 92(s0)
        sw a2, 0x48(s1)
        lw t1, 0(s0)
        addi t2, t1, 1
        lw t1, 0(s0)
        addi t2, t1, 1
        lw t1, 0(s0)
        addi t2, t1, 1
        lw a4, 0x4C(s1)
        sw a4, 96(s0)
        sw a2, 0x48(s1)
        lw t1, 0(s0)
        addi t2, t1, 1
        lw t1, 0(s0)
        addi t2, t1, 1
        lw t1, 0(s0)
        addi t2, t1, 1
        lw t1, 0(s0)
        lw a4, 0x4C(s1)
        sw a4, 100(s0)
        sw a2, 0x48(s1)
        lw t1, 0(s0)
        addi t2, t1, 1
        lw t1, 0(s0)
        addi t2, t1, 1
        lw t1, 0(s0)
        addi t2, t1, 1
        lw t1, 0(s0)
        addi t2, t1, 1
        lw a4, 0x4C(s1)
        sw a4, 104(s0)
        sw a2, 0x48(s1)
        lw t1, 0(s0)
        addi t2, t1, 1
        lw t1, 0(s0)
        addi t2, t1, 1
        lw t1, 0(s0)
        addi t2, t1, 1
        lw t1, 0(s0)
        addi t2, t1, 1
        lw t1, 0(s0)
        lw a4, 0x4C(s1)
        sw a4, 108(s0)
        sw a2, 0x48(s1)
        lw t1, 0(s0)
        addi t2, t1, 1
        lw t1, 0(s0)
        addi t2, t1, 1
        lw t1, 0(s0)
        addi t2, t1, 1
        lw t1, 0(s0)
        addi t2, t1, 1
        lw t1, 0(s0)
        addi t2, t1, 1
        lw a4, 0x4C(s1)
        sw a4, 112(s0)
        sw a2, 0x48(s1)
        lw t1, 0(s0)
        addi t2, t1, 1
        lw t1, 0(s0)
        addi t2, t1, 1
        lw t1, 0(s0)
        addi t2, t1, 1
        lw t1, 0(s0)
        addi t2, t1, 1
        lw t1, 0(s0)
        addi t2, t1, 1
        lw t1, 0(s0)
        lw a4, 0x4C(s1)
        sw a4, 116(s0)
        sw a2, 0x48(s1)
        lw t1, 0(s0)
        addi t2, t1, 1
        lw t1, 0(s0)
        addi t2, t1, 1
        lw t1, 0(s0)
        addi t2, t1, 1
        lw t1, 0(s0)
        addi t2, t1, 1
        lw t1, 0(s0)
        addi t2, t1, 1
        lw t1, 0(s0)
        addi t2, t1, 1
        lw a4, 0x4C(s1)
        sw a4, 120(s0)
        sw a2, 0x48(s1)
        lw t1, 0(s0)
        addi t2, t1, 1
        lw t1, 0(s0)
        addi t2, t1, 1
        lw t1, 0(s0)
        addi t2, t1, 1
        lw t1, 0(s0)
        addi t2, t1, 1
        lw t1, 0(s0)
        addi t2, t1, 1
        lw t1, 0(s0)
        addi t2, t1, 1
        lw t1, 0(s0)
        lw a4, 0x4C(s1)
        sw a4, 124(s0)
        sw a2, 0x48(s1)
        lw t1, 0(s0)
        addi t2, t1, 1
        lw t1, 0(s0)
        addi t2, t1, 1
        lw t1, 0(s0)
        addi t2, t1, 1
        lw t1, 0(s0)
        addi t2, t1, 1
        lw t1, 0(s0)
        addi t2, t1, 1
        lw t1, 0(s0)
        addi t2, t1, 1
        lw t1, 0(s0)
        addi t2, t1, 1
        lw a4, 0x4C(s1)
        sw a4, 128(s0)
        sw a2, 0x48(s1)
        lw t1, 0(s0)
        addi t2, t1, 1
        lw t1, 0(s0)
        addi t2, t1, 1
        lw t1, 0(s0)
        addi t2, t1, 1
        lw t1, 0(s0)
        addi t2, t1, 1
        lw t1, 0(s0)
        addi t2, t1, 1
        lw t1, 0(s0)
        addi t2, t1, 1
        lw t1, 0(s0)
        addi t2, t1, 1
        lw t1, 0(s0)
        lw a4, 0x4C(s1)
        sw a4, 132(s0)
        sw a2, 0x48(s1)
        lw t1, 0(s0)
        addi t2, t1, 1
        lw t1, 0(s0)
        addi t2, t1, 1
        lw t1, 0(s0)
        addi t2, t1, 1
        lw t1, 0(s0)
        addi t2, t1, 1
        lw t1, 0(s0)
        addi t2, t1, 1
        lw t1, 0(s0)
        addi t2, t1, 1
        lw t1, 0(s0)
        addi t2, t1, 1
        lw t1, 0(s0)
        addi t2, t1, 1
        lw a4, 0x4C(s1)
        sw a4, 136(s0)
        sw a2, 0x48(s1)
        lw t1, 0(s0)
        addi t2, t1, 1
        lw t1, 0(s0)
        addi t2, t1, 1
        lw t1, 0(s0)
        addi t2, t1, 1
        lw t1, 0(s0)
        addi t2, t1, 1
        lw t1, 0(s0)
        addi t2, t1, 1
        lw t1, 0(s0)
        addi t2, t1, 1
        lw t1, 0(s0)
        addi t2, t1, 1
        lw t1, 0(s0)
        addi t2, t1, 1
        lw t1, 0(s0)
        lw a4, 0x4C(s1)
        sw a4, 140(s0)
        li a2, 2596069104
        li a1, 305419896
        sw a1, 0x40(s1)
        sw a2, 0x44(s1)
        lw a4, 0x4C(s1)
        sw a4, 144(s0)
        sw a2, 0x44(s1)
        j fill_2_2_0
fill_2_2_0:
        lw a4, 0x4C(s1)
        sw a4, 148(s0)
        sw a2, 0x44(s1)
        | vadd.16 v1, v1, v1
        j fill_2_3_1
fill_2_3_1:
        lw a4, 0x4C(s1)
        sw a4, 152(s0)
        sw a2, 0x44(s1)
        | vadd.16 v1, v1, v1
        j fill_2_4_1
fill_2_4_1:
        | vadd.16 v1, v1, v1
        lw a4, 0x4C(s1)
        sw a4, 156(s0)
        sw a2, 0x44(s1)
        | vadd.16 v1, v1, v1
        | vadd.16 v1, v1, v1
        j fill_2_5_2
fill_2_5_2:
        | vadd.16 v1, v1, v1
        lw a4, 0x4C(s1)
        sw a4, 160(s0)
        sw a2, 0x44(s1)
        | vadd.16 v1, v1, v1
        | vadd.16 v1, v1, v1
        j fill_2_6_2
fill_2_6_2:
        | vadd.16 v1, v1, v1
        | vadd.16 v1, v1, v1
        lw a4, 0x4C(s1)
        sw a4, 164(s0)
        sw a2, 0x44(s1)
        | vadd.16 v1, v1, v1
        | vadd.16 v1, v1, v1
        | vadd.16 v1, v1, v1
        j fill_2_7_3
fill_2_7_3:
        | vadd.16 v1, v1, v1
        | vadd.16 v1, v1, v1
        lw a4, 0x4C(s1)
        sw a4, 168(s0)
        sw a2, 0x44(s1)
        | vadd.16 v1, v1, v1
        | vadd.16 v1, v1, v1
        | vadd.16 v1, v1, v1
        j fill_2_8_3
fill_2_8_3:
        | vadd.16 v1, v1, v1
        | vadd.16 v1, v1, v1
        | vadd.16 v1, v1, v1
        lw a4, 0x4C(s1)
        sw a4, 172(s0)
        sw a2, 0x44(s1)
        | vadd.16 v1, v1, v1
        | vadd.16 v1, v1, v1
        | vadd.16 v1, v1, v1
        | vadd.16 v1, v1, v1
        j fill_2_9_4
fill_2_9_4:
        | vadd.16 v1, v1, v1
        | vadd.16 v1, v1, v1
        | vadd.16 v1, v1, v1
        lw a4, 0x4C(s1)
        sw a4, 176(s0)
        sw a2, 0x44(s1)
        | vadd.16 v1, v1, v1
        | vadd.16 v1, v1, v1
        | vadd.16 v1, v1, v1
        | vadd.16 v1, v1, v1
        j fill_2_10_4
fill_2_10_4:
        | vadd.16 v1, v1, v1
        | vadd.16 v1, v1, v1
        | vadd.16 v1, v1, v1
        | vadd.16 v1, v1, v1
        lw a4, 0x4C(s1)
        sw a4, 180(s0)
        sw a2, 0x44(s1)
        | vadd.16 v1, v1, v1
        | vadd.16 v1, v1, v1
        | vadd.16 v1, v1, v1
        | vadd.16 v1, v1, v1
        | vadd.16 v1, v1, v1
        j fill_2_11_5
fill_2_11_5:
        | vadd.16 v1, v1, v1
        | vadd.16 v1, v1, v1
        | vadd.16 v1, v1, v1
        | vadd.16 v1, v1, v1
        lw a4, 0x4C(s1)
        sw a4, 184(s0)
        sw a2, 0x44(s1)
        | vadd.16 v1, v1, v1
        | vadd.16 v1, v1, v1
        | vadd.16 v1, v1, v1
        | vadd.16 v1, v1, v1
        | vadd.16 v1, v1, v1
        j fill_2_12_5
fill_2_12_5:
        | vadd.16 v1, v1, v1
        | vadd.16 v1, v1, v1
        | vadd.16 v1, v1, v1
        | vadd.16 v1, v1, v1
        | vadd.16 v1, v1, v1
        lw a4, 0x4C(s1)
        sw a4, 188(s0)
        sw a2, 0x44(s1)
        | vadd.16 v1, v1, v1
        | vadd.16 v1, v1, v1
        | vadd.16 v1, v1, v1
        | vadd.16 v1, v1, v1
        | vadd.16 v1, v1, v1
        | vadd.16 v1, v1, v1
        j fill_2_13_6
fill_2_13_6:
        | vadd.16 v1, v1, v1
        | vadd.16 v1, v1, v1
        | vadd.16 v1, v1, v1
        | vadd.16 v1, v1, v1
        | vadd.16 v1, v1, v1
        lw a4, 0x4C(s1)
        sw a4, 192(s0)
        sw a2, 0x44(s1)
        | vadd.16 v1, v1, v1
        | vadd.16 v1, v1, v1
        | vadd.16 v1, v1, v1
        | vadd.16 v1, v1, v1
        | vadd.16 v1, v1, v1
        | vadd.16 v1, v1, v1
        j fill_2_14_6
fill_2_14_6:
        | vadd.16 v1, v1, v1
        | vadd.16 v1, v1, v1
        | vadd.16 v1, v1, v1
        | vadd.16 v1, v1, v1
        | vadd.16 v1, v1, v1
        | vadd.16 v1, v1, v1
        lw a4, 0x4C(s1)
        sw a4, 196(s0)
        sw a2, 0x44(s1)
        | vadd.16 v1, v1, v1
        | vadd.16 v1, v1, v1
        | vadd.16 v1, v1, v1
        | vadd.16 v1, v1, v1
        | vadd.16 v1, v1, v1
        | vadd.16 v1, v1, v1
        | vadd.16 v1, v1, v1
        j fill_2_15_7
fill_2_15_7:
        | vadd.16 v1, v1, v1
        | vadd.16 v1, v1, v1
        | vadd.16 v1, v1, v1
        | vadd.16 v1, v1, v1
        | vadd.16 v1, v1, v1
        | vadd.16 v1, v1, v1
        lw a4, 0x4C(s1)
        sw a4, 200(s0)
        sw a2, 0x44(s1)
        | vadd.16 v1, v1, v1
        | vadd.16 v1, v1, v1
        | vadd.16 v1, v1, v1
        | vadd.16 v1, v1, v1
        | vadd.16 v1, v1, v1
        | vadd.16 v1, v1, v1
        | vadd.16 v1, v1, v1
        j fill_2_16_7
fill_2_16_7:
        | vadd.16 v1, v1, v1
        | vadd.16 v1, v1, v1
        | vadd.16 v1, v1, v1
        | vadd.16 v1, v1, v1
        | vadd.16 v1, v1, v1
        | vadd.16 v1, v1, v1
        | vadd.16 v1, v1, v1
        lw a4, 0x4C(s1)
        sw a4, 204(s0)
        sw a2, 0x44(s1)
        | vadd.16 v1, v1, v1
        | vadd.16 v1, v1, v1
        | vadd.16 v1, v1, v1
        | vadd.16 v1, v1, v1
        | vadd.16 v1, v1, v1
        | vadd.16 v1, v1, v1
        | vadd.16 v1, v1, v1
        | vadd.16 v1, v1, v1
        j fill_2_17_8
fill_2_17_8:
        | vadd.16 v1, v1, v1
        | vadd.16 v1, v1, v1
        | vadd.16 v1, v1, v1
        | vadd.16 v1, v1, v1
        | vadd.16 v1, v1, v1
        | vadd.16 v1, v1, v1
        | vadd.16 v1, v1, v1
        lw a4, 0x4C(s1)
        sw a4, 208(s0)
        sw a2, 0x44(s1)
        | vadd.16 v1, v1, v1
        | vadd.16 v1, v1, v1
        | vadd.16 v1, v1, v1
        | vadd.16 v1, v1, v1
        | vadd.16 v1, v1, v1
        | vadd.16 v1, v1, v1
        | vadd.16 v1, v1, v1
        | vadd.16 v1, v1, v1
        j fill_2_18_8
fill_2_18_8:
        | vadd.16 v1, v1, v1
        | vadd.16 v1, v1, v1
        | vadd.16 v1, v1, v1
        | vadd.16 v1, v1, v1
        | vadd.16 v1, v1, v1
        | vadd.16 v1, v1, v1
        | vadd.16 v1, v1, v1
        | vadd.16 v1, v1, v1
        lw a4, 0x4C(s1)
        sw a4, 212(s0)
        li a2, 3
        li a1, 1
        sw a1, 0x40(s1)
        sw a2, 0x44(s1)
        lw a4, 0x4C(s1)
        sw a4, 216(s0)
        sw a2, 0x44(s1)
        | vadd.16 v1, v1, v1
        lw a4, 0x4C(s1)
        sw a4, 220(s0)
        sw a2, 0x44(s1)
        | vadd.16 v1, v1, v1
        | vadd.16 v1, v1, v1
        | vadd.16 v1, v1, v1
        | vadd.16 v1, v1, v1
        | vadd.16 v1, v1, v1
        | vadd.16 v1, v1, v1
        | vadd.16 v1, v1, v1
        | vadd.16 v1, v1, v1
        lw a4, 0x4C(s1)
        sw a4, 224(s0)
        sw a2, 0x44(s1)
        | vadd.16 v1, v1, v1
        | vadd.16 v1, v1, v1
        | vadd.16 v1, v1, v1
        | vadd.16 v1, v1, v1
        | vadd.16 v1, v1, v1
        | vadd.16 v1, v1, v1
        | vadd.16 v1, v1, v1
        | vadd.16 v1, v1, v1
        | vadd.16 v1, v1, v1
        | vadd.16 v1, v1, v1
        | vadd.16 v1, v1, v1
        | vadd.16 v1, v1, v1
        | vadd.16 v1, v1, v1
        | vadd.16 v1, v1, v1
        | vadd.16 v1, v1, v1
        | vadd.16 v1, v1, v1
        lw a4, 0x4C(s1)
        sw a4, 228(s0)
        sw a2, 0x44(s1)
        | vadd.16 v1, v1, v1
        | vadd.16 v1, v1, v1
        | vadd.16 v1, v1, v1
        | vadd.16 v1, v1, v1
        | vadd.16 v1, v1, v1
        | vadd.16 v1, v1, v1
        | vadd.16 v1, v1, v1
        | vadd.16 v1, v1, v1
        | vadd.16 v1, v1, v1
        | vadd.16 v1, v1, v1
        | vadd.16 v1, v1, v1
        | vadd.16 v1, v1, v1
        | vadd.16 v1, v1, v1
        | vadd.16 v1, v1, v1
        | vadd.16 v1, v1, v1
        | vadd.16 v1, v1, v1
        | vadd.16 v1, v1, v1
        lw a4, 0x4C(s1)
        sw a4, 232(s0)
        li a2, 4294967295
        li a1, 4294967294
        sw a1, 0x40(s1)
        sw a2, 0x44(s1)
        lw a4, 0x4C(s1)
        sw a4, 236(s0)
        sw a2, 0x44(s1)
        | vadd.16 v1, v1, v1
        | vadd.16 v1, v1, v1
        | vadd.16 v1, v1, v1
        | vadd.16 v1, v1, v1
        | vadd.16 v1, v1, v1
        | vadd.16 v1, v1, v1
        | vadd.16 v1, v1, v1
        | vadd.16 v1, v1, v1
        | vadd.16 v1, v1, v1
        | vadd.16 v1, v1, v1
        | vadd.16 v1, v1, v1
        | vadd.16 v1, v1, v1
        | vadd.16 v1, v1, v1
        | vadd.16 v1, v1, v1
        | vadd.16 v1, v1, v1
        | vadd.16 v1, v1, v1
        lw a4, 0x4C(s1)
        sw a4, 240(s0)
        li a2, 5
        li a1, 5
        sw a1, 0x40(s1)
        sw a2, 0x44(s1)
        lw a4, 0x4C(s1)
        sw a4, 244(s0)
        sw a2, 0x44(s1)
        | vadd.16 v1, v1, v1
        lw a4, 0x4C(s1)
        sw a4, 248(s0)
        sw a2, 0x44(s1)
        | vadd.16 v1, v1, v1
        | vadd.16 v1, v1, v1
        | vadd.16 v1, v1, v1
        | vadd.16 v1, v1, v1
        | vadd.16 v1, v1, v1
        | vadd.16 v1, v1, v1
        | vadd.16 v1, v1, v1
        | vadd.16 v1, v1, v1
        | vadd.16 v1, v1, v1
        | vadd.16 v1, v1, v1
        | vadd.16 v1, v1, v1
        | vadd.16 v1, v1, v1
        | vadd.16 v1, v1, v1
        | vadd.16 v1, v1, v1
        | vadd.16 v1, v1, v1
        | vadd.16 v1, v1, v1
        lw a4, 0x4C(s1)
        sw a4, 252(s0)
        sw a2, 0x44(s1)
        | vadd.16 v1, v1, v1
        | vadd.16 v1, v1, v1
        | vadd.16 v1, v1, v1
        | vadd.16 v1, v1, v1
        | vadd.16 v1, v1, v1
        | vadd.16 v1, v1, v1
        | vadd.16 v1, v1, v1
        | vadd.16 v1, v1, v1
        | vadd.16 v1, v1, v1
        | vadd.16 v1, v1, v1
        | vadd.16 v1, v1, v1
        | vadd.16 v1, v1, v1
        | vadd.16 v1, v1, v1
        | vadd.16 v1, v1, v1
        | vadd.16 v1, v1, v1
        | vadd.16 v1, v1, v1
        | vadd.16 v1, v1, v1
        lw a4, 0x4C(s1)
        sw a4, 256(s0)
        li a2, 0
        li a1, 7
        sw a1, 0x40(s1)
        sw a2, 0x44(s1)
        lw a4, 0x4C(s1)
        sw a4, 260(s0)
        sw a2, 0x44(s1)
        lw t1, 0(s0)
        lw a4, 0x4C(s1)
        sw a4, 264(s0)
        sw a2, 0x44(s1)
        lw t1, 0(s0)
        addi t2, t1, 1
        lw t1, 0(s0)
        addi t2, t1, 1
        lw t1, 0(s0)
        addi t2, t1, 1
        lw t1, 0(s0)
        addi t2, t1, 1
        lw t1, 0(s0)
        addi t2, t1, 1
        lw t1, 0(s0)
        addi t2, t1, 1
        lw t1, 0(s0)
        addi t2, t1, 1
        lw t1, 0(s0)
        addi t2, t1, 1
        lw a4, 0x4C(s1)
        sw a4, 268(s0)
        sw a2, 0x44(s1)
        lw t1, 0(s0)
        addi t2, t1, 1
        lw t1, 0(s0)
        addi t2, t1, 1
        lw t1, 0(s0)
        addi t2, t1, 1
        lw t1, 0(s0)
        addi t2, t1, 1
        lw t1, 0(s0)
        addi t2, t1, 1
        lw t1, 0(s0)
        addi t2, t1, 1
        lw t1, 0(s0)
        addi t2, t1, 1
        lw t1, 0(s0)
        addi t2, t1, 1
        lw t1, 0(s0)
        lw a4, 0x4C(s1)
        sw a4, 272(s0)
        li a2, 0
        li a1, 0
        sw a1, 0x40(s1)
        sw a2, 0x44(s1)
        lw a4, 0x4C(s1)
        sw a4, 276(s0)
        sw a2, 0x44(s1)
        | vadd.16 v1, v1, v1
        | vadd.16 v1, v1, v1
        | vadd.16 v1, v1, v1
        | vadd.16 v1, v1, v1
        | vadd.16 v1, v1, v1
        | vadd.16 v1, v1, v1
        | vadd.16 v1, v1, v1
        | vadd.16 v1, v1, v1
        | vadd.16 v1, v1, v1
        | vadd.16 v1, v1, v1
        | vadd.16 v1, v1, v1
        | vadd.16 v1, v1, v1
        | vadd.16 v1, v1, v1
        | vadd.16 v1, v1, v1
        | vadd.16 v1, v1, v1
        | vadd.16 v1, v1, v1
        lw a4, 0x4C(s1)
        sw a4, 280(s0)
        li a2, 0
        sw a2, 0x48(s1)
        lw a4, 0x4C(s1)
        sw a4, 284(s0)
        sw a2, 0x48(s1)
        | vadd.16 v1, v1, v1
        | vadd.16 v1, v1, v1
        | vadd.16 v1, v1, v1
        | vadd.16 v1, v1, v1
        | vadd.16 v1, v1, v1
        | vadd.16 v1, v1, v1
        | vadd.16 v1, v1, v1
        | vadd.16 v1, v1, v1
        | vadd.16 v1, v1, v1
        | vadd.16 v1, v1, v1
        | vadd.16 v1, v1, v1
        | vadd.16 v1, v1, v1
        | vadd.16 v1, v1, v1
        | vadd.16 v1, v1, v1
        | vadd.16 v1, v1, v1
        | vadd.16 v1, v1, v1
        lw a4, 0x4C(s1)
        sw a4, 288(s0)
        li a2, 1
        sw a2, 0x48(s1)
        lw a4, 0x4C(s1)
        sw a4, 292(s0)
        sw a2, 0x48(s1)
        | vadd.16 v1, v1, v1
        lw a4, 0x4C(s1)
        sw a4, 296(s0)
        sw a2, 0x48(s1)
        | vadd.16 v1, v1, v1
        | vadd.16 v1, v1, v1
        | vadd.16 v1, v1, v1
        | vadd.16 v1, v1, v1
        | vadd.16 v1, v1, v1
        | vadd.16 v1, v1, v1
        | vadd.16 v1, v1, v1
        | vadd.16 v1, v1, v1
        | vadd.16 v1, v1, v1
        | vadd.16 v1, v1, v1
        | vadd.16 v1, v1, v1
        | vadd.16 v1, v1, v1
        | vadd.16 v1, v1, v1
        | vadd.16 v1, v1, v1
        | vadd.16 v1, v1, v1
        | vadd.16 v1, v1, v1
        lw a4, 0x4C(s1)
        sw a4, 300(s0)
        li a2, 1073741824
        sw a2, 0x48(s1)
        | vadd.16 v1, v1, v1
        lw a4, 0x4C(s1)
        sw a4, 304(s0)
        sw a2, 0x48(s1)
        | vadd.16 v1, v1, v1
        | vadd.16 v1, v1, v1
        | vadd.16 v1, v1, v1
        | vadd.16 v1, v1, v1
        | vadd.16 v1, v1, v1
        | vadd.16 v1, v1, v1
        | vadd.16 v1, v1, v1
        | vadd.16 v1, v1, v1
        | vadd.16 v1, v1, v1
        | vadd.16 v1, v1, v1
        | vadd.16 v1, v1, v1
        | vadd.16 v1, v1, v1
        | vadd.16 v1, v1, v1
        | vadd.16 v1, v1, v1
        | vadd.16 v1, v1, v1
        | vadd.16 v1, v1, v1
        lw a4, 0x4C(s1)
        sw a4, 308(s0)
        li a2, 305419896
        sw a2, 0x48(s1)
        | vadd.16 v1, v1, v1
        | vadd.16 v1, v1, v1
        | vadd.16 v1, v1, v1
        | vadd.16 v1, v1, v1
        li a2, 1000
        li a1, 3
        sw a1, 0x40(s1)
        sw a2, 0x44(s1)
        | vadd.16 v1, v1, v1
        | vadd.16 v1, v1, v1
        | vadd.16 v1, v1, v1
        | vadd.16 v1, v1, v1
        | vadd.16 v1, v1, v1
        | vadd.16 v1, v1, v1
        | vadd.16 v1, v1, v1
        | vadd.16 v1, v1, v1
        | vadd.16 v1, v1, v1
        | vadd.16 v1, v1, v1
        | vadd.16 v1, v1, v1
        lw a4, 0x4C(s1)
        sw a4, 312(s0)
        sw x0, 0x0C(tp)
        ebreak
