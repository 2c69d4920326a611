        li x4, 0x4100
        li x9, 0xFF00
        sw x9, 0x18(x4)
        li x9, 0xFFC0
        sw x9, 0x1C(x4)
        li x8, 0x2100
        li x9, 0x2240
        li x1, -1133664809
        li x2, -844826116
        li x3, -1704388921
        li x5, 950119373
        li x6, -446426455
        li x7, -90716605
        li x10, -1481882790
        li x11, -1760506029
        li x12, -1861803471
        li x13, -2062369517
        li x14, -422663370
        li x15, 212179302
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
        bne x5, x12, skip_4_0 | vsrai.8 v0, v8, 17
        xor x6, x6, x14 | vmva v10
        vst v9, 8(x9)
skip_4_0:
        xori x15, x6, 1343 | vmin.16 v14, v5, v7
        srli x1, x2, 17 | vor.16 v10, v4, v6
        sra x5, x14, x14 | vcmul.l v13, v10, v6
        bltu x8, x1, skip_4_6 | vsubs.8 v10, v5, v9
        lw x1, 36(x8)
skip_4_6:
        slli x3, x0, 4 | vmacz v14, v9
        xor x10, x13, x3 | vmax.8 v14, v5, v11
        vld v6, -21(x9) | vmac v1, v5
        sw x1, -1(x9) | vmac v3, v9
        vst.c0 v14, -32(x8) | vadd.8 v13, v14, v7
        vst.c0 v1, -32(x8) | vmacz v6, v7
        lhu x6, 66(x8) | vmva v12
         | vsrl.16 v2, v13, v6
        bgeu x3, x7, skip_4_16 | vcmul.h v6, v8, v10
        jal x11, skip_4_17 | vsrli.16 v1, v5, 29
        sb x10, -40(x8) | vslli.32 v8, v3, 25
skip_4_16:
skip_4_17:
        bne x5, x12, skip_4_19 | vmva v10
skip_4_19:
        jal x12, skip_4_20
        sb x6, 115(x8)
        jal x1, skip_4_22 | vsll.8 v9, v12, v7
skip_4_22:
        vld v13, 131(x9) | vsati.8 v6, v9, 30
skip_4_20:
        lh x12, -76(x8) | vcmul.l v8, v0, v5
        sub x6, x2, x12 | vxor.32 v15, v2, v7
        lb x6, -255(x8) | vmax.32 v14, v9, v14
        sw x3, 114(x9) | vsrai.8 v13, v2, 9
        vld.c0 v2, -32(x8)
        vld.c0 v9, 32(x8) | vclz.8 v2, v11
        beq x3, x3, skip_4_30 | vslli.8 v15, v7, 19
        bgeu x10, x13, skip_4_31 | vcmul.l v7, v10, v14
        bge x12, x10, skip_4_32 | vmin.8 v14, v11, v12
skip_4_31:
         | vsrl.32 v11, v9, v2
skip_4_30:
        vst.c0 v7, -96(x8)
skip_4_32:
        and x1, x3, x10 | vsra.32 v8, v0, v7
        xor x2, x5, x1 | vcmul.l v1, v9, v5
        vst.c1 v0, -88(x9) | vsra.8 v13, v4, v6
        blt x12, x2, skip_4_38 | vsra.32 v9, v12, v10
        sltu x1, x10, x1 | vslli.16 v4, v2, 10
        slt x13, x8, x1 | vmac v15, v5
        bne x15, x15, skip_4_41 | vclz.8 v3, v15
skip_4_38:
        sw x14, -218(x9) | vsrli.16 v9, v15, 21
        bgeu x5, x7, skip_4_43
skip_4_43:
        sltiu x11, x7, -1695 | vsra.32 v7, v1, v6
skip_4_41:
        vst v2, -72(x9) | vclz.16 v0, v1
        xor x15, x3, x5 | vwacc v11
        jal x6, skip_4_47 | vsub.32 v9, v9, v6
        vst v8, 115(x8) | vcmul.h v13, v10, v6
        slli x12, x2, 16 | vor.32 v4, v10, v2
         | vunpkh.32 v6, v15
skip_4_47:
        vst.c0 v2, -24(x8) | vmac v3, v10
        sltiu x13, x13, -1428 | vadds.32 v0, v5, v6
        andi x13, x7, 936 | vsrli.8 v6, v1, 3
         | vsati.8 v6, v4, 25
        lbu x12, 114(x9) | vunpkl.16 v1, v5
        xor x5, x6, x5 | vsubs.32 v11, v12, v11
        sb x5, -39(x9)
        xor x6, x8, x15 | vsati.8 v9, v12, 10
        xor x10, x13, x11 | vsrl.32 v4, v14, v0
        vst v1, 40(x8) | vsati.8 v1, v5, 15
        sh x15, 191(x8) | vmva v4
        vld.c0 v10, -13(x8) | vmax.8 v11, v11, v8
        sh x12, -55(x8) | vunpkl.16 v2, v6
         | vmac v11, v2
        vst v9, 0(x8) | vunpkl.32 v6, v15
        vst v0, 80(x9) | vmva v11
        srl x10, x14, x2 | vslli.16 v6, v6, 11
        add x15, x2, x2 | vsrai.32 v13, v2, 5
        sw x3, -193(x8) | vsub.8 v13, v4, v3
         | vcmul.l v4, v3, v2
        sw x1, 179(x9) | vclz.16 v4, v11
        sh x11, -230(x8) | vand.8 v8, v14, v10
        xor x3, x7, x6 | vsra.16 v9, v8, v11
        blt x7, x2, skip_4_74 | vsubs.8 v14, v3, v9
        or x1, x1, x1 | vmacz v11, v12
skip_4_74:
        auipc x14, 609526 | vmax.8 v3, v5, v1
        lhu x10, 181(x0) | vcmul.l v10, v11, v4
        and x7, x2, x10 | vcmul.l v13, v2, v12
        slt x11, x10, x12 | vslli.16 v3, v4, 8
        lw x15, 154(x9) | vsati.32 v3, v10, 24
         | vxor.16 v7, v5, v13
        srai x7, x12, 15 | vpack.16 v7, v11, v13
        lb x12, 250(x8) | vsati.16 v15, v8, 12
        or x7, x3, x6 | vand.32 v15, v4, v15
        bgeu x11, x7, skip_4_85 | vand.32 v5, v5, v0
skip_4_85:
        lb x14, -121(x9)
        andi x7, x3, 1632 | vmin.8 v2, v1, v14
        slt x15, x14, x5 | vsra.8 v5, v5, v6
        slt x5, x12, x5 | vclz.16 v10, v11
        andi x10, x13, -1077 | vmin.8 v1, v10, v1
        jal x10, skip_4_91 | vmax.8 v2, v4, v14
        vst.c1 v4, -80(x9)
skip_4_91:
        vst.c0 v13, 96(x8) | vwacc v8
        andi x1, x6, 297 | vslli.8 v6, v5, 24
        vld.c1 v2, -32(x9) | vslli.8 v14, v3, 0
        slti x5, x0, 45 | vmin.32 v8, v0, v3
        lhu x13, 2012(x0) | vsrai.32 v6, v15, 15
        add x3, x7, x15 | vsrli.32 v14, v10, 8
        sw x12, 204(x9) | vunpkh.16 v14, v15
        ori x3, x2, 1545 | vclz.32 v15, v14
        sub x7, x15, x12 | vand.8 v5, v12, v5
        vld.c0 v12, -16(x8) | vsubs.16 v14, v9, v12
        addi x10, x5, -1598 | vclz.8 v1, v15
        addi x1, x3, 1244 | vmax.8 v11, v14, v11
        lbu x1, -115(x8) | vmin.8 v14, v11, v11
        vst v2, 128(x9) | vxor.32 v1, v8, v6
         | vmacz v0, v3
        or x10, x0, x6 | vunpkl.16 v10, v8
        sh x3, 3(x8) | vcmul.h v10, v1, v5
        lb x6, -151(x8) | vand.16 v13, v3, v12
        lbu x11, -89(x9) | vmin.16 v8, v2, v14
        vld.c1 v12, -32(x9) | vcmul.h v10, v1, v10
        vld.c0 v7, -56(x8) | vand.8 v8, v13, v14
        slli x10, x12, 14 | vsrai.16 v4, v8, 28
         | vand.8 v2, v8, v0
        sll x10, x7, x7
        lw x11, 1419(x0) | vmva v3
        sb x11, -128(x9) | vmax.16 v4, v9, v14
        vst v6, -13(x8) | vadds.32 v0, v9, v5
        bne x13, x7, skip_4_120 | vsati.32 v3, v1, 22
        lh x6, 39(x8) | vand.8 v10, v2, v0
skip_4_120:
        sll x3, x13, x2 | vunpkh.16 v1, v10
        sltiu x6, x11, -1137 | vmin.32 v8, v9, v1
        sb x14, 113(x9)
        srai x13, x1, 28 | vslli.16 v13, v14, 30
        sw x7, -39(x8) | vand.8 v12, v9, v11
        lhu x1, -35(x9) | vmax.8 v6, v13, v8
        vst.c0 v3, -72(x8) | vxor.32 v2, v15, v4
        lh x2, 672(x0) | vcmul.l v4, v8, v6
        slli x13, x15, 25 | vsrai.32 v12, v6, 4
        auipc x11, 576779 | vcmul.l v6, v8, v6
        blt x15, x12, skip_4_132 | vmax.16 v7, v8, v7
         | vwacc v7
skip_4_132:
        sh x13, 150(x9) | vadd.32 v9, v7, v4
         | vmacz v3, v15
        vst v8, 51(x8) | vslli.16 v12, v6, 25
        ori x10, x8, -1064 | vslli.8 v3, v8, 25
        lb x15, 67(x8) | vclz.32 v0, v9
        lw x11, 144(x8) | vsati.16 v10, v2, 27
        lh x13, 105(x0)
        lh x7, 1726(x0) | vcmul.h v6, v7, v12
        slt x7, x5, x12 | vsub.8 v8, v13, v15
        sub x14, x1, x2 | vunpkh.32 v2, v4
        sll x6, x10, x2 | vunpkh.16 v14, v0
        sh x10, -74(x8) | vclz.32 v12, v15
        sw x6, 244(x9) | vsub.8 v2, v10, v7
        vst v14, -53(x9) | vpack.16 v9, v3, v10
        sra x14, x0, x14 | vmacz v6, v3
        lb x10, 25(x9)
        lbu x14, 231(x9) | vclz.16 v5, v5
        bltu x3, x14, skip_4_151 | vmin.16 v15, v13, v12
        vst v14, -80(x8) | vmva v11
        xor x11, x1, x12 | vxor.8 v12, v9, v4
skip_4_151:
         | vadds.8 v10, v9, v1
        blt x1, x12, skip_4_155 | vsra.16 v6, v3, v0
        jal x5, skip_4_156 | vunpkl.16 v9, v8
        srai x5, x13, 13 | vsubs.32 v1, v1, v7
skip_4_155:
skip_4_156:
        sltiu x13, x1, 766 | vmacz v12, v10
        vld.c0 v8, -37(x8) | vadd.8 v7, v5, v10
        add x13, x0, x5 | vslli.32 v4, v14, 18
         | vclz.8 v15, v1
        lw x5, 1323(x0) | vmac v4, v12
        bne x12, x3, skip_4_163 | vmacz v1, v15
        bge x1, x7, skip_4_164 | vsll.16 v1, v9, v6
        vst.c0 v13, 120(x8) | vsati.32 v14, v4, 27
skip_4_163:
        sw x2, -189(x9) | vsrli.32 v4, v3, 23
         | vwacc v9
skip_4_164:
        vld.c1 v2, 16(x9) | vsubs.32 v7, v13, v7
        vld.c0 v5, -53(x8)
        srl x13, x3, x2
        sb x2, 128(x8) | vcmul.l v11, v3, v8
        jal x1, skip_4_172 | vsati.8 v8, v2, 30
        andi x3, x3, 1792 | vsati.8 v7, v13, 25
        lw x3, 1979(x0) | vsrli.32 v4, v5, 30
skip_4_172:
        sll x1, x0, x2 | vadds.32 v9, v15, v9
        sll x11, x7, x13 | vclz.32 v1, v14
        lh x13, 64(x9) | vsrli.32 v7, v10, 1
        sw x15, 73(x9) | vand.32 v0, v7, v10
        slti x10, x12, -750 | vadd.32 v5, v10, v13
        or x12, x6, x7 | vmacz v13, v3
        vld v0, -128(x8) | vmacz v7, v9
        add x2, x1, x15 | vcmul.h v10, v6, v13
        lhu x12, -73(x8) | vcmul.l v1, v9, v9
        xori x11, x11, -1624 | vsati.8 v6, v8, 30
         | vsll.16 v10, v8, v5
        srl x13, x12, x5 | vsati.8 v6, v9, 22
        lbu x15, 70(x9) | vmax.8 v14, v2, v10
        and x10, x7, x5 | vsll.16 v14, v9, v6
        xor x12, x5, x6 | vmin.8 v2, v2, v3
        sub x7, x12, x12 | vcmul.h v7, v7, v6
        addi x15, x5, 2037 | vwacc v4
        lui x13, 341737 | vcmul.l v14, v8, v12
        lb x2, 61(x8) | vmax.32 v1, v5, v15
        vst.c0 v1, 64(x8) | vsati.32 v6, v9, 20
        vst.c1 v11, 0(x9) | vadd.8 v1, v8, v11
        sb x2, -196(x9) | vwacc v13
        sh x13, 190(x9) | vadd.32 v3, v2, v6
        sw x1, -167(x9) | vwacc v15
        lui x14, 32163 | vxor.32 v1, v2, v10
        lbu x7, -29(x8) | vsati.8 v8, v1, 24
        add x3, x15, x2 | vmva v0
        vld.c0 v5, -64(x8) | vsub.16 v1, v8, v9
         | vsrli.32 v10, v9, 5
        sub x6, x15, x2 | vpack.8 v10, v2, v3
        vst.c1 v2, -93(x9)
        andi x10, x13, 1200 | vmin.8 v11, v13, v12
        xori x3, x10, -113 | vmacz v0, v1
        or x2, x1, x6 | vcmul.l v7, v7, v8
        vld.c0 v3, 112(x8)
        srai x13, x10, 2 | vunpkh.32 v11, v10
        vld.c0 v8, -56(x8) | vsrli.16 v1, v3, 2
        vst v5, 48(x9) | vslli.32 v5, v10, 7
        vld.c1 v3, 88(x9)
         | vmac v4, v6
        or x2, x3, x14 | vsubs.16 v5, v4, v11
        vst v3, 11(x8)
        srai x15, x13, 16 | vunpkh.32 v0, v14
        or x6, x12, x2 | vadds.16 v0, v0, v1
        and x1, x15, x6 | vsrl.16 v11, v14, v10
        vst.c0 v8, -61(x8) | vand.32 v9, v10, v2
        vld.c1 v10, 128(x9)
        slti x10, x1, -872 | vsll.32 v1, v10, v7
         | vsubs.32 v7, v13, v3
        slt x13, x6, x13 | vwacc v15
        bne x12, x2, skip_4_225 | vcmul.h v4, v12, v13
        vld.c1 v11, 80(x9) | vsub.16 v13, v12, v4
skip_4_225:
        sw x13, 54(x8) | vcmul.h v10, v8, v1
        lw x1, -219(x9) | vclz.8 v10, v4
        bge x12, x10, skip_4_229
        lb x12, -256(x8) | vsrli.32 v0, v12, 9
skip_4_229:
        vld.c0 v2, 40(x8)
        vld.c0 v10, 107(x8) | vadds.8 v4, v4, v4
         | vand.8 v0, v10, v0
        lui x2, 709424 | vsrli.32 v14, v2, 9
        sltu x6, x5, x7 | vmax.32 v2, v6, v14
        lbu x5, -13(x8) | vsati.16 v12, v8, 4
        lui x15, 524622 | vsll.16 v3, v8, v0
        vld v10, 0(x9) | vclz.16 v8, v14
        sltiu x15, x0, 1165 | vmin.32 v7, v6, v0
        vld.c0 v0, -21(x8) | vadds.32 v4, v3, v15
        beq x12, x15, skip_4_241 | vcmul.h v12, v1, v1
skip_4_241:
        ori x3, x15, 107 | vadds.32 v13, v3, v13
        andi x7, x14, 1106
        srl x6, x10, x5 | vcmul.l v6, v3, v6
        sra x11, x12, x1 | vunpkh.32 v13, v3
         | vwacc v4
        sltu x1, x3, x5 | vmin.32 v2, v10, v9
        lw x10, 48(x8) | vsra.32 v13, v7, v1
        sb x10, 22(x8) | vor.16 v15, v15, v11
        bne x5, x13, skip_4_250
        lhu x11, 216(x8) | vsrl.8 v3, v4, v13
        lhu x15, -203(x8) | vmax.8 v6, v3, v0
        vst v15, -64(x9) | vpack.8 v0, v2, v3
skip_4_250:
        blt x10, x11, skip_4_254 | vadds.16 v14, v6, v11
        vld.c1 v14, -104(x9) | vsrl.16 v8, v4, v15
        sh x1, -48(x9)
skip_4_254:
        ori x14, x3, 1959 | vpack.8 v4, v7, v1
        vld.c1 v14, -96(x9) | vor.32 v0, v0, v9
        lw x15, 1047(x0) | vsub.32 v3, v13, v2
        or x13, x5, x12 | vcmul.h v3, v2, v5
        lb x1, -74(x9) | vclz.8 v2, v10
        sltu x6, x1, x2 | vsrl.16 v13, v15, v0
        and x7, x12, x3 | vadd.8 v8, v15, v3
        vst.c0 v11, 131(x8) | vsrai.8 v7, v7, 16
        slti x6, x13, -756 | vsrli.16 v5, v2, 21
        vst v1, -104(x9) | vpack.8 v8, v7, v8
        vld.c1 v5, 24(x9) | vsrai.32 v6, v6, 10
        bne x1, x10, skip_4_268 | vcmul.l v3, v15, v8
        lb x3, -251(x9) | vmacz v7, v10
skip_4_268:
        xor x6, x11, x6 | vmva v6
        ori x2, x15, 1011 | vwacc v12
        lui x13, 869015 | vsubs.16 v7, v8, v10
         | vclz.32 v2, v2
        srli x1, x2, 2 | vmacz v9, v10
        lui x6, 673925 | vmac v7, v14
        bne x3, x2, skip_4_276
        sll x12, x7, x6 | vslli.32 v9, v1, 29
skip_4_276:
        vld.c1 v8, -69(x9) | vsubs.32 v5, v8, v14
        sra x1, x2, x12 | vmac v6, v12
        sub x5, x10, x3 | vcmul.h v2, v14, v1
        vld.c1 v3, -80(x9) | vpack.8 v10, v7, v14
        vst v2, 96(x9) | vunpkh.16 v6, v5
        blt x3, x13, skip_4_283 | vslli.32 v7, v0, 7
        sll x3, x7, x11 | vxor.8 v6, v1, v2
        vld.c0 v1, -88(x8) | vmax.16 v12, v9, v0
         | vsrai.16 v3, v13, 0
skip_4_283:
        or x3, x6, x7 | vxor.16 v8, v2, v2
        lbu x14, 491(x0) | vxor.32 v13, v15, v4
        addi x6, x8, 1070 | vadds.8 v8, v5, v3
        sub x10, x8, x1 | vsati.8 v4, v13, 5
        sub x11, x12, x12 | vsub.8 v8, v0, v10
        beq x7, x5, skip_4_292 | vsra.8 v3, v15, v7
        lbu x2, 120(x9) | vsubs.32 v6, v6, v2
skip_4_292:
        srai x6, x10, 30
        vld.c1 v1, -61(x9) | vsrli.8 v13, v4, 6
        vld.c0 v0, -8(x8) | vsrai.8 v12, v3, 7
         | vunpkh.32 v12, v15
        slt x7, x15, x3 | vunpkl.16 v4, v7
        srli x12, x6, 19 | vclz.8 v13, v10
        and x13, x7, x15 | vcmul.l v0, v7, v5
        bltu x14, x5, skip_4_301 | vmacz v6, v2
skip_4_301:
        sb x15, -164(x8) | vmax.16 v3, v7, v0
        bne x12, x1, skip_4_303 | vunpkl.32 v10, v6
skip_4_303:
        vst.c0 v3, -69(x8) | vunpkl.16 v3, v14
        vst.c0 v11, 24(x8) | vmac v0, v12
        lb x5, 77(x8)
        slti x2, x13, 1649 | vslli.16 v11, v14, 26
        lbu x5, -183(x9) | vwacc v3
        lbu x6, 1274(x0) | vadd.8 v13, v3, v15
        srl x15, x12, x14 | vadds.8 v5, v13, v10
        slli x15, x7, 3 | vcmul.h v0, v11, v15
        beq x12, x7, skip_4_312 | vsll.32 v7, v8, v1
        sh x14, -114(x9) | vand.8 v10, v9, v1
        vld.c0 v6, -64(x8) | vsrl.8 v5, v3, v1
        jal x1, skip_4_315 | vor.16 v6, v3, v10
skip_4_312:
        vld v15, -13(x9) | vxor.16 v4, v9, v8
skip_4_315:
        sh x3, -122(x8) | vmacz v2, v8
         | vmva v3
        add x14, x10, x13
        jal x7, skip_4_320
skip_4_320:
        
        auipc x3, 428749
        sb x7, -13(x9) | vmax.16 v3, v15, v4
        sra x11, x0, x6 | vsati.32 v2, v5, 1
        sw x2, -143(x8) | vand.16 v15, v5, v10
        slli x3, x14, 31 | vsrai.32 v7, v2, 29
        bgeu x5, x7, skip_4_327 | vadds.8 v12, v2, v3
skip_4_327:
        beq x8, x1, skip_4_328 | vclz.32 v15, v6
         | vmin.16 v12, v11, v13
        vld.c1 v10, -112(x9) | vcmul.l v3, v7, v4
skip_4_328:
        bltu x14, x3, skip_4_331 | vwacc v10
skip_4_331:
        and x13, x10, x14 | vwacc v14
        xori x1, x14, 1569 | vunpkl.32 v1, v6
        bge x3, x5, skip_4_334
        bge x1, x6, skip_4_335 | vsrli.16 v14, v11, 17
skip_4_334:
        blt x6, x1, skip_4_336
        beq x12, x7, skip_4_337 | vcmul.h v4, v0, v9
skip_4_335:
skip_4_336:
skip_4_337:
        lbu x15, 80(x9) | vadds.8 v15, v11, v6
        sra x14, x5, x14 | vadd.8 v11, v7, v12
        lbu x12, -165(x8) | vclz.8 v14, v15
        slli x15, x3, 21 | vcmul.h v1, v13, v9
        sh x14, -125(x8) | vunpkl.32 v8, v0
        beq x3, x11, skip_4_343 | vsub.16 v1, v8, v11
         | vpack.8 v7, v7, v13
        add x6, x8, x2 | vcmul.l v5, v4, v7
        vld v13, -8(x8) | vmacz v2, v7
skip_4_343:
        sltu x13, x14, x15 | vunpkh.16 v1, v13
        bne x3, x13, skip_4_348 | vmin.8 v4, v3, v7
        sb x10, 168(x9) | vsati.32 v5, v8, 25
        xori x2, x7, 997 | vand.16 v13, v1, v4
skip_4_348:
        and x6, x12, x6 | vsrli.32 v9, v14, 22
        sll x12, x8, x12 | vslli.8 v9, v9, 22
        srai x1, x15, 16 | vcmul.h v14, v8, v1
        xori x13, x0, -618 | vsrai.8 v5, v0, 31
        vld v2, 48(x9) | vwacc v8
        bltu x10, x2, skip_4_356 | vsrli.8 v10, v5, 26
        xor x7, x11, x7 | vsrli.16 v15, v5, 5
skip_4_356:
        addi x12, x10, -401 | vsubs.16 v10, v4, v8
        vld v3, -69(x9) | vsra.32 v4, v9, v14
        vld.c0 v2, 48(x8) | vmac v5, v12
        lw x2, -85(x9) | vslli.8 v15, v0, 14
        lhu x10, 47(x8) | vand.16 v8, v1, v11
        sltu x11, x6, x12 | vmax.32 v0, v6, v4
         | vclz.8 v14, v5
        vld.c1 v13, 48(x9) | vsubs.16 v10, v8, v5
        auipc x15, 1014965 | vmva v11
        bge x12, x11, skip_4_367 | vadd.16 v5, v6, v11
        sb x15, 127(x8) | vmacz v15, v3
skip_4_367:
        lh x10, 819(x0) | vmax.8 v8, v5, v0
        lh x6, -102(x8) | vclz.8 v4, v6
        vst.c0 v6, 80(x8) | vsubs.8 v11, v4, v13
        lw x11, 472(x0) | vsati.32 v9, v11, 18
        blt x13, x13, skip_4_373 | vslli.16 v10, v6, 28
        sb x7, 150(x9) | vsubs.8 v6, v9, v10
        vst.c0 v10, -128(x8) | vadd.32 v15, v15, v6
        bne x13, x6, skip_4_376 | vslli.16 v2, v15, 23
skip_4_373:
skip_4_376:
        sw x6, -163(x8) | vsub.32 v5, v15, v15
         | vsrl.32 v8, v5, v10
        vst.c1 v11, 112(x9) | vslli.32 v6, v6, 20
        sub x7, x1, x5 | vmin.8 v6, v15, v14
        sh x2, 88(x8) | vsrli.32 v4, v15, 5
        andi x11, x0, -305 | vmva v10
        bgeu x15, x10, skip_4_383 | vsubs.32 v1, v12, v11
        sh x12, 235(x9) | vcmul.l v11, v15, v5
        bgeu x2, x3, skip_4_385 | vmacz v9, v11
        sltiu x15, x2, 906 | vsrai.16 v12, v6, 31
skip_4_383:
        lh x14, -70(x9) | vsll.32 v12, v5, v2
skip_4_385:
        sb x11, -152(x9)
         | vsrai.8 v4, v13, 20
        or x1, x1, x13 | vpack.16 v8, v11, v8
         | vand.8 v9, v12, v9
        lui x11, 460153 | vunpkl.32 v7, v13
        bge x10, x3, skip_4_393 | vand.8 v12, v8, v8
skip_4_393:
        sb x6, -219(x9) | vmac v12, v12
         | vslli.16 v12, v6, 7
        lb x13, 1983(x0) | vsrai.32 v8, v7, 3
        addi x13, x3, 1896
        xor x2, x11, x2 | vsll.8 v7, v1, v12
        bltu x6, x2, skip_4_399 | vsrl.8 v8, v1, v14
        lbu x11, 183(x8) | vsati.32 v10, v0, 6
skip_4_399:
        beq x8, x1, skip_4_401 | vslli.16 v8, v11, 20
        sll x6, x10, x11 | vslli.16 v3, v15, 30
skip_4_401:
        lh x15, 181(x8) | vmacz v13, v12
        bltu x13, x7, skip_4_404 | vmax.8 v10, v9, v12
skip_4_404:
        andi x6, x1, -869 | vmax.8 v13, v1, v6
        bge x13, x2, skip_4_406 | vcmul.l v5, v3, v0
skip_4_406:
        vst.c1 v12, -64(x9) | vslli.8 v12, v15, 23
        sll x14, x3, x13 | vor.32 v5, v1, v4
        vst.c0 v8, -128(x8) | vsrai.16 v9, v13, 12
        vld v13, -8(x8) | vsrli.16 v8, v1, 5
        add x15, x8, x2 | vmacz v8, v11
        sh x3, 202(x8) | vadds.32 v7, v6, v4
        sltiu x2, x10, 1506 | vunpkl.16 v2, v10
        vld.c1 v10, -112(x9) | vsrai.32 v15, v8, 26
        lw x5, 151(x8) | vadds.32 v0, v14, v0
        sw x5, -15(x8) | vsrl.8 v9, v0, v10
        jal x2, skip_4_417 | vsra.32 v9, v13, v4
skip_4_417:
         | vsub.32 v11, v0, v3
        and x11, x10, x14 | vclz.32 v7, v11
        addi x11, x6, 1711 | vwacc v4
        add x12, x11, x6 | vpack.16 v6, v12, v12
        srl x1, x1, x14 | vslli.8 v14, v3, 6
        andi x11, x3, 2037 | vcmul.l v2, v12, v11
        lb x3, 1141(x0) | vunpkl.32 v5, v6
        vld v15, 56(x9) | vsati.8 v2, v9, 5
        vld.c0 v6, -56(x8) | vmin.32 v3, v0, v6
         | vwacc v4
        lb x13, -12(x9) | vcmul.h v6, v5, v4
        slti x12, x3, -237 | vxor.16 v8, v6, v4
        or x13, x10, x15 | vcmul.h v1, v4, v4
        blt x2, x2, skip_4_431 | vmin.16 v7, v7, v2
skip_4_431:
        vld v12, 96(x9) | vadd.16 v1, v11, v14
        sra x3, x8, x2 | vsati.16 v12, v9, 2
        sh x13, -31(x8) | vunpkl.32 v14, v15
        bltu x2, x7, skip_4_435 | vsati.16 v3, v9, 14
        srai x13, x15, 14 | vsub.32 v11, v11, v9
skip_4_435:
        bne x7, x2, skip_4_437
        slti x3, x11, -675 | vwacc v15
skip_4_437:
        vst.c1 v2, -72(x9) | vpack.16 v6, v7, v7
        vst.c0 v4, -109(x8) | vclz.8 v12, v5
        and x6, x6, x2 | vsrai.32 v3, v0, 24
        vld.c1 v13, -88(x9)
        beq x5, x15, skip_4_443 | vmac v13, v1
        vst v8, 16(x8) | vunpkh.32 v10, v4
        lui x14, 525991 | vpack.8 v14, v3, v3
skip_4_443:
        lw x7, 50(x9) | vcmul.l v10, v4, v12
        slti x1, x14, 414
        blt x8, x12, skip_4_448 | vmacz v3, v3
        lhu x1, 46(x9)
         | vslli.16 v9, v4, 21
        srli x13, x0, 25 | vsrli.8 v4, v1, 4
skip_4_448:
        lhu x6, 967(x0) | vsrli.32 v0, v6, 12
        lw x7, 605(x0) | vunpkh.32 v1, v0
        sub x10, x7, x11 | vsub.16 v15, v2, v13
        bge x15, x1, skip_4_455 | vxor.32 v5, v10, v6
        vld.c0 v10, -72(x8)
        beq x15, x14, skip_4_457
skip_4_455:
        sb x15, 225(x9) | vsubs.8 v11, v3, v13
        blt x14, x13, skip_4_459 | vclz.8 v5, v4
skip_4_457:
skip_4_459:
        vst.c1 v15, -48(x9) | vsubs.16 v8, v4, v3
        or x10, x14, x1 | vor.32 v5, v15, v12
        srai x11, x2, 19 | vmac v7, v4
        xori x12, x13, 423 | vsrai.8 v3, v3, 8
        bge x15, x11, skip_4_464 | vsrli.8 v14, v1, 0
        vld v6, -109(x9) | vsub.8 v3, v12, v8
        bgeu x2, x12, skip_4_466 | vadd.8 v14, v12, v10
skip_4_464:
        sub x13, x11, x11 | vand.8 v11, v3, v0
        slt x14, x10, x12 | vmva v12
        vst.c1 v9, 8(x9) | vsrai.16 v12, v4, 23
skip_4_466:
        sltiu x15, x10, 1795 | vadd.32 v3, v10, v11
        xor x7, x10, x12 | vor.8 v1, v6, v12
        vst.c0 v6, 40(x8) | vadds.32 v9, v5, v8
        sh x7, 9(x9) | vmva v2
        vst.c0 v8, 32(x8) | vsubs.16 v8, v11, v3
        sltu x12, x7, x6
        add x15, x14, x12 | vsrai.32 v11, v2, 19
        slt x12, x6, x12 | vclz.16 v15, v6
        jal x2, skip_4_478
skip_4_478:
        lhu x2, 56(x8) | vmva v12
        vld.c0 v10, 67(x8) | vadds.16 v3, v4, v4
        vst.c0 v4, -104(x8) | vclz.8 v8, v15
        vst v14, 80(x8) | vadds.8 v8, v0, v4
        lb x3, 110(x8) | vsrai.16 v2, v15, 12
        beq x6, x14, skip_4_484 | vor.16 v3, v0, v4
        lh x6, 120(x8) | vxor.16 v0, v5, v5
        vst.c0 v11, 80(x8) | vclz.32 v12, v0
skip_4_484:
        sub x10, x0, x6 | vmacz v15, v10
        srl x3, x14, x11 | vsati.8 v3, v15, 21
        sb x3, -53(x9) | vsati.32 v15, v10, 6
         | vsll.32 v9, v7, v10
        srai x15, x11, 6 | vsrl.8 v4, v12, v10
        lb x11, 421(x0) | vclz.8 v11, v7
        srl x3, x8, x1
        jal x11, skip_4_494 | vsati.32 v15, v11, 8
        sb x13, -91(x8) | vcmul.l v11, v1, v3
        vld.c1 v7, -32(x9) | vmin.8 v0, v15, v3
skip_4_494:
        sh x1, 170(x9) | vsrai.8 v15, v9, 3
        srl x14, x13, x15 | vsubs.32 v4, v4, v13
         | vsrl.16 v13, v11, v14
        blt x11, x10, skip_4_500
skip_4_500:
        sra x6, x3, x7 | vsrli.16 v3, v6, 12
        sltu x14, x11, x11 | vmin.8 v14, v15, v2
        xor x10, x12, x11 | vclz.16 v1, v7
        or x13, x14, x15 | vslli.16 v13, v4, 2
        vst.c1 v14, 112(x9) | vunpkl.32 v3, v7
        andi x11, x0, 768 | vsll.8 v12, v10, v13
        sh x14, 200(x8)
        vst.c0 v3, 35(x8) | vslli.16 v14, v9, 11
        vld.c1 v13, 104(x9) | vsll.8 v3, v3, v0
        vst v9, 107(x9) | vpack.8 v15, v8, v12
        lhu x2, 120(x9) | vunpkl.32 v11, v8
        vld.c0 v12, -88(x8) | vsati.32 v7, v13, 28
        sltu x12, x8, x1 | vsati.32 v14, v7, 28
        lw x7, 228(x8) | vsrli.16 v2, v13, 9
        vst.c1 v5, -24(x9) | vand.32 v3, v10, v15
        xor x6, x15, x6 | vmacz v7, v10
        lh x5, 30(x9) | vsrli.16 v9, v3, 6
        vld.c1 v0, -128(x9) | vcmul.h v12, v4, v3
        lb x6, 122(x9) | vslli.16 v10, v0, 2
        vst v11, 104(x8) | vunpkh.16 v1, v4
        bltu x2, x2, skip_4_521 | vsub.32 v12, v3, v6
skip_4_521:
        bltu x8, x10, skip_4_522 | vmacz v14, v2
        ori x6, x2, 1942 | vunpkh.16 v4, v15
        sll x2, x7, x7 | vsrli.16 v8, v10, 0
        vst.c0 v0, 72(x8) | vcmul.l v13, v10, v15
skip_4_522:
         | vmin.8 v12, v1, v1
        blt x3, x5, skip_4_527 | vslli.16 v10, v11, 13
        lui x10, 575634 | vadds.16 v9, v9, v8
skip_4_527:
        srl x12, x14, x3 | vor.32 v5, v3, v15
        and x6, x5, x7 | vand.8 v3, v3, v0
         | vsubs.16 v8, v10, v3
        beq x0, x6, skip_4_532 | vmacz v7, v5
        blt x6, x3, skip_4_533 | vsrai.32 v14, v14, 6
skip_4_532:
        lbu x14, -143(x9) | vslli.16 v15, v10, 26
skip_4_533:
        sltiu x1, x1, 1309 | vmva v10
        vld.c0 v0, 104(x8) | vsra.8 v9, v12, v3
        bne x7, x11, skip_4_537 | vor.32 v12, v3, v12
        slti x5, x7, 448 | vwacc v0
        andi x3, x0, 444
skip_4_537:
        lbu x3, 195(x9) | vsati.32 v5, v6, 23
        slti x13, x6, 931 | vunpkl.16 v11, v12
        srl x14, x1, x11 | vsrli.8 v0, v8, 14
        srai x14, x11, 30 | vclz.32 v11, v4
        sb x7, -4(x9) | vsra.8 v10, v5, v10
        bge x5, x3, skip_4_545 | vor.16 v14, v12, v9
        srli x6, x3, 7 | vmva v4
skip_4_545:
        add x13, x8, x15 | vmac v3, v7
        lbu x6, -114(x8) | vslli.32 v14, v6, 7
        or x15, x11, x15 | vclz.8 v13, v6
        vst v3, 32(x8)
         | vclz.32 v7, v8
        beq x8, x15, skip_4_552 | vsati.32 v7, v15, 5
         | vsrli.32 v8, v12, 9
        sh x6, 141(x8) | vcmul.l v12, v12, v4
        add x2, x11, x3
skip_4_552:
        sub x11, x14, x12
        auipc x1, 93673 | vmin.8 v12, v3, v5
        vst.c0 v2, 104(x8) | vsrl.16 v9, v7, v6
        lhu x5, 133(x9) | vcmul.l v4, v0, v15
        or x3, x5, x15 | vmacz v0, v5
        lw x6, -174(x8) | vsrai.32 v11, v11, 22
         | vxor.32 v2, v12, v10
        sll x11, x11, x6 | vsrl.16 v3, v1, v10
        bgeu x7, x2, skip_4_564 | vcmul.l v8, v10, v8
        sltu x14, x14, x15 | vadds.8 v0, v5, v8
skip_4_564:
        lui x3, 747276 | vslli.8 v14, v14, 29
        sh x11, 97(x9) | vpack.8 v5, v8, v0
        or x6, x5, x1 | vmacz v14, v9
        sh x5, 11(x9) | vsrai.32 v15, v11, 25
        bgeu x12, x5, skip_4_570 | vor.8 v0, v12, v9
        sltiu x1, x8, 1639 | vunpkh.32 v8, v0
        sub x14, x15, x1 | vcmul.h v6, v7, v11
skip_4_570:
        lbu x10, -240(x8) | vwacc v4
        sw x11, -69(x8) | vwacc v3
        add x10, x6, x13 | vsrli.32 v15, v1, 26
        sltiu x13, x5, 1281 | vadds.32 v15, v3, v11
        bgeu x6, x10, skip_4_577 | vsrli.16 v8, v15, 7
        and x13, x10, x1 | vunpkh.32 v14, v11
skip_4_577:
         | vand.32 v5, v4, v14
        sh x10, 147(x9) | vcmul.l v12, v1, v2
        sub x11, x1, x11 | vpack.16 v4, v7, v12
        sra x12, x13, x11 | vmin.16 v3, v2, v13
        xor x12, x5, x1 | vmac v10, v9
        vst.c1 v8, -80(x9) | vslli.32 v11, v0, 25
        slt x15, x1, x13
        vst.c1 v11, -80(x9) | vsati.8 v1, v6, 22
        sll x6, x2, x14
        vst.c1 v9, 32(x9) | vsrli.8 v13, v6, 2
        sub x1, x10, x6 | vcmul.h v1, v1, v5
        vst v0, 43(x9) | vmacz v15, v15
        auipc x6, 974272 | vsub.8 v0, v5, v9
        bgeu x14, x10, skip_4_592 | vsrl.8 v11, v14, v13
skip_4_592:
        sltiu x13, x1, -1487 | vsub.8 v14, v10, v6
        vst.c0 v9, -5(x8) | vsrai.8 v14, v13, 3
        vld.c0 v9, -88(x8) | vpack.8 v10, v4, v7
        vst.c1 v1, -21(x9)
        vst.c1 v2, -104(x9) | vunpkl.32 v5, v3
        sw x14, -185(x8) | vcmul.l v7, v10, v6
        xor x10, x6, x11
        bge x2, x3, skip_4_600 | vsati.16 v1, v0, 7
skip_4_600:
        sra x6, x12, x11 | vsub.16 v15, v9, v10
        beq x14, x13, skip_4_602 | vand.32 v1, v12, v1
        sw x10, -191(x9) | vadds.8 v10, v1, v10
        bne x11, x10, skip_4_604 | vsrai.8 v13, v10, 18
         | vpack.16 v2, v6, v4
skip_4_602:
        sub x14, x12, x15 | vsrli.8 v4, v5, 11
        lhu x6, 1443(x0) | vwacc v8
skip_4_604:
        ori x10, x7, 502 | vsrai.32 v4, v14, 6
        lhu x12, -45(x8) | vsrl.16 v8, v7, v10
        sh x7, 65(x9)
        lh x11, 236(x9) | vmva v14
        sra x11, x13, x15 | vsra.16 v13, v1, v8
        sh x12, -54(x8) | vunpkl.32 v4, v14
        sll x6, x0, x10 | vclz.16 v12, v13
        sltu x13, x8, x3 | vsrli.32 v11, v11, 7
         | vcmul.h v6, v6, v0
         | vmac v4, v15
        slt x7, x6, x11 | vsati.32 v1, v6, 17
         | vsrli.32 v2, v10, 0
        sw x0, 0x0C(x4)
        ebreak
