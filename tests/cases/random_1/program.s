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
        vld v14, 88(x9) | vmacz v3, v10
        add x1, x14, x12 | vsati.32 v6, v13, 1
        sh x12, -20(x8) | vpack.16 v9, v0, v13
        bgeu x14, x2, skip_1_3 | vslli.32 v10, v13, 12
        slli x13, x11, 2 | vxor.16 v13, v5, v11
skip_1_3:
        sb x14, 193(x9) | vsub.8 v12, v11, v15
        vst.c1 v5, 72(x9) | vadd.8 v7, v12, v11
         | vclz.32 v0, v12
        vld.c1 v1, -21(x9) | vmax.32 v6, v13, v15
        beq x7, x1, skip_1_9 | vsrli.32 v5, v2, 16
        add x14, x2, x2 | vpack.16 v7, v8, v3
        vld v5, -48(x8) | vor.32 v9, v14, v10
skip_1_9:
        lbu x2, 95(x9) | vsrai.8 v8, v6, 27
        jal x1, skip_1_13 | vadds.16 v13, v7, v14
        andi x14, x1, 1444
        slti x5, x1, -1422 | vcmul.l v5, v13, v8
        and x12, x8, x1 | vclz.16 v5, v1
skip_1_13:
        auipc x7, 407096 | vor.16 v9, v15, v0
        sltiu x10, x6, -403 | vclz.8 v10, v13
        or x14, x2, x10 | vwacc v15
        vst.c1 v4, -112(x9) | vmva v6
        ori x7, x13, 967 | vmac v9, v7
        jal x13, skip_1_22 | vsub.16 v1, v13, v2
        auipc x3, 240521 | vpack.16 v2, v7, v2
         | vsub.16 v8, v3, v1
        jal x1, skip_1_25 | vmac v6, v7
skip_1_22:
skip_1_25:
        vld v5, -48(x9) | vsub.16 v12, v9, v8
        vst.c1 v0, 32(x9)
         | vcmul.h v10, v12, v2
        sub x7, x13, x11 | vmva v15
        vst v11, -32(x9) | vcmul.l v2, v14, v2
        vst.c0 v10, 24(x8) | vmva v9
        slti x2, x12, -41 | vmacz v12, v2
        addi x2, x15, -1967 | vcmul.l v15, v15, v4
        sll x7, x2, x12 | vmacz v4, v10
        ori x15, x12, -1014 | vsrli.32 v1, v10, 13
        add x10, x12, x3 | vor.8 v8, v2, v14
        bge x6, x12, skip_1_37
        bge x6, x11, skip_1_38 | vslli.8 v11, v4, 8
skip_1_38:
        srl x6, x10, x13 | vmac v7, v15
        sra x12, x7, x12 | vsrli.8 v10, v15, 30
skip_1_37:
         | vunpkh.32 v7, v1
        bne x14, x7, skip_1_42 | vwacc v9
        beq x3, x15, skip_1_43 | vclz.32 v12, v5
skip_1_42:
        add x10, x5, x13 | vsll.32 v11, v12, v5
        sw x2, -153(x9) | vmac v4, v2
        lh x5, 150(x9) | vsati.8 v15, v6, 7
skip_1_43:
        lw x12, 1210(x0) | vwacc v0
        
        vst v6, 16(x8) | vmva v8
        beq x0, x3, skip_1_50 | vclz.16 v6, v9
        bgeu x2, x13, skip_1_51 | vsrli.8 v11, v9, 27
skip_1_51:
        lb x7, -256(x9) | vsrl.16 v9, v12, v10
skip_1_50:
        vld v0, 64(x9) | vclz.32 v6, v14
        sw x15, -82(x9) | vor.32 v6, v11, v0
        vld.c0 v7, -93(x8) | vor.16 v0, v13, v4
        vst v8, -128(x8) | vsati.32 v9, v4, 29
        beq x3, x11, skip_1_57 | vsll.8 v11, v2, v14
skip_1_57:
        sub x12, x15, x3 | vxor.16 v9, v6, v6
        slti x7, x6, 968 | vsra.32 v1, v5, v9
        vld.c0 v12, 48(x8) | vadds.16 v8, v10, v7
        addi x13, x15, 1250 | vcmul.h v7, v8, v6
        sra x15, x3, x13 | vunpkh.16 v8, v14
        sh x3, 61(x9) | vsrli.8 v6, v9, 4
        sub x10, x7, x11 | vslli.8 v0, v6, 2
        lw x12, 1811(x0) | vmin.8 v5, v3, v7
        lh x11, -19(x8) | vsati.32 v12, v6, 28
        vld v0, -88(x8) | vsati.16 v12, v9, 12
        lh x14, 140(x8) | vclz.8 v12, v8
        add x11, x14, x6
        sub x3, x1, x6 | vsubs.8 v15, v4, v8
        vst.c0 v8, 40(x8) | vsubs.8 v1, v5, v11
        lw x15, 249(x0) | vsra.8 v13, v2, v8
        vld.c0 v4, -40(x8)
        add x10, x8, x1 | vunpkh.32 v11, v3
        
        vst.c0 v2, -120(x8) | vcmul.l v2, v9, v1
        blt x15, x6, skip_1_77 | vslli.32 v9, v3, 27
        bltu x12, x5, skip_1_78 | vclz.16 v3, v4
        vst.c1 v5, -120(x9) | vcmul.h v10, v3, v13
skip_1_77:
        ori x13, x2, 521 | vmax.16 v8, v10, v0
skip_1_78:
        sh x15, -186(x9) | vmin.16 v14, v11, v12
        jal x2, skip_1_82 | vunpkl.32 v7, v10
        auipc x14, 974277 | vmax.32 v5, v0, v4
skip_1_82:
        slti x5, x13, -536 | vclz.8 v3, v8
        vst.c1 v6, -88(x9) | vadds.32 v13, v0, v11
        bltu x15, x6, skip_1_86 | vunpkh.16 v13, v14
        vst.c1 v13, -96(x9) | vwacc v12
skip_1_86:
        lb x11, 1743(x0) | vsrl.8 v6, v9, v0
        sw x15, 33(x9) | vsra.32 v13, v9, v14
        sltiu x12, x11, -713 | vmac v13, v1
        lui x10, 189743 | vslli.16 v8, v14, 17
        vst.c0 v14, 43(x8) | vsati.16 v4, v13, 9
        xor x3, x8, x6 | vclz.16 v13, v8
         | vsll.16 v15, v6, v15
         | vmacz v6, v4
        sltiu x1, x2, 1882 | vslli.16 v5, v0, 5
        lw x1, 1728(x0)
        vst.c1 v8, 80(x9) | vadds.16 v1, v6, v2
        bge x14, x11, skip_1_99 | vslli.32 v15, v3, 9
        auipc x15, 873681 | vunpkh.32 v15, v6
        vld v1, 48(x8) | vsrl.16 v3, v7, v8
skip_1_99:
        sltiu x5, x10, 51 | vmva v1
        sh x3, 30(x9) | vmin.16 v15, v6, v15
        lui x11, 380011 | vand.32 v14, v4, v1
        lw x12, 873(x0) | vsrl.16 v3, v4, v4
        vld.c1 v3, -104(x9) | vmacz v9, v13
        xori x1, x8, -1356 | vmin.32 v10, v8, v12
        sub x7, x7, x3 | vmacz v1, v11
        xor x15, x2, x6 | vmva v1
        auipc x2, 507638 | vcmul.l v8, v0, v10
         | vadds.32 v8, v12, v2
        vst.c0 v9, 83(x8) | vsrai.32 v4, v1, 7
        or x5, x10, x6
        sh x11, -150(x8) | vsub.32 v11, v0, v9
        lh x3, 581(x0) | vpack.16 v11, v9, v5
        srl x10, x8, x11 | vmva v4
        addi x14, x14, -1969 | vsrli.16 v3, v14, 1
        vld.c0 v12, 59(x8) | vadd.8 v15, v1, v0
        bltu x13, x3, skip_1_119 | vsrai.16 v7, v7, 6
        sb x3, 65(x8) | vxor.16 v8, v1, v13
        lhu x7, -13(x9) | vadd.16 v3, v5, v15
skip_1_119:
        bne x2, x13, skip_1_122 | vunpkl.16 v12, v7
skip_1_122:
        slt x7, x7, x14 | vsati.32 v15, v11, 31
        vst.c0 v3, 99(x8) | vunpkh.32 v4, v4
        sub x10, x2, x1 | vsati.16 v9, v4, 9
         | vpack.8 v12, v0, v7
         | vmacz v2, v5
        slt x13, x1, x12 | vpack.8 v6, v2, v7
        lbu x11, 198(x0) | vmac v15, v1
        
        bne x6, x15, skip_1_131 | vsrai.32 v14, v13, 10
        vst.c0 v4, 8(x8) | vcmul.l v5, v2, v11
        ori x3, x6, 813 | vand.16 v0, v4, v4
         | vclz.32 v6, v13
skip_1_131:
        vld.c1 v6, 107(x9) | vmac v4, v1
        sll x10, x10, x10 | vadds.32 v2, v7, v12
        srl x5, x14, x15 | vunpkl.16 v7, v9
        vld.c0 v6, -88(x8) | vadd.16 v3, v11, v14
        sltiu x1, x1, -964 | vslli.8 v13, v7, 13
        lhu x10, 137(x8) | vwacc v8
        vld.c1 v7, 67(x9) | vwacc v5
        vst.c0 v12, 11(x8) | vmac v4, v5
        sb x1, 147(x9) | vclz.16 v7, v3
        sra x15, x1, x10 | vmacz v6, v12
        sh x7, -203(x8) | vunpkl.16 v4, v9
        lb x13, 1623(x0) | vclz.32 v9, v12
        srai x7, x11, 30
        srai x15, x7, 17
        sw x10, -140(x8)
        sw x7, -221(x9) | vand.8 v15, v2, v14
        andi x12, x1, 908 | vmva v4
        sh x12, 93(x9) | vclz.16 v1, v2
        vst.c0 v2, 16(x8) | vunpkh.32 v13, v2
        sltu x12, x15, x14 | vmac v8, v15
        or x12, x6, x5
        sltiu x6, x8, -1760 | vmax.32 v1, v0, v10
        lh x3, 1739(x0) | vsrli.8 v3, v4, 7
        vld.c0 v11, 104(x8) | vwacc v0
        sltu x11, x1, x3 | vslli.8 v7, v2, 11
        sra x12, x5, x5 | vcmul.h v11, v10, v12
         | vwacc v9
         | vadd.16 v0, v3, v13
        bne x7, x7, skip_1_163 | vpack.16 v15, v14, v15
skip_1_163:
        sltu x6, x14, x12 | vpack.16 v8, v8, v9
        sra x1, x0, x11 | vsrli.32 v14, v6, 30
        beq x14, x3, skip_1_166 | vmax.8 v8, v1, v9
        lui x7, 437388 | vmax.8 v2, v4, v9
        
        vst.c1 v9, 56(x9) | vunpkh.32 v2, v6
skip_1_166:
        lh x5, 986(x0) | vcmul.h v12, v6, v4
        vld.c0 v14, -128(x8) | vor.8 v0, v11, v13
        sw x7, 43(x8) | vsrai.16 v0, v9, 5
        vld.c1 v11, 3(x9) | vslli.8 v5, v4, 18
        bgeu x5, x1, skip_1_174 | vslli.8 v0, v1, 21
skip_1_174:
        srai x1, x13, 13 | vmin.16 v8, v7, v5
        sra x1, x5, x12
        sltiu x2, x1, -1281 | vsrli.8 v5, v9, 6
        sub x7, x15, x3 | vsrli.8 v1, v9, 22
        slt x2, x11, x5 | vsub.8 v6, v1, v3
        sltu x15, x5, x6 | vunpkl.16 v1, v8
        vst.c0 v2, 67(x8) | vsubs.16 v10, v5, v3
        ori x10, x6, 696 | vsrai.16 v14, v11, 22
        andi x11, x12, -1005 | vcmul.l v4, v4, v5
        lhu x14, -175(x8) | vcmul.l v10, v5, v8
        bge x2, x10, skip_1_185 | vsrli.32 v10, v2, 11
        lw x1, 108(x8) | vunpkl.32 v11, v10
skip_1_185:
        vld.c0 v7, -24(x8) | vsrai.16 v12, v7, 23
        vld.c1 v3, -128(x9) | vsrli.16 v8, v4, 10
        srai x6, x13, 27 | vsati.32 v15, v5, 22
        slt x2, x6, x5 | vsrli.8 v0, v5, 31
        lui x1, 497702 | vunpkl.16 v2, v14
        vst v15, -24(x8) | vunpkh.16 v11, v15
        sw x2, 63(x9) | vunpkh.16 v15, v10
        lb x2, 1322(x0) | vsrai.8 v10, v8, 16
        blt x10, x1, skip_1_195
        lhu x13, 250(x9) | vcmul.l v5, v10, v4
        xori x10, x7, 1194 | vsrli.16 v7, v1, 15
skip_1_195:
        or x2, x1, x12 | vsrl.32 v10, v5, v15
        lh x10, 1845(x0) | vmax.8 v11, v11, v14
        ori x14, x14, -1326 | vunpkl.32 v6, v5
        xor x1, x7, x13 | vsrli.32 v15, v15, 0
        sw x11, -43(x8) | vsati.8 v10, v8, 8
         | vclz.32 v9, v7
        sb x11, 60(x9) | vpack.8 v9, v4, v0
        bltu x2, x10, skip_1_205 | vand.16 v14, v14, v11
        jal x1, skip_1_206 | vsrl.16 v5, v15, v14
skip_1_206:
        sw x13, 204(x8) | vmin.16 v5, v8, v5
        bltu x12, x1, skip_1_208 | vcmul.l v14, v10, v3
skip_1_205:
skip_1_208:
        auipc x15, 975834 | vmac v5, v12
        sw x15, -104(x9) | vcmul.l v4, v6, v7
        vst v1, -77(x8) | vmax.32 v10, v8, v12
        sltu x11, x15, x11 | vmin.32 v12, v10, v9
        sll x11, x3, x11 | vsra.8 v10, v10, v15
         | vmax.32 v14, v10, v15
        vst v10, -8(x8) | vslli.16 v13, v0, 22
        slli x13, x13, 13 | vsrai.8 v10, v12, 24
        vst.c1 v7, 48(x9)
        sb x15, 188(x9)
        srai x10, x3, 11 | vsrli.16 v13, v10, 17
         | vmva v5
         | vadds.16 v4, v10, v10
        sb x3, 252(x8) | vadd.32 v2, v4, v15
        sh x7, 100(x8) | vsati.16 v0, v14, 12
        vst.c1 v8, 24(x9) | vsrli.8 v3, v3, 25
        srai x11, x15, 30 | vadds.16 v11, v11, v12
        lh x7, -190(x8) | vmac v7, v12
        lh x13, -201(x8) | vclz.8 v1, v13
        bgeu x10, x3, skip_1_228 | vsll.16 v1, v14, v4
        vld v3, -72(x9) | vadds.8 v11, v4, v4
skip_1_228:
        srli x11, x14, 4 | vclz.16 v2, v15
        sw x3, 163(x9) | vmva v12
        lh x15, -188(x8) | vunpkl.32 v3, v3
        slti x5, x2, -2019 | vunpkh.16 v2, v9
        lbu x1, 1221(x0) | vor.32 v0, v8, v15
        lhu x6, 196(x9)
        lhu x15, 46(x9) | vmax.32 v12, v13, v12
        lh x14, -192(x8) | vunpkl.16 v11, v8
        jal x6, skip_1_238 | vadds.16 v1, v14, v15
        vst v2, -32(x8) | vsrai.8 v8, v0, 25
        and x14, x7, x13 | vxor.32 v14, v2, v15
skip_1_238:
        sb x14, -83(x8)
        or x1, x2, x12 | vmacz v5, v4
        andi x5, x2, 1518 | vmacz v9, v7
        add x13, x6, x1 | vmin.16 v13, v13, v2
        srl x14, x1, x14 | vsati.16 v11, v4, 11
        vld.c0 v10, -93(x8) | vsrli.16 v4, v12, 6
        lw x15, 227(x8) | vwacc v9
         | vsll.32 v1, v12, v14
        sw x5, -155(x9) | vclz.16 v6, v10
        sub x5, x11, x13 | vcmul.l v13, v12, v13
        beq x14, x10, skip_1_251 | vmva v13
        vst.c0 v3, 88(x8) | vmacz v8, v0
skip_1_251:
        sh x7, -160(x9) | vmac v13, v12
        or x13, x15, x3 | vsati.8 v0, v12, 3
        lb x2, 209(x8) | vmac v11, v1
        xor x1, x13, x6 | vmva v15
        vst.c1 v10, 48(x9) | vsubs.32 v6, v9, v9
        blt x15, x6, skip_1_258 | vsrli.8 v7, v5, 5
skip_1_258:
        srai x5, x3, 4 | vwacc v6
        sub x11, x5, x10 | vmin.8 v9, v14, v10
        sub x2, x8, x5 | vxor.32 v14, v0, v5
        lw x12, -7(x8) | vmva v9
        jal x6, skip_1_263 | vsati.8 v6, v2, 20
        lh x6, 454(x0)
        vst.c1 v0, -117(x9) | vunpkl.32 v5, v0
skip_1_263:
        andi x2, x1, -1355 | vmin.8 v12, v0, v8
        srai x12, x10, 29 | vmacz v15, v12
        add x13, x5, x12 | vunpkl.32 v4, v7
        srli x1, x10, 4 | vslli.8 v13, v12, 17
        sh x6, -233(x9) | vsrai.8 v5, v7, 5
        srl x3, x1, x14 | vslli.8 v3, v1, 27
        lb x3, 1919(x0) | vsati.8 v2, v4, 21
        lhu x11, 187(x9) | vcmul.h v8, v12, v11
        lui x13, 379308 | vand.32 v11, v2, v0
        lh x13, -144(x9) | vsra.8 v10, v1, v8
        jal x12, skip_1_276 | vwacc v9
        vst.c1 v8, 64(x9) | vcmul.l v0, v2, v10
        vld.c0 v14, -88(x8) | vor.16 v15, v3, v15
skip_1_276:
        sh x1, -219(x8) | vmacz v15, v10
        xor x7, x5, x5 | vunpkh.16 v0, v14
        lbu x10, -173(x8)
        srai x11, x12, 10
        lb x6, -63(x9) | vxor.16 v13, v12, v13
        slti x7, x13, 1822 | vsati.8 v13, v5, 11
        ori x10, x15, 797 | vsati.16 v12, v9, 15
        srai x12, x0, 14 | vwacc v2
        ori x10, x3, 1971
        bne x5, x3, skip_1_288
skip_1_288:
        lw x15, -197(x8)
        lb x15, 192(x9) | vcmul.l v12, v12, v9
        xor x15, x11, x12 | vsati.32 v13, v8, 11
        srl x1, x7, x7
        sw x3, -139(x8) | vsrl.32 v7, v11, v5
        vst v11, 91(x9) | vadd.32 v2, v0, v11
        srai x5, x10, 17 | vunpkl.32 v15, v10
        or x13, x1, x3 | vadds.8 v0, v2, v0
        srl x5, x15, x11 | vsra.16 v8, v12, v3
        vst.c1 v0, 32(x9) | vsll.32 v1, v9, v11
        vst.c0 v10, 32(x8) | vsati.32 v1, v14, 6
        lhu x15, -245(x8) | vpack.16 v5, v12, v1
        and x6, x12, x15 | vor.8 v15, v9, v8
        vld.c1 v10, 80(x9) | vcmul.h v4, v2, v12
        ori x11, x15, -741 | vsrai.16 v8, v3, 16
         | vslli.16 v4, v14, 15
        vld v1, -112(x8) | vmacz v11, v3
        and x10, x0, x13 | vsrli.32 v15, v5, 22
        beq x8, x12, skip_1_307 | vslli.8 v9, v3, 28
        sltu x14, x1, x15 | vand.32 v8, v14, v12
skip_1_307:
        sll x14, x5, x6 | vunpkh.16 v11, v14
        sll x10, x0, x14 | vcmul.l v8, v6, v10
        bge x12, x5, skip_1_311 | vadds.16 v10, v13, v14
skip_1_311:
        or x1, x12, x6 | vmacz v7, v7
        auipc x6, 294712 | vsrl.8 v8, v3, v7
        sra x10, x3, x2 | vsrli.8 v6, v8, 23
        bne x7, x15, skip_1_315
        srai x11, x0, 1 | vmacz v6, v8
        vst.c1 v6, 56(x9) | vmac v12, v10
skip_1_315:
        sw x10, 7(x9) | vclz.16 v11, v2
        blt x5, x13, skip_1_319 | vsub.32 v1, v5, v7
        vst.c0 v2, 72(x8) | vxor.32 v6, v15, v12
        lh x10, 248(x8) | vsra.8 v9, v9, v4
        srli x14, x12, 8 | vsra.16 v6, v8, v1
skip_1_319:
        ori x13, x6, 116 | vcmul.l v10, v4, v8
        auipc x14, 353355 | vsati.8 v2, v6, 20
        srl x15, x6, x1 | vclz.32 v10, v4
        bgeu x5, x13, skip_1_326 | vmac v1, v10
        sltu x11, x1, x3 | vclz.8 v13, v9
        vst.c0 v9, -69(x8) | vunpkh.16 v7, v10
skip_1_326:
        lw x13, -165(x8) | vsati.32 v5, v7, 31
        beq x10, x14, skip_1_330 | vcmul.l v2, v5, v8
        vld v5, -101(x9) | vclz.8 v4, v1
        vld.c1 v12, 24(x9) | vcmul.l v5, v6, v2
        srl x15, x14, x13 | vxor.8 v7, v12, v0
skip_1_330:
        vst v6, 75(x8) | vmac v14, v10
        bne x6, x5, skip_1_335 | vand.16 v4, v8, v11
        sb x14, -234(x8) | vcmul.l v5, v10, v7
        slt x14, x1, x13 | vmin.8 v8, v12, v1
skip_1_335:
        vst.c0 v12, 24(x8) | vsrai.32 v6, v9, 17
        blt x11, x13, skip_1_339 | vmac v2, v8
        sltu x11, x5, x11
skip_1_339:
        srli x1, x8, 27 | vsati.16 v11, v15, 12
        vld v13, 40(x8) | vsub.16 v1, v13, v6
        sra x5, x8, x15 | vor.8 v7, v3, v11
        slli x11, x0, 30 | vadds.8 v6, v7, v4
        xor x12, x1, x1 | vmacz v1, v9
        vst.c1 v8, -45(x9) | vsrli.8 v6, v5, 26
        sll x10, x12, x11 | vpack.16 v7, v6, v2
        vld.c1 v2, -56(x9)
        sh x13, -30(x9) | vclz.32 v3, v13
        vst.c1 v5, 72(x9)
        bgeu x8, x13, skip_1_351 | vmax.16 v4, v14, v6
        sb x13, -31(x8) | vwacc v2
        vst.c1 v1, 27(x9) | vor.32 v1, v9, v9
        vld.c0 v3, 80(x8) | vmac v12, v5
skip_1_351:
         | vsrai.32 v13, v0, 27
        lui x5, 418868 | vmax.8 v4, v14, v5
        lhu x3, -161(x9) | vwacc v12
        bge x5, x1, skip_1_358 | vsrli.8 v6, v10, 19
        bne x13, x12, skip_1_359 | vmva v0
        vld.c1 v2, -37(x9) | vadds.32 v1, v4, v10
skip_1_359:
         | vsrli.16 v14, v2, 25
skip_1_358:
        auipc x6, 785294 | vslli.8 v14, v12, 19
        vst v1, 40(x9)
        xor x3, x13, x11 | vslli.16 v8, v2, 15
        bge x3, x10, skip_1_365
        slt x15, x10, x5 | vsll.32 v8, v0, v0
        jal x11, skip_1_367 | vunpkh.16 v4, v4
skip_1_365:
        lh x13, -58(x9) | vwacc v3
        sltu x1, x13, x6 | vunpkh.16 v0, v2
skip_1_367:
        vst.c0 v12, 24(x8) | vmax.16 v11, v9, v15
        slt x6, x1, x6 | vadd.16 v1, v0, v2
        sb x14, 145(x8) | vclz.16 v7, v8
        xor x5, x3, x2 | vslli.8 v7, v6, 21
        vld v5, 48(x9) | vmax.8 v15, v2, v14
        lw x2, 1030(x0) | vmax.32 v10, v13, v2
        sra x10, x7, x12 | vmac v14, v10
        sll x6, x10, x14 | vwacc v1
        sub x13, x6, x1 | vmva v3
         | vunpkh.16 v14, v13
        or x11, x0, x7 | vcmul.h v2, v13, v4
        vst.c0 v11, 120(x8) | vadds.8 v6, v6, v0
        srai x5, x15, 26 | vadds.8 v0, v7, v1
        vst v10, -16(x9) | vsrli.8 v8, v13, 22
        sb x1, 66(x9) | vcmul.l v12, v9, v12
        lb x14, 46(x0) | vsubs.8 v0, v7, v15
        bge x7, x5, skip_1_386 | vsra.32 v6, v14, v12
        and x1, x2, x6 | vxor.16 v13, v5, v12
        lui x15, 1035301
skip_1_386:
        slti x11, x8, -1066 | vcmul.h v12, v6, v13
        srl x15, x8, x3 | vsra.8 v2, v5, v1
        sw x12, 61(x9) | vmacz v0, v14
        lw x14, 190(x9) | vsrai.8 v14, v15, 17
         | vcmul.h v2, v3, v10
        lhu x14, 929(x0) | vsrai.8 v4, v5, 16
        vst.c1 v7, 91(x9) | vmac v5, v14
        sw x5, 144(x9) | vcmul.l v4, v3, v13
        slli x14, x6, 3 | vor.8 v3, v5, v15
        blt x1, x7, skip_1_398 | vslli.16 v9, v6, 16
         | vsrai.32 v2, v1, 8
         | vsati.8 v9, v0, 16
skip_1_398:
        add x14, x13, x13 | vunpkl.32 v0, v12
        srl x13, x13, x1 | vmacz v11, v1
        beq x8, x12, skip_1_403 | vcmul.h v8, v13, v3
        lbu x12, -203(x8) | vcmul.l v6, v2, v14
        lui x13, 426803 | vadds.8 v10, v2, v6
skip_1_403:
        vld v12, 107(x9) | vpack.16 v5, v4, v0
        sll x3, x14, x14 | vmacz v7, v14
        vld.c1 v13, 67(x9)
        lw x14, -220(x9) | vadds.16 v6, v4, v12
        lh x14, 925(x0) | vwacc v15
         | vxor.8 v12, v2, v2
        sub x1, x14, x2 | vsrli.32 v8, v1, 13
         | vcmul.l v6, v5, v13
        xor x2, x10, x11 | vsub.8 v1, v4, v13
        vst v0, -45(x8) | vmva v9
        vld v10, -48(x9)
        and x2, x5, x6 | vsubs.8 v4, v9, v0
        vst v0, 104(x8) | vsrli.32 v11, v5, 17
        blt x6, x5, skip_1_419 | vunpkh.32 v4, v9
        bne x2, x6, skip_1_420 | vor.8 v0, v12, v15
skip_1_420:
         | vmax.8 v6, v15, v6
        lh x12, 187(x8) | vsrl.8 v1, v7, v3
skip_1_419:
         | vcmul.l v13, v14, v14
        bne x13, x15, skip_1_424 | vsrai.8 v3, v13, 12
        xori x1, x8, -423 | vsati.8 v9, v9, 23
         | vsrli.32 v8, v9, 11
        vld.c0 v15, -53(x8) | vunpkl.16 v7, v11
skip_1_424:
        srl x5, x3, x5 | vcmul.h v12, v11, v2
        xor x12, x11, x13 | vcmul.l v10, v11, v0
         | vslli.32 v15, v8, 3
        lh x15, -31(x9) | vsll.16 v6, v10, v6
        vst.c0 v2, 0(x8) | vwacc v8
        sb x10, 56(x8) | vadds.16 v1, v14, v15
        jal x12, skip_1_434 | vsrai.16 v14, v3, 27
        blt x1, x6, skip_1_435 | vslli.8 v1, v6, 20
skip_1_435:
        vst.c0 v15, -56(x8) | vclz.8 v13, v11
        bgeu x0, x11, skip_1_437 | vmva v2
skip_1_434:
        sw x2, 116(x8) | vadds.8 v4, v13, v1
        sltu x14, x15, x15 | vxor.16 v11, v9, v13
        lh x11, 1690(x0) | vsati.16 v8, v13, 30
skip_1_437:
        sh x11, -122(x9) | vunpkh.32 v4, v7
        andi x2, x14, -656 | vsati.16 v8, v7, 0
        bge x7, x2, skip_1_443 | vadd.16 v8, v15, v4
        slti x5, x15, -1140 | vsrai.8 v15, v14, 9
         | vcmul.h v10, v8, v15
skip_1_443:
        addi x10, x2, 573 | vmin.8 v9, v13, v11
        jal x7, skip_1_447 | vunpkl.32 v6, v3
        sh x1, -143(x9) | vsrl.16 v8, v11, v4
        lbu x2, -249(x9) | vadds.16 v4, v6, v15
skip_1_447:
        beq x7, x5, skip_1_450 | vpack.16 v14, v14, v15
        auipc x10, 116478 | vwacc v12
skip_1_450:
        sb x7, -186(x8) | vsati.16 v14, v10, 29
        sw x6, -122(x8) | vslli.32 v4, v12, 6
        lhu x15, -253(x8) | vsub.8 v2, v10, v3
        vst.c0 v13, 72(x8) | vsati.16 v13, v14, 25
        vld.c1 v3, 115(x9) | vwacc v4
        sltiu x14, x1, -1757
        srli x1, x3, 1 | vand.16 v3, v12, v1
        sra x5, x8, x12 | vmax.8 v9, v4, v4
        sb x5, -39(x8) | vsrl.16 v15, v13, v0
         | vsrai.32 v0, v10, 6
        bge x10, x6, skip_1_462 | vpack.16 v8, v3, v2
        vst.c0 v15, 131(x8) | vadd.8 v15, v10, v7
skip_1_462:
        sll x7, x2, x15 | vsub.8 v4, v14, v2
        xor x6, x0, x11 | vmac v9, v14
        sb x6, 55(x8) | vsubs.8 v5, v9, v2
        ori x3, x10, -567 | vunpkh.32 v2, v11
        sh x12, -128(x8) | vsati.8 v10, v10, 16
        beq x5, x6, skip_1_469
         | vmva v3
skip_1_469:
        vst v5, 88(x8) | vmax.8 v14, v11, v9
        sb x12, -140(x8) | vsrl.8 v10, v3, v9
         | vsub.8 v0, v11, v5
        add x3, x1, x1 | vmac v9, v15
        vld.c0 v5, -88(x8) | vxor.8 v11, v4, v11
        xor x11, x10, x11 | vunpkl.16 v7, v7
        or x2, x15, x6 | vsub.32 v11, v7, v9
        vst v4, -21(x9) | vslli.16 v2, v12, 9
        sh x13, -136(x9) | vwacc v11
        lh x14, 1365(x0) | vmax.32 v6, v1, v12
        xori x2, x14, 1010 | vmax.32 v1, v1, v14
        sltu x11, x12, x5 | vmacz v9, v3
         | vmac v13, v6
        lb x3, 141(x8) | vsll.16 v12, v4, v2
        vst v10, 115(x9) | vmac v8, v0
         | vmva v8
        srl x2, x15, x11 | vsati.8 v2, v7, 21
        bgeu x14, x14, skip_1_488 | vunpkh.32 v7, v13
        and x5, x14, x10 | vslli.8 v6, v4, 21
        srl x2, x0, x5
skip_1_488:
        lbu x12, 101(x9) | vsrai.16 v2, v7, 29
        sra x14, x7, x2 | vsll.16 v8, v2, v14
        lhu x3, 58(x0) | vunpkh.16 v11, v14
        bne x12, x1, skip_1_494 | vslli.8 v8, v11, 14
        beq x11, x7, skip_1_495 | vadds.16 v11, v11, v13
skip_1_494:
        addi x6, x11, -1200 | vxor.16 v6, v13, v6
        srai x2, x10, 18 | vmva v15
skip_1_495:
         | vsrl.8 v11, v2, v1
        sub x5, x8, x11 | vmac v14, v4
        sll x11, x2, x1 | vxor.16 v13, v15, v9
        sub x6, x12, x14 | vsub.32 v11, v1, v7
         | vsati.8 v4, v10, 24
        sh x11, -45(x9) | vsati.8 v12, v8, 0
        vld.c0 v0, -13(x8) | vslli.32 v2, v7, 4
        lh x12, -223(x9) | vand.16 v4, v3, v6
        srli x1, x11, 9 | vcmul.h v14, v8, v14
        sb x10, -36(x8) | vsubs.32 v11, v13, v3
        xor x5, x8, x14 | vmacz v5, v2
        lw x1, 85(x9) | vpack.8 v0, v15, v4
        sltu x1, x3, x1 | vunpkl.16 v13, v6
        bge x10, x14, skip_1_511
        sb x14, -198(x8) | vmva v12
skip_1_511:
        sb x14, -106(x8) | vor.8 v14, v5, v9
        addi x11, x5, -174 | vunpkl.32 v7, v13
        bge x15, x6, skip_1_515 | vsrli.16 v10, v1, 14
        srai x3, x10, 4 | vsati.32 v12, v14, 6
skip_1_515:
        vld.c1 v15, -21(x9) | vslli.16 v9, v11, 20
        beq x14, x12, skip_1_518 | vslli.16 v13, v7, 31
        vst.c0 v6, 107(x8)
skip_1_518:
        bltu x3, x7, skip_1_520 | vsati.32 v9, v11, 20
        andi x11, x10, -1736 | vsubs.32 v3, v4, v7
        srli x3, x15, 25 | vmac v13, v10
skip_1_520:
        bltu x2, x5, skip_1_523 | vsub.32 v14, v6, v3
        or x10, x2, x10 | vsrli.16 v15, v2, 10
        vst.c0 v12, -61(x8) | vwacc v6
        sw x11, -74(x9) | vsra.32 v13, v1, v4
skip_1_523:
        sub x6, x10, x15 | vmac v12, v9
        lhu x3, 49(x8) | vwacc v9
        bne x13, x5, skip_1_529 | vmax.16 v12, v1, v12
        sltu x11, x3, x7 | vwacc v15
skip_1_529:
        lhu x7, 891(x0) | vcmul.h v2, v7, v8
         | vsrl.8 v15, v15, v4
        or x10, x3, x6 | vsubs.32 v12, v0, v7
        vld.c0 v10, -88(x8) | vmac v11, v15
        addi x13, x14, -1764
         | vsrli.16 v5, v3, 15
        xori x5, x1, 1470 | vsrai.16 v8, v9, 7
        vld.c0 v9, 40(x8) | vcmul.h v7, v0, v10
         | vadd.8 v9, v11, v10
        lh x3, 78(x9) | vunpkl.32 v5, v13
        sb x2, 189(x9) | vadds.32 v2, v0, v15
        sw x5, 52(x8) | vor.32 v14, v8, v11
        sb x13, 181(x8) | vwacc v11
        vld v9, 16(x9) | vsrl.32 v5, v2, v6
        sltu x13, x12, x7
        sw x3, 187(x8) | vmax.32 v6, v14, v5
        blt x1, x1, skip_1_547 | vsrli.8 v0, v13, 2
skip_1_547:
        andi x10, x2, -954 | vclz.32 v3, v10
        lbu x1, -175(x9) | vclz.16 v0, v11
        lb x5, 122(x9) | vsati.32 v13, v5, 9
        andi x3, x11, -2000 | vsrai.16 v2, v12, 8
        vld v1, 0(x9)
        sra x7, x5, x3 | vcmul.l v4, v9, v5
        lb x13, 499(x0) | vsll.32 v9, v6, v1
        bgeu x12, x12, skip_1_555 | vsrl.16 v2, v10, v3
        jal x5, skip_1_556 | vsati.16 v4, v7, 13
        lbu x15, -137(x8) | vor.8 v15, v15, v1
skip_1_556:
        srli x6, x3, 4 | vmax.8 v8, v9, v4
skip_1_555:
        sb x7, -123(x8) | vmac v0, v1
        add x12, x7, x11 | vsra.32 v2, v14, v14
        sh x6, -174(x9) | vmacz v5, v0
        sb x14, 242(x8) | vmva v15
        sw x13, 60(x8) | vcmul.l v2, v3, v10
        sh x13, 39(x9) | vsati.32 v14, v4, 19
        sb x14, 149(x9) | vsrl.32 v10, v8, v3
        sw x5, -182(x9) | vadds.16 v1, v8, v7
        sltiu x6, x10, -68 | vsrai.16 v13, v2, 29
         | vor.16 v4, v4, v12
         | vslli.16 v14, v10, 11
        vld.c1 v12, -24(x9) | vwacc v14
        slti x3, x6, -1472 | vsrl.32 v7, v3, v15
        sub x12, x12, x3 | vor.16 v12, v7, v3
        vst.c0 v0, 0(x8) | vwacc v12
        srli x3, x12, 4 | vmin.16 v2, v3, v12
         | vcmul.l v2, v12, v15
         | vsrli.16 v1, v8, 25
        vst.c1 v2, -8(x9) | vsubs.8 v14, v6, v12
        vld v4, 123(x8) | vsrli.32 v6, v12, 18
        bge x12, x1, skip_1_579 | vsrai.8 v9, v9, 2
        sb x1, -89(x9) | vpack.16 v15, v8, v14
        vld v5, -32(x9) | vmac v1, v3
        jal x6, skip_1_582 | vsll.8 v4, v3, v13
skip_1_579:
        sh x1, 141(x9) | vsrli.8 v13, v5, 7
        sh x6, 227(x8) | vunpkl.16 v8, v7
        andi x15, x8, -43 | vand.32 v7, v8, v5
skip_1_582:
        vld.c0 v9, -64(x8) | vsll.16 v15, v1, v5
         | vsrl.32 v10, v9, v8
        xor x14, x8, x12 | vsati.8 v11, v3, 22
        srai x2, x7, 19
        sb x10, -254(x8) | vsrl.8 v6, v11, v2
        lhu x10, 388(x0) | vsati.8 v11, v4, 7
        vst v3, -16(x8)
        sb x15, 196(x8) | vand.16 v9, v4, v10
        lui x10, 711520
        lbu x5, 1078(x0) | vmac v2, v6
         | vclz.16 v0, v6
        lhu x2, 241(x8) | vsrli.8 v11, v5, 10
        lw x12, -49(x9) | vsub.32 v1, v10, v9
        sw x10, 35(x9) | vunpkh.16 v7, v0
        slti x1, x5, 1556 | vpack.16 v15, v6, v14
        sll x14, x5, x14 | vand.32 v8, v0, v2
        bltu x14, x10, skip_1_602 | vwacc v6
skip_1_602:
        vld v12, 131(x9)
        slt x7, x5, x15 | vsrl.16 v1, v6, v3
        xori x15, x6, -761 | vsrai.32 v8, v11, 6
        vst.c0 v7, 99(x8) | vmva v14
        vld v6, 72(x9) | vsrl.32 v11, v12, v3
        sw x10, 17(x9) | vcmul.h v3, v1, v6
        bgeu x3, x6, skip_1_609 | vsati.16 v5, v4, 8
skip_1_609:
        sw x2, 249(x9) | vmva v1
        vld.c0 v6, 128(x8) | vsati.8 v10, v8, 11
        or x14, x15, x15 | vmva v12
        lhu x7, 18(x9) | vunpkh.32 v6, v12
        lw x11, 765(x0) | vsati.16 v9, v6, 22
        vst v8, 88(x8) | vclz.32 v7, v4
        vld.c0 v8, -101(x8) | vslli.32 v1, v7, 2
        vst v0, -32(x8) | vsrl.32 v1, v7, v7
        vld v0, 24(x9) | vsrai.16 v14, v15, 30
        addi x14, x3, 645 | vmac v0, v12
        sw x0, 0x0C(x4)
        ebreak
