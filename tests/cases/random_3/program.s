        li x4, 0x4100
        li x9, 0xFF00
        sw x9, 0x18(x4)
        li x9, 0xFFC0
        sw x9, 0x1C(x4)
        li x8, 0x2100
        li x9, 0x2240
        li x1, -1125433347
        li x2, 397889682
        li x3, 189963082
        li x5, -1587322007
        li x6, -558538332
        li x7, 1786469365
        li x10, 446333181
        li x11, -111439202
        li x12, 539964582
        li x13, 347257085
        li x14, -1866039335
        li x15, 453546557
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
        slt x11, x6, x12 | vwacc v15
        sb x10, -101(x8) | vclz.16 v0, v2
        add x13, x1, x6 | vsrai.16 v12, v13, 25
        vld.c0 v4, -80(x8) | vmin.32 v13, v9, v13
        lhu x10, 1669(x0) | vcmul.l v0, v8, v5
        vld.c1 v8, -80(x9) | vmac v15, v15
        add x2, x10, x3 | vcmul.h v3, v1, v1
        auipc x13, 494826 | vsrai.8 v2, v3, 2
         | vwacc v1
         | vsati.16 v14, v12, 6
        vst.c1 v13, -8(x9) | vclz.16 v10, v0
        vst.c0 v10, -64(x8) | vor.16 v8, v15, v0
        sw x7, 211(x9) | vmva v10
        and x3, x7, x7 | vcmul.h v3, v0, v4
        xori x5, x14, 637 | vcmul.h v3, v3, v10
         | vunpkl.16 v2, v10
        vld.c0 v1, -16(x8) | vsubs.16 v5, v8, v10
        bge x2, x13, skip_3_17 | vcmul.l v14, v11, v13
        slli x13, x10, 9 | vcmul.h v13, v7, v1
        vld.c0 v2, 40(x8) | vsrai.8 v7, v1, 2
skip_3_17:
        beq x12, x5, skip_3_20 | vsub.8 v9, v7, v0
        sh x13, -128(x8) | vmva v15
        jal x1, skip_3_22 | vslli.8 v7, v8, 8
        jal x1, skip_3_23 | vcmul.l v13, v1, v15
skip_3_20:
skip_3_22:
        sltiu x1, x8, -1670 | vmac v15, v1
        blt x12, x12, skip_3_25
        auipc x10, 555599 | vcmul.l v13, v3, v4
skip_3_23:
        sw x10, -74(x8)
        lhu x14, -212(x9) | vslli.16 v15, v10, 26
skip_3_25:
         | vmva v8
        vst v10, -64(x9) | vunpkh.32 v3, v14
        vst.c0 v3, -80(x8) | vslli.16 v4, v7, 24
        srl x2, x13, x2 | vmac v10, v3
        sltu x2, x14, x11 | vpack.8 v1, v7, v3
        sw x1, -72(x9) | vsrli.8 v7, v14, 25
        srai x13, x10, 26 | vsati.32 v7, v13, 10
        lh x13, 1981(x0) | vunpkh.16 v5, v3
        lh x11, -66(x9) | vmacz v4, v10
         | vunpkl.32 v8, v6
        xori x6, x11, -637 | vsubs.16 v15, v4, v13
         | vmva v0
        lbu x15, 187(x0) | vsrli.32 v2, v6, 16
        sltiu x5, x0, -515 | vor.8 v8, v5, v1
        slti x10, x2, -1082 | vcmul.l v1, v11, v14
        sh x1, 83(x8) | vsrl.8 v6, v15, v12
        sub x7, x2, x6 | vsub.16 v8, v3, v11
        vld.c0 v10, 0(x8) | vsra.32 v3, v15, v11
        and x6, x14, x15 | vor.32 v4, v5, v11
        bne x11, x2, skip_3_48 | vclz.16 v9, v5
skip_3_48:
        lb x6, 280(x0) | vpack.16 v11, v3, v8
        addi x1, x8, 1873 | vsubs.32 v11, v10, v12
        lw x2, -101(x8) | vor.8 v3, v5, v6
        sw x10, -107(x8) | vsrli.32 v5, v5, 12
        bge x0, x6, skip_3_53 | vsati.16 v9, v15, 19
skip_3_53:
        beq x11, x1, skip_3_54 | vwacc v7
        lhu x12, -58(x8) | vmva v14
skip_3_54:
        sll x6, x14, x3 | vsub.32 v1, v0, v11
        sh x11, 74(x8) | vcmul.l v4, v2, v1
        vld v15, 88(x8) | vmac v13, v2
        beq x3, x10, skip_3_59 | vsll.8 v15, v9, v0
        lb x15, 210(x8) | vmax.16 v14, v11, v12
        ori x1, x0, 980 | vcmul.h v6, v5, v6
        sll x13, x10, x12 | vadds.8 v5, v14, v15
skip_3_59:
        xor x1, x10, x11 | vxor.32 v1, v7, v12
        slt x11, x1, x5 | vcmul.h v6, v5, v10
        vld v9, 11(x9) | vsra.16 v0, v10, v11
        slti x1, x14, -2019 | vwacc v2
        add x12, x1, x11 | vmva v10
        xor x11, x7, x11 | vslli.16 v9, v12, 5
         | vcmul.h v10, v12, v5
        blt x10, x12, skip_3_70 | vsati.8 v14, v15, 22
        slli x3, x12, 31
        sub x1, x8, x11 | vslli.16 v7, v1, 3
skip_3_70:
        lb x15, -255(x9) | vmac v10, v9
        slt x2, x8, x14 | vmac v4, v4
        sb x5, -31(x9) | vclz.16 v10, v6
        lb x13, -232(x8) | vcmul.l v2, v3, v14
        lw x14, 1988(x0) | vor.16 v3, v9, v14
        bgeu x2, x12, skip_3_78 | vmax.16 v6, v15, v2
skip_3_78:
        beq x15, x7, skip_3_79 | vsubs.8 v11, v1, v10
        xori x11, x2, 599 | vmacz v6, v14
         | vsubs.32 v13, v15, v13
        lb x13, -67(x8)
skip_3_79:
        sra x12, x12, x1
        vld v9, 104(x9)
        sltu x3, x11, x15 | vsrai.8 v13, v9, 29
        lb x12, 36(x9) | vunpkh.32 v9, v7
         | vmva v4
        sh x1, 107(x8) | vsrai.32 v1, v15, 11
        addi x6, x10, -1280 | vmin.8 v15, v13, v8
        sltiu x1, x10, -22 | vsati.32 v10, v4, 17
        add x1, x1, x11 | vsati.16 v13, v11, 10
        srai x2, x14, 6 | vmax.16 v14, v8, v8
        lhu x12, -113(x9)
        lb x5, 1119(x0) | vmva v3
        lbu x6, -152(x9) | vmax.8 v15, v14, v6
        slli x7, x3, 25 | vcmul.l v6, v1, v10
        addi x10, x12, -971 | vsll.8 v15, v7, v6
        vst.c1 v9, -72(x9) | vslli.16 v8, v15, 29
        sltiu x12, x12, -116 | vadds.8 v4, v5, v14
        vst.c0 v5, -104(x8) | vwacc v4
        beq x12, x3, skip_3_101 | vadds.8 v8, v3, v4
        xor x6, x3, x10 | vclz.8 v6, v0
skip_3_101:
        
        sh x15, -235(x9) | vsra.32 v14, v13, v14
        sh x3, -51(x9) | vsrai.32 v5, v9, 10
        addi x5, x3, 1304 | vadds.8 v0, v5, v3
        vld.c1 v14, 8(x9) | vsrl.16 v4, v6, v10
        lhu x13, 111(x9) | vsrai.32 v10, v9, 19
        xori x2, x13, 745 | vsubs.16 v13, v8, v14
        and x7, x12, x3 | vsrl.32 v1, v2, v13
        lbu x13, -14(x8) | vsub.16 v6, v1, v15
        jal x10, skip_3_112 | vmax.16 v14, v11, v3
        sh x5, -191(x8) | vadds.8 v6, v10, v13
        andi x1, x1, 1592 | vunpkl.16 v14, v10
skip_3_112:
        vst v9, -64(x9) | vsub.8 v2, v13, v0
        vst v12, 8(x9) | vwacc v13
        sb x10, -171(x9)
        bge x7, x2, skip_3_118 | vsub.32 v10, v13, v7
skip_3_118:
        jal x5, skip_3_119 | vunpkh.16 v2, v5
skip_3_119:
        slli x11, x8, 18 | vcmul.h v7, v6, v9
        srai x13, x3, 23 | vmax.16 v6, v14, v1
        vst.c0 v3, -24(x8) | vslli.32 v12, v6, 20
        slt x1, x7, x11 | vunpkl.16 v7, v12
        auipc x5, 724839 | vwacc v10
        vst.c0 v7, -40(x8) | vsubs.8 v11, v7, v5
        vld.c1 v9, 88(x9) | vadd.8 v14, v15, v0
        sb x10, 142(x9) | vsati.16 v12, v15, 11
        sll x10, x7, x15 | vsub.16 v4, v9, v15
        vld.c0 v11, 120(x8) | vsrli.32 v2, v9, 18
        sb x15, 177(x9) | vxor.16 v13, v15, v11
        sw x15, 138(x8) | vmax.32 v5, v10, v15
        srl x10, x11, x5 | vmax.8 v1, v15, v6
        sub x14, x3, x2 | vsub.16 v10, v12, v8
        slt x6, x14, x7 | vslli.8 v3, v15, 23
        lhu x6, 15(x8) | vsrli.32 v7, v7, 16
        vld v14, -88(x8) | vmac v10, v4
        or x14, x11, x6 | vcmul.h v13, v13, v13
        slli x12, x6, 9
        sll x14, x1, x5 | vsubs.32 v11, v8, v1
        vst v2, -48(x8) | vxor.16 v4, v3, v10
        vld.c0 v2, -64(x8) | vsrli.8 v0, v2, 25
        vst.c0 v0, 0(x8)
        vld v3, 32(x9)
        sra x1, x0, x12 | vsrai.32 v7, v14, 28
        xori x1, x7, -756 | vsub.16 v10, v3, v7
        andi x1, x10, -219 | vmva v8
        vst.c1 v9, -21(x9) | vsrli.16 v3, v9, 9
        lw x3, -25(x8) | vmin.8 v2, v15, v2
        lb x5, -245(x8) | vadd.8 v15, v0, v1
        srli x6, x6, 19 | vsrli.16 v2, v12, 2
        sub x14, x5, x5 | vcmul.h v4, v5, v2
        
        srl x14, x11, x2 | vmax.32 v12, v13, v14
        srli x1, x7, 16 | vsrai.8 v11, v3, 16
        vst.c1 v7, 40(x9) | vslli.32 v12, v7, 24
        or x2, x14, x3 | vsll.16 v10, v12, v13
        bge x15, x10, skip_3_157 | vmacz v4, v7
        beq x1, x14, skip_3_158 | vsll.16 v15, v12, v13
        sb x1, -57(x8) | vor.32 v3, v4, v12
skip_3_157:
        vld.c1 v4, -24(x9) | vsati.8 v5, v6, 27
        lhu x14, 4(x8)
skip_3_158:
         | vmac v9, v6
        xor x10, x5, x5 | vmac v10, v9
        vst.c1 v9, 72(x9) | vsrli.8 v8, v2, 16
        xori x6, x3, -410 | vclz.8 v14, v13
        ori x12, x10, -406 | vsubs.16 v11, v2, v3
        lw x10, 974(x0) | vand.32 v3, v0, v5
        beq x13, x3, skip_3_168 | vclz.32 v2, v13
        bgeu x6, x1, skip_3_169 | vpack.8 v15, v0, v3
skip_3_168:
        vld.c0 v14, 64(x8) | vmax.32 v11, v0, v10
        lb x11, 227(x8) | vadds.8 v3, v5, v5
        vld.c0 v10, -128(x8) | vclz.8 v12, v5
skip_3_169:
        sra x12, x11, x7 | vsati.32 v13, v2, 6
        blt x14, x2, skip_3_174 | vcmul.l v0, v6, v1
        vst.c1 v14, -24(x9) | vand.16 v10, v0, v6
skip_3_174:
        vld.c1 v11, 88(x9) | vsra.16 v15, v4, v9
        blt x2, x5, skip_3_177 | vsll.8 v10, v9, v10
        slti x3, x6, -539 | vsrai.32 v14, v12, 27
skip_3_177:
        blt x14, x7, skip_3_179 | vadd.32 v14, v8, v15
skip_3_179:
        sh x15, -167(x8) | vslli.16 v14, v12, 10
        or x6, x15, x3 | vsrai.8 v5, v6, 15
        lhu x13, -60(x9) | vadd.16 v14, v9, v15
        sw x6, 214(x8) | vsrl.16 v15, v10, v7
        or x12, x1, x7
        bne x1, x11, skip_3_185 | vclz.8 v15, v1
        xor x12, x5, x14 | vcmul.l v7, v11, v11
skip_3_185:
        sb x10, 218(x9) | vslli.32 v2, v8, 26
        slti x2, x1, 1288 | vsll.32 v13, v7, v2
        bgeu x6, x7, skip_3_189 | vcmul.h v0, v7, v11
         | vmax.16 v5, v7, v11
skip_3_189:
        bne x5, x14, skip_3_191 | vcmul.h v14, v5, v12
        jal x10, skip_3_192 | vsub.8 v11, v11, v8
skip_3_191:
        slli x15, x14, 27 | vcmul.l v2, v9, v10
        bge x15, x5, skip_3_194 | vsubs.32 v6, v7, v11
        beq x11, x5, skip_3_195 | vadd.32 v13, v1, v9
skip_3_192:
skip_3_194:
skip_3_195:
        srai x7, x3, 8 | vmacz v15, v12
        srli x5, x3, 5 | vcmul.l v0, v15, v1
        sh x13, 164(x9) | vsrai.32 v12, v2, 29
         | vxor.8 v8, v2, v7
        sw x14, 74(x8) | vslli.8 v0, v4, 12
        vst v5, -48(x9) | vsra.16 v0, v3, v10
        sub x10, x0, x5
        vst.c1 v14, -32(x9) | vwacc v11
        sll x11, x12, x14 | vmacz v15, v8
        lw x14, 1231(x0) | vsrli.8 v0, v14, 7
        vst v0, -21(x9) | vcmul.h v7, v14, v7
        and x13, x14, x15 | vsrli.32 v8, v3, 8
        lh x10, -140(x9) | vunpkl.16 v2, v2
        bltu x0, x3, skip_3_209 | vsrai.16 v14, v9, 4
        jal x2, skip_3_210 | vadd.8 v5, v8, v3
skip_3_209:
skip_3_210:
        and x6, x14, x15 | vslli.16 v12, v1, 16
        slti x12, x7, 577 | vsrai.32 v12, v4, 24
        srli x15, x13, 5 | vsub.32 v10, v7, v6
        srli x15, x13, 18 | vsrli.8 v0, v7, 11
        lhu x11, 1697(x0) | vsati.32 v9, v12, 24
        vld.c1 v2, 32(x9) | vsati.32 v13, v8, 29
        srli x5, x11, 10 | vclz.16 v15, v6
        vld.c1 v2, 16(x9) | vmacz v1, v1
        lb x12, 184(x9) | vmac v12, v13
        lw x5, 723(x0) | vmva v11
        bgeu x14, x7, skip_3_221
skip_3_221:
        bgeu x11, x7, skip_3_222 | vunpkh.16 v8, v0
skip_3_222:
        sub x7, x13, x11 | vsll.8 v12, v0, v9
        lh x12, -3(x9) | vsra.8 v2, v2, v3
        andi x1, x5, 515 | vsra.8 v13, v7, v2
        xori x11, x14, 1077 | vcmul.l v5, v11, v11
        sb x3, 94(x9) | vsrai.8 v2, v4, 30
        sw x12, -155(x9) | vsubs.8 v2, v7, v8
        sltiu x14, x5, -1150 | vunpkl.16 v6, v10
        vld v7, 72(x8) | vsrai.8 v11, v14, 23
        srli x6, x7, 6 | vsrli.32 v8, v15, 14
        sb x5, 231(x9) | vclz.16 v5, v10
        vld.c1 v7, 8(x9) | vcmul.l v5, v14, v4
         | vsra.8 v9, v10, v13
        bltu x0, x10, skip_3_235 | vmva v3
        blt x1, x11, skip_3_236 | vcmul.l v12, v2, v0
skip_3_235:
        sll x10, x2, x12 | vadds.32 v14, v7, v8
        slli x10, x15, 15
        blt x6, x6, skip_3_239
skip_3_236:
        vld.c1 v0, -93(x9) | vxor.32 v15, v7, v2
        srai x12, x14, 22
skip_3_239:
        sw x13, 226(x9) | vor.32 v0, v15, v14
        vld.c0 v13, -120(x8) | vmax.16 v3, v0, v8
        sra x12, x2, x6 | vsati.16 v2, v8, 18
        xor x10, x6, x5 | vmacz v15, v6
        sw x1, 245(x8) | vmin.32 v12, v12, v8
        lui x15, 889116 | vadds.32 v7, v4, v10
        srai x5, x6, 25 | vcmul.l v6, v0, v0
        sh x13, -145(x9) | vwacc v3
        xori x2, x3, -503 | vor.16 v9, v6, v10
        sh x7, 115(x8) | vwacc v8
        vst.c0 v2, 104(x8) | vsati.32 v14, v14, 28
        ori x11, x7, -746 | vslli.8 v2, v1, 18
        auipc x12, 9092 | vslli.8 v9, v14, 19
        blt x10, x5, skip_3_255 | vsrli.32 v15, v7, 12
        lbu x5, 1078(x0) | vmacz v15, v3
        lb x10, -14(x9) | vunpkh.32 v2, v7
skip_3_255:
        vst v15, -104(x9) | vsati.16 v1, v9, 7
        xor x6, x14, x13 | vmacz v3, v11
        beq x13, x2, skip_3_260 | vsra.32 v14, v2, v0
        andi x7, x7, 1260 | vadds.16 v11, v8, v7
        bltu x11, x2, skip_3_262 | vmva v2
        bne x7, x5, skip_3_263 | vadd.8 v12, v3, v1
skip_3_260:
skip_3_262:
         | vsll.32 v11, v11, v7
        vst.c1 v6, 83(x9) | vsati.16 v6, v0, 23
skip_3_263:
        vld.c0 v6, 32(x8) | vsrl.8 v8, v10, v11
        slli x10, x14, 11 | vmin.32 v12, v15, v9
        sub x11, x12, x12 | vcmul.l v15, v8, v8
        bltu x2, x11, skip_3_269 | vsrai.32 v15, v0, 0
        bgeu x14, x10, skip_3_270 | vand.8 v10, v9, v11
        beq x6, x1, skip_3_271 | vclz.8 v12, v10
        addi x10, x0, 74 | vpack.8 v1, v10, v3
skip_3_269:
skip_3_270:
        slt x13, x15, x7 | vunpkl.16 v15, v8
        lh x2, -94(x8) | vsra.16 v2, v3, v0
skip_3_271:
        lui x1, 303710 | vmax.32 v14, v10, v14
        bgeu x0, x12, skip_3_276 | vsll.16 v3, v11, v4
        sltu x5, x3, x2 | vsrli.32 v15, v7, 17
        sltu x14, x14, x3 | vunpkl.16 v9, v15
skip_3_276:
        bne x5, x10, skip_3_279 | vmac v14, v12
skip_3_279:
        xori x7, x11, 999 | vmacz v2, v2
        lh x5, -156(x9) | vclz.32 v5, v5
        sltiu x3, x6, 1655 | vadd.8 v6, v11, v14
        srai x13, x6, 2 | vunpkl.16 v11, v0
        lh x2, 583(x0) | vsub.32 v3, v5, v14
        ori x10, x2, -392 | vsati.32 v9, v1, 15
        srli x14, x15, 29 | vsrli.16 v5, v6, 25
        or x14, x15, x2 | vsrl.16 v5, v7, v7
        
        bne x10, x6, skip_3_289
        or x15, x12, x7 | vsati.16 v10, v7, 28
        lw x5, 635(x0)
skip_3_289:
        slti x6, x0, -1129 | vpack.8 v4, v10, v6
        bltu x1, x14, skip_3_293 | vmac v12, v4
        xor x14, x6, x7 | vcmul.h v11, v8, v7
        vst.c0 v13, 48(x8) | vxor.16 v11, v10, v5
skip_3_293:
        srl x11, x15, x6 | vsub.8 v14, v1, v2
        sltu x6, x5, x3 | vsrai.8 v9, v11, 22
        xor x3, x10, x15 | vunpkl.32 v1, v15
         | vmac v5, v1
        vst.c1 v3, 72(x9) | vmva v7
         | vxor.16 v4, v6, v1
        blt x6, x11, skip_3_302 | vclz.8 v4, v2
skip_3_302:
         | vunpkh.32 v8, v9
        slt x7, x14, x1 | vcmul.h v13, v1, v4
        slti x15, x13, 1472 | vsub.16 v7, v7, v8
         | vmacz v11, v2
        sll x11, x2, x3 | vcmul.l v4, v12, v9
        sw x13, -193(x8) | vslli.16 v7, v2, 31
        sll x5, x0, x11 | vclz.16 v13, v1
        slt x1, x1, x14 | vor.16 v0, v3, v15
        bne x13, x13, skip_3_311 | vsll.32 v1, v5, v12
skip_3_311:
        vld v7, 0(x8) | vpack.16 v11, v10, v14
        sh x1, 148(x9) | vsra.32 v15, v9, v2
        vst.c0 v15, -32(x8) | vsrai.32 v8, v14, 23
        lhu x1, 127(x8) | vsll.8 v0, v7, v5
        and x2, x5, x6 | vmac v15, v7
        vst v10, -48(x8) | vpack.8 v2, v3, v9
        sltiu x12, x15, 67 | vsati.32 v10, v12, 28
        sll x5, x10, x1
        lbu x14, 197(x8) | vwacc v15
        srl x2, x15, x3
        sll x10, x8, x7
        lh x2, 1437(x0) | vmax.16 v15, v11, v13
        bge x15, x1, skip_3_324 | vor.16 v4, v11, v2
        lw x11, 28(x9) | vcmul.l v2, v14, v6
skip_3_324:
        lb x2, 4(x8) | vsrli.16 v0, v10, 29
        xori x2, x14, 48 | vsrai.8 v3, v11, 9
        lui x6, 403278
        sh x1, -144(x8)
        sra x6, x15, x15 | vunpkl.16 v8, v15
        lh x6, 837(x0) | vor.32 v2, v8, v15
        bge x2, x3, skip_3_332 | vmax.16 v7, v11, v6
        xor x14, x11, x1 | vclz.8 v9, v1
        slli x1, x1, 22 | vxor.16 v7, v9, v9
        lb x15, 1132(x0) | vsrli.16 v9, v0, 30
skip_3_332:
        lb x2, -82(x9) | vsrl.32 v15, v10, v1
        xor x12, x7, x2 | vsati.8 v0, v8, 12
        sb x7, -11(x8)
         | vclz.8 v5, v13
        addi x12, x7, -1105 | vwacc v8
        addi x13, x12, 1446 | vsubs.8 v11, v13, v1
        
         | vsrai.8 v13, v15, 1
        srai x12, x11, 6 | vmac v10, v3
        vld.c0 v10, -21(x8) | vsrai.32 v15, v7, 7
        slt x15, x15, x2 | vor.8 v5, v6, v1
        slti x15, x0, -994 | vmax.16 v3, v12, v14
        auipc x7, 156694 | vunpkh.32 v0, v4
        lb x2, 436(x0) | vsati.16 v15, v6, 4
        and x1, x3, x1 | vmin.8 v2, v13, v2
        bge x12, x15, skip_3_351 | vsra.8 v14, v9, v5
        srl x1, x2, x6 | vcmul.l v10, v9, v5
        slti x10, x7, 1952 | vmax.32 v0, v11, v15
        bne x14, x6, skip_3_354 | vcmul.l v14, v4, v3
skip_3_351:
        vst.c0 v2, -69(x8)
        xor x5, x1, x6 | vsll.32 v3, v3, v1
        jal x10, skip_3_357 | vand.8 v2, v7, v10
skip_3_354:
        sll x1, x5, x1 | vcmul.h v7, v10, v10
        bge x2, x7, skip_3_359 | vunpkl.32 v15, v2
skip_3_357:
        
        bge x11, x14, skip_3_361 | vsrai.16 v11, v8, 26
skip_3_359:
skip_3_361:
        slt x6, x14, x6 | vslli.16 v10, v4, 19
        or x14, x10, x12 | vmin.8 v14, v10, v12
        slli x7, x10, 28 | vmacz v3, v12
        slt x11, x14, x12 | vclz.8 v4, v15
        and x2, x11, x10
        sltiu x12, x5, 1452 | vcmul.l v5, v8, v4
        sub x13, x6, x6 | vsrai.16 v11, v15, 15
        sub x10, x6, x7 | vmva v15
        lhu x2, 231(x9) | vmacz v11, v7
        vst.c1 v8, -112(x9) | vmac v0, v8
        bltu x7, x5, skip_3_372
        blt x7, x7, skip_3_373 | vcmul.l v1, v0, v9
skip_3_372:
        blt x1, x11, skip_3_374 | vunpkl.16 v13, v7
        sw x12, 4(x8) | vand.16 v9, v12, v2
        sra x13, x7, x1 | vclz.32 v11, v7
skip_3_373:
         | vsrl.16 v6, v11, v4
skip_3_374:
        slt x13, x0, x11 | vcmul.h v11, v14, v14
        vld.c0 v7, -40(x8) | vmacz v0, v12
        and x2, x0, x1 | vsubs.8 v14, v1, v0
        srl x6, x6, x3 | vslli.16 v9, v6, 12
        srl x12, x10, x10 | vmac v4, v14
        sll x3, x11, x7 | vmva v13
        and x7, x8, x1 | vxor.32 v5, v7, v0
        vld.c0 v13, 67(x8) | vsrai.16 v7, v6, 6
        lbu x3, 18(x9) | vmin.32 v8, v3, v6
         | vmva v7
        vld v0, -104(x8) | vwacc v7
        sh x12, 49(x8) | vsrli.8 v13, v1, 30
        vst.c1 v3, -5(x9) | vsub.16 v8, v7, v10
        sh x3, -175(x8) | vunpkl.16 v10, v15
        addi x3, x2, -1089 | vmacz v10, v13
        vld.c0 v1, 112(x8) | vsati.8 v0, v14, 22
        lbu x1, 1020(x0) | vsub.32 v2, v0, v6
        and x6, x5, x6 | vand.16 v13, v5, v8
        vst v2, 88(x8)
        slt x5, x13, x13 | vsrl.8 v1, v0, v10
        or x7, x3, x5 | vadds.8 v4, v8, v8
        vst.c1 v8, -128(x9) | vcmul.l v9, v0, v6
        vst.c0 v13, 88(x8) | vmac v4, v9
        lhu x6, 93(x9) | vand.16 v9, v2, v2
        slt x13, x7, x14 | vunpkl.16 v13, v7
        xor x2, x6, x5 | vmacz v6, v0
        sw x13, 135(x9) | vsati.8 v3, v1, 16
        vld v0, -80(x9) | vcmul.h v1, v12, v6
        srli x11, x3, 2 | vpack.8 v12, v4, v13
         | vsrli.16 v1, v10, 1
        vst.c0 v8, 16(x8) | vwacc v2
        jal x10, skip_3_409 | vclz.16 v12, v4
        jal x10, skip_3_410
        lh x2, 39(x9) | vclz.16 v2, v12
skip_3_410:
        lhu x1, 899(x0) | vmin.8 v5, v15, v11
skip_3_409:
        lbu x13, 35(x8) | vslli.16 v4, v12, 10
        slt x11, x10, x1 | vunpkh.16 v3, v10
        bltu x2, x10, skip_3_415
        xori x14, x2, -1880 | vsrli.32 v6, v8, 12
skip_3_415:
        or x5, x1, x3 | vmac v11, v9
        vst.c0 v12, 48(x8) | vsati.32 v11, v0, 10
        slt x3, x10, x11 | vpack.8 v3, v0, v9
        bne x10, x7, skip_3_420 | vmin.32 v9, v15, v4
        add x3, x14, x11 | vmva v2
skip_3_420:
        sra x1, x3, x12 | vsll.16 v3, v15, v11
        lbu x7, 100(x8)
        lhu x5, 146(x9) | vwacc v2
        xori x14, x2, -740 | vsra.16 v5, v10, v15
        ori x14, x7, -484 | vsrai.8 v8, v2, 11
        vst v7, 32(x8)
        bltu x12, x14, skip_3_428 | vsub.16 v0, v6, v14
        sb x3, -134(x8) | vxor.32 v15, v13, v3
        lw x2, -162(x8) | vsrai.16 v11, v10, 7
skip_3_428:
        vst.c0 v8, 120(x8) | vsra.16 v4, v6, v9
        jal x13, skip_3_432 | vsrli.16 v2, v13, 26
        vld.c1 v7, 0(x9) | vcmul.h v8, v4, v2
skip_3_432:
        xori x5, x13, -195
        bge x2, x12, skip_3_435 | vmva v11
         | vsati.32 v12, v11, 31
skip_3_435:
        lui x7, 460960 | vmacz v14, v2
        bltu x3, x6, skip_3_438 | vmva v10
skip_3_438:
        slt x7, x13, x15 | vsrai.8 v10, v15, 18
        lhu x14, 157(x8) | vclz.32 v2, v5
        bltu x6, x5, skip_3_441 | vsubs.32 v7, v14, v10
        
        lb x14, 378(x0) | vsati.32 v15, v15, 1
        beq x0, x2, skip_3_444 | vslli.16 v3, v15, 3
skip_3_441:
        srl x14, x15, x1
        lhu x7, 53(x8) | vsrl.16 v11, v14, v5
skip_3_444:
        sb x2, -15(x9) | vsrai.8 v3, v13, 11
        lh x14, 223(x8) | vsrai.32 v3, v1, 12
        jal x3, skip_3_449 | vmax.16 v1, v3, v3
        lh x15, -80(x8) | vsll.32 v5, v12, v1
        xori x13, x8, -857 | vsrai.16 v3, v4, 8
        lw x12, 65(x9) | vmva v0
skip_3_449:
         | vand.32 v8, v2, v3
         | vsati.32 v14, v3, 28
        lui x15, 396772 | vmax.32 v10, v15, v11
        and x14, x5, x2
        add x7, x12, x10 | vslli.8 v4, v15, 29
        blt x11, x7, skip_3_458 | vslli.16 v2, v6, 22
        sltu x14, x7, x15 | vmva v14
skip_3_458:
        sub x1, x6, x6 | vslli.32 v15, v8, 30
        vld.c0 v11, 91(x8) | vsrli.16 v9, v9, 14
        vld v2, 88(x9) | vcmul.h v5, v3, v3
        bge x11, x1, skip_3_463 | vsub.16 v9, v7, v11
        sb x7, 177(x8) | vcmul.l v8, v13, v5
skip_3_463:
        and x12, x6, x15 | vsubs.16 v10, v4, v5
        vst.c1 v5, 8(x9) | vsrai.8 v5, v6, 10
         | vslli.8 v5, v12, 12
        vld.c1 v14, -112(x9) | vmin.16 v12, v15, v4
        add x12, x1, x12 | vslli.8 v12, v5, 6
        srai x13, x3, 10 | vcmul.h v6, v8, v1
        lbu x5, 12(x9) | vsrai.8 v3, v9, 15
        lhu x7, 176(x8) | vor.8 v11, v4, v2
        srl x13, x5, x6 | vsrli.8 v9, v6, 8
        lbu x6, 30(x0) | vcmul.h v15, v10, v7
        add x14, x6, x7 | vmin.8 v13, v7, v4
        sb x12, -179(x9) | vor.8 v14, v3, v5
        or x11, x12, x10 | vsrli.8 v2, v11, 21
        lw x3, -185(x9) | vclz.32 v11, v3
        lhu x6, 165(x9) | vmacz v12, v8
        vld.c0 v13, 16(x8)
        auipc x5, 728820 | vslli.32 v1, v12, 26
        slti x15, x10, 174 | vmax.8 v8, v15, v2
        slti x3, x2, -39 | vmin.16 v14, v5, v14
        addi x12, x1, 1854 | vmac v7, v12
        sw x14, -5(x8) | vmacz v9, v15
        srl x2, x14, x1 | vmva v11
        lhu x5, 98(x0) | vmacz v5, v4
        lhu x1, 1896(x0) | vmac v0, v8
        auipc x10, 444105 | vsubs.32 v7, v8, v2
        sltiu x7, x1, 1421 | vsrai.32 v14, v4, 26
        addi x13, x6, 1561 | vsubs.16 v6, v10, v10
        sltiu x12, x10, 622
        blt x13, x7, skip_3_493 | vsrli.16 v5, v1, 6
        sra x14, x0, x10
         | vwacc v8
        bne x15, x15, skip_3_496 | vmac v11, v11
skip_3_493:
skip_3_496:
        sll x15, x6, x1 | vclz.32 v7, v1
        srli x10, x7, 25 | vmva v5
        srai x11, x1, 10 | vand.8 v8, v12, v9
        srl x12, x3, x15 | vmacz v2, v5
        sb x3, -54(x8) | vclz.32 v1, v2
        lbu x3, 1835(x0) | vmin.16 v7, v4, v0
        vld.c1 v9, 16(x9) | vunpkh.32 v1, v10
        sltu x1, x13, x13 | vsrai.32 v15, v11, 17
        sltu x5, x14, x6 | vsrli.8 v4, v2, 1
        lb x15, -243(x8) | vmac v4, v4
        sltiu x10, x10, 1190 | vsati.8 v6, v2, 1
        bge x13, x13, skip_3_508 | vslli.8 v8, v3, 19
        lbu x2, -255(x8) | vpack.8 v9, v14, v0
        bge x15, x7, skip_3_510 | vcmul.l v7, v15, v4
skip_3_508:
        srai x14, x1, 4 | vadd.8 v14, v15, v1
skip_3_510:
        sll x6, x2, x13
        lb x11, 196(x9) | vand.16 v13, v8, v13
        addi x7, x7, 1353
        lbu x5, 1144(x0) | vmac v15, v4
        sh x3, 105(x9)
        add x6, x11, x11 | vsra.8 v14, v13, v12
        srai x14, x0, 8 | vwacc v14
        vld.c1 v3, -21(x9) | vmac v12, v11
        ori x3, x15, -1467 | vsrl.16 v8, v0, v3
        sll x6, x10, x13
        bgeu x6, x15, skip_3_522 | vsrl.16 v1, v2, v2
        sltu x5, x2, x11 | vmax.16 v13, v13, v15
        vst.c1 v9, 80(x9)
        vst v3, 51(x9) | vmin.16 v15, v1, v14
skip_3_522:
        vld.c1 v12, -104(x9) | vslli.8 v5, v8, 9
        lh x7, 243(x8) | vadd.8 v0, v11, v9
        xori x15, x12, -2002 | vand.16 v2, v7, v8
        lb x12, 139(x9) | vclz.8 v7, v6
        or x14, x0, x3 | vmva v2
        vst.c0 v14, -117(x8) | vmin.32 v11, v2, v2
        sb x7, -110(x8) | vmva v1
         | vsll.16 v10, v7, v6
        sb x2, 60(x8) | vxor.32 v9, v7, v3
        blt x5, x11, skip_3_535 | vunpkh.16 v2, v9
        slti x2, x1, -2019 | vcmul.l v9, v3, v0
        lw x11, 79(x9) | vsati.16 v3, v11, 21
skip_3_535:
        bne x12, x2, skip_3_538 | vunpkh.16 v14, v8
        srl x7, x15, x15 | vxor.8 v7, v14, v1
skip_3_538:
        lw x6, 76(x8) | vmac v0, v10
        bne x7, x3, skip_3_541 | vsra.8 v6, v4, v4
skip_3_541:
        add x1, x6, x1 | vslli.8 v0, v13, 3
        sltiu x2, x10, -470
        lbu x5, -135(x9) | vand.16 v14, v8, v8
        bge x1, x15, skip_3_545 | vsrli.8 v2, v9, 6
        sb x14, -114(x9) | vmacz v6, v0
         | vadd.16 v15, v5, v1
skip_3_545:
        lbu x12, 99(x8) | vmax.32 v8, v5, v4
        sh x5, 38(x9) | vwacc v3
        vld.c1 v2, 88(x9) | vmac v14, v5
        lw x15, -193(x9) | vsubs.16 v7, v10, v1
        add x12, x3, x5 | vsati.16 v9, v13, 2
        lw x2, 336(x0) | vpack.16 v8, v13, v14
        srli x13, x8, 25
        lhu x1, 76(x0) | vcmul.l v5, v15, v2
        srli x5, x12, 14 | vsub.16 v4, v11, v5
        srai x15, x11, 8 | vcmul.h v8, v11, v11
        or x6, x15, x1 | vcmul.h v13, v3, v5
        blt x3, x10, skip_3_559
skip_3_559:
        lb x3, 957(x0) | vpack.8 v7, v13, v0
        sb x6, 151(x9) | vcmul.h v13, v6, v9
        sub x1, x0, x6 | vclz.32 v7, v12
        vst.c1 v0, -64(x9) | vadd.8 v5, v6, v14
        lbu x1, 2006(x0) | vcmul.h v10, v10, v5
        lui x11, 183420 | vcmul.l v6, v9, v1
        vld.c1 v4, -104(x9) | vsrl.32 v14, v11, v5
        vst v0, -8(x9) | vsrai.32 v9, v0, 0
        lui x2, 276418 | vmax.32 v11, v4, v11
        xor x5, x11, x11 | vsra.32 v7, v13, v15
        vld.c1 v11, 120(x9) | vxor.16 v5, v13, v10
        slt x13, x12, x14 | vclz.32 v0, v9
        lw x15, 161(x9) | vcmul.l v6, v13, v11
        beq x11, x11, skip_3_573 | vcmul.h v5, v3, v6
skip_3_573:
        sra x2, x8, x1 | vmax.8 v6, v2, v9
        vst.c0 v4, 8(x8) | vadd.16 v0, v14, v6
        srli x6, x7, 10 | vsrl.16 v2, v14, v9
        lui x12, 617403 | vor.16 v7, v2, v1
        slli x12, x11, 23 | vmax.8 v9, v8, v6
        lw x3, 250(x9) | vclz.16 v1, v9
        sb x11, 227(x9) | vmac v3, v4
        sb x3, 200(x9) | vsubs.32 v3, v13, v12
        vst v9, 80(x8) | vsrli.32 v8, v2, 16
        auipc x3, 1046514 | vxor.16 v4, v1, v12
        add x1, x14, x2 | vsrai.16 v10, v8, 2
        lb x2, 560(x0) | vand.16 v7, v14, v9
        lh x12, -118(x8) | vxor.16 v0, v1, v1
        and x15, x7, x10 | vadd.32 v12, v14, v14
        xor x15, x3, x2 | vmacz v5, v9
        lw x1, -104(x9) | vsrli.16 v8, v3, 0
        sltiu x10, x1, -1069 | vpack.16 v9, v10, v8
        lui x11, 25905 | vunpkh.16 v14, v4
        xor x11, x0, x3
        sh x10, 113(x9) | vand.32 v0, v5, v15
        beq x10, x7, skip_3_594 | vcmul.h v11, v12, v14
        vst v9, -24(x8) | vsrli.16 v6, v13, 1
        jal x14, skip_3_596 | vunpkh.16 v15, v8
        auipc x7, 218405 | vcmul.h v1, v11, v9
skip_3_594:
        srl x10, x5, x6 | vwacc v11
skip_3_596:
        jal x7, skip_3_599 | vmac v10, v6
        vld.c1 v7, 0(x9)
        xori x1, x6, -1075 | vmax.16 v3, v7, v0
skip_3_599:
        lb x2, 120(x8) | vclz.16 v15, v4
        vst.c0 v13, -117(x8)
        sltiu x6, x0, 840 | vsll.32 v14, v2, v12
        lhu x5, 1095(x0) | vslli.16 v0, v0, 28
        xor x6, x1, x13 | vcmul.h v13, v8, v0
        sh x7, 203(x9)
         | vmac v6, v6
        lui x3, 93124 | vunpkl.16 v13, v12
        add x5, x12, x12 | vcmul.h v0, v4, v1
        bltu x2, x10, skip_3_611 | vand.8 v6, v5, v14
         | vmac v14, v1
skip_3_611:
         | vadds.16 v14, v1, v8
        sltiu x1, x7, -1333 | vsrai.32 v7, v1, 17
        lb x1, 248(x9) | vcmul.l v13, v11, v15
        lw x7, -83(x8) | vadds.16 v5, v1, v13
        vst.c1 v9, -77(x9) | vsra.16 v10, v10, v8
        vld.c1 v7, -88(x9)
        lui x11, 686072 | vsll.16 v4, v11, v10
        sw x0, 0x0C(x4)
        ebreak
