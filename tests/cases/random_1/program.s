        li x4, 0x4100
        li x9, 0xFF00
        sw x9, 0x18(x4)
        li x9, 0xFFC0
        sw x9, 0x1C(x4)
        li x8, 0x2100
        li x9, 0x2240
        li x1, -1570393611
        li x2, 297228362
        li x3, 1492216543
        li x5, 1298218544
        li x6, 1132903364
        li x7, -1876441903
        li x10, -1051970500
        li x11, -1641026679
        li x12, -19606149
        li x13, 1120825156
        li x14, -216934237
        li x15, -119205791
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
        vld v11, 88(x9) | vxor.8 v9, v1, v5
        add x1, x14, x12 | vsati.32 v3, v6, 1
        sh x12, -20(x8) | vpack.16 v4, v0, v6
        bgeu x14, x2, skip_1_3 | vslli.32 v5, v11, 27
        lhu x14, 255(x9) | vunpkl.16 v7, v3
skip_1_3:
        vst v7, 56(x9) | vsub.8 v8, v6, v5
        lh x1, 147(x9) | vmacz v0, v3
        sw x10, 105(x9) | vmin.32 v8, v9, v11
        or x15, x12, x3 | vsrli.16 v0, v7, 23
        sh x10, 168(x9) | vmva v8
        vld.c1 v10, -120(x9) | vmva v2
        bgeu x0, x6, skip_1_11
skip_1_11:
        bltu x1, x6, skip_1_12 | vcmul.l v1, v2, v2
        ori x3, x14, 1676 | vsrl.16 v1, v0, v4
skip_1_12:
        auipc x10, 228089 | vwacc v8
         | vcmul.h v2, v0, v11
         | vsra.8 v10, v11, v8
        lbu x12, 72(x9)
        slti x5, x1, -1422 | vcmul.l v11, v2, v6
        sw x12, -34(x8) | vclz.16 v2, v11
        vld.c0 v9, -80(x8) | vsll.32 v3, v7, v1
         | vmax.32 v6, v4, v0
        sll x7, x0, x13 | vmacz v4, v10
        or x10, x12, x7 | vsra.8 v1, v11, v0
        slt x3, x3, x12 | vcmul.l v9, v8, v4
        lui x7, 1025072 | vmva v1
        sltiu x10, x2, -1024 | vmva v9
        vld.c1 v4, -16(x9) | vmin.32 v8, v1, v7
        jal x2, skip_1_28 | vsub.16 v1, v0, v3
        slti x13, x10, 1645 | vmacz v2, v11
        bgeu x10, x12, skip_1_30 | vsub.8 v10, v5, v0
skip_1_28:
        xor x6, x15, x13 | vmax.16 v1, v1, v5
         | vmva v8
skip_1_30:
        bne x14, x7, skip_1_33 | vmacz v5, v1
        bgeu x0, x11, skip_1_34 | vmacz v6, v4
skip_1_34:
        sltu x3, x7, x13 | vmac v8, v9
skip_1_33:
        sb x5, -7(x8) | vmin.32 v1, v11, v1
        sra x1, x6, x7 | vunpkl.16 v1, v8
        vst.c1 v2, -40(x9) | vsrai.16 v1, v11, 18
        add x5, x3, x12 | vclz.32 v8, v11
         | vadds.8 v11, v10, v3
        slli x2, x14, 16 | vunpkl.32 v0, v6
        bge x6, x11, skip_1_42 | vslli.8 v11, v5, 8
skip_1_42:
        sw x6, 154(x9) | vmac v3, v7
        sra x12, x7, x12 | vsrli.8 v5, v7, 30
         | vunpkh.32 v10, v3
        xor x2, x0, x12 | vmacz v4, v4
        vst.c1 v1, 104(x9) | vclz.32 v6, v2
        add x10, x5, x13 | vsll.32 v10, v5, v6
        lw x3, -164(x8) | vmin.32 v1, v2, v9
        bne x14, x15, skip_1_50 | vsati.16 v6, v2, 20
skip_1_50:
        lhu x13, 185(x8) | vunpkh.16 v10, v4
        addi x10, x15, -493 | vand.8 v0, v10, v9
        ori x6, x5, -833 | vmin.16 v9, v4, v10
        lb x3, 174(x9) | vclz.16 v3, v4
        bgeu x2, x13, skip_1_55 | vsrli.8 v8, v5, 19
skip_1_55:
        lb x14, -256(x9) | vsrl.16 v4, v8, v6
        srli x15, x14, 7 | vsll.16 v3, v8, v0
         | vclz.8 v7, v9
        bge x15, x15, skip_1_59 | vsra.8 v5, v8, v0
        vld.c0 v11, -93(x8) | vwacc v4
        vst v1, 8(x9) | vclz.8 v5, v4
skip_1_59:
        vld.c1 v7, 24(x9)
        slli x2, x15, 4 | vor.16 v0, v2, v8
        vst.c0 v3, 8(x8) | vsubs.16 v4, v1, v1
        vst.c0 v2, 128(x8) | vwacc v11
         | vsubs.16 v8, v6, v2
        lw x6, -29(x9) | vsrli.32 v0, v9, 25
        ori x10, x0, -493
        vst.c1 v7, -56(x9) | vadds.8 v11, v7, v5
        xori x10, x5, 454
        sltiu x7, x11, -1680
        sw x1, 196(x9) | vcmul.l v1, v9, v11
        sra x5, x10, x5 | vpack.8 v3, v3, v4
        lw x13, 8(x9) | vsub.8 v1, v0, v0
        vld.c1 v6, 16(x9) | vwacc v2
        vst v2, 64(x8)
        vld.c1 v0, -104(x9) | vslli.16 v1, v3, 1
        lbu x3, 786(x0) | vor.16 v4, v10, v10
        sltiu x1, x13, 816 | vxor.32 v10, v8, v0
        bltu x10, x12, skip_1_80 | vor.8 v11, v4, v11
        sb x3, -196(x8) | vsati.8 v0, v10, 5
skip_1_80:
        jal x12, skip_1_82 | vmacz v8, v0
        lhu x3, -231(x9) | vcmul.l v5, v1, v4
        sltu x10, x1, x15 | vmacz v4, v6
skip_1_82:
        bltu x6, x2, skip_1_85 | vmax.16 v8, v6, v9
        lw x3, 123(x0) | vsubs.16 v6, v8, v5
        sub x7, x3, x13
        blt x12, x7, skip_1_88 | vwacc v11
skip_1_85:
        sh x2, 77(x8) | vclz.8 v7, v4
        lh x7, -199(x8)
        lw x6, 1387(x0) | vsrai.16 v4, v7, 21
skip_1_88:
        sw x3, -30(x9) | vunpkh.16 v2, v6
         | vsrai.32 v1, v3, 16
        sub x13, x12, x14 | vsrli.32 v2, v8, 27
        sltu x7, x8, x11 | vmacz v9, v7
        bne x10, x11, skip_1_96 | vslli.16 v6, v3, 0
        vld v0, 131(x9) | vsrl.8 v3, v4, v11
        vld.c0 v8, 128(x8)
skip_1_96:
         | vmin.16 v4, v2, v8
        lbu x3, -247(x9) | vand.8 v5, v6, v6
        addi x14, x0, -1307 | vslli.16 v4, v7, 17
        vst.c0 v7, 43(x8) | vsati.16 v2, v6, 9
        xor x3, x8, x6 | vclz.16 v6, v4
         | vsll.16 v7, v3, v11
        jal x10, skip_1_105 | vmacz v3, v11
skip_1_105:
        sub x6, x3, x11 | vxor.8 v0, v1, v6
        sh x5, -208(x9) | vslli.32 v8, v10, 26
        bgeu x2, x6, skip_1_108 | vsrli.32 v10, v1, 24
        or x11, x6, x14 | vsll.8 v9, v7, v1
        sll x13, x15, x5 | vsll.32 v8, v4, v7
skip_1_108:
        vld.c0 v0, 120(x8) | vsrai.32 v4, v0, 28
        ori x2, x5, 166 | vsll.8 v2, v4, v3
        lbu x14, 609(x0) | vcmul.h v11, v4, v4
        lw x11, -9(x9) | vmacz v11, v9
        vld.c1 v10, 32(x9) | vsrli.16 v9, v7, 30
        ori x3, x3, -205 | vmva v11
        slt x3, x14, x2 | vsra.32 v10, v4, v6
        xori x1, x8, -1356 | vmin.32 v10, v5, v4
        sh x1, 99(x8) | vcmul.l v2, v10, v9
        sub x2, x2, x15 | vmacz v4, v8
        srl x1, x2, x3 | vxor.32 v11, v3, v1
        vld.c0 v10, -72(x8) | vadds.32 v4, v6, v1
        vst.c0 v4, 83(x8) | vsrai.32 v2, v0, 7
        or x5, x10, x6
        sh x11, -150(x8) | vsub.32 v8, v5, v8
        sw x14, 59(x8) | vadds.8 v1, v9, v2
        vld.c0 v2, 16(x8) | vsati.16 v6, v1, 9
        addi x14, x14, -1969 | vsrli.16 v11, v8, 6
        lw x10, 26(x9) | vand.16 v0, v1, v7
        vld v8, -72(x8) | vmax.32 v4, v9, v10
        xori x11, x8, -84 | vcmul.l v2, v1, v0
        bgeu x10, x15, skip_1_132 | vslli.32 v6, v6, 24
        xori x7, x11, -866
        vst.c1 v11, 120(x9) | vmva v0
skip_1_132:
        lh x5, 150(x8) | vcmul.l v5, v10, v3
        vld.c0 v6, 120(x8) | vsra.8 v9, v7, v4
        jal x3, skip_1_137
        or x3, x11, x10 | vsrai.8 v2, v8, 6
         | vsrli.32 v11, v6, 0
        sh x3, -12(x8)
skip_1_137:
        sw x3, -234(x9) | vsll.8 v0, v8, v11
        or x12, x15, x13
        lbu x11, 198(x0) | vmac v10, v7
        add x12, x5, x1 | vsrai.16 v4, v11, 26
        xor x3, x12, x15 | vsati.32 v6, v8, 10
        vst.c0 v2, 8(x8) | vcmul.l v2, v11, v9
        sltu x7, x7, x3 | vcmul.l v6, v4, v9
        lb x3, -55(x8) | vclz.32 v3, v8
        lbu x5, 1886(x0) | vsub.32 v1, v2, v10
        srl x15, x10, x10 | vand.32 v2, v10, v8
        sh x10, -49(x8) | vsll.16 v11, v2, v3
        srai x3, x7, 18 | vcmul.l v3, v11, v7
        and x13, x13, x2 | vsrl.16 v9, v0, v0
        jal x7, skip_1_154 | vand.8 v11, v3, v8
skip_1_154:
        lhu x2, -119(x9) | vmac v11, v1
        bne x10, x14, skip_1_156 | vwacc v2
        vst.c0 v6, 11(x8) | vmac v10, v2
        sra x1, x11, x1 | vwacc v8
        beq x5, x2, skip_1_159 | vsati.8 v2, v9, 12
skip_1_156:
skip_1_159:
        bgeu x12, x7, skip_1_160 | vslli.16 v0, v7, 2
        jal x3, skip_1_161 | vunpkl.32 v1, v6
skip_1_160:
        vst.c0 v7, 8(x8) | vslli.32 v7, v0, 27
        srai x15, x7, 17
        sw x10, -140(x8)
skip_1_161:
        sw x7, -221(x9) | vand.8 v7, v10, v1
        blt x7, x12, skip_1_166 | vadds.32 v2, v9, v1
skip_1_166:
        lhu x12, 10(x9) | vxor.8 v10, v3, v4
        vld.c1 v11, -88(x9) | vcmul.l v6, v1, v2
        xori x15, x14, -323 | vwacc v7
        or x12, x6, x5
        sltiu x6, x8, -1760 | vmax.32 v0, v0, v5
        lh x3, 1739(x0) | vsrli.8 v1, v9, 8
         | vmacz v0, v5
         | vunpkh.16 v0, v7
        add x6, x12, x1 | vmac v8, v2
        sra x12, x5, x5 | vcmul.h v8, v5, v5
        lh x14, 743(x0) | vmin.32 v6, v9, v7
        auipc x11, 720585 | vwacc v6
        and x12, x0, x11 | vsra.32 v7, v9, v10
        vst v9, 27(x9) | vmin.16 v0, v9, v0
        vld.c1 v11, 96(x9) | vmax.32 v10, v2, v6
        beq x14, x2, skip_1_182 | vmva v11
        xor x10, x1, x7 | vmac v3, v11
        sub x2, x14, x14 | vwacc v4
skip_1_182:
        
        vst.c1 v4, 56(x9) | vunpkh.32 v1, v3
        lh x5, 986(x0) | vcmul.h v6, v3, v9
        xor x6, x15, x15
        vst v6, -120(x8) | vunpkl.32 v5, v9
        sltu x14, x6, x12 | vunpkl.32 v1, v10
        lbu x12, 1084(x0) | vsubs.8 v1, v9, v8
        lh x3, -187(x8)
        sub x15, x15, x1
        and x7, x7, x1
        and x5, x6, x6 | vmin.8 v2, v3, v6
        jal x5, skip_1_196 | vmac v0, v9
        slt x14, x2, x3 | vcmul.l v1, v0, v5
        bgeu x2, x11, skip_1_198 | vcmul.l v0, v9, v1
        lh x5, -198(x8)
skip_1_196:
skip_1_198:
        vst v3, 3(x9) | vxor.16 v3, v5, v5
        slli x14, x8, 24 | vmacz v7, v5
        jal x13, skip_1_202 | vsrai.32 v4, v5, 23
        lhu x7, 226(x9)
skip_1_202:
        sll x3, x6, x13 | vsrli.8 v7, v10, 9
        sltu x2, x8, x13 | vwacc v5
        srl x11, x6, x2 | vcmul.l v7, v1, v2
        vst.c0 v11, -112(x8) | vsrai.32 v5, v8, 22
        beq x14, x14, skip_1_208 | vcmul.h v0, v4, v9
        vld.c0 v3, 35(x8) | vadd.8 v4, v11, v9
        xor x2, x3, x5 | vmin.8 v2, v3, v1
skip_1_208:
        srai x12, x12, 27 | vsati.32 v8, v7, 11
        lh x7, 27(x8) | vmacz v2, v3
        add x11, x7, x3 | vslli.32 v3, v10, 13
        and x14, x14, x5 | vmva v11
        bge x15, x1, skip_1_215 | vunpkh.16 v5, v7
        sw x2, 63(x9) | vunpkh.16 v7, v5
skip_1_215:
        lb x2, 1322(x0) | vsrai.8 v5, v4, 16
        blt x10, x1, skip_1_218
        lhu x13, 250(x9) | vcmul.l v10, v2, v5
        or x2, x10, x7 | vxor.8 v6, v7, v2
skip_1_218:
        jal x15, skip_1_221
        lhu x11, 1340(x0) | vclz.32 v7, v6
skip_1_221:
        sra x12, x15, x12 | vmva v5
        sra x15, x7, x7 | vwacc v10
        sb x7, -119(x8) | vunpkl.16 v5, v9
        srli x3, x13, 0 | vunpkh.16 v7, v10
        sub x5, x10, x11 | vmacz v2, v5
        sltu x15, x13, x12 | vwacc v6
        lhu x12, 60(x8) | vsrli.16 v10, v2, 0
        bltu x2, x10, skip_1_230 | vand.16 v7, v8, v7
        lui x5, 204049 | vadds.16 v6, v2, v7
        lbu x13, 204(x8) | vunpkh.32 v2, v9
        slti x1, x12, -166 | vmax.16 v5, v11, v1
skip_1_230:
        auipc x15, 975834 | vmac v2, v6
        sw x15, -104(x9) | vcmul.l v2, v9, v3
        sltiu x5, x11, -1201 | vsll.8 v7, v2, v5
        sh x1, 200(x9) | vwacc v4
        vst v7, 120(x8) | vmac v8, v1
        sw x11, 71(x9) | vpack.16 v5, v7, v11
        lhu x12, -52(x8) | vslli.16 v9, v0, 21
        lh x1, 162(x9) | vsrai.8 v5, v6, 24
        vst.c1 v3, 48(x9)
        sb x15, 188(x9)
        srai x10, x3, 11 | vsrli.16 v6, v5, 17
         | vmva v2
         | vadds.16 v2, v5, v9
        vld.c1 v5, -64(x9) | vsrli.8 v11, v7, 31
        or x14, x2, x3 | vadds.8 v5, v11, v2
        slli x15, x7, 30
        lw x5, -251(x8)
        blt x2, x2, skip_1_251 | vwacc v9
skip_1_251:
        sb x14, 185(x9) | vmax.16 v6, v6, v5
         | vmacz v0, v3
        vst.c0 v2, -80(x8) | vclz.8 v0, v6
        bgeu x10, x3, skip_1_255 | vsll.16 v9, v11, v0
        lw x3, -195(x9) | vmacz v10, v10
skip_1_255:
        xor x3, x0, x1 | vcmul.l v0, v7, v10
        srl x2, x0, x13 | vmva v9
        lhu x3, 1612(x0) | vsll.8 v8, v6, v7
        bltu x11, x2, skip_1_260 | vsrai.8 v1, v5, 6
skip_1_260:
        jal x5, skip_1_261 | vsubs.8 v4, v7, v9
skip_1_261:
        srl x10, x12, x6 | vor.32 v0, v4, v9
        lhu x5, 196(x9)
        lhu x15, 46(x9) | vmax.32 v10, v6, v10
        vst.c0 v4, 112(x8)
         | vsrai.16 v8, v4, 8
        sra x3, x11, x1 | vand.16 v8, v5, v2
        vld.c0 v4, -93(x8)
        slli x12, x15, 7 | vcmul.l v9, v9, v10
        vld.c1 v9, 120(x9) | vslli.8 v2, v0, 7
        bne x12, x12, skip_1_271 | vmacz v3, v3
        srl x7, x15, x13 | vmacz v4, v9
        jal x2, skip_1_273 | vsati.32 v4, v7, 27
skip_1_271:
        lbu x2, 139(x0) | vsati.16 v5, v8, 9
         | vunpkl.32 v5, v3
skip_1_273:
        or x3, x15, x15 | vsrl.32 v11, v9, v0
        lh x6, -43(x9) | vsll.32 v0, v6, v7
        sw x5, -155(x9) | vclz.16 v3, v8
        slti x5, x5, -592 | vxor.32 v9, v10, v9
        lh x12, 1635(x0) | vadd.16 v6, v9, v6
        vst.c0 v8, 88(x8) | vslli.16 v2, v8, 16
         | vunpkh.16 v5, v7
        slti x2, x6, 1280 | vsll.8 v7, v9, v11
        slt x12, x10, x11 | vsll.8 v6, v9, v1
        ori x1, x11, -1724 | vmac v1, v1
        jal x13, skip_1_286 | vmax.16 v2, v10, v5
        bgeu x7, x13, skip_1_287 | vsrli.16 v4, v8, 20
        vst.c0 v2, 0(x8) | vsrli.8 v4, v6, 12
skip_1_286:
skip_1_287:
        sub x12, x0, x13 | vwacc v3
        sub x11, x5, x10 | vmin.8 v11, v10, v4
        lb x14, -186(x8) | vslli.32 v7, v11, 29
        or x3, x11, x10 | vmac v3, v4
        sltu x13, x6, x6 | vsrai.16 v0, v0, 0
        vld v1, 96(x9) | vmac v3, v0
        add x3, x13, x13 | vxor.8 v8, v3, v7
        sll x12, x1, x5
        beq x13, x2, skip_1_297 | vmax.16 v8, v6, v6
        sb x6, 234(x8) | vadds.32 v3, v8, v0
        lb x7, 150(x9) | vclz.16 v8, v1
skip_1_297:
        vst.c0 v9, 64(x8)
        or x15, x10, x6
        sb x12, -166(x8) | vmacz v0, v10
        beq x1, x3, skip_1_303 | vsll.16 v2, v3, v9
skip_1_303:
        lb x14, -27(x9) | vmva v7
        lbu x14, 1016(x0) | vcmul.h v5, v6, v9
        sltiu x13, x8, 774
        lh x13, -144(x9) | vsra.8 v5, v10, v0
        andi x13, x12, -985 | vsll.32 v4, v11, v7
        vld v4, -72(x9)
        sll x14, x12, x14 | vwacc v1
        sra x7, x10, x14 | vsati.32 v10, v1, 31
        sh x1, -219(x8) | vmacz v8, v7
        sh x1, -13(x9) | vsrli.16 v11, v11, 3
        sll x12, x5, x10 | vsrli.8 v6, v0, 11
        srai x11, x12, 10
        lb x6, -63(x9) | vxor.16 v6, v6, v8
        lbu x11, -176(x8) | vsati.8 v6, v2, 11
        ori x10, x15, 797 | vsati.16 v8, v6, 18
        srai x12, x12, 14 | vwacc v1
        ori x10, x3, 1971
        bne x5, x3, skip_1_321
skip_1_321:
        lw x15, -197(x8)
        lb x15, 192(x9) | vcmul.l v6, v10, v6
        srli x5, x8, 22 | vsati.32 v11, v11, 27
        sh x1, 129(x9)
        sw x3, -139(x8) | vsrl.32 v3, v5, v9
        sh x3, -81(x8) | vsrli.32 v6, v6, 31
        addi x1, x12, 967 | vmacz v6, v7
        lw x6, 237(x9) | vmva v0
        vst v0, -128(x8) | vmacz v11, v7
        lhu x12, 1081(x0) | vsub.32 v6, v7, v3
        and x15, x7, x3
        vld.c0 v5, -117(x8) | vpack.16 v11, v6, v11
         | vsati.32 v11, v10, 6
        lhu x15, -245(x8) | vpack.16 v2, v6, v11
        and x6, x12, x15 | vor.8 v9, v7, v11
        addi x13, x6, 1153 | vand.16 v2, v5, v2
        lhu x13, -176(x8) | vand.16 v4, v6, v7
        vst v1, 64(x9) | vmac v1, v10
        bne x11, x3, skip_1_340
        and x2, x15, x1 | vadd.16 v6, v2, v5
        and x10, x0, x13 | vsrli.32 v9, v7, 10
        sltiu x13, x10, 622 | vsub.32 v0, v0, v9
skip_1_340:
        addi x11, x2, 255 | vand.32 v4, v7, v6
        sll x14, x5, x6 | vunpkh.16 v5, v11
        lb x10, 25(x8) | vpack.8 v5, v9, v2
        sh x5, -126(x9) | vmax.16 v9, v7, v1
        srai x12, x6, 20 | vmacz v3, v11
        srli x7, x6, 8 | vsrl.8 v8, v4, v1
        sub x10, x10, x3 | vunpkl.16 v2, v3
        ori x15, x7, -825
        srai x11, x0, 1 | vmacz v11, v3
        andi x5, x2, 985 | vsrli.8 v0, v6, 21
        sw x10, 7(x9) | vclz.16 v5, v9
        sra x10, x5, x13 | vsrai.32 v0, v1, 3
        sra x5, x0, x12 | vsati.16 v9, v0, 4
        lbu x15, 147(x9) | vwacc v2
        beq x11, x5, skip_1_358 | vsrai.8 v4, v10, 19
        lw x10, -41(x9)
        lh x13, 14(x9) | vcmul.l v2, v4, v6
skip_1_358:
        bge x14, x11, skip_1_361
        sb x12, 169(x9) | vclz.32 v11, v5
skip_1_361:
        and x1, x7, x5 | vsll.32 v3, v8, v1
        add x1, x14, x11 | vwacc v4
        bne x8, x5, skip_1_365
        lw x12, 133(x8) | vunpkh.16 v3, v5
        lw x13, -165(x8) | vsati.32 v2, v3, 31
        beq x10, x14, skip_1_368 | vcmul.l v1, v2, v9
skip_1_365:
        ori x11, x15, -1226 | vmac v7, v2
        bltu x5, x3, skip_1_370
skip_1_370:
        lw x1, -157(x9) | vwacc v3
skip_1_368:
        srl x15, x14, x13 | vxor.8 v3, v6, v10
        and x1, x12, x10 | vsrli.8 v11, v6, 26
        sra x5, x2, x13 | vmax.32 v10, v4, v3
        lhu x6, 43(x8) | vwacc v2
        vst.c1 v3, 8(x9) | vadd.8 v3, v4, v2
        vst.c1 v6, -112(x9) | vmacz v10, v4
        auipc x1, 915502 | vcmul.l v6, v5, v9
        sra x6, x0, x6 | vpack.16 v2, v6, v0
        slt x2, x0, x11 | vmin.8 v4, v5, v0
        bge x13, x11, skip_1_381 | vmax.32 v11, v7, v3
        vld v9, 40(x8) | vsll.8 v6, v0, v6
        sh x15, -79(x9) | vsubs.32 v1, v11, v5
        slli x11, x0, 30 | vadds.8 v8, v3, v10
skip_1_381:
        srai x3, x2, 0
        sltiu x5, x1, -1005
        sub x10, x6, x3 | vsrli.32 v6, v3, 25
        sh x13, -8(x8) | vwacc v2
        sltiu x5, x13, 78 | vclz.16 v1, v5
        sh x13, -30(x9) | vclz.32 v1, v6
        vst.c1 v10, 72(x9) | vadds.8 v0, v5, v9
        lw x14, 1528(x0) | vmacz v8, v7
        sh x3, -148(x8) | vslli.32 v3, v6, 13
        vld v4, -24(x9) | vand.8 v6, v0, v7
        sltiu x5, x14, -1631 | vadds.8 v8, v7, v7
        auipc x10, 816192 | vclz.8 v8, v10
        xor x14, x5, x14
        bne x11, x15, skip_1_398 | vmva v6
        vst.c1 v5, 67(x9) | vmva v6
skip_1_398:
        xori x11, x5, -434 | vor.16 v10, v11, v4
        bne x13, x12, skip_1_401 | vmva v0
        vld.c1 v8, -37(x9) | vwacc v2
skip_1_401:
        bgeu x0, x15, skip_1_403 | vsrai.16 v11, v3, 25
        lw x2, -246(x9) | vcmul.l v5, v10, v0
skip_1_403:
        sll x10, x6, x15 | vwacc v3
        vld v5, -37(x8) | vslli.16 v9, v8, 17
         | vslli.8 v6, v5, 17
        bge x1, x10, skip_1_408 | vsrli.32 v9, v6, 16
skip_1_408:
        sll x3, x0, x11 | vsrai.8 v9, v3, 9
         | vmax.8 v2, v2, v9
        blt x3, x1, skip_1_411
        srl x1, x2, x11 | vmin.32 v2, v6, v6
        vst.c0 v0, -40(x8) | vwacc v0
skip_1_411:
        lh x1, -254(x9) | vcmul.h v11, v9, v6
        xori x13, x6, -725 | vcmul.l v5, v1, v1
         | vmva v8
        lh x15, 1459(x0) | vmac v5, v2
        vst.c0 v1, 88(x8)
        vld.c1 v8, 35(x9) | vor.8 v3, v6, v5
        sh x15, 81(x8)
         | vcmul.l v11, v8, v9
        sub x13, x6, x1 | vmva v1
         | vunpkh.16 v7, v6
        or x11, x0, x7 | vcmul.h v1, v9, v6
        srl x15, x12, x5 | vand.32 v5, v8, v8
        add x15, x5, x5 | vmacz v11, v8
        sb x10, -256(x8) | vmva v8
         | vmac v2, v8
        sltiu x7, x7, -1280 | vcmul.h v5, v9, v0
        sh x1, 51(x9) | vxor.16 v4, v6, v7
        addi x2, x13, -1182 | vsubs.8 v10, v0, v3
        lw x2, 47(x8) | vsati.32 v8, v9, 13
        vld v3, 27(x8) | vunpkl.32 v2, v10
        sb x10, -4(x9) | vslli.16 v4, v7, 31
        bge x0, x2, skip_1_435 | vsll.8 v11, v2, v11
skip_1_435:
        vst v0, 128(x8) | vsubs.32 v8, v11, v7
        vst v10, 99(x8) | vmax.16 v11, v5, v3
        vst.c0 v10, 112(x8) | vmin.16 v7, v1, v1
         | vclz.8 v8, v5
        xori x3, x6, 1325 | vsati.16 v3, v2, 4
        srl x11, x13, x15 | vsrli.16 v9, v6, 17
        srl x3, x2, x15 | vwacc v4
        vst.c1 v2, -56(x9) | vunpkl.32 v1, v0
        ori x7, x6, 1648
        ori x14, x5, -666 | vclz.16 v8, v1
        bge x3, x3, skip_1_446 | vmac v4, v0
        sw x1, 219(x9) | vslli.32 v8, v6, 6
        srl x13, x13, x1 | vmacz v5, v9
        xor x10, x11, x12 | vmac v2, v7
skip_1_446:
        lbu x10, 170(x8) | vmin.8 v0, v6, v2
        beq x0, x5, skip_1_451 | vmax.32 v1, v3, v9
skip_1_451:
        xori x3, x7, 354 | vsub.16 v9, v7, v8
        lh x7, 1945(x0) | vsrli.8 v2, v4, 11
        vst.c1 v2, -5(x9) | vcmul.h v8, v8, v6
        lbu x14, 1786(x0) | vmacz v10, v10
        sll x1, x6, x13 | vadds.16 v7, v10, v10
        sll x15, x5, x14 | vwacc v9
        bltu x7, x3, skip_1_458 | vor.8 v1, v0, v0
skip_1_458:
        vld.c1 v3, 0(x9) | vsati.16 v10, v4, 22
        sub x14, x3, x10 | vsll.16 v5, v8, v1
         | vunpkh.16 v3, v1
        bltu x11, x12, skip_1_462 | vcmul.l v2, v7, v0
skip_1_462:
        and x3, x0, x1 | vmacz v4, v1
        srli x14, x8, 31 | vmac v2, v4
        bne x8, x5, skip_1_465 | vmva v7
        bne x8, x5, skip_1_466 | vmac v1, v4
skip_1_465:
        ori x6, x12, -907 | vmva v1
        srli x2, x0, 25 | vsub.8 v6, v7, v10
skip_1_466:
        sra x6, x15, x11 | vsubs.16 v8, v3, v8
        vst v7, -32(x9) | vmacz v1, v5
        xor x1, x5, x10 | vsrl.16 v7, v10, v9
        vld.c0 v10, -112(x8) | vmva v11
        xor x10, x8, x5 | vmac v11, v10
        xori x15, x0, 434 | vsrai.32 v5, v3, 1
        vld.c0 v0, -40(x8) | vmacz v11, v9
        vld v1, 48(x8) | vmacz v6, v2
        vld v4, 104(x8) | vxor.16 v5, v0, v1
        auipc x6, 579772
        srli x15, x10, 14 | vmac v6, v4
        and x5, x15, x2 | vcmul.h v9, v4, v9
        vst.c1 v7, 8(x9) | vslli.8 v4, v8, 8
        sra x1, x11, x12 | vclz.32 v0, v6
        sra x15, x6, x10 | vmva v6
        blt x1, x6, skip_1_484 | vslli.8 v8, v0, 13
skip_1_484:
        slli x2, x3, 9
        sw x10, -103(x9) | vsati.32 v5, v10, 18
        lb x12, -238(x8) | vsrli.32 v9, v11, 23
        lbu x3, 543(x0) | vslli.16 v10, v11, 19
        vld.c0 v7, 83(x8) | vmax.32 v11, v6, v2
        vst.c1 v9, 3(x9) | vadd.16 v8, v7, v5
        lh x11, 1942(x0) | vsrli.16 v1, v10, 23
        sltu x10, x14, x10 | vmva v0
        bge x7, x2, skip_1_493 | vadd.16 v4, v7, v8
        srl x3, x5, x15 | vcmul.l v2, v7, v10
        sh x12, -97(x8) | vsrli.32 v6, v5, 16
skip_1_493:
        lhu x1, -229(x8) | vcmul.l v3, v4, v6
        ori x11, x7, -1062 | vadd.16 v3, v11, v9
        sltu x15, x6, x1 | vsrai.8 v6, v7, 18
        sb x11, 131(x8) | vsrai.8 v7, v10, 15
        sll x3, x5, x11 | vsrai.8 v10, v11, 13
        sw x11, 218(x9) | vmax.16 v6, v1, v3
        slli x1, x7, 31 | vsrli.8 v1, v4, 31
        blt x7, x11, skip_1_503 | vunpkl.16 v11, v9
skip_1_503:
        bge x10, x2, skip_1_504 | vwacc v8
        and x3, x1, x12 | vmac v1, v10
skip_1_504:
        andi x14, x13, 1366 | vsub.16 v10, v7, v4
        vld.c1 v9, -61(x9) | vunpkl.16 v5, v4
        vld v0, -48(x8) | vsrai.8 v2, v6, 28
        sb x12, 148(x9)
        srl x12, x11, x14 | vsrli.16 v9, v2, 8
        sb x5, -39(x8) | vsrl.16 v7, v10, v6
        sh x15, -229(x9) | vsrai.8 v8, v3, 27
        srai x12, x11, 23 | vmac v11, v11
         | vmax.16 v10, v8, v7
        lh x12, 74(x9) | vcmul.l v1, v11, v2
        vst.c0 v10, -96(x8) | vcmul.h v11, v5, v2
        srai x6, x14, 29 | vunpkl.16 v0, v4
        lw x5, -183(x9) | vsati.32 v9, v4, 11
        lh x10, 109(x9)
        bge x3, x11, skip_1_520 | vsrai.16 v4, v0, 9
        add x5, x14, x1 | vslli.16 v4, v3, 7
skip_1_520:
        vst v2, 88(x8) | vmax.8 v7, v9, v8
        srai x6, x13, 3 | vcmul.h v7, v3, v8
        sltiu x2, x14, 134 | vmin.8 v0, v0, v5
        lb x1, -221(x8) | vmac v11, v4
        lhu x15, 89(x9) | vmacz v5, v11
        vst v5, 67(x9) | vunpkl.16 v3, v3
        or x2, x15, x6 | vsub.32 v9, v5, v3
        sw x2, 160(x8) | vmacz v3, v1
        lw x10, 52(x8) | vxor.32 v7, v6, v1
        sra x14, x7, x11 | vsll.8 v9, v5, v2
        vld.c1 v4, -109(x9) | vmac v10, v2
        xor x7, x11, x14 | vadd.32 v7, v2, v7
        lw x5, -97(x9) | vcmul.l v3, v5, v5
        slt x2, x8, x10 | vadds.32 v8, v1, v6
        and x3, x10, x7 | vsati.32 v2, v11, 5
        vst v11, 115(x9) | vmva v0
        sb x15, 134(x9) | vsll.8 v2, v9, v4
        srl x2, x15, x11 | vsati.8 v9, v1, 14
        bgeu x13, x14, skip_1_540 | vunpkh.32 v3, v6
        and x5, x14, x10 | vslli.8 v3, v9, 9
        sb x5, 84(x9) | vsrai.16 v10, v11, 27
skip_1_540:
        bge x0, x10, skip_1_543 | vwacc v5
skip_1_543:
        srl x12, x0, x10 | vslli.16 v7, v10, 9
        andi x15, x1, 1423 | vsrai.32 v7, v5, 28
        lh x1, -155(x8) | vmacz v9, v2
        
        vld.c0 v8, 80(x8) | vmac v0, v1
        sw x5, -52(x9) | vmac v6, v6
        vst.c0 v3, -85(x8) | vsrl.8 v8, v5, v9
        vld v1, -5(x9) | vmac v7, v2
        sll x11, x2, x1 | vxor.16 v6, v7, v4
        sub x6, x12, x14 | vsub.32 v8, v8, v9
        lui x5, 45751 | vsati.8 v2, v5, 24
        sh x11, -45(x9) | vsati.8 v6, v4, 0
        vld.c0 v0, -13(x8) | vslli.32 v9, v1, 15
        sltu x12, x11, x12 | vadd.8 v7, v7, v9
        auipc x12, 29631 | vor.32 v7, v2, v2
        srli x11, x6, 23 | vsll.32 v9, v9, v1
        and x12, x5, x5 | vsll.32 v1, v1, v0
        vst.c1 v8, -32(x9) | vmacz v0, v4
        vld.c0 v5, 51(x8) | vslli.32 v9, v7, 8
        sltu x1, x3, x1 | vunpkl.16 v6, v10
        and x5, x10, x14 | vmva v6
        slt x13, x8, x1 | vcmul.l v2, v8, v6
        sb x14, -106(x8) | vor.8 v7, v2, v4
        addi x11, x5, -174 | vunpkl.32 v3, v11
        vst.c1 v5, 8(x9) | vsati.16 v3, v7, 20
        srl x5, x12, x3 | vmac v6, v6
        lbu x13, -196(x8) | vwacc v3
        lw x15, 1931(x0) | vsub.16 v10, v10, v4
        lh x7, -4(x9)
        xori x6, x14, 1985 | vunpkl.16 v6, v5
        lh x11, 36(x8) | vcmul.l v10, v10, v11
        sh x13, 52(x9) | vmax.16 v3, v7, v6
         | vslli.32 v10, v2, 15
        srli x3, x15, 25 | vmac v6, v5
        bltu x2, x5, skip_1_578 | vsub.32 v10, v7, v3
        or x10, x2, x10 | vsrli.16 v7, v8, 5
        and x1, x7, x1 | vpack.16 v6, v3, v11
        sra x1, x7, x5 | vmacz v8, v7
skip_1_578:
        lb x12, -60(x8) | vsati.32 v1, v2, 1
        lui x12, 358068 | vclz.8 v10, v4
        bne x13, x5, skip_1_584 | vmax.16 v10, v6, v0
        vst v0, 24(x9) | vsrl.16 v5, v5, v9
skip_1_584:
        lbu x12, -9(x8) | vslli.8 v4, v4, 29
        bne x11, x1, skip_1_587
        auipc x6, 399650 | vsati.32 v11, v0, 15
        vld.c0 v8, -88(x8) | vsrli.8 v0, v5, 30
        addi x13, x14, -1764
skip_1_587:
         | vsrli.16 v2, v1, 15
        xori x5, x1, 1470 | vsrai.16 v4, v4, 7
        vld.c0 v4, 40(x8) | vcmul.h v8, v11, v8
        slti x1, x7, -1520 | vmin.8 v2, v11, v11
        vst.c0 v7, -40(x8) | vsrli.32 v3, v7, 10
        vld.c0 v2, -85(x8) | vsll.16 v10, v2, v11
        sra x12, x15, x12 | vsra.8 v3, v0, v8
        vld.c1 v9, 104(x9) | vcmul.l v8, v5, v9
        xor x10, x5, x11 | vxor.32 v3, v1, v9
        ori x6, x12, 1869 | vsrli.8 v10, v9, 12
        sltu x13, x12, x7
        sw x3, 187(x8) | vmax.32 v11, v3, v9
         | vsrli.8 v0, v1, 24
        vld v0, -112(x9) | vslli.16 v5, v8, 8
        beq x14, x2, skip_1_605 | vsll.32 v1, v6, v9
        sb x12, 151(x9) | vsll.16 v0, v0, v6
        sh x15, -61(x8) | vcmul.h v5, v0, v5
skip_1_605:
        auipc x7, 276351 | vadd.8 v0, v11, v4
        sltiu x1, x2, -83 | vmacz v2, v7
        and x7, x3, x6 | vmac v9, v2
        vst.c1 v10, -53(x9) | vmacz v0, v1
        sw x12, 18(x9) | vsra.16 v7, v10, v9
        sh x7, -22(x8) | vsrli.8 v3, v2, 25
        vld.c1 v7, -16(x9) | vclz.32 v2, v10
         | vmax.32 v0, v9, v7
        vld.c0 v1, -37(x8) | vmax.8 v4, v11, v8
         | vslli.16 v1, v2, 8
        add x1, x13, x12
        vst.c1 v7, -93(x9) | vor.8 v4, v5, v7
        sw x0, 0x0C(x4)
        ebreak
