        li x4, 0x4100
        li x9, 0xFF00
        sw x9, 0x18(x4)
        li x9, 0xFFC0
        sw x9, 0x1C(x4)
        li x8, 0x2100
        li x9, 0x2240
        li x1, 527858757
        li x2, -1050355655
        li x3, 1038467225
        li x5, -607585348
        li x6, 1267846711
        li x7, 817962974
        li x10, 1900309482
        li x11, 1466778416
        li x12, 1030356521
        li x13, 652971166
        li x14, 1813872032
        li x15, 129020197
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
        nop
        nop
        | vwacc v1
        li x4, 0x4100
        li x3, 2
        sw x3, 0x0C(x4)
        li x3, 1
        sw x3, 0x0C(x4)
        add x11, x0, x5 | vslli.16 v7, v3, 24
        sh x1, 30(x8) | vcmul.h v2, v1, v2
        sb x3, -42(x8) | vsrli.8 v4, v5, 12
        sw x5, -55(x8) | vsati.16 v0, v5, 26
        xor x3, x6, x2 | vmva v9
        sub x14, x15, x7 | vcmul.l v7, v11, v5
        add x11, x15, x3 | vmac v11, v5
        beq x12, x10, skip_5_7 | vxor.8 v9, v3, v1
        vld.c0 v1, 3(x8) | vpack.16 v4, v0, v6
         | vmax.8 v5, v4, v11
skip_5_7:
        sb x7, -176(x9) | vxor.32 v4, v7, v2
        vst.c0 v11, -112(x8) | vunpkl.32 v7, v10
        lh x1, 86(x9) | vwacc v9
         | vcmul.h v5, v2, v0
        bge x3, x11, skip_5_14 | vsrai.16 v4, v4, 30
        lbu x3, 734(x0) | vsrli.8 v7, v4, 23
skip_5_14:
        add x7, x15, x13 | vsrai.32 v11, v10, 17
        blt x0, x15, skip_5_17 | vand.8 v7, v8, v4
        srai x6, x11, 22 | vwacc v5
        vst.c1 v5, 96(x9) | vsra.8 v3, v5, v7
skip_5_17:
        slli x2, x15, 10 | vunpkh.32 v4, v9
        sb x15, -93(x8) | vand.32 v2, v3, v10
        slt x15, x1, x11 | vmacz v1, v5
        
        lh x10, -47(x8) | vmax.8 v5, v6, v4
        bltu x15, x12, skip_5_25 | vsub.16 v8, v8, v5
         | vunpkl.32 v7, v2
        slt x10, x13, x11 | vclz.8 v5, v10
skip_5_25:
        and x2, x7, x13 | vmax.32 v9, v6, v6
        lbu x5, 132(x9) | vsrli.32 v9, v4, 19
        lw x10, 247(x9) | vmac v1, v10
        vld v7, 72(x8)
        lhu x3, 248(x9) | vclz.32 v9, v11
        bgeu x0, x3, skip_5_33 | vcmul.l v11, v8, v0
        lb x7, 542(x0)
        sb x14, 183(x8) | vsati.32 v9, v11, 30
skip_5_33:
        bge x11, x10, skip_5_36 | vslli.16 v0, v11, 27
        sb x11, -87(x9) | vsra.16 v5, v8, v2
skip_5_36:
        lw x12, -21(x8) | vslli.32 v0, v5, 27
        
        bne x13, x14, skip_5_40 | vsati.8 v2, v9, 11
skip_5_40:
        lhu x3, -212(x8) | vcmul.h v11, v1, v4
        srl x13, x2, x15 | vsrli.8 v6, v1, 20
        vst.c1 v2, 56(x9) | vadds.32 v10, v10, v8
        xori x12, x12, 108
        xori x6, x12, 992 | vsll.8 v2, v11, v0
        vld v3, -69(x8) | vsrl.16 v5, v1, v8
        sll x15, x10, x1 | vsati.32 v3, v11, 7
        sll x14, x11, x5 | vsll.16 v3, v4, v5
         | vxor.16 v10, v4, v10
        lh x7, 880(x0) | vsub.8 v0, v2, v3
        xor x11, x11, x14
        lb x13, 216(x9) | vwacc v2
        sll x10, x8, x11 | vsub.16 v2, v4, v10
        andi x11, x1, 541 | vslli.32 v7, v7, 9
        sra x14, x7, x6 | vxor.8 v0, v3, v11
        and x5, x14, x2 | vxor.16 v10, v4, v2
        lh x6, 1917(x0) | vsrli.32 v3, v0, 27
        vld v0, 80(x9)
        bne x13, x7, skip_5_59 | vsati.8 v7, v0, 15
skip_5_59:
        vld v4, 83(x9) | vunpkh.16 v3, v2
        vld.c1 v5, -16(x9) | vslli.32 v2, v9, 4
        bge x13, x1, skip_5_62 | vpack.16 v8, v10, v2
        vst v7, -64(x8) | vcmul.l v6, v5, v2
        sub x2, x11, x5 | vclz.32 v3, v4
        slt x15, x5, x1 | vsrai.8 v1, v6, 20
skip_5_62:
        lui x12, 59389 | vunpkl.16 v11, v0
        vld.c1 v1, -64(x9) | vmacz v4, v7
        vld.c1 v1, -120(x9)
        and x7, x10, x6
        sh x5, -244(x9) | vmva v2
        vld.c1 v7, -48(x9) | vsati.16 v1, v5, 20
        lbu x5, -81(x9)
        vst.c0 v2, -128(x8) | vsati.32 v0, v3, 0
        xor x13, x5, x11 | vsubs.8 v4, v3, v4
        sh x5, -2(x9) | vslli.32 v7, v6, 22
        add x5, x11, x10 | vcmul.h v1, v11, v4
        bltu x0, x7, skip_5_77 | vpack.8 v6, v11, v0
        sll x13, x13, x13 | vslli.16 v10, v0, 19
        lbu x12, 1634(x0) | vclz.32 v8, v10
        xor x3, x0, x10 | vslli.32 v8, v3, 18
skip_5_77:
        slli x1, x2, 19 | vslli.16 v11, v3, 4
        xor x2, x14, x6 | vunpkl.16 v7, v8
        or x2, x5, x7 | vadd.32 v6, v6, v2
        vld.c1 v5, 35(x9) | vwacc v8
        vst v9, 24(x9)
         | vsrli.32 v1, v9, 26
        lw x10, 1000(x0) | vsub.32 v5, v2, v6
        or x2, x6, x13 | vadds.16 v3, v5, v9
        sub x15, x7, x15
        lbu x12, 223(x8) | vsrli.32 v9, v7, 6
        sub x14, x3, x2 | vcmul.l v9, v1, v9
        vst.c1 v1, -80(x9) | vsrli.8 v5, v5, 11
        lhu x14, 156(x8) | vadd.8 v9, v5, v2
        vst.c1 v11, -93(x9) | vadd.8 v7, v5, v11
        sltu x7, x10, x3 | vslli.32 v1, v4, 26
        addi x2, x12, -243 | vsubs.16 v10, v11, v1
        srl x2, x12, x11 | vclz.16 v3, v1
        lw x3, -112(x8) | vslli.16 v8, v7, 24
        bge x1, x5, skip_5_99
        lb x6, -233(x9) | vmva v6
skip_5_99:
        bge x14, x13, skip_5_101 | vsati.16 v6, v0, 10
skip_5_101:
        beq x6, x5, skip_5_102 | vsrli.16 v6, v3, 17
        sub x7, x6, x1 | vsati.8 v1, v10, 24
        add x10, x3, x5 | vsrl.16 v9, v7, v2
        lh x2, -242(x8) | vslli.16 v2, v10, 23
skip_5_102:
        srai x5, x3, 5 | vmac v10, v6
        auipc x7, 505236 | vsrli.16 v0, v8, 0
        vst.c1 v0, -104(x9) | vsati.8 v8, v11, 15
        vst v0, 64(x8) | vsrl.16 v1, v10, v1
        bltu x13, x12, skip_5_110 | vsati.16 v2, v9, 4
        vld.c1 v8, 64(x9) | vmva v5
        bltu x11, x7, skip_5_112 | vand.16 v0, v0, v11
skip_5_110:
skip_5_112:
        xor x7, x3, x7 | vcmul.l v7, v2, v11
        sltu x6, x8, x1 | vor.8 v11, v4, v9
        bgeu x8, x3, skip_5_115 | vsub.8 v7, v0, v11
        jal x11, skip_5_116 | vsll.32 v8, v9, v7
skip_5_115:
skip_5_116:
        sw x15, -191(x8) | vand.8 v0, v1, v11
        lw x14, 284(x0) | vcmul.l v4, v7, v4
        srli x7, x12, 29 | vor.8 v4, v5, v9
        sub x2, x3, x7 | vsrl.32 v8, v10, v6
        or x3, x11, x3 | vand.16 v0, v2, v6
        xori x11, x12, -84 | vsll.32 v4, v5, v4
        sw x10, 14(x9) | vxor.32 v1, v1, v11
        vst.c1 v0, 16(x9) | vclz.16 v2, v10
        andi x6, x2, -1263 | vcmul.l v11, v5, v6
         | vmacz v0, v1
        vst.c0 v3, 80(x8) | vand.32 v4, v10, v1
        vst.c0 v2, 64(x8) | vslli.32 v8, v1, 5
        vst.c0 v4, -72(x8) | vunpkl.32 v0, v3
        blt x10, x14, skip_5_130 | vclz.8 v2, v4
        sra x14, x11, x6 | vpack.16 v4, v2, v11
skip_5_130:
        vst.c1 v9, -80(x9) | vwacc v11
        vst v4, -85(x8) | vunpkl.16 v11, v7
        xor x13, x6, x14 | vsra.32 v8, v1, v3
        vst.c0 v9, 120(x8) | vcmul.l v2, v8, v6
        ori x7, x0, -454 | vslli.8 v7, v2, 19
         | vunpkl.32 v5, v11
        sb x15, 250(x8) | vsra.16 v7, v5, v0
        xori x1, x11, -664 | vclz.8 v10, v6
        vst v10, -128(x9) | vmac v11, v8
        lui x13, 781806 | vsra.16 v10, v11, v0
        bge x8, x1, skip_5_142
        vst.c0 v4, 115(x8) | vadd.32 v9, v9, v7
skip_5_142:
        jal x13, skip_5_144 | vclz.8 v1, v11
        slti x2, x12, -638 | vmac v0, v6
skip_5_144:
        srl x5, x15, x10 | vmac v6, v11
        sll x3, x10, x11 | vadd.16 v7, v8, v3
        vst v11, 83(x9) | vcmul.l v9, v4, v11
        vst v5, -77(x9) | vsrai.8 v0, v8, 9
        vst.c1 v11, 104(x9) | vslli.16 v2, v5, 0
         | vsati.16 v9, v7, 21
        sh x3, 194(x9) | vslli.8 v7, v4, 6
        bgeu x0, x12, skip_5_153 | vmax.8 v1, v11, v5
        lhu x7, -130(x9) | vslli.8 v7, v8, 30
        sltu x6, x3, x10 | vand.8 v10, v8, v3
        blt x13, x6, skip_5_156 | vadds.16 v10, v6, v1
skip_5_153:
skip_5_156:
         | vcmul.l v1, v7, v5
        and x11, x15, x1 | vcmul.l v4, v4, v7
        bltu x12, x7, skip_5_159 | vsati.32 v3, v9, 25
skip_5_159:
         | vunpkh.16 v4, v5
        lh x13, 200(x8) | vadd.32 v1, v9, v11
        bgeu x2, x6, skip_5_162 | vcmul.h v7, v4, v2
        vld.c1 v9, 75(x9) | vadd.8 v5, v7, v5
        blt x2, x11, skip_5_164 | vslli.16 v6, v7, 16
skip_5_162:
        or x15, x0, x15 | vmin.8 v2, v6, v0
         | vmacz v6, v9
skip_5_164:
        lh x2, -58(x8) | vsubs.32 v7, v9, v10
        lw x2, -155(x9) | vcmul.l v2, v0, v0
        or x1, x6, x11 | vmacz v5, v5
        slti x11, x1, -477 | vwacc v4
        and x2, x14, x2 | vsrai.16 v4, v6, 10
        vst v4, 120(x8) | vsubs.8 v11, v11, v11
        vst.c1 v7, -80(x9)
        slti x11, x3, -23 | vmacz v9, v7
        and x15, x15, x1 | vclz.16 v5, v5
        ori x5, x8, 1663 | vmac v9, v9
        sub x1, x13, x6 | vmacz v6, v10
        vst v9, -48(x8) | vxor.32 v9, v7, v3
        jal x14, skip_5_179 | vcmul.h v8, v10, v1
        vst.c0 v0, -128(x8) | vand.8 v10, v4, v6
        andi x11, x8, -953 | vmva v8
skip_5_179:
        vld v8, -40(x9)
        ori x3, x6, -1398 | vmin.32 v1, v9, v3
        sra x5, x6, x10 | vslli.16 v6, v7, 9
        lhu x15, 151(x8) | vsubs.32 v10, v4, v5
        lbu x3, 666(x0) | vxor.32 v3, v9, v9
        vst v8, 123(x9) | vsrli.16 v7, v7, 28
        vst.c1 v1, -16(x9) | vcmul.h v10, v7, v8
        vst v1, 120(x8) | vslli.16 v7, v2, 7
        vld.c1 v2, 40(x9) | vsrl.32 v8, v5, v0
        vst.c0 v3, -112(x8) | vmin.16 v4, v3, v10
        srli x14, x2, 30 | vcmul.h v4, v3, v5
        lw x7, 66(x8) | vsrai.8 v4, v1, 30
        ori x12, x12, -1692 | vmac v1, v7
        andi x3, x12, 622 | vslli.16 v10, v6, 24
        srl x6, x8, x12 | vpack.8 v0, v5, v4
        sh x14, 55(x8) | vcmul.h v6, v8, v0
        lhu x6, 59(x8) | vsrli.16 v1, v1, 15
        vld.c1 v8, -29(x9) | vsubs.8 v11, v0, v0
        sra x10, x10, x1 | vmacz v5, v7
        srli x5, x8, 16
        srl x13, x12, x6
        bltu x14, x3, skip_5_203 | vclz.8 v3, v5
skip_5_203:
        slli x2, x0, 11 | vwacc v7
        sh x3, -139(x9) | vsrai.8 v7, v5, 23
        blt x5, x2, skip_5_206 | vclz.8 v11, v5
        auipc x3, 861789 | vmin.16 v6, v3, v9
        add x15, x1, x7 | vmacz v11, v6
skip_5_206:
        vst.c1 v3, -69(x9) | vsll.8 v9, v0, v6
         | vmin.16 v7, v5, v2
        andi x1, x0, -238 | vcmul.h v5, v4, v1
        srli x13, x7, 10 | vsll.16 v4, v10, v9
        jal x1, skip_5_213 | vclz.8 v11, v10
        sw x1, 110(x8) | vslli.32 v8, v3, 11
skip_5_213:
        vst.c1 v11, -21(x9) | vmva v7
        srli x13, x10, 20 | vmax.16 v0, v4, v10
        lb x13, 12(x8) | vslli.32 v1, v9, 26
         | vsati.16 v0, v7, 23
        slti x14, x13, -451 | vand.32 v1, v7, v2
        bltu x7, x6, skip_5_220 | vpack.8 v6, v1, v2
        lw x2, -179(x9) | vsub.32 v8, v3, v9
skip_5_220:
        sw x13, 252(x9) | vmacz v2, v8
        lh x7, -238(x9) | vsll.32 v4, v2, v10
        xor x1, x10, x3 | vsrl.32 v7, v7, v6
        bgeu x8, x7, skip_5_225 | vslli.32 v0, v8, 1
        sll x15, x12, x11 | vwacc v10
        lb x2, -180(x9)
        sll x14, x8, x12
skip_5_225:
        blt x10, x7, skip_5_229 | vmacz v1, v10
        bltu x6, x6, skip_5_230 | vunpkl.32 v2, v9
skip_5_230:
        sb x11, -255(x8) | vpack.16 v7, v7, v7
        xor x12, x2, x14 | vmva v0
skip_5_229:
        vld v7, -80(x9) | vslli.32 v3, v9, 29
        jal x15, skip_5_234 | vsrli.16 v5, v4, 14
        lui x13, 494739 | vsrli.8 v1, v11, 24
        vld.c1 v0, 112(x9) | vmva v11
skip_5_234:
        lw x3, -79(x9) | vxor.16 v4, v3, v5
        vld.c0 v11, -37(x8) | vmacz v5, v0
        sltu x14, x12, x12 | vsrli.8 v7, v1, 7
        sb x7, 194(x9) | vsrli.32 v7, v3, 29
        xor x3, x6, x14 | vsubs.32 v10, v6, v0
        xor x7, x10, x5 | vmac v11, v7
        vld.c1 v7, -72(x9) | vsll.32 v1, v9, v11
        xori x14, x13, 1444 | vslli.8 v5, v5, 27
        bne x6, x5, skip_5_245 | vwacc v1
skip_5_245:
        sub x3, x7, x13 | vmva v10
        sw x13, 176(x9) | vcmul.l v6, v7, v6
        xori x14, x2, 967 | vsrli.32 v3, v4, 24
        and x7, x10, x10 | vwacc v5
        srl x7, x3, x14 | vclz.32 v9, v6
        add x12, x6, x3 | vsrl.32 v3, v0, v7
        lh x2, -96(x9) | vsati.32 v0, v4, 10
        lhu x10, 125(x9) | vwacc v4
        sltiu x5, x3, 83 | vor.16 v11, v3, v2
        lhu x12, 124(x8) | vcmul.l v3, v11, v6
        vld v11, 96(x8) | vslli.32 v7, v5, 10
        sra x15, x0, x5 | vwacc v5
        lb x2, 1131(x0) | vsrli.8 v1, v1, 16
        lbu x11, 1943(x0) | vslli.16 v7, v4, 20
        addi x1, x0, 190 | vmva v9
        slt x14, x12, x10 | vsra.32 v9, v10, v7
        sltiu x10, x10, 826 | vclz.8 v3, v7
        sw x14, 36(x9) | vcmul.l v11, v11, v5
        andi x14, x13, -489 | vsll.8 v10, v6, v9
        bne x3, x1, skip_5_265 | vsrai.16 v3, v5, 25
        bltu x13, x6, skip_5_266 | vcmul.h v10, v1, v2
        vst.c1 v4, -112(x9) | vclz.16 v2, v6
skip_5_265:
        xor x1, x15, x11 | vclz.16 v6, v0
        add x6, x11, x2 | vmac v1, v0
skip_5_266:
        sra x13, x15, x10 | vmin.32 v9, v5, v6
        lh x1, 399(x0) | vmva v5
        vld v11, 0(x8) | vclz.16 v6, v11
         | vmacz v5, v3
        sb x15, 247(x8) | vclz.32 v2, v3
        ori x13, x0, -254 | vclz.16 v8, v2
        sltu x14, x3, x13 | vsrl.8 v10, v4, v9
        addi x6, x14, -1313 | vsubs.8 v7, v4, v3
        sll x5, x5, x7 | vadd.16 v2, v1, v10
        and x14, x7, x15 | vsll.32 v3, v10, v9
        sh x6, -182(x8) | vsrli.32 v10, v11, 13
        vst v2, 91(x9) | vcmul.h v10, v9, v5
        sltu x6, x6, x15 | vand.8 v0, v8, v8
        vld v7, -56(x8) | vsrli.8 v0, v6, 12
        addi x3, x7, -1867 | vwacc v0
        slti x6, x10, -2029 | vsra.16 v0, v9, v8
        vst.c1 v5, -37(x9) | vsrai.16 v1, v8, 15
        bltu x3, x14, skip_5_287 | vclz.16 v4, v5
        lhu x13, 10(x9) | vcmul.l v8, v9, v3
        vst v5, -112(x9) | vclz.32 v7, v5
        vst.c0 v8, 11(x8) | vmax.32 v3, v11, v7
skip_5_287:
        vst v1, 107(x9) | vsrai.8 v1, v2, 8
        lbu x14, -115(x9) | vsrli.32 v3, v5, 2
        sh x14, 82(x9) | vclz.16 v0, v3
        vst.c1 v11, 56(x9) | vsrli.8 v8, v7, 10
        sw x14, -205(x9) | vclz.32 v11, v7
        lb x7, -56(x8) | vmac v6, v7
        slt x13, x5, x14 | vunpkh.16 v3, v3
        lui x13, 962240 | vand.8 v10, v11, v1
        bge x14, x12, skip_5_299 | vcmul.h v11, v9, v4
skip_5_299:
        lb x12, 1980(x0) | vmva v8
         | vand.8 v9, v11, v1
        lhu x1, 14(x8) | vmac v4, v5
        vst.c0 v8, -80(x8) | vsrai.32 v7, v4, 1
         | vsrli.32 v4, v9, 16
        srai x10, x0, 25 | vsrli.16 v1, v7, 10
         | vslli.16 v5, v1, 2
        vld.c0 v1, 131(x8) | vcmul.l v5, v9, v3
        jal x14, skip_5_308 | vcmul.l v0, v0, v5
        sub x1, x7, x3 | vmacz v11, v4
skip_5_308:
        lb x5, 3(x9) | vsra.8 v9, v9, v0
        sh x2, 35(x8) | vsrli.16 v11, v3, 11
        lhu x10, 1577(x0) | vsra.16 v9, v11, v3
        slt x1, x5, x15 | vsra.8 v0, v4, v2
        sb x2, 61(x9) | vmac v6, v11
        or x10, x12, x7 | vadd.32 v6, v11, v8
        vld.c1 v3, -48(x9)
        vld.c0 v6, 8(x8) | vsrl.8 v3, v5, v1
        bltu x6, x1, skip_5_318 | vsrl.16 v2, v5, v2
skip_5_318:
        beq x7, x13, skip_5_319 | vmac v6, v2
        bltu x6, x10, skip_5_320 | vcmul.h v3, v2, v2
skip_5_319:
         | vclz.16 v4, v0
        addi x10, x14, -840 | vcmul.l v0, v2, v5
        vld.c0 v11, 0(x8)
skip_5_320:
        lw x6, 211(x8) | vmac v10, v5
        andi x3, x10, -1383 | vsubs.8 v8, v10, v0
         | vcmul.l v6, v9, v11
        bgeu x15, x11, skip_5_327 | vclz.16 v3, v3
        lhu x11, 198(x0) | vsati.32 v11, v9, 6
        beq x2, x11, skip_5_329
        slti x15, x6, 1601 | vslli.16 v11, v9, 14
skip_5_327:
        and x15, x15, x2 | vsll.32 v5, v2, v8
        or x14, x8, x6 | vwacc v9
skip_5_329:
        vld.c1 v9, 128(x9) | vcmul.l v5, v5, v7
        lbu x5, -236(x9) | vmac v9, v8
        lw x1, -132(x8) | vor.8 v7, v0, v11
         | vsub.16 v11, v6, v9
        vst.c0 v11, -88(x8) | vslli.8 v10, v7, 2
        lw x15, -76(x9) | vsub.32 v0, v3, v0
        sw x13, -57(x8) | vsati.8 v4, v1, 2
         | vmac v7, v10
         | vmacz v10, v8
        srli x13, x13, 2 | vsll.16 v1, v9, v0
        slti x15, x5, 1591 | vcmul.l v3, v0, v8
        vld v1, 48(x8) | vadd.32 v7, v7, v9
        sh x11, -245(x9)
         | vmin.8 v5, v4, v11
        sltu x10, x12, x10
        sltiu x12, x0, 675 | vsrai.16 v7, v11, 26
        sh x3, 104(x9) | vmac v4, v10
        vld v5, 112(x9) | vsrl.32 v3, v5, v11
        lw x13, -16(x9) | vslli.8 v6, v1, 9
        vld.c1 v3, 48(x9) | vor.32 v10, v8, v0
         | vsrl.16 v3, v6, v0
        vst v7, -112(x9) | vmacz v0, v1
        lui x13, 559408 | vclz.8 v4, v1
        bltu x11, x11, skip_5_356 | vsati.8 v0, v4, 19
        or x6, x2, x12 | vclz.32 v10, v3
skip_5_356:
        srl x13, x6, x13 | vsra.16 v1, v11, v4
        sll x13, x1, x15 | vmin.32 v1, v5, v4
        bltu x12, x1, skip_5_360 | vmva v0
        sltiu x15, x2, 1791
         | vsra.8 v4, v4, v3
        auipc x7, 203918 | vclz.32 v9, v10
skip_5_360:
        lhu x13, 27(x8) | vsrli.32 v0, v1, 28
        ori x14, x15, -825 | vclz.16 v5, v4
        addi x2, x10, 1476 | vunpkl.16 v4, v5
        ori x11, x5, 1192 | vand.16 v8, v5, v1
        bltu x15, x13, skip_5_368 | vwacc v4
        bgeu x5, x13, skip_5_369 | vsubs.8 v6, v10, v3
        auipc x15, 931802 | vmva v10
skip_5_368:
        bltu x15, x13, skip_5_371 | vpack.8 v9, v8, v9
skip_5_369:
        vst.c1 v10, 0(x9) | vand.8 v5, v0, v2
        sra x7, x10, x13 | vand.32 v1, v5, v8
        vld.c0 v2, 72(x8) | vmax.8 v10, v0, v4
skip_5_371:
        vld.c1 v10, -72(x9) | vmax.32 v5, v11, v10
        bge x12, x11, skip_5_376
skip_5_376:
        bne x7, x10, skip_5_377 | vxor.16 v6, v6, v1
skip_5_377:
         | vor.16 v10, v8, v11
        sll x3, x6, x5 | vsrli.8 v3, v9, 5
        lbu x12, -199(x8) | vmac v0, v0
        sra x6, x1, x7 | vwacc v5
        lh x15, 599(x0) | vmacz v3, v2
        sra x10, x14, x13 | vmac v11, v5
        sub x7, x11, x1 | vcmul.l v4, v9, v8
        lh x2, 1399(x0) | vsubs.8 v3, v0, v0
        lw x7, 83(x8) | vclz.8 v10, v2
        sw x12, -98(x9) | vsra.32 v8, v2, v11
        sll x2, x7, x12 | vxor.32 v3, v9, v0
        bgeu x13, x2, skip_5_389 | vclz.32 v9, v0
skip_5_389:
        and x5, x6, x11 | vadd.8 v8, v6, v3
        srl x2, x2, x6 | vadd.8 v9, v0, v10
        vld.c0 v11, 80(x8) | vunpkl.32 v6, v0
         | vmac v6, v10
        vld.c1 v11, -85(x9)
        sb x2, -229(x8) | vsati.8 v5, v4, 11
        vst v6, -96(x8) | vadds.16 v8, v1, v3
        lw x2, 398(x0) | vslli.32 v3, v1, 8
         | vunpkl.32 v0, v1
        vst v6, 80(x8) | vclz.32 v5, v5
        and x10, x2, x14 | vwacc v10
        srli x14, x2, 12 | vsll.8 v3, v1, v1
        vld.c1 v11, 56(x9)
        vld.c0 v1, 64(x8) | vsra.32 v4, v10, v1
        sltiu x6, x10, -152 | vclz.16 v9, v0
        xor x5, x8, x10 | vsrl.8 v9, v6, v7
        bgeu x10, x12, skip_5_406 | vand.16 v0, v7, v8
skip_5_406:
        srl x11, x1, x3 | vsrli.16 v11, v3, 4
        lhu x3, 43(x8) | vsll.8 v8, v9, v2
        srai x1, x5, 28 | vsati.16 v5, v7, 2
        slt x3, x0, x3
        lhu x1, 63(x8) | vslli.16 v1, v8, 7
        vst.c1 v11, 91(x9) | vunpkh.16 v11, v7
        lw x3, 508(x0) | vsrl.8 v1, v11, v7
        xori x2, x15, -3 | vmva v11
        bltu x1, x2, skip_5_415 | vsati.16 v8, v1, 4
        sh x3, -60(x9) | vclz.8 v4, v0
skip_5_415:
        xor x7, x8, x3 | vmax.32 v8, v9, v7
        bge x6, x12, skip_5_418 | vsll.16 v10, v5, v9
skip_5_418:
        vst.c0 v11, -128(x8) | vwacc v8
         | vsubs.16 v9, v3, v8
        xori x11, x14, -1944 | vmva v0
        lw x14, -11(x8) | vsrli.32 v5, v6, 17
        lb x2, 563(x0) | vsub.8 v1, v8, v3
        lw x11, -92(x8) | vunpkh.32 v6, v11
        lw x5, 76(x8) | vadds.32 v7, v7, v7
        andi x2, x3, 54 | vxor.16 v5, v8, v3
        vst.c1 v10, 27(x9) | vsll.32 v10, v4, v11
        sh x3, -110(x9) | vunpkh.16 v2, v6
        beq x8, x11, skip_5_429 | vmax.8 v0, v10, v0
        bgeu x3, x11, skip_5_430 | vsrli.16 v5, v11, 12
        and x5, x6, x7 | vsra.32 v4, v0, v11
skip_5_429:
        beq x15, x11, skip_5_432 | vmva v9
skip_5_430:
        slt x1, x15, x7 | vclz.8 v11, v9
        sub x5, x12, x2 | vpack.16 v2, v9, v6
skip_5_432:
        vst v3, -88(x8) | vclz.32 v6, v3
        sw x14, 43(x8) | vadd.8 v7, v4, v3
        sb x13, 86(x9) | vmac v2, v11
        sh x10, -181(x8) | vsll.8 v1, v4, v3
         | vsrl.32 v8, v6, v6
        lh x5, 776(x0) | vsra.16 v5, v0, v7
        slli x15, x12, 27 | vadd.16 v2, v9, v11
        add x10, x13, x6 | vxor.8 v2, v2, v2
        vld.c1 v5, -72(x9) | vmax.32 v10, v10, v10
         | vunpkh.32 v7, v7
         | vmac v4, v11
        sltiu x7, x2, 229 | vcmul.h v7, v9, v6
        slli x11, x0, 23
        vst v1, 16(x8) | vclz.32 v2, v8
        vst.c1 v4, -5(x9) | vclz.32 v2, v3
        vst.c1 v3, 99(x9) | vunpkh.16 v9, v10
        sw x6, 174(x9) | vadds.16 v4, v4, v10
        xori x14, x11, 335 | vunpkh.32 v1, v9
        sub x1, x1, x2 | vsati.32 v0, v9, 21
        andi x13, x3, -954 | vmva v6
        bge x14, x15, skip_5_455 | vsati.8 v6, v11, 16
skip_5_455:
        srl x11, x0, x15
        slli x6, x13, 15 | vsrai.16 v9, v3, 24
        xor x14, x15, x12 | vsati.8 v10, v11, 19
        slli x1, x5, 1 | vcmul.l v5, v7, v3
        sra x12, x5, x1 | vclz.16 v8, v0
        and x11, x2, x11 | vsll.16 v6, v2, v8
        vld v2, 128(x8) | vsll.8 v6, v8, v3
        or x12, x10, x12 | vmva v6
        lui x1, 152373
         | vadd.8 v8, v4, v10
         | vsll.32 v2, v1, v5
        lh x1, -87(x8) | vadds.8 v11, v0, v1
        sh x1, 52(x9) | vsrli.16 v2, v2, 18
        or x1, x8, x10 | vand.32 v6, v4, v8
        bltu x8, x14, skip_5_470 | vslli.16 v0, v7, 17
skip_5_470:
        lhu x13, -99(x9) | vwacc v11
        addi x6, x10, -11
        sb x3, -212(x9) | vxor.16 v4, v0, v3
        sh x13, -52(x8)
        vst.c0 v1, -56(x8) | vsrai.8 v10, v3, 8
        bgeu x7, x13, skip_5_476 | vsub.8 v5, v3, v10
        or x3, x2, x10
        xor x2, x10, x6 | vxor.8 v6, v8, v3
skip_5_476:
        sb x15, 236(x8)
        add x1, x8, x12 | vsub.32 v0, v6, v2
         | vsati.32 v1, v0, 15
        vst.c1 v2, 59(x9) | vwacc v6
        sh x14, -48(x8) | vmac v2, v8
        lw x10, -31(x9)
        vst v5, 64(x8) | vcmul.h v7, v1, v6
        bgeu x12, x6, skip_5_486 | vadds.32 v9, v3, v10
        vst v11, -96(x9) | vwacc v2
        andi x6, x11, -830 | vslli.32 v2, v0, 7
skip_5_486:
        slti x13, x6, -359 | vand.8 v6, v4, v10
        lbu x10, 264(x0) | vsub.16 v8, v10, v8
        lh x5, 1943(x0) | vsubs.32 v0, v7, v3
        vst v8, 24(x8) | vxor.16 v5, v10, v11
        jal x13, skip_5_493
         | vsrai.16 v7, v5, 20
        lw x1, 525(x0) | vor.16 v3, v11, v2
skip_5_493:
        vld v5, 3(x8) | vclz.32 v1, v1
        lh x12, 456(x0) | vcmul.h v7, v2, v8
        srl x6, x10, x10 | vclz.8 v6, v0
        srl x1, x8, x11 | vcmul.l v0, v9, v3
        or x5, x15, x15 | vsubs.32 v4, v2, v5
        vst.c0 v4, 112(x8) | vsubs.16 v6, v0, v0
        lui x10, 757869 | vsubs.32 v9, v0, v11
         | vcmul.l v1, v5, v3
        lw x10, 168(x8) | vunpkl.16 v2, v2
        vst.c1 v8, -37(x9) | vsrli.32 v0, v1, 23
        add x15, x12, x11 | vxor.8 v7, v11, v1
        lw x10, -107(x9) | vmva v9
        beq x14, x6, skip_5_508 | vsrl.16 v5, v9, v5
skip_5_508:
        lhu x10, -106(x9) | vwacc v6
        blt x0, x11, skip_5_510 | vunpkl.32 v7, v8
        vld.c1 v7, 112(x9) | vand.8 v1, v4, v10
skip_5_510:
        slli x10, x13, 19
        lhu x7, 280(x0)
        slti x10, x13, -391 | vmax.8 v6, v4, v4
        sra x15, x15, x12 | vmin.32 v7, v0, v9
        vld v7, -69(x8) | vslli.16 v3, v11, 24
        and x1, x7, x15 | vsrli.16 v9, v11, 0
        vld.c0 v4, 27(x8) | vsrli.8 v9, v3, 21
        lbu x3, 36(x8) | vcmul.l v10, v9, v11
        vst.c1 v8, 51(x9) | vmin.32 v8, v11, v11
        xor x15, x5, x1 | vunpkh.16 v6, v7
        blt x1, x5, skip_5_522 | vmin.32 v4, v11, v4
        sll x12, x1, x13 | vclz.16 v10, v2
skip_5_522:
        vst.c0 v11, -13(x8) | vmacz v3, v11
        slti x7, x3, 1897 | vsrli.16 v5, v8, 17
        vst.c0 v4, 120(x8) | vslli.32 v8, v9, 18
        sh x10, 5(x8) | vclz.32 v2, v5
        slti x7, x12, 382 | vadd.16 v6, v3, v7
        sll x14, x13, x11 | vsrl.16 v2, v0, v2
        bge x7, x5, skip_5_530 | vxor.16 v9, v5, v0
        lui x15, 228078 | vsll.32 v5, v7, v10
skip_5_530:
        andi x15, x1, -1600 | vsub.8 v10, v6, v4
         | vsrli.32 v3, v3, 21
        addi x14, x10, 1366 | vsrai.16 v9, v5, 0
        jal x1, skip_5_535 | vmva v11
skip_5_535:
        vst.c0 v5, 120(x8) | vwacc v6
        srl x13, x12, x7 | vmacz v0, v8
        lb x6, 189(x8) | vand.32 v2, v8, v5
        sltu x6, x7, x14 | vslli.8 v0, v6, 28
        lui x14, 152315 | vmac v0, v5
        sll x12, x7, x2 | vsubs.32 v0, v0, v7
        slti x15, x0, -1051
        xori x10, x11, 918 | vsrl.32 v7, v6, v1
        srli x14, x5, 15 | vmac v8, v5
        
         | vmac v3, v11
        lhu x3, 1700(x0) | vsubs.16 v1, v10, v0
        sh x7, -21(x8) | vadds.16 v0, v9, v1
        lui x6, 539771 | vmacz v7, v7
        slti x11, x2, 828 | vsrli.8 v5, v1, 7
        slli x12, x15, 13
        addi x13, x7, 1267 | vslli.32 v9, v7, 25
        srai x10, x7, 29 | vmacz v3, v5
        lbu x5, 115(x8) | vclz.16 v6, v6
        sltu x1, x2, x7 | vmin.8 v2, v1, v7
        sh x7, -31(x9) | vwacc v2
        srli x3, x14, 2
        add x12, x5, x14 | vsubs.8 v9, v11, v7
        srl x1, x14, x12 | vclz.16 v0, v11
        bge x15, x13, skip_5_560 | vmva v0
skip_5_560:
        sw x2, -247(x8) | vunpkl.16 v7, v3
        vld.c0 v8, -117(x8) | vmin.16 v1, v6, v7
        blt x12, x1, skip_5_563 | vmacz v4, v5
        sll x15, x14, x7 | vunpkl.32 v3, v8
        vld.c0 v0, 48(x8) | vclz.8 v3, v10
        xor x15, x7, x1 | vslli.32 v2, v8, 2
skip_5_563:
        xor x14, x5, x13 | vadds.8 v9, v6, v1
        bgeu x12, x10, skip_5_568 | vsrli.32 v4, v1, 0
        sltiu x2, x5, 841
        lb x13, 240(x8) | vmac v7, v3
         | vmva v10
skip_5_568:
        vst v10, 88(x9) | vslli.16 v0, v3, 4
        slli x1, x6, 5 | vand.8 v0, v7, v4
        lui x10, 612522 | vmacz v1, v1
        vst.c0 v3, -72(x8) | vclz.32 v5, v5
        sh x2, -95(x9) | vxor.16 v11, v9, v11
        sub x15, x2, x12 | vmva v3
        vst v4, 104(x8) | vsati.32 v9, v4, 12
        sw x7, 190(x9) | vand.32 v3, v6, v2
         | vand.8 v2, v2, v9
        lw x13, 254(x9) | vadd.8 v5, v9, v5
        vld v7, 40(x8) | vsll.8 v9, v3, v11
        vld v7, -24(x8)
        sh x13, -176(x9) | vunpkh.32 v1, v11
        ori x7, x15, 438 | vsra.8 v7, v5, v1
        vld v1, -32(x9) | vclz.32 v4, v5
        sltu x5, x1, x14
        lb x1, 168(x9) | vpack.16 v3, v4, v7
        vld.c1 v6, -104(x9) | vor.32 v1, v3, v9
        lbu x2, 1(x8) | vmacz v5, v4
        xori x5, x14, 1222 | vmac v8, v6
         | vclz.32 v6, v1
        vld.c1 v6, 8(x9) | vsub.8 v1, v1, v4
        blt x3, x13, skip_5_594 | vslli.8 v0, v3, 11
        lb x11, 1751(x0) | vsrai.8 v11, v9, 21
skip_5_594:
        sra x1, x1, x11 | vmac v9, v7
        lbu x3, 1235(x0) | vpack.8 v9, v5, v10
         | vmacz v0, v6
        sub x1, x3, x5 | vcmul.l v4, v5, v6
        srai x7, x11, 24 | vwacc v6
        vld v9, 88(x8) | vpack.8 v11, v1, v1
        vld.c0 v3, 40(x8) | vsrai.8 v6, v4, 24
        sll x12, x12, x3 | vmax.16 v9, v7, v5
        srl x14, x1, x5 | vsati.8 v1, v4, 16
        lui x3, 742021 | vpack.8 v2, v9, v8
        addi x3, x7, 891 | vwacc v9
        slt x2, x8, x12 | vsra.32 v10, v11, v3
        vld v6, 112(x8) | vsra.16 v1, v5, v9
        sra x12, x7, x10
        sh x5, -163(x9)
        lhu x3, 50(x0) | vsubs.8 v10, v3, v9
        or x2, x7, x5 | vsll.16 v5, v8, v6
        or x10, x15, x14
        vld.c0 v1, 27(x8) | vclz.32 v8, v7
        slt x12, x15, x2 | vmax.8 v0, v4, v11
         | vslli.8 v10, v5, 21
        srl x13, x7, x14 | vsrai.32 v8, v7, 0
        sll x12, x12, x15 | vunpkh.16 v9, v0
        vst v4, -29(x9) | vsubs.16 v6, v7, v11
        sw x2, -119(x8) | vadd.16 v5, v6, v0
        bltu x5, x12, skip_5_621
        vst v4, -128(x9) | vwacc v2
skip_5_621:
        lh x12, -100(x9) | vmax.16 v9, v6, v9
        srli x2, x1, 22 | vmac v4, v1
        sltu x2, x15, x10 | vand.32 v11, v8, v8
        vst.c1 v2, -21(x9) | vsati.8 v6, v3, 9
        blt x15, x6, skip_5_627 | vsati.16 v1, v10, 15
        sub x10, x13, x10 | vmacz v10, v5
skip_5_627:
        addi x13, x15, -122 | vsrai.16 v0, v4, 25
        vld.c1 v11, 8(x9) | vcmul.h v5, v7, v11
        add x1, x3, x12 | vsub.16 v6, v0, v5
        lh x11, 583(x0) | vxor.16 v5, v9, v11
        sb x10, -189(x9) | vsll.32 v6, v7, v4
        xor x3, x1, x15 | vslli.16 v6, v2, 18
        vst v8, 115(x8) | vor.8 v5, v10, v0
        bltu x14, x5, skip_5_636 | vunpkl.16 v9, v0
        sra x1, x2, x10 | vsrli.8 v10, v10, 11
        lw x5, -198(x8)
        vld.c0 v11, 128(x8) | vpack.16 v7, v5, v2
skip_5_636:
        andi x14, x6, -1183 | vwacc v9
        vst v9, 96(x9) | vsrli.32 v2, v11, 14
        
        vst.c0 v5, 35(x8) | vsub.32 v5, v9, v8
        bltu x1, x10, skip_5_644 | vsrai.32 v5, v8, 31
skip_5_644:
        sh x7, 63(x9) | vsrli.16 v6, v2, 18
        lui x13, 455744 | vslli.32 v8, v0, 20
        srli x11, x15, 30 | vmac v0, v10
        srli x7, x7, 9 | vwacc v1
        srai x2, x12, 20 | vmacz v9, v0
        lh x6, -231(x9) | vmacz v11, v8
        vld.c0 v1, 43(x8) | vmac v3, v9
        andi x14, x3, 59 | vsati.32 v9, v5, 14
        sw x2, 6(x8) | vmva v1
        ori x7, x12, 857
        bne x15, x11, skip_5_655
        xori x3, x2, -116 | vclz.16 v6, v9
        jal x6, skip_5_657 | vsubs.32 v6, v2, v4
skip_5_655:
        sll x14, x11, x7 | vsrai.16 v10, v2, 25
        and x2, x15, x2 | vmac v9, v2
skip_5_657:
        vst v6, 104(x8) | vsra.32 v3, v8, v0
        srai x2, x2, 2 | vmacz v7, v9
        vst.c0 v6, 83(x8) | vwacc v8
        jal x5, skip_5_663 | vsrli.8 v3, v6, 10
        vld v10, 96(x8) | vunpkh.32 v2, v2
        jal x14, skip_5_665 | vand.8 v4, v5, v7
skip_5_663:
        bne x12, x3, skip_5_666 | vpack.16 v8, v0, v8
skip_5_665:
skip_5_666:
        slt x14, x12, x2 | vor.8 v9, v8, v10
        
        srai x2, x13, 30 | vsati.8 v11, v5, 26
        sw x15, 111(x8) | vcmul.l v10, v5, v8
        slti x11, x15, 26 | vxor.8 v4, v11, v0
        srli x3, x14, 11 | vclz.8 v7, v8
        vld.c0 v7, 120(x8) | vsrai.8 v8, v3, 17
        vld v6, -40(x8) | vunpkl.32 v10, v10
        andi x15, x15, 1088 | vunpkh.32 v5, v4
        ori x2, x0, -1579 | vunpkl.32 v3, v11
        vld.c1 v10, 107(x9) | vunpkl.32 v8, v10
        xori x5, x11, -688 | vsra.32 v5, v1, v7
        add x13, x7, x5 | vwacc v1
        andi x2, x15, -140 | vand.32 v7, v5, v3
        vld v0, -104(x9) | vsll.32 v9, v11, v7
        slt x6, x6, x12 | vcmul.l v5, v2, v2
        beq x2, x1, skip_5_683 | vcmul.l v0, v6, v3
skip_5_683:
        vld.c1 v10, 128(x9) | vpack.8 v3, v5, v8
         | vwacc v8
        sll x2, x2, x12 | vwacc v5
        and x3, x7, x5 | vadds.8 v1, v10, v9
        lbu x12, -96(x8) | vslli.16 v7, v8, 28
        lw x14, 187(x9) | vand.16 v1, v1, v0
        sltu x6, x7, x3 | vsrl.32 v5, v3, v2
        bltu x11, x11, skip_5_691 | vor.16 v1, v3, v2
skip_5_691:
         | vsubs.16 v9, v8, v4
        jal x11, skip_5_693 | vclz.8 v1, v11
         | vcmul.l v1, v9, v2
        sra x7, x8, x10 | vmacz v0, v4
        vst v10, -32(x9) | vxor.8 v4, v1, v8
skip_5_693:
        sb x12, 206(x8) | vor.16 v11, v5, v3
        sh x3, 70(x9) | vsrli.16 v10, v6, 13
        jal x12, skip_5_699 | vmva v9
        sltu x3, x14, x7
        beq x3, x13, skip_5_701 | vslli.8 v4, v6, 30
skip_5_699:
        xor x5, x3, x13 | vsrli.8 v0, v0, 21
         | vunpkl.16 v4, v10
skip_5_701:
        sw x10, -13(x9) | vwacc v7
        bge x1, x7, skip_5_705 | vsll.8 v5, v2, v6
        vst v4, 104(x9)
         | vclz.8 v9, v9
skip_5_705:
        vld v3, 75(x8) | vmacz v7, v11
        sra x3, x11, x3 | vsati.32 v10, v1, 26
        bgeu x6, x2, skip_5_710 | vunpkl.32 v6, v10
        vld v10, -77(x8) | vunpkl.16 v6, v1
        ori x14, x6, 906 | vmac v5, v7
skip_5_710:
        lw x3, 1533(x0) | vadds.16 v0, v3, v9
        sw x6, -134(x9) | vslli.32 v8, v11, 17
        beq x13, x2, skip_5_715 | vsra.16 v11, v10, v6
skip_5_715:
        slt x12, x10, x11 | vsll.16 v10, v7, v1
        vst.c1 v7, -8(x9) | vcmul.h v6, v1, v6
        xori x10, x7, -1360 | vmacz v10, v10
        srai x6, x15, 15 | vmax.16 v4, v6, v8
        bge x2, x1, skip_5_720 | vsrli.8 v5, v10, 2
        sll x15, x5, x12 | vor.32 v2, v7, v8
         | vsati.8 v8, v9, 11
skip_5_720:
        bgeu x1, x2, skip_5_723 | vmin.8 v5, v3, v9
        sll x12, x12, x1 | vxor.16 v4, v2, v11
        sw x5, 168(x8) | vsrli.16 v0, v4, 0
skip_5_723:
        slli x15, x7, 19 | vadd.32 v2, v10, v2
        auipc x11, 703477 | vcmul.h v1, v4, v0
        vld.c1 v10, 16(x9) | vand.8 v4, v10, v1
        xori x10, x11, 1562 | vcmul.h v5, v1, v10
        sw x13, 209(x9) | vsubs.16 v9, v2, v5
        bne x0, x12, skip_5_731 | vunpkh.32 v6, v0
        slt x2, x7, x5 | vsra.8 v1, v1, v9
skip_5_731:
         | vsati.16 v6, v8, 24
        lhu x3, 239(x9) | vcmul.l v2, v5, v5
        or x15, x8, x1 | vcmul.l v5, v3, v4
        bne x8, x3, skip_5_736 | vadd.8 v4, v0, v1
        bge x14, x15, skip_5_737
        vld.c0 v9, -104(x8) | vcmul.l v7, v2, v6
skip_5_736:
        or x11, x3, x1 | vcmul.l v11, v7, v9
         | vadds.32 v0, v4, v8
skip_5_737:
         | vmacz v2, v0
        sb x1, 89(x8) | vwacc v9
        auipc x10, 631249 | vmacz v5, v1
        sb x12, -51(x9) | vwacc v1
         | vxor.16 v0, v8, v5
        addi x11, x14, 1659 | vsrai.16 v8, v11, 0
        vld.c1 v5, -128(x9) | vsrl.16 v0, v1, v10
        srli x5, x15, 26 | vunpkh.32 v5, v6
         | vmin.32 v6, v8, v2
        lbu x11, -182(x8) | vcmul.h v1, v4, v10
        vld.c1 v0, 96(x9)
        vst v9, 128(x8) | vsrai.32 v4, v0, 11
        vld.c1 v8, 8(x9) | vmac v10, v5
        lui x7, 216107 | vclz.8 v4, v0
        lw x12, 1939(x0) | vunpkh.32 v4, v2
        vst v10, -112(x8) | vmac v4, v2
        sw x13, 90(x8)
        lh x13, -190(x8) | vunpkl.32 v9, v1
        vst.c0 v6, 8(x8)
        srai x3, x7, 15
        ori x5, x5, -403 | vclz.8 v6, v11
        xori x13, x11, 86 | vcmul.h v11, v8, v3
        vst v2, -93(x8) | vor.16 v6, v3, v11
        vst.c1 v10, -117(x9) | vcmul.l v7, v11, v8
        sll x14, x7, x11 | vxor.16 v7, v11, v2
        slt x15, x1, x7 | vsrai.8 v2, v11, 16
        srai x5, x1, 19 | vslli.8 v2, v2, 16
        sll x15, x14, x12 | vsrli.8 v5, v11, 11
        srai x12, x14, 12 | vor.32 v6, v0, v11
        ori x7, x13, -1668 | vclz.16 v7, v7
        lui x7, 176464 | vsrli.16 v11, v3, 20
        sw x15, 241(x8) | vmva v8
        slli x15, x5, 11 | vmin.8 v11, v7, v1
        bge x3, x3, skip_5_774 | vsubs.8 v4, v6, v2
skip_5_774:
        vst.c0 v6, 56(x8) | vclz.8 v9, v0
        sw x3, 207(x9) | vclz.16 v9, v6
        vld.c1 v0, -72(x9)
        sb x2, 67(x9)
        addi x5, x1, -1135 | vsrl.16 v10, v10, v3
        lh x7, -177(x9) | vunpkl.16 v8, v1
        vld v6, 11(x9) | vmax.32 v9, v8, v9
        vld v10, 72(x8) | vcmul.l v3, v1, v1
        lb x10, -227(x8) | vand.8 v7, v4, v7
        addi x3, x6, -105 | vand.16 v3, v1, v4
        vst.c0 v1, 8(x8)
        vld.c1 v5, 128(x9) | vwacc v10
        lbu x13, -84(x9) | vmax.8 v10, v10, v4
        xori x14, x3, 1396 | vxor.32 v0, v2, v11
        lw x10, -169(x9) | vwacc v11
         | vmac v0, v10
        sh x6, -25(x8) | vsrl.32 v5, v9, v11
        addi x12, x11, -1872 | vadds.16 v10, v2, v11
        bgeu x13, x5, skip_5_793 | vmac v8, v5
        sh x10, 45(x8) | vsrai.16 v6, v5, 1
        sb x1, 102(x9)
        sltiu x7, x7, -1402 | vsubs.32 v3, v8, v4
skip_5_793:
        lh x15, 1984(x0) | vor.16 v5, v3, v5
        and x1, x5, x13 | vmva v10
        vst.c1 v3, 72(x9) | vxor.8 v9, v3, v2
        addi x13, x10, 1836 | vsrli.32 v10, v0, 3
        bgeu x5, x5, skip_5_801 | vsrai.8 v11, v5, 2
        bgeu x6, x15, skip_5_802 | vsrli.32 v2, v7, 23
skip_5_802:
        and x6, x2, x1 | vwacc v1
        sltu x3, x15, x1 | vsrl.32 v6, v5, v0
skip_5_801:
        vst v3, -80(x9) | vmacz v2, v0
        lw x12, 69(x0) | vsra.32 v6, v1, v4
        sub x6, x6, x3 | vmac v1, v2
        sltu x12, x15, x12 | vmax.32 v7, v7, v8
        slti x1, x13, -593 | vsrli.32 v9, v9, 13
         | vclz.32 v5, v7
        lw x15, -20(x9) | vslli.8 v2, v7, 11
        vst v5, -80(x9)
        slti x14, x13, -855 | vcmul.l v7, v7, v9
        and x10, x14, x6 | vxor.8 v4, v5, v7
        vst.c0 v5, -56(x8) | vcmul.h v1, v4, v3
        xori x1, x6, 135
         | vclz.32 v9, v2
        bge x10, x12, skip_5_818 | vcmul.l v0, v10, v2
        sb x15, -235(x8)
        vst v2, -61(x8) | vmacz v8, v10
        sra x14, x2, x13 | vclz.16 v10, v1
skip_5_818:
        sb x11, -79(x8) | vmacz v8, v3
        lbu x11, 23(x9) | vmacz v4, v0
        slli x1, x6, 8 | vunpkl.32 v11, v2
        sh x7, 220(x8) | vsubs.8 v2, v4, v2
        add x5, x8, x2 | vsra.8 v1, v10, v4
        vld.c1 v2, 107(x9) | vslli.8 v11, v1, 1
        vld.c0 v11, -120(x8) | vsrai.32 v7, v2, 7
         | vsrai.8 v7, v9, 8
        sb x7, 112(x9) | vwacc v11
        vst v9, 128(x8) | vunpkh.32 v8, v7
        vld.c0 v2, 75(x8) | vmva v3
        vld.c0 v0, -45(x8) | vcmul.h v11, v4, v5
        srai x11, x1, 16 | vclz.8 v3, v2
        slti x1, x13, 1730 | vpack.16 v0, v1, v8
        
        and x12, x1, x12 | vsrli.8 v6, v0, 17
        or x3, x8, x11 | vslli.16 v5, v11, 17
        bltu x8, x3, skip_5_839 | vsrli.32 v3, v2, 19
        lhu x15, -217(x9) | vmin.32 v2, v0, v8
skip_5_839:
        
        sh x1, 6(x9) | vsrai.16 v2, v3, 19
        bne x15, x13, skip_5_843 | vclz.8 v3, v9
        sw x13, 253(x9) | vcmul.l v11, v5, v4
        ori x1, x14, -948 | vclz.16 v0, v0
skip_5_843:
        vld.c1 v8, 120(x9) | vwacc v5
        lh x2, -254(x8) | vand.16 v10, v8, v1
        andi x7, x10, 1670 | vwacc v3
        add x1, x10, x11 | vsll.8 v3, v10, v0
        sltiu x12, x3, -1487 | vxor.8 v1, v0, v2
        lh x2, 120(x8) | vcmul.l v4, v6, v2
        sh x14, 15(x9) | vsll.8 v1, v2, v9
        vld.c1 v4, -48(x9) | vsrai.8 v11, v10, 16
        jal x14, skip_5_854 | vsrli.32 v5, v3, 9
        sb x13, -169(x9)
        lhu x12, 131(x8) | vmac v4, v9
skip_5_854:
        beq x5, x1, skip_5_857 | vsati.16 v0, v9, 22
        sll x11, x14, x1 | vslli.8 v3, v10, 16
        and x11, x5, x12 | vsrl.8 v11, v10, v2
skip_5_857:
        vst.c1 v8, -112(x9) | vsati.16 v3, v7, 20
        bge x14, x1, skip_5_861 | vcmul.l v7, v9, v2
        bne x0, x6, skip_5_862 | vor.16 v4, v1, v0
skip_5_861:
        jal x15, skip_5_863 | vcmul.h v5, v6, v8
skip_5_862:
        beq x13, x2, skip_5_864 | vclz.32 v1, v5
skip_5_863:
        vld.c1 v10, 8(x9) | vsrli.8 v7, v0, 8
        bgeu x13, x13, skip_5_866 | vcmul.h v7, v0, v4
        vld.c0 v8, -40(x8) | vmac v1, v0
skip_5_864:
skip_5_866:
        and x7, x14, x14 | vwacc v0
        sll x5, x12, x7 | vand.8 v3, v10, v6
        slli x1, x8, 9 | vsrai.16 v5, v8, 5
        vst v5, -64(x9) | vand.8 v11, v9, v5
        vst v1, 112(x8) | vand.16 v6, v4, v1
        vst.c1 v7, 32(x9) | vand.16 v4, v1, v9
        sll x5, x11, x5 | vslli.16 v4, v4, 3
        vst.c1 v9, 88(x9) | vsrl.8 v3, v10, v1
         | vadds.8 v8, v4, v9
        sh x14, -109(x9) | vsra.16 v2, v1, v3
        blt x14, x14, skip_5_878 | vmva v2
        andi x15, x10, -2005 | vsra.32 v6, v5, v10
        lbu x7, 149(x9) | vmax.32 v5, v11, v2
skip_5_878:
         | vpack.8 v9, v1, v10
        sw x5, 36(x8) | vmva v3
        sltiu x13, x5, -2007 | vpack.8 v4, v8, v3
         | vmva v2
        slt x6, x8, x10 | vmax.16 v10, v8, v4
        sltu x6, x15, x13 | vsub.16 v9, v2, v10
        and x12, x6, x12
        sw x15, 166(x9) | vsati.32 v5, v3, 22
        vld.c0 v11, -13(x8)
        sll x3, x7, x13 | vcmul.h v2, v0, v8
        ori x3, x1, 1246 | vunpkl.16 v9, v6
        lb x15, 545(x0) | vadd.8 v5, v7, v0
        lbu x3, 60(x8) | vmva v5
        vst v11, -64(x9) | vxor.8 v2, v11, v7
        add x10, x1, x7 | vsati.16 v7, v6, 19
        lh x12, 108(x8) | vsubs.8 v2, v4, v1
        bgeu x6, x7, skip_5_897 | vclz.8 v4, v7
skip_5_897:
        sra x10, x3, x6 | vwacc v3
        lh x12, 1988(x0) | vsati.16 v9, v8, 7
        and x3, x5, x6 | vand.8 v6, v5, v6
        vld.c0 v2, -128(x8) | vsll.16 v1, v3, v4
        lw x11, -11(x9) | vcmul.l v0, v7, v3
        lb x10, 1155(x0) | vslli.16 v6, v6, 2
        srl x3, x13, x1 | vmva v2
        srli x7, x5, 26 | vslli.8 v3, v4, 12
        
        lb x6, 165(x9) | vunpkl.32 v7, v11
        vld.c0 v3, 8(x8) | vwacc v11
        blt x8, x7, skip_5_909 | vmax.32 v3, v9, v3
        vld.c0 v3, -88(x8) | vsrli.16 v0, v7, 18
        andi x1, x13, -607 | vmac v2, v11
        blt x13, x1, skip_5_912 | vsati.8 v1, v4, 25
skip_5_909:
skip_5_912:
        sll x3, x12, x1 | vmva v0
        bge x14, x6, skip_5_914 | vmin.32 v5, v3, v11
skip_5_914:
        sltu x13, x7, x1
        addi x5, x14, -1257
        sub x5, x7, x7
         | vsrli.16 v3, v8, 23
        lb x14, 49(x9)
        bge x3, x1, skip_5_920 | vsati.32 v2, v7, 26
        slt x12, x0, x15 | vmacz v0, v9
skip_5_920:
        sltu x13, x2, x12 | vand.32 v11, v3, v9
        vst v2, -45(x9) | vadd.8 v4, v4, v5
        lw x1, 202(x9) | vxor.32 v9, v4, v3
        sltu x1, x6, x12 | vsati.32 v9, v0, 25
        vst.c1 v3, 32(x9) | vmacz v2, v0
        srli x15, x12, 30 | vpack.16 v2, v2, v1
        bge x13, x10, skip_5_928 | vadd.8 v7, v0, v1
         | vsrai.8 v4, v0, 26
        vst.c1 v1, -24(x9) | vsub.8 v3, v1, v0
skip_5_928:
        ori x2, x14, 148 | vclz.8 v11, v5
        vld v5, 24(x8) | vsra.16 v9, v11, v7
        and x11, x5, x11 | vsrli.8 v8, v8, 11
        lui x15, 534054 | vslli.16 v0, v0, 13
        sw x3, 114(x9) | vpack.8 v10, v11, v10
        lw x3, 1834(x0) | vmax.8 v2, v10, v11
        vld.c0 v6, 64(x8) | vmva v4
        sra x2, x0, x2 | vsll.32 v5, v3, v1
        sh x12, 31(x8) | vunpkh.16 v6, v3
        andi x12, x3, 1907 | vcmul.h v3, v3, v9
        vst.c0 v3, 128(x8) | vmac v11, v3
        lbu x10, -182(x8) | vslli.32 v1, v2, 9
        sb x12, -24(x9) | vmac v7, v2
        lb x2, -241(x9) | vsrl.32 v6, v1, v4
        vld.c0 v9, -96(x8) | vsrli.16 v4, v9, 23
        or x14, x3, x11 | vunpkh.32 v0, v3
        auipc x12, 883216 | vcmul.l v10, v4, v5
        jal x15, skip_5_948 | vsrai.32 v6, v0, 1
        sra x1, x2, x13 | vmax.8 v9, v4, v3
skip_5_948:
        sub x10, x5, x5 | vadds.8 v5, v3, v5
        vst.c1 v6, -48(x9) | vadds.8 v8, v8, v10
        sltiu x5, x7, -960 | vmacz v5, v6
        sub x15, x6, x10 | vsll.8 v4, v2, v4
        vst v10, 40(x9) | vmva v5
        sll x1, x14, x13 | vsra.8 v6, v1, v2
        vst.c0 v10, 64(x8) | vmva v2
        or x10, x8, x5 | vmva v6
        blt x7, x1, skip_5_958 | vunpkh.16 v10, v8
        vst v6, -24(x9) | vmacz v5, v11
skip_5_958:
        vld v2, -120(x9) | vunpkh.16 v6, v0
        vld.c1 v4, 24(x9) | vwacc v4
        sll x3, x0, x15 | vmacz v2, v1
        sh x5, 22(x9) | vand.16 v9, v2, v7
         | vclz.8 v9, v3
        slti x12, x6, -1448 | vmacz v0, v4
        vst.c1 v3, 32(x9) | vwacc v9
        vld.c0 v9, -13(x8)
        vst.c0 v6, -45(x8) | vsrl.8 v5, v5, v10
        sw x11, 54(x8) | vmac v3, v6
        sw x3, 82(x8) | vsubs.16 v7, v7, v2
        ori x6, x6, -1042 | vsubs.16 v2, v4, v2
        sb x13, 141(x8) | vclz.8 v3, v10
        add x14, x14, x1 | vand.16 v6, v2, v10
        lb x6, -66(x8) | vsrai.16 v7, v5, 0
        sra x13, x5, x14 | vunpkl.32 v10, v7
        vst.c0 v11, 16(x8) | vadds.16 v5, v5, v2
        slli x1, x5, 21 | vpack.8 v0, v4, v11
        slti x13, x5, 576 | vslli.8 v10, v4, 21
        vld.c1 v6, 72(x9) | vsati.32 v7, v2, 11
        ori x15, x1, 206
        vld.c0 v1, 48(x8) | vsati.8 v7, v2, 10
        addi x13, x8, 571 | vslli.8 v3, v11, 24
         | vsra.8 v3, v6, v1
        vst.c0 v11, -16(x8) | vcmul.h v6, v4, v4
         | vunpkh.16 v10, v2
        sw x15, -232(x9) | vwacc v10
        lhu x6, -16(x8) | vand.16 v9, v6, v8
        vst.c1 v3, -72(x9) | vsll.8 v5, v5, v3
         | vwacc v0
         | vmacz v10, v8
        vst.c0 v10, -80(x8) | vmac v9, v8
        vld.c1 v5, 107(x9) | vcmul.h v3, v4, v3
        bne x6, x2, skip_5_993 | vwacc v0
skip_5_993:
        vld v5, 88(x8) | vmac v11, v9
        sra x15, x5, x2 | vcmul.h v5, v11, v4
        vst v6, -117(x9) | vunpkl.32 v10, v3
        blt x3, x11, skip_5_997 | vmin.8 v8, v8, v5
        vst.c1 v10, 72(x9) | vsra.32 v3, v10, v9
skip_5_997:
        vld.c0 v2, 8(x8) | vclz.8 v0, v5
        xor x5, x1, x11 | vadd.16 v0, v1, v9
         | vadds.8 v2, v8, v11
        ori x7, x2, 1142 | vsrai.32 v3, v5, 0
        vst.c1 v5, -128(x9) | vmva v10
        sb x7, 123(x9) | vwacc v0
        srai x13, x0, 31 | vor.8 v11, v10, v9
        ori x6, x6, 1746 | vsati.8 v9, v6, 29
        or x3, x0, x6 | vand.8 v5, v1, v11
        bne x2, x13, skip_5_1008 | vmva v6
skip_5_1008:
        
        sw x3, -32(x8) | vmin.32 v9, v11, v7
        sw x1, 44(x8) | vsubs.8 v11, v7, v1
        vst v5, -96(x9) | vclz.32 v10, v1
        sltu x11, x1, x14
        srl x12, x5, x13 | vadds.8 v3, v0, v11
        or x13, x5, x7
        lhu x12, 1297(x0) | vand.32 v5, v10, v10
        xori x3, x1, -654 | vcmul.h v6, v11, v9
        sll x14, x15, x5 | vunpkl.32 v6, v2
        and x5, x15, x7 | vsra.32 v9, v3, v5
        sw x1, -30(x8) | vcmul.h v11, v9, v2
        vst.c1 v11, 64(x9) | vsrli.8 v5, v0, 6
        ori x5, x10, -1602 | vmva v8
        vst.c0 v10, -48(x8) | vclz.8 v4, v6
        sb x13, 63(x9)
        sltu x3, x7, x15 | vcmul.h v1, v0, v6
        vld.c0 v4, -77(x8) | vwacc v5
        bne x15, x11, skip_5_1027 | vsra.16 v4, v7, v7
        lb x14, -85(x8) | vmacz v0, v3
        sll x10, x14, x11 | vsrli.8 v6, v6, 22
        xor x15, x2, x14 | vmac v0, v5
skip_5_1027:
        bne x11, x1, skip_5_1031 | vunpkl.32 v2, v6
        sb x12, -121(x8) | vwacc v9
        srli x5, x2, 8 | vcmul.h v4, v11, v11
skip_5_1031:
        sltu x6, x0, x10 | vsra.8 v10, v9, v10
        vst.c1 v11, -72(x9) | vor.16 v5, v4, v4
        sw x13, 60(x8) | vcmul.h v3, v1, v4
        beq x5, x2, skip_5_1037 | vor.16 v0, v0, v1
        jal x12, skip_5_1038 | vwacc v0
skip_5_1037:
        bltu x2, x10, skip_5_1039 | vmacz v9, v8
skip_5_1039:
        srai x5, x7, 4
skip_5_1038:
        or x10, x11, x1
        addi x11, x12, 311
        bltu x11, x14, skip_5_1043 | vsrai.8 v5, v3, 27
        bne x12, x12, skip_5_1044 | vmacz v9, v2
        srl x2, x12, x13 | vsrai.8 v2, v8, 12
        sltiu x12, x15, 221 | vsati.16 v1, v11, 0
skip_5_1043:
skip_5_1044:
         | vsati.32 v9, v6, 31
        sb x11, -62(x8) | vor.8 v6, v7, v1
        add x10, x13, x5 | vsati.32 v8, v0, 7
        xor x5, x5, x15 | vmax.32 v2, v11, v5
         | vunpkh.32 v0, v0
        vld.c1 v10, -29(x9) | vsrai.32 v4, v8, 18
        vld.c0 v7, 120(x8) | vslli.32 v1, v0, 21
        vld.c0 v7, 8(x8)
        srl x10, x11, x10 | vslli.32 v7, v3, 18
        lhu x13, 221(x9) | vmacz v10, v6
        or x10, x1, x6 | vunpkl.32 v1, v7
        vst.c0 v5, -104(x8) | vmac v0, v2
        sll x6, x8, x2 | vadds.8 v11, v2, v10
        sb x1, 164(x8) | vcmul.l v8, v2, v11
        slti x10, x0, -1167 | vsra.32 v11, v11, v1
        add x12, x11, x14 | vslli.8 v11, v4, 6
        lw x2, 114(x9) | vmva v4
        vld.c0 v7, 48(x8) | vslli.16 v6, v3, 2
        bgeu x13, x11, skip_5_1065 | vsrli.32 v10, v4, 15
        add x12, x11, x13 | vmin.16 v11, v11, v2
skip_5_1065:
        srl x1, x2, x14 | vmva v6
        and x7, x15, x7 | vclz.32 v7, v3
        sra x1, x14, x7 | vand.8 v7, v1, v8
        sltiu x14, x11, -994 | vsati.32 v4, v4, 1
        bgeu x2, x12, skip_5_1071 | vslli.32 v0, v2, 26
        slti x14, x2, -1169 | vpack.8 v9, v4, v1
        xori x6, x1, 378
        lhu x13, 39(x9) | vclz.8 v0, v3
skip_5_1071:
        sll x7, x6, x3 | vmax.32 v5, v10, v2
        lh x2, 57(x0) | vcmul.l v5, v10, v4
        or x13, x0, x3 | vcmul.l v5, v8, v7
        lb x3, -213(x8) | vcmul.l v5, v1, v5
        sub x11, x14, x15 | vmva v3
        lh x13, 42(x9) | vcmul.h v5, v3, v5
        or x6, x5, x15 | vslli.32 v5, v1, 4
        bge x13, x5, skip_5_1082 | vmacz v3, v1
        sub x10, x5, x15 | vmac v10, v1
skip_5_1082:
        vst v6, -112(x9) | vpack.16 v2, v1, v0
        srai x15, x7, 19 | vadd.32 v2, v11, v5
        jal x3, skip_5_1086
        sub x2, x15, x6 | vmacz v10, v11
        sb x3, 244(x8) | vpack.16 v4, v9, v6
skip_5_1086:
        blt x0, x10, skip_5_1089 | vcmul.h v0, v7, v4
        and x5, x12, x13 | vmac v5, v2
        lb x5, 1833(x0) | vmac v11, v7
skip_5_1089:
        xor x7, x5, x6 | vunpkl.32 v2, v5
         | vpack.8 v5, v2, v4
        vld.c0 v11, 64(x8) | vcmul.h v7, v10, v10
        srl x5, x8, x12 | vclz.8 v11, v1
        slli x3, x7, 29 | vmva v9
        xor x7, x15, x2 | vmacz v11, v2
        sltu x2, x8, x13 | vmin.32 v2, v6, v10
        vst.c1 v1, 40(x9) | vand.32 v4, v0, v9
        sw x0, 0x0C(x4)
        ebreak
