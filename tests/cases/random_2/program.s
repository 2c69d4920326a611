        li x4, 0x4100
        li x9, 0xFF00
        sw x9, 0x18(x4)
        li x9, 0xFFC0
        sw x9, 0x1C(x4)
        li x8, 0x2100
        li x9, 0x2240
        li x1, 1958652275
        li x2, 1559542681
        li x3, 1923404411
        li x5, 1499181000
        li x6, -1904597345
        li x7, -1754129965
        li x10, -1782961187
        li x11, -596753609
        li x12, 1440956708
        li x13, -1421275068
        li x14, 1013483384
        li x15, 1326981887
        vld v0, 0(x8)
        vld v1, 8(x8)
        vld v2, 16(x8)
        vld v3, 24(x8)
        vld v4, 32(x8)
        vld v5, 40(x8)
        vld v6, 48(x8)
        vld v7, 56(x8)
        vld v8, 64(x8)
        vld v9, 72(x8)
        vld v10, 80(x8)
        vld v11, 88(x8)
        vld v12, 96(x8)
        vld v13, 104(x8)
        vld v14, 112(x8)
        vld v15, 120(x8)
        nop
        nop
        | vwacc v1
        li x4, 0x4100
        li x3, 2
        sw x3, 0x0C(x4)
        li x3, 1
        sw x3, 0x0C(x4)
        vst v12, -45(x8) | vclz.16 v14, v8
        bge x7, x11, skip_2_1 | vclz.8 v5, v7
        sltiu x3, x7, 898 | vclz.8 v14, v13
        vld.c0 v5, 59(x8) | vsati.32 v14, v7, 31
skip_2_1:
        andi x11, x12, 1676 | vsati.16 v14, v15, 14
         | vclz.16 v15, v9
        srai x15, x8, 26 | vmacz v15, v11
         | vunpkh.16 v3, v1
        sw x13, -148(x8) | vsrli.16 v7, v6, 3
        lw x15, 115(x8) | vwacc v0
        add x2, x1, x1 | vadds.8 v5, v0, v12
        sh x1, -141(x8) | vcmul.h v0, v9, v14
        sh x1, -99(x9) | vsubs.8 v10, v3, v0
        lhu x3, 242(x9) | vcmul.l v8, v8, v13
        vst.c1 v1, -104(x9) | vmacz v3, v14
        vst v8, 96(x8) | vmacz v11, v8
        vst v5, 67(x8) | vwacc v2
        xori x2, x1, -1187 | vmva v14
        lbu x12, -41(x8) | vadd.32 v1, v13, v5
        jal x14, skip_2_19 | vslli.32 v11, v9, 23
        slti x14, x10, 458 | vwacc v0
        bltu x10, x14, skip_2_21 | vadd.16 v0, v11, v9
skip_2_19:
         | vmva v11
        lw x11, -132(x9) | vmac v10, v12
         | vsrl.8 v15, v9, v11
skip_2_21:
         | vmva v15
        vst.c0 v7, 19(x8) | vmva v8
        sw x15, -158(x8)
        sub x12, x3, x10 | vslli.8 v9, v12, 14
        vst v13, -72(x9) | vmva v7
        vst.c0 v11, -5(x8) | vclz.32 v4, v14
        lbu x1, -72(x9) | vsrl.16 v12, v8, v13
        vld.c0 v6, -88(x8) | vor.16 v0, v10, v14
        sb x3, 156(x8) | vclz.32 v12, v6
        bltu x10, x12, skip_2_34 | vsrl.32 v4, v0, v13
        lb x12, -47(x9) | vunpkh.32 v2, v15
skip_2_34:
        jal x7, skip_2_36
        vld.c0 v5, -64(x8) | vsrl.32 v9, v4, v0
        addi x11, x1, 1084 | vsubs.32 v9, v15, v4
        lw x12, 8(x8) | vwacc v9
skip_2_36:
        vld.c1 v4, -21(x9) | vslli.16 v1, v7, 29
        sb x1, 132(x8) | vsrli.16 v11, v2, 21
        lh x3, 216(x9) | vsati.32 v6, v8, 20
        xor x5, x11, x5 | vmacz v4, v7
        slli x12, x14, 21 | vwacc v10
        vst.c1 v11, 16(x9) | vcmul.h v5, v8, v11
        lb x2, -126(x9) | vmacz v11, v2
        jal x15, skip_2_47 | vmva v12
        sh x3, -50(x9) | vslli.8 v6, v10, 16
        xor x7, x6, x2 | vwacc v7
        vst.c1 v5, -104(x9) | vsati.16 v8, v4, 20
skip_2_47:
        sb x14, -201(x9) | vsrl.16 v10, v2, v15
         | vsra.16 v1, v3, v14
         | vadds.8 v12, v9, v14
        vst.c1 v5, 48(x9)
        lbu x2, -206(x9) | vcmul.h v4, v0, v4
        vst v4, 40(x8) | vadd.8 v3, v7, v3
        lw x1, 1552(x0) | vunpkl.32 v5, v3
        blt x14, x5, skip_2_58 | vmacz v13, v4
        lbu x6, 409(x0) | vmva v15
skip_2_58:
         | vmva v3
        slt x12, x0, x5 | vmva v1
        vld.c0 v7, 112(x8) | vclz.16 v1, v6
         | vadds.8 v14, v9, v6
        or x7, x15, x6 | vsll.16 v1, v14, v9
        vst.c1 v6, 8(x9) | vmin.32 v12, v6, v13
        vst.c0 v15, 51(x8) | vand.8 v15, v14, v6
        vld v7, 59(x8) | vclz.8 v9, v6
        sb x1, 64(x8)
        sb x7, 173(x9) | vxor.8 v9, v4, v6
        sub x13, x0, x10 | vsrl.16 v2, v15, v15
        bne x3, x13, skip_2_71 | vwacc v10
        sb x12, -38(x9) | vmin.32 v7, v4, v12
        bge x11, x10, skip_2_73 | vmacz v7, v1
skip_2_71:
        sb x12, 140(x8) | vsll.8 v8, v3, v11
        lbu x12, 287(x0) | vsubs.16 v0, v0, v15
        xor x14, x3, x5 | vmac v4, v9
skip_2_73:
         | vor.32 v4, v13, v4
        sra x12, x14, x6
        sb x2, 100(x9) | vor.16 v15, v9, v4
        add x7, x10, x14 | vmva v1
        bne x15, x12, skip_2_81 | vsrli.32 v1, v0, 22
        vst v11, 72(x8) | vmva v2
        addi x12, x5, 1272
        bltu x14, x5, skip_2_84 | vsati.8 v4, v13, 8
skip_2_81:
skip_2_84:
        lbu x7, 194(x8) | vunpkl.32 v5, v15
        sb x7, 1(x8) | vadds.32 v13, v8, v14
        lw x5, -32(x9) | vslli.16 v0, v13, 19
         | vor.16 v7, v14, v14
        lui x13, 334548 | vunpkh.32 v13, v3
        lb x5, 1584(x0) | vsrl.32 v14, v2, v12
        lh x15, 101(x9) | vwacc v5
        lw x11, 160(x8) | vclz.16 v9, v8
        vld.c1 v14, -112(x9) | vmac v11, v10
        sb x3, 235(x9) | vunpkh.16 v14, v3
        sb x6, -204(x9)
        lh x14, -48(x9) | vmax.8 v10, v9, v12
        sb x11, -38(x9) | vsubs.16 v11, v5, v7
        sb x13, 223(x8) | vcmul.l v6, v5, v0
        lh x11, 736(x0) | vand.8 v15, v0, v4
        bgeu x5, x1, skip_2_100 | vmacz v8, v12
skip_2_100:
        sh x7, -220(x8) | vsrl.16 v3, v2, v14
        sltu x11, x14, x2 | vcmul.h v2, v9, v9
        bne x12, x5, skip_2_103 | vcmul.l v14, v6, v1
skip_2_103:
        vst v3, 48(x8) | vsrli.8 v0, v10, 7
        srai x7, x0, 8 | vsll.32 v6, v9, v0
        vst.c1 v4, -96(x9) | vsati.16 v11, v15, 18
        slti x14, x3, -1992 | vsrli.16 v4, v9, 8
        slt x5, x13, x15 | vslli.8 v13, v6, 26
        vst.c0 v5, 120(x8) | vsub.32 v1, v4, v12
        sltu x15, x5, x14 | vxor.8 v2, v5, v6
        vld v7, -64(x9) | vor.16 v14, v3, v10
        addi x7, x2, -1089 | vmin.16 v7, v10, v13
        sltiu x3, x3, 1162 | vmac v9, v13
        lb x2, 393(x0) | vmac v6, v12
        bltu x3, x6, skip_2_115 | vmva v9
        slli x10, x11, 18 | vsrli.32 v13, v9, 29
        sw x7, -248(x8) | vcmul.h v14, v2, v15
skip_2_115:
        sb x5, -29(x9) | vsati.8 v6, v12, 10
        beq x8, x11, skip_2_119 | vor.8 v7, v1, v13
        sb x6, 152(x8) | vsrli.32 v7, v8, 17
skip_2_119:
        sw x14, -204(x9)
        lbu x12, 189(x0) | vcmul.h v1, v6, v11
        srai x15, x11, 16
        sltiu x10, x14, 1089 | vsrl.8 v13, v9, v2
        vst.c0 v0, -96(x8)
        or x14, x14, x13 | vor.32 v10, v3, v0
        or x1, x15, x12
        and x6, x2, x1
        sltiu x6, x2, 1323
        srl x3, x13, x15 | vadd.32 v8, v3, v7
        sw x14, -76(x8) | vunpkl.16 v5, v3
        sw x6, -171(x9) | vsrli.32 v4, v7, 6
        xori x15, x3, 1121 | vmac v7, v9
        vst.c1 v2, -112(x9) | vclz.32 v4, v11
        slli x13, x10, 6 | vsrli.32 v7, v4, 4
        lbu x13, -101(x8) | vcmul.l v4, v13, v6
        sll x7, x6, x10 | vcmul.l v15, v10, v0
        vst v7, -101(x9) | vmac v1, v0
        and x2, x10, x13 | vsra.8 v0, v5, v3
        blt x8, x5, skip_2_140 | vsra.16 v3, v5, v9
skip_2_140:
        add x13, x2, x3 | vslli.32 v14, v14, 1
        vst.c1 v7, 40(x9) | vsrai.8 v5, v6, 5
        lhu x6, 23(x8) | vunpkl.32 v12, v7
        sb x11, 241(x9) | vunpkl.32 v1, v14
        slt x11, x15, x14 | vsati.32 v1, v12, 17
        srl x6, x6, x15 | vsrli.32 v7, v3, 1
        slli x15, x3, 2 | vadds.32 v1, v1, v6
        sll x15, x6, x12 | vcmul.l v2, v13, v5
        slt x6, x5, x1 | vslli.8 v6, v15, 31
        lbu x1, -35(x9) | vcmul.h v5, v5, v9
        sw x12, -65(x8)
        vld.c1 v10, 11(x9) | vclz.32 v4, v2
        sb x7, -39(x9) | vslli.8 v11, v1, 0
        vst v10, 80(x8) | vmva v7
        sltu x6, x7, x11 | vpack.8 v10, v0, v0
        vst.c0 v14, 91(x8) | vsrai.16 v0, v8, 1
        xor x3, x13, x14 | vmac v11, v9
        blt x1, x2, skip_2_158 | vwacc v4
        srai x11, x12, 16 | vcmul.l v14, v13, v12
        sub x2, x12, x3 | vcmul.h v2, v13, v12
skip_2_158:
        lhu x6, 253(x8) | vsll.32 v6, v2, v0
        add x14, x6, x15 | vmac v13, v9
        lhu x5, 18(x9) | vmin.8 v8, v5, v9
        xor x1, x5, x3 | vclz.8 v10, v12
        sh x2, -135(x8) | vadds.16 v6, v12, v1
        vld.c0 v14, -96(x8)
        lbu x6, 181(x8) | vcmul.h v8, v6, v15
        blt x1, x6, skip_2_168 | vwacc v13
        sll x2, x8, x3 | vmva v7
        vld.c1 v10, 3(x9) | vadds.8 v7, v3, v9
skip_2_168:
        sh x14, -103(x9) | vadd.16 v12, v5, v7
        sb x6, 26(x9) | vsll.32 v1, v5, v11
        vld.c1 v10, -21(x9) | vpack.16 v4, v9, v7
        vld.c1 v6, 120(x9) | vslli.32 v10, v5, 25
        srl x13, x0, x6 | vmva v0
        vld v7, -48(x9) | vsrl.8 v10, v7, v2
        slti x2, x6, -1280 | vcmul.h v6, v13, v7
        jal x14, skip_2_178 | vmax.32 v6, v6, v11
skip_2_178:
        vst v2, 128(x9)
        sb x5, -8(x8) | vsati.16 v4, v9, 0
        lw x14, 60(x8) | vand.8 v4, v12, v11
        sub x10, x11, x10 | vcmul.h v15, v1, v5
         | vwacc v10
        sw x15, 168(x9) | vxor.8 v4, v6, v6
        vst.c0 v14, -93(x8) | vcmul.h v4, v0, v0
        lh x13, 1225(x0) | vmacz v6, v6
        vst v10, -112(x9) | vclz.32 v9, v7
        sra x5, x15, x5
        lh x6, 132(x0) | vsrli.8 v11, v0, 30
        vld v15, 64(x8) | vcmul.h v2, v7, v4
        and x11, x0, x7 | vsrl.16 v4, v9, v15
        slli x2, x2, 7 | vcmul.l v0, v6, v4
        sltiu x14, x8, -1292 | vmac v2, v4
        sw x6, -224(x8) | vunpkl.16 v9, v15
        vld v10, 72(x8) | vmva v14
        slti x6, x6, -1454 | vcmul.h v0, v4, v11
        lui x11, 738521 | vand.8 v8, v8, v8
        sll x1, x8, x10 | vunpkl.16 v11, v13
        addi x6, x7, 453 | vsub.8 v15, v4, v5
        bge x10, x12, skip_2_200 | vsati.32 v1, v4, 12
        add x11, x15, x11 | vwacc v7
        vst.c1 v6, 24(x9) | vunpkh.32 v6, v9
skip_2_200:
        lh x15, -204(x9) | vmva v0
        bltu x7, x12, skip_2_204 | vslli.16 v11, v7, 16
        and x7, x10, x1 | vsrli.16 v3, v14, 1
        vld.c0 v10, -45(x8)
skip_2_204:
        vld v9, 35(x9) | vsub.32 v4, v9, v12
        auipc x11, 977300 | vwacc v8
        slti x13, x12, 1312 | vor.32 v1, v0, v13
        vld.c1 v10, 19(x9) | vsati.16 v0, v15, 15
        lb x5, -46(x9) | vclz.8 v12, v12
        xor x14, x8, x10 | vsati.16 v9, v1, 19
        sltu x12, x8, x15 | vmac v1, v10
        srl x6, x15, x15 | vpack.16 v7, v4, v1
        vst v1, 91(x8) | vslli.8 v13, v9, 27
        srai x12, x5, 27 | vmac v6, v0
        vld.c1 v11, -40(x9) | vsrl.32 v12, v8, v0
         | vclz.8 v4, v12
        lw x10, 830(x0) | vadd.16 v13, v6, v12
        lw x12, -60(x9) | vclz.8 v11, v1
         | vsrl.16 v14, v3, v3
        sw x11, 15(x9) | vsubs.16 v14, v5, v6
        vld.c1 v0, -104(x9) | vsll.16 v14, v11, v8
        sll x14, x13, x10 | vwacc v11
        xor x11, x10, x3 | vunpkh.32 v0, v6
        bltu x13, x1, skip_2_226 | vmac v0, v6
skip_2_226:
        vld.c1 v2, 48(x9) | vxor.32 v7, v13, v8
        andi x10, x1, -114 | vcmul.h v13, v6, v5
        vld.c0 v12, -37(x8) | vmac v13, v15
        sra x1, x2, x5 | vmacz v4, v11
        vld.c1 v6, 16(x9) | vsrli.8 v8, v15, 30
        vst v12, -112(x8) | vpack.8 v10, v4, v2
        sw x6, -143(x8) | vclz.16 v5, v11
        sub x7, x10, x13 | vslli.32 v8, v14, 15
        slli x6, x3, 20 | vsrai.32 v15, v8, 0
        lw x6, 7(x8) | vclz.16 v1, v12
         | vmax.8 v8, v11, v3
        srai x5, x3, 5 | vadds.8 v4, v13, v15
        sh x14, -188(x9) | vsrl.8 v13, v7, v10
        blt x12, x11, skip_2_240 | vsati.32 v0, v8, 13
        or x15, x13, x6 | vmac v14, v9
skip_2_240:
        and x10, x14, x15 | vmac v6, v7
        lh x13, 96(x9) | vslli.8 v10, v11, 21
         | vand.32 v6, v9, v13
        bltu x15, x13, skip_2_245 | vmva v14
        sw x11, 38(x9) | vclz.32 v11, v0
        lh x14, 14(x8) | vslli.32 v6, v1, 31
skip_2_245:
        bge x7, x11, skip_2_248 | vadd.8 v7, v10, v3
        bgeu x3, x5, skip_2_249 | vmacz v1, v4
        bne x15, x11, skip_2_250 | vunpkl.32 v1, v8
skip_2_249:
skip_2_250:
        sb x12, -67(x9) | vmva v7
skip_2_248:
        vst v8, -13(x9) | vsrli.16 v11, v6, 27
        bge x2, x2, skip_2_253 | vadds.8 v14, v4, v15
        blt x10, x12, skip_2_254 | vwacc v3
skip_2_253:
        vld.c1 v7, 120(x9) | vsati.32 v11, v10, 26
skip_2_254:
        lw x3, -241(x9) | vmac v15, v14
        slt x6, x5, x11 | vunpkh.16 v7, v6
        bgeu x6, x13, skip_2_258 | vsrli.8 v1, v7, 16
        xor x10, x11, x7 | vwacc v14
        vld.c1 v10, 128(x9) | vwacc v12
        sll x11, x6, x7 | vsub.32 v0, v3, v11
skip_2_258:
         | vmac v5, v10
        sw x15, 133(x9) | vand.16 v14, v7, v3
        sw x13, -167(x8) | vmva v8
        vld.c0 v5, -88(x8) | vclz.8 v14, v7
        lhu x14, 227(x9) | vmin.8 v8, v4, v10
        lb x5, 1724(x0) | vsub.8 v15, v9, v6
        or x1, x6, x3 | vclz.16 v4, v15
        srai x12, x6, 22 | vcmul.h v12, v13, v9
        lw x5, 2(x0) | vsll.16 v15, v3, v11
        beq x13, x15, skip_2_271 | vsati.32 v11, v15, 2
        sw x6, -127(x8)
skip_2_271:
        vld.c0 v9, 48(x8)
        slti x7, x5, -749 | vslli.16 v4, v15, 18
        lb x15, 101(x9) | vmax.16 v14, v0, v0
        lb x15, 189(x9) | vmac v2, v15
         | vclz.16 v8, v7
        lh x5, -142(x8)
        sb x14, 22(x9) | vand.32 v0, v0, v8
        sw x14, 5(x9) | vcmul.h v13, v1, v13
        sw x2, 46(x9) | vmacz v1, v3
        sll x13, x0, x11 | vxor.8 v6, v6, v13
        sh x7, 48(x9) | vcmul.h v3, v4, v8
        sra x7, x10, x11 | vcmul.l v11, v2, v15
        vst.c0 v2, 75(x8) | vclz.16 v6, v2
        bltu x5, x15, skip_2_286 | vcmul.l v11, v11, v0
        bgeu x3, x2, skip_2_287 | vsati.32 v2, v8, 26
        lw x6, 93(x9) | vsati.16 v14, v2, 7
        srai x14, x12, 2 | vsrli.8 v11, v6, 5
skip_2_286:
skip_2_287:
        vst v13, -112(x9) | vsati.32 v3, v12, 13
        lhu x13, 116(x8)
        lhu x2, 199(x8)
        ori x11, x14, 388 | vadds.8 v5, v2, v13
        sltu x6, x11, x14
        vst.c0 v0, -72(x8) | vsub.16 v3, v8, v14
        beq x3, x6, skip_2_296 | vsrai.16 v0, v15, 6
        bne x1, x10, skip_2_297
skip_2_296:
        slli x12, x11, 28 | vsub.32 v2, v5, v12
        auipc x1, 929200 | vsati.8 v6, v2, 9
        slli x7, x11, 31 | vpack.16 v10, v5, v15
skip_2_297:
        bgeu x6, x14, skip_2_301 | vsrai.8 v1, v0, 19
skip_2_301:
        blt x2, x13, skip_2_302
        lui x3, 653777 | vsrai.32 v1, v7, 29
skip_2_302:
        vld.c1 v4, 104(x9)
        xor x7, x3, x11 | vsra.16 v3, v5, v10
        jal x12, skip_2_306 | vsrai.16 v0, v7, 5
         | vcmul.l v12, v8, v2
        beq x3, x3, skip_2_308 | vsra.32 v13, v10, v4
        srli x11, x10, 25 | vsati.16 v13, v2, 30
skip_2_306:
skip_2_308:
        sw x13, 8(x8) | vadds.32 v8, v1, v2
        bltu x6, x10, skip_2_311 | vmacz v13, v12
         | vxor.32 v0, v7, v13
        lh x6, 245(x9) | vmacz v6, v9
        vld.c0 v2, 48(x8) | vsll.32 v8, v14, v2
skip_2_311:
        sub x3, x5, x14 | vadds.16 v6, v10, v1
        srai x5, x3, 25 | vsll.16 v9, v11, v7
        vld v3, -72(x9) | vxor.8 v5, v11, v13
        add x13, x5, x3 | vmva v11
        lw x7, 1454(x0) | vcmul.l v0, v3, v4
        and x5, x13, x6 | vsati.16 v1, v2, 29
        srli x2, x13, 17 | vsra.32 v5, v5, v4
        vst.c1 v8, 0(x9) | vmacz v14, v8
        slli x5, x15, 17 | vand.8 v3, v15, v2
        lw x15, 864(x0) | vsati.32 v2, v1, 16
        vld v12, -109(x8) | vand.8 v9, v13, v10
        or x14, x6, x11 | vwacc v3
        slt x14, x11, x15 | vand.32 v8, v12, v11
        lbu x15, -182(x9) | vsubs.32 v14, v11, v0
        lbu x15, -186(x8) | vpack.16 v1, v3, v6
        sra x14, x14, x12
        sub x10, x8, x15 | vsrai.32 v8, v6, 29
        slli x7, x8, 20 | vxor.8 v6, v0, v15
        addi x5, x6, 1403 | vsll.8 v15, v10, v1
        jal x14, skip_2_334 | vsrli.8 v10, v11, 10
skip_2_334:
        lhu x5, -244(x9) | vadd.16 v13, v11, v14
        slti x2, x13, -302 | vmax.8 v0, v6, v13
        ori x14, x15, -1911 | vclz.32 v11, v10
        vst.c1 v2, 48(x9) | vadds.16 v10, v9, v2
        jal x2, skip_2_339 | vsubs.32 v14, v5, v4
skip_2_339:
        slti x11, x15, 1002 | vmac v6, v9
        lhu x6, 254(x8) | vpack.16 v13, v4, v9
        and x1, x3, x12 | vsrli.16 v14, v11, 8
         | vslli.8 v10, v10, 2
        slt x6, x0, x6 | vsll.8 v9, v12, v2
        bgeu x6, x15, skip_2_345 | vwacc v11
        srl x13, x6, x5 | vor.32 v15, v6, v8
        vld v10, 123(x9) | vxor.32 v12, v9, v3
skip_2_345:
        lui x2, 765215 | vand.16 v0, v2, v9
        lb x10, -213(x8) | vslli.8 v5, v11, 5
        xor x2, x7, x12
        bgeu x3, x6, skip_2_351
        vld.c1 v1, 96(x9) | vand.16 v4, v4, v1
skip_2_351:
        ori x12, x15, -450 | vclz.32 v15, v7
        bgeu x0, x2, skip_2_354 | vsati.8 v14, v5, 31
        bge x14, x5, skip_2_355 | vsati.32 v5, v7, 3
        srli x2, x14, 28 | vsrli.32 v2, v2, 0
        lw x3, 52(x8) | vcmul.l v3, v0, v14
skip_2_354:
skip_2_355:
        sh x10, 249(x8) | vmac v0, v13
        slli x11, x14, 2 | vslli.32 v2, v10, 23
        xor x13, x7, x6 | vmacz v0, v7
        vst.c0 v8, 120(x8) | vmva v3
        vld v1, -37(x9) | vxor.16 v3, v11, v10
        slt x11, x15, x10 | vunpkl.32 v4, v10
        srli x10, x14, 9 | vsati.32 v13, v15, 25
        vld.c0 v9, 120(x8) | vadds.8 v4, v10, v9
        lbu x5, 29(x9)
        bge x15, x1, skip_2_367 | vsra.8 v8, v4, v12
        srai x10, x2, 25 | vsub.16 v3, v3, v13
        slli x2, x2, 7 | vcmul.l v15, v15, v0
skip_2_367:
        sh x11, 184(x8) | vwacc v13
         | vcmul.l v15, v7, v8
        or x12, x11, x11 | vsrai.8 v2, v8, 0
        slt x5, x11, x3 | vsati.8 v1, v8, 21
        slli x7, x10, 12 | vmva v0
        sb x2, -123(x8) | vcmul.l v12, v6, v4
        vld.c0 v15, 75(x8) | vpack.8 v3, v9, v11
        sra x14, x6, x5 | vsra.8 v11, v6, v9
         | vsrli.32 v4, v8, 6
        or x13, x11, x12 | vunpkl.16 v4, v2
        slti x11, x8, -917 | vadds.32 v6, v15, v6
         | vmin.32 v10, v4, v13
        sltu x14, x2, x1 | vmin.8 v9, v1, v15
        lhu x14, 8(x9) | vand.16 v6, v11, v1
         | vadds.16 v5, v7, v12
        vld.c1 v15, -80(x9) | vcmul.l v7, v3, v8
        bge x14, x5, skip_2_386 | vadds.8 v3, v8, v3
skip_2_386:
        add x10, x3, x10 | vor.32 v14, v8, v10
        add x5, x13, x2 | vwacc v12
        xori x14, x3, 1386 | vclz.8 v7, v0
        srl x14, x15, x6 | vadds.16 v12, v9, v9
        sltiu x10, x6, 980 | vunpkl.32 v12, v13
         | vand.16 v7, v1, v7
        slli x1, x5, 26 | vmin.8 v14, v13, v2
        slli x13, x8, 14 | vmacz v9, v12
        srl x10, x1, x15
        srl x14, x7, x10 | vadd.16 v9, v11, v5
        sltiu x7, x13, 66 | vadd.16 v11, v12, v5
        bgeu x10, x7, skip_2_398 | vsrai.16 v8, v6, 7
skip_2_398:
        vst.c1 v8, -24(x9) | vadd.8 v5, v15, v11
        and x3, x13, x12 | vslli.32 v12, v12, 0
        lb x13, 158(x8) | vsrli.8 v12, v0, 17
        sltiu x7, x10, 1756 | vmacz v12, v4
        sh x15, 183(x8) | vsrl.8 v5, v2, v10
        srai x13, x7, 15 | vwacc v9
        vld v2, 35(x9) | vwacc v14
        bltu x13, x6, skip_2_406 | vcmul.h v5, v14, v7
        ori x5, x11, 1598 | vadd.8 v6, v4, v7
        vld.c1 v9, 123(x9) | vcmul.l v4, v5, v15
skip_2_406:
        slli x15, x3, 18 | vpack.16 v15, v7, v9
        jal x1, skip_2_410 | vmacz v9, v3
        vst.c0 v11, 120(x8) | vsrli.8 v2, v7, 19
         | vmva v4
        bge x8, x11, skip_2_413 | vsrl.8 v5, v14, v11
skip_2_410:
skip_2_413:
        lhu x10, 199(x9) | vand.32 v5, v14, v14
        srli x11, x15, 0 | vslli.8 v9, v1, 21
        sb x12, 73(x8) | vcmul.l v4, v14, v1
        bne x12, x12, skip_2_417 | vclz.32 v3, v15
skip_2_417:
        lh x7, -190(x9) | vmac v11, v14
        sw x5, 221(x9) | vcmul.h v3, v15, v2
        ori x7, x5, 1012 | vslli.16 v4, v9, 16
        vst.c1 v5, -77(x9) | vadd.8 v0, v8, v6
        xor x6, x14, x5
        beq x11, x5, skip_2_423
skip_2_423:
        lbu x7, 80(x8) | vmva v3
        sltiu x6, x6, 1454 | vsub.32 v9, v4, v12
        srl x12, x0, x15 | vclz.16 v5, v13
        blt x0, x1, skip_2_427 | vadd.32 v0, v0, v13
        sw x15, -229(x8) | vmva v1
        lw x10, 55(x8) | vsra.8 v13, v2, v4
        vld.c0 v6, -24(x8) | vpack.8 v3, v14, v9
skip_2_427:
        sltiu x5, x2, -101 | vsrl.16 v8, v14, v4
        sltu x6, x7, x7 | vsll.32 v11, v11, v10
        andi x2, x15, -1490 | vwacc v14
        sh x14, 203(x9) | vunpkl.16 v14, v1
        vld.c0 v0, 24(x8) | vmacz v2, v14
        vld.c0 v10, 0(x8) | vsati.8 v8, v10, 16
        srl x11, x7, x1 | vslli.16 v15, v13, 27
        sltu x15, x8, x12 | vsati.8 v11, v9, 15
        srl x14, x13, x12 | vsra.32 v8, v8, v3
        slli x1, x6, 31 | vcmul.h v4, v10, v14
        add x14, x13, x13 | vmac v8, v1
        vst.c0 v1, 131(x8) | vsrl.16 v14, v1, v12
        srli x5, x7, 14 | vmin.8 v11, v1, v2
        beq x14, x3, skip_2_444 | vsub.8 v9, v5, v10
        add x15, x12, x11 | vpack.8 v6, v7, v10
        vld v11, -128(x9) | vor.8 v0, v12, v5
skip_2_444:
        vld.c1 v5, 75(x9) | vwacc v9
        lhu x6, -227(x9) | vadds.8 v8, v11, v4
        xor x12, x0, x1 | vclz.8 v15, v15
        lw x10, -225(x8) | vmac v6, v9
        vld.c0 v4, 24(x8) | vcmul.l v3, v1, v0
        vld v2, 32(x9) | vsrli.8 v0, v13, 7
        bgeu x3, x1, skip_2_453 | vcmul.h v1, v4, v13
         | vsrai.16 v12, v11, 5
        bgeu x1, x7, skip_2_455 | vcmul.l v3, v11, v15
skip_2_455:
        slti x1, x8, -1524 | vcmul.l v0, v14, v7
skip_2_453:
        add x5, x7, x13 | vwacc v3
        sw x3, -160(x8) | vmac v6, v14
         | vunpkl.32 v12, v12
        beq x13, x10, skip_2_460 | vunpkl.16 v7, v12
        vst v0, 64(x8) | vclz.32 v11, v15
        vst v6, -88(x8) | vcmul.h v7, v10, v0
skip_2_460:
        auipc x7, 491743
        sub x12, x0, x5 | vclz.16 v14, v11
        srl x2, x8, x2 | vsrli.16 v1, v0, 26
        auipc x5, 202772
        lh x1, 232(x9) | vclz.32 v10, v5
        lui x2, 253094 | vsrl.16 v2, v5, v15
        sll x12, x15, x10 | vunpkl.32 v9, v1
        vst.c1 v10, 32(x9) | vmax.32 v9, v6, v3
         | vand.8 v8, v7, v13
        vld.c1 v11, -64(x9) | vmac v4, v4
        xori x12, x15, 1035 | vmac v14, v11
        bltu x0, x6, skip_2_474 | vxor.8 v9, v5, v9
        vst v6, 88(x9) | vsrai.8 v2, v0, 15
        vst v1, -32(x9)
skip_2_474:
        srl x2, x5, x7 | vslli.16 v11, v10, 21
        and x13, x3, x13 | vmin.32 v11, v1, v10
        srl x3, x13, x5 | vmacz v4, v9
        or x5, x8, x6 | vclz.16 v7, v11
        vst v1, -120(x8) | vclz.32 v14, v13
        and x12, x1, x13 | vmva v2
        and x12, x12, x10
        add x5, x6, x12 | vmin.8 v8, v5, v5
        lbu x3, -79(x8) | vsra.8 v13, v2, v6
         | vmacz v1, v1
        vld v15, 75(x9) | vslli.8 v10, v1, 28
         | vsrai.16 v12, v14, 12
        sra x7, x14, x7 | vsub.32 v3, v1, v10
        lbu x2, -85(x8) | vpack.8 v5, v0, v7
        bge x3, x11, skip_2_491 | vadd.16 v1, v5, v9
        vld.c1 v15, -104(x9) | vcmul.l v2, v15, v13
        lb x11, 15(x9) | vsub.16 v12, v10, v12
        andi x13, x6, -32 | vsrai.32 v8, v14, 26
skip_2_491:
        xori x13, x5, 53 | vmax.16 v0, v15, v3
        bge x1, x7, skip_2_496 | vxor.32 v5, v13, v0
        vst.c1 v13, 51(x9)
skip_2_496:
         | vmin.16 v14, v5, v8
        and x3, x12, x10 | vmac v3, v14
        vst v5, 24(x9) | vcmul.l v5, v6, v13
        blt x5, x14, skip_2_501 | vpack.16 v1, v13, v0
        blt x0, x5, skip_2_502 | vunpkh.16 v0, v10
        auipc x12, 331251 | vsra.16 v1, v6, v11
        lhu x6, 881(x0) | vcmul.l v6, v12, v2
skip_2_501:
        lhu x2, 1579(x0) | vsati.16 v6, v12, 4
skip_2_502:
        vst.c0 v1, 16(x8) | vmax.32 v10, v3, v6
        sub x15, x10, x1 | vcmul.l v14, v9, v2
        sb x12, -254(x8) | vsub.16 v13, v15, v12
        bne x15, x11, skip_2_509 | vsubs.8 v3, v13, v10
        srl x2, x12, x15 | vand.16 v10, v0, v0
skip_2_509:
        bge x14, x10, skip_2_511 | vsrli.8 v14, v1, 3
        lh x7, 222(x9) | vsll.8 v4, v7, v6
skip_2_511:
        slli x13, x10, 29 | vmva v5
        lb x15, -170(x9) | vwacc v13
        bltu x6, x15, skip_2_515 | vcmul.h v8, v9, v2
skip_2_515:
        lh x1, 562(x0) | vsrai.32 v3, v11, 14
        add x6, x15, x13 | vsati.16 v2, v9, 15
        lbu x15, 1163(x0) | vsrli.8 v11, v8, 26
        lw x6, 148(x8) | vclz.32 v14, v12
        add x3, x6, x14 | vcmul.l v13, v15, v0
        sltu x6, x8, x14 | vunpkh.16 v14, v14
        jal x2, skip_2_522 | vadd.8 v0, v8, v6
        lw x15, -204(x9) | vsrli.32 v11, v9, 8
        srl x15, x14, x1 | vcmul.l v10, v1, v12
skip_2_522:
        xor x11, x0, x13
        slt x14, x1, x11
        sub x14, x1, x15 | vwacc v13
        lw x14, 245(x8) | vsrli.32 v15, v3, 19
        ori x6, x3, -458 | vslli.16 v13, v8, 12
        slt x2, x12, x7 | vslli.16 v14, v0, 12
        lui x13, 527742 | vcmul.l v14, v2, v8
        lh x5, 865(x0) | vsll.8 v1, v8, v11
        lw x1, -138(x9) | vand.8 v5, v13, v6
        slti x15, x6, -141
        beq x7, x5, skip_2_535 | vmin.16 v11, v1, v7
skip_2_535:
        blt x12, x5, skip_2_536
        add x2, x14, x15 | vmax.8 v15, v8, v3
        bge x6, x11, skip_2_538 | vcmul.h v0, v2, v10
        lb x13, 97(x9) | vxor.32 v1, v4, v9
skip_2_536:
        sb x15, -185(x8) | vsrli.8 v2, v14, 3
        slti x6, x1, -668 | vslli.32 v0, v10, 8
skip_2_538:
        lb x13, 213(x9) | vand.8 v8, v0, v6
        blt x0, x2, skip_2_543 | vand.16 v1, v11, v0
        vld.c1 v13, 104(x9) | vslli.16 v11, v15, 19
skip_2_543:
        bgeu x6, x13, skip_2_545 | vcmul.h v1, v15, v11
        bgeu x11, x6, skip_2_546
        sltu x2, x2, x10 | vsra.16 v9, v11, v0
        sh x7, -204(x8) | vclz.32 v2, v10
skip_2_545:
        slt x1, x10, x6 | vadds.32 v5, v6, v9
skip_2_546:
        vst.c1 v8, 24(x9) | vunpkl.32 v3, v1
        slti x3, x12, 1174 | vand.8 v12, v14, v14
        add x12, x15, x15 | vwacc v5
        bne x7, x11, skip_2_553 | vclz.8 v5, v6
        addi x12, x6, -1683 | vslli.8 v2, v7, 28
        lh x2, 164(x9) | vslli.16 v7, v8, 29
        sub x14, x1, x14 | vor.32 v6, v6, v4
skip_2_553:
        lbu x15, 1560(x0) | vand.16 v14, v9, v9
        bge x10, x1, skip_2_558 | vcmul.h v5, v4, v1
        sb x11, 22(x8) | vsrli.32 v2, v8, 11
skip_2_558:
        lbu x11, 143(x9) | vsrai.8 v3, v8, 30
        beq x12, x13, skip_2_561 | vslli.32 v12, v9, 24
        bltu x3, x2, skip_2_562
skip_2_561:
        lb x7, 1903(x0) | vclz.32 v14, v8
        bltu x15, x6, skip_2_564 | vsrl.16 v3, v8, v5
        vld.c0 v2, 24(x8) | vmac v4, v14
skip_2_562:
         | vsati.32 v5, v10, 14
        bltu x13, x11, skip_2_567 | vadd.32 v5, v12, v13
skip_2_564:
         | vsrl.16 v6, v9, v1
        sll x2, x8, x5 | vsati.16 v15, v12, 25
        bltu x7, x1, skip_2_570 | vsll.32 v1, v15, v11
skip_2_567:
        lui x15, 876578 | vxor.16 v2, v3, v4
skip_2_570:
        lui x15, 783567 | vclz.8 v14, v7
        bltu x8, x15, skip_2_573 | vpack.16 v1, v6, v3
        lui x5, 334828
        sll x14, x13, x3
        sra x12, x5, x6 | vcmul.h v14, v0, v2
skip_2_573:
        vst v7, 91(x9) | vmin.8 v7, v3, v10
         | vmacz v7, v9
        lbu x7, 1818(x0)
        vld.c1 v2, 96(x9) | vcmul.h v10, v3, v10
        or x1, x6, x5 | vmac v15, v7
        sltiu x5, x3, -5 | vsati.32 v4, v4, 19
        
        lhu x1, -169(x9) | vsrli.16 v11, v0, 2
        slli x15, x5, 19 | vclz.16 v7, v11
        or x15, x15, x5 | vsub.32 v8, v12, v6
        lui x2, 336199 | vmva v3
        sub x7, x8, x14 | vmax.8 v8, v15, v9
         | vadd.32 v14, v12, v11
        sltu x13, x1, x10 | vadds.16 v4, v15, v4
        sll x12, x13, x1 | vadds.32 v2, v2, v5
        sltiu x3, x5, -555 | vadd.16 v5, v9, v14
        sb x14, -245(x9) | vunpkh.16 v4, v9
        and x11, x2, x14 | vsrai.8 v5, v2, 19
        add x6, x0, x10 | vadds.32 v5, v0, v1
        vld.c1 v2, 56(x9) | vmax.8 v8, v2, v10
        vst.c1 v4, -80(x9)
        xor x11, x3, x3 | vunpkh.16 v10, v0
        srl x15, x7, x13 | vand.32 v0, v10, v10
        beq x0, x12, skip_2_600 | vpack.16 v4, v13, v6
        sll x11, x6, x12 | vcmul.l v11, v4, v8
         | vsll.16 v12, v4, v0
        andi x1, x10, 1332 | vslli.8 v10, v14, 1
skip_2_600:
        lui x1, 278283 | vclz.8 v1, v11
        or x11, x14, x1 | vsati.16 v3, v13, 12
        vld.c1 v11, 0(x9) | vunpkl.16 v15, v1
        lbu x7, 252(x0) | vslli.32 v13, v5, 23
        srl x7, x3, x6 | vmax.16 v8, v2, v15
        vld.c1 v7, 11(x9) | vsubs.32 v6, v3, v7
        bltu x12, x2, skip_2_610 | vmax.8 v7, v4, v15
        sh x15, 16(x9) | vmax.32 v1, v0, v10
        vst.c0 v13, 8(x8) | vsub.8 v14, v10, v0
         | vmax.16 v6, v9, v2
skip_2_610:
        sltu x10, x0, x1 | vsrl.16 v1, v15, v2
         | vunpkl.16 v13, v1
        vld v4, -93(x8) | vunpkh.32 v11, v8
        addi x2, x0, 335 | vpack.8 v2, v13, v7
        auipc x2, 193567 | vsrai.16 v11, v12, 4
        add x1, x3, x3 | vclz.8 v3, v6
        sw x0, 0x0C(x4)
        ebreak
