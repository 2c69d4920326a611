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
        nop
        nop
        | vwacc v1
        li x4, 0x4100
        li x3, 2
        sw x3, 0x0C(x4)
        li x3, 1
        sw x3, 0x0C(x4)
        slt x11, x6, x12 | vwacc v7
        sb x10, -101(x8) | vclz.16 v11, v0
        vld v7, -120(x9) | vunpkh.32 v11, v6
        lb x13, -157(x9) | vmacz v4, v10
        lhu x14, 139(x9) | vand.16 v9, v3, v5
        vld.c1 v8, -48(x9) | vclz.8 v11, v10
        sub x13, x6, x6
        bne x2, x7, skip_3_7
skip_3_7:
        lbu x10, -210(x8) | vmax.32 v4, v8, v3
         | vmva v0
         | vwacc v0
         | vsati.16 v7, v8, 24
        vld v4, 88(x9)
        add x10, x13, x7 | vand.32 v2, v0, v10
        vld.c0 v0, 11(x8) | vor.8 v5, v4, v10
        lh x13, 116(x8) | vcmul.l v9, v4, v4
        vld.c1 v8, -64(x9) | vcmul.l v3, v5, v2
        vld v7, 40(x9) | vsrli.8 v5, v11, 13
        jal x11, skip_3_18 | vsrai.32 v2, v4, 21
skip_3_18:
        bge x2, x13, skip_3_19 | vcmul.l v7, v5, v10
        lh x10, 167(x8) | vcmul.h v9, v8, v6
        sw x1, 39(x9) | vunpkh.16 v1, v9
skip_3_19:
        
        beq x12, x5, skip_3_23 | vsub.8 v8, v4, v3
        vld v4, 40(x8) | vclz.16 v0, v5
        sltiu x2, x12, -87 | vsrli.8 v7, v10, 25
        and x6, x5, x6 | vsll.8 v7, v5, v0
skip_3_23:
        jal x3, skip_3_27 | vslli.32 v8, v7, 20
skip_3_27:
        srl x2, x7, x10 | vmax.16 v3, v5, v6
        srl x12, x1, x15 | vclz.8 v0, v5
        lhu x14, -212(x9) | vslli.16 v10, v7, 20
        lh x15, -6(x8) | vxor.32 v1, v6, v3
        lb x1, 1073(x0) | vsub.32 v10, v8, v6
        vld.c1 v7, -80(x9) | vcmul.h v0, v8, v1
        sh x3, -132(x8)
        sltu x11, x8, x15 | vpack.8 v0, v9, v8
        sw x12, -194(x8) | vunpkl.16 v1, v3
         | vpack.16 v4, v5, v9
        lhu x7, 128(x8) | vcmul.h v11, v2, v6
        vst.c1 v10, 112(x9) | vunpkh.16 v2, v1
        lh x11, -66(x9) | vmacz v2, v9
        lbu x5, 1211(x0) | vand.32 v4, v3, v4
        slt x11, x0, x10 | vcmul.l v3, v5, v7
        vst.c0 v9, -21(x8) | vclz.8 v7, v11
        add x10, x0, x15 | vsubs.8 v10, v11, v10
        slt x5, x8, x6 | vsrai.8 v2, v9, 2
        beq x3, x1, skip_3_46 | vsub.8 v1, v4, v4
        xor x11, x13, x15
        slti x10, x10, -327 | vxor.16 v6, v2, v8
skip_3_46:
        slli x6, x2, 7 | vsra.16 v1, v8, v11
        auipc x7, 556986 | vcmul.l v10, v9, v8
        sb x12, 45(x9) | vand.32 v2, v10, v10
        vst.c1 v1, 104(x9) | vsrli.16 v10, v11, 26
        sh x11, -76(x9) | vsub.32 v2, v8, v8
        sh x2, 136(x9)
        slt x11, x12, x6 | vsra.16 v5, v6, v7
        sb x11, 20(x8) | vor.8 v9, v11, v1
        srl x5, x13, x10 | vsrli.32 v9, v2, 25
        vld.c1 v4, -40(x9) | vmin.8 v7, v6, v6
        srli x13, x6, 19 | vsati.8 v9, v3, 0
        sll x14, x5, x11 | vsrl.8 v3, v8, v3
        sub x12, x14, x11 | vor.8 v2, v7, v1
        vld.c1 v7, -16(x9) | vunpkh.32 v5, v5
        bltu x15, x3, skip_3_63 | vslli.32 v1, v11, 21
skip_3_63:
         | vpack.8 v7, v5, v1
        vst.c1 v7, -45(x9) | vsub.32 v6, v3, v10
        lbu x1, 1644(x0) | vmac v11, v4
        auipc x7, 842655 | vmac v3, v4
        vld.c1 v3, -32(x9)
        sb x14, -144(x8) | vsrl.16 v2, v0, v0
        lh x7, 209(x0) | vsll.16 v0, v3, v3
        xor x11, x5, x3 | vmax.8 v9, v0, v11
        srli x11, x0, 15 | vadd.16 v10, v5, v5
        and x14, x10, x2 | vsub.8 v10, v1, v0
        slt x1, x11, x1 | vunpkh.32 v3, v7
        addi x11, x7, 1083 | vmva v10
         | vslli.32 v6, v8, 21
        sw x15, 111(x9) | vsrai.16 v7, v3, 28
        vst v2, 120(x9) | vmac v7, v1
        vld.c0 v9, -8(x8) | vsati.16 v11, v10, 21
         | vunpkh.16 v5, v9
        xori x11, x2, -77 | vadds.32 v2, v9, v0
        or x6, x5, x5 | vsra.32 v5, v8, v3
        lb x13, -232(x8) | vcmul.l v1, v1, v7
        lw x14, 1988(x0) | vor.16 v1, v4, v9
        lbu x10, 30(x0) | vwacc v1
        srai x5, x11, 23 | vor.8 v9, v8, v3
        slli x1, x7, 28 | vmacz v5, v2
        vst.c1 v5, 107(x9) | vclz.16 v7, v6
        lb x13, -67(x8)
        sra x12, x12, x1
        vld v11, 104(x9) | vsrli.8 v7, v4, 26
        lbu x5, 1164(x0) | vsrai.8 v6, v4, 29
        lb x12, 36(x9) | vunpkh.32 v4, v11
        sltiu x12, x1, -827 | vadds.8 v0, v3, v7
        srli x7, x12, 11 | vcmul.l v6, v5, v0
        sb x6, 254(x9) | vmin.16 v0, v0, v6
        slt x14, x3, x13 | vsati.32 v5, v8, 8
        srli x3, x1, 3 | vsati.16 v8, v10, 26
        lui x14, 154629 | vunpkl.16 v6, v5
        lhu x6, 33(x9) | vcmul.l v2, v8, v0
        lb x5, 1119(x0) | vmva v8
        sltu x3, x6, x15 | vwacc v1
        auipc x12, 409127 | vcmul.l v2, v10, v6
         | vmac v5, v5
        sh x1, 0(x8) | vunpkh.16 v7, v3
         | vxor.32 v1, v10, v0
         | vcmul.h v7, v4, v4
        sb x5, -109(x9) | vwacc v2
        vst.c1 v6, -128(x9)
        vst.c1 v0, -64(x9) | vadds.32 v3, v6, v1
        lb x3, -122(x8) | vmacz v6, v5
        
        lui x3, 743170 | vunpkh.32 v1, v11
        bge x1, x15, skip_3_114 | vsrl.32 v8, v4, v7
        slt x11, x8, x10 | vsrai.32 v11, v2, 19
         | vsrli.8 v9, v0, 26
skip_3_114:
        sb x13, -131(x8) | vclz.32 v5, v8
        vld.c1 v2, 96(x9) | vsubs.16 v7, v8, v9
        auipc x7, 715856 | vcmul.l v4, v2, v1
        sh x7, 189(x8) | vsati.8 v7, v5, 11
         | vslli.8 v6, v6, 18
        sub x10, x10, x5 | vsubs.8 v8, v7, v1
        lw x10, -244(x9) | vmax.16 v7, v5, v10
        vst v5, -16(x9)
        srl x2, x5, x7 | vmac v0, v8
        vst.c1 v7, 56(x9) | vmva v1
        lw x10, 58(x8) | vsub.8 v9, v1, v6
        sra x7, x10, x1 | vsrli.16 v4, v2, 24
        sltu x14, x10, x13 | vsub.32 v11, v11, v1
        add x15, x7, x2 | vcmul.h v10, v1, v10
        andi x10, x13, -394 | vsub.8 v10, v8, v0
        bge x12, x5, skip_3_132 | vclz.16 v4, v5
skip_3_132:
         | vcmul.l v5, v9, v2
        sh x12, -48(x9) | vxor.16 v4, v10, v3
        lhu x5, -134(x9) | vsubs.16 v2, v0, v5
        lh x10, 233(x0) | vsll.8 v2, v4, v4
        slti x1, x15, -348 | vcmul.h v2, v9, v2
        andi x15, x5, -145 | vmva v6
        sh x3, 127(x9)
        vld.c1 v8, -40(x9) | vsati.8 v6, v8, 31
        slti x13, x11, 1385 | vwacc v2
        sh x12, 233(x8) | vadds.16 v5, v7, v0
        sw x13, 54(x8) | vor.16 v8, v5, v6
        bltu x14, x6, skip_3_144 | vmax.16 v7, v5, v9
skip_3_144:
        and x6, x15, x5 | vslli.16 v8, v2, 20
        bge x3, x12, skip_3_146 | vmax.8 v11, v0, v9
        lb x5, 684(x0) | vmva v1
        bge x12, x7, skip_3_148 | vcmul.l v3, v4, v1
        srl x2, x11, x7 | vcmul.l v10, v2, v4
skip_3_146:
        sb x14, 8(x8) | vsrai.8 v1, v11, 8
        vld v0, -56(x9) | vmin.32 v2, v5, v7
skip_3_148:
        vld.c1 v4, 91(x9) | vcmul.l v9, v6, v2
        add x3, x10, x14 | vmacz v8, v11
         | vadd.32 v8, v9, v11
         | vwacc v1
        lhu x15, 88(x8) | vmin.8 v1, v9, v1
        bltu x2, x1, skip_3_157 | vsrl.32 v10, v9, v7
skip_3_157:
        slti x15, x8, 258 | vsll.8 v0, v0, v5
        lh x7, -211(x8) | vpack.16 v10, v11, v5
        vld v2, -24(x9) | vsub.16 v5, v9, v1
        sb x6, 159(x8)
        srai x5, x11, 16 | vand.16 v10, v11, v3
        sb x6, 206(x8) | vsub.16 v9, v9, v2
        lw x3, -25(x8) | vmin.8 v1, v7, v1
        lb x5, -245(x8) | vadd.8 v11, v8, v7
        bge x7, x14, skip_3_166 | vpack.16 v2, v4, v10
        sw x1, -60(x8) | vmacz v11, v6
        sb x3, 52(x8) | vsra.8 v7, v1, v5
skip_3_166:
        vst.c1 v6, 43(x9) | vand.8 v5, v4, v7
        vst.c1 v5, 0(x9) | vcmul.l v11, v7, v6
        lh x5, 239(x0) | vslli.32 v6, v3, 24
        or x2, x14, x3 | vsll.16 v9, v9, v5
        auipc x1, 762595 | vsati.16 v8, v3, 8
        addi x5, x0, 1337 | vsub.32 v6, v7, v7
        lui x12, 994727 | vor.32 v11, v2, v0
        sub x14, x0, x15 | vsrli.16 v8, v1, 7
        sll x5, x6, x12 | vsati.8 v2, v3, 27
        lhu x14, 4(x8)
         | vmac v4, v3
        xor x10, x5, x5 | vmac v5, v8
        xori x5, x8, 1215
        vld.c1 v5, -96(x9) | vmacz v5, v3
        beq x12, x2, skip_3_183 | vsll.16 v9, v4, v8
        sub x5, x6, x7 | vcmul.h v11, v5, v10
        vld v5, -120(x8) | vmacz v3, v5
        sub x7, x13, x12 | vmax.32 v4, v0, v7
skip_3_183:
        lb x15, -256(x9) | vsrai.16 v4, v6, 12
        bltu x11, x7, skip_3_188 | vmva v7
        sb x2, -17(x9) | vslli.32 v2, v2, 16
        xori x7, x12, 681 | vclz.8 v6, v2
skip_3_188:
        sra x12, x11, x7 | vsati.32 v6, v10, 5
        slt x2, x14, x2 | vsrai.8 v10, v5, 1
        vld v5, 128(x8) | vxor.32 v4, v5, v11
         | vadd.8 v9, v6, v2
        vld.c1 v2, 83(x9) | vunpkh.32 v10, v4
        sra x3, x12, x7 | vsrli.32 v11, v8, 20
        ori x7, x0, 1005
        bltu x6, x13, skip_3_198 | vsubs.8 v10, v5, v0
        sw x1, 1(x9) | vsrl.32 v8, v11, v7
        vld v6, 123(x8) | vsubs.16 v11, v2, v8
        bne x1, x3, skip_3_201 | vand.8 v4, v5, v10
skip_3_198:
        add x12, x14, x2 | vcmul.l v7, v9, v0
skip_3_201:
        bltu x7, x6, skip_3_203 | vmin.32 v7, v5, v3
        or x12, x1, x7
skip_3_203:
        bne x1, x11, skip_3_205 | vclz.8 v7, v11
        lw x12, 937(x0) | vcmul.l v8, v3, v5
skip_3_205:
        bgeu x13, x10, skip_3_207 | vadd.16 v6, v0, v10
        vst.c0 v1, 24(x8)
skip_3_207:
        
        vst.c1 v0, -93(x9) | vsrai.8 v6, v10, 22
        bne x1, x5, skip_3_211 | vunpkl.32 v5, v11
        andi x13, x3, -2048 | vmacz v7, v4
        or x13, x8, x11 | vunpkl.32 v2, v6
skip_3_211:
        jal x10, skip_3_214 | vsub.8 v10, v9, v5
        bge x6, x6, skip_3_215 | vcmul.l v8, v1, v4
         | vsubs.32 v11, v6, v10
        bltu x15, x5, skip_3_217 | vmacz v10, v1
skip_3_214:
         | vslli.32 v9, v6, 2
skip_3_215:
skip_3_217:
         | vsrai.32 v5, v2, 8
        slli x3, x0, 16 | vadds.32 v9, v7, v1
        sra x7, x1, x13 | vclz.16 v6, v1
        vld.c0 v7, 72(x8) | vslli.32 v4, v7, 7
        srai x2, x8, 22 | vwacc v3
        sb x10, -255(x8) | vmva v3
        vst v8, -45(x8) | vunpkh.16 v5, v3
        lui x10, 96576 | vmac v8, v11
        sltiu x5, x3, -1334 | vsub.16 v8, v10, v2
        sltu x5, x14, x11 | vor.8 v3, v9, v4
        bltu x2, x14, skip_3_229
        sll x5, x2, x3 | vunpkh.32 v11, v3
skip_3_229:
        sh x6, -1(x8) | vsubs.8 v6, v9, v10
        vld.c1 v2, 8(x9) | vunpkl.32 v0, v9
        lui x5, 186198
        lbu x3, 1360(x0) | vsati.16 v1, v1, 22
        sb x7, -187(x9) | vmac v0, v4
        vld v4, 64(x9) | vmva v5
        and x15, x2, x7 | vwacc v10
        lui x10, 1026871 | vsub.16 v4, v1, v9
        bne x12, x12, skip_3_239 | vwacc v9
        lh x14, 587(x0) | vor.32 v9, v0, v3
        srl x11, x7, x15 | vsll.32 v7, v8, v8
skip_3_239:
        ori x10, x12, -1406 | vand.32 v11, v5, v1
        sltu x10, x13, x10 | vmin.8 v3, v7, v9
        vld.c1 v3, 67(x9) | vmin.8 v11, v9, v4
        vld.c1 v0, -32(x9) | vsra.16 v9, v6, v6
        vst.c0 v1, 83(x8) | vwacc v10
        and x7, x2, x14 | vor.32 v10, v5, v10
        and x7, x14, x1 | vcmul.l v0, v3, v6
        vld v1, 35(x8) | vsll.8 v6, v0, v4
        lh x12, -3(x9) | vsra.8 v1, v1, v1
        andi x1, x5, 515 | vsra.8 v6, v3, v1
        xori x11, x14, 1077 | vcmul.l v2, v5, v5
        sb x3, 94(x9) | vsrai.8 v1, v2, 30
        sw x12, -155(x9) | vsubs.8 v1, v9, v3
        sltiu x14, x5, -1150 | vunpkl.16 v3, v5
        vld v3, 72(x8) | vsrai.8 v5, v7, 23
        srli x6, x7, 6 | vsrli.32 v10, v4, 30
        xori x11, x6, 957 | vsati.8 v8, v7, 11
        addi x3, x1, 195
        srli x7, x6, 8 | vsrai.32 v5, v9, 13
        vld v4, -16(x9) | vpack.8 v2, v8, v0
        lw x6, -43(x9) | vxor.8 v0, v1, v10
        lhu x12, 658(x0) | vmin.16 v9, v6, v11
         | vsra.32 v4, v4, v10
        
        vld.c1 v0, -93(x9) | vxor.32 v7, v3, v1
        srai x12, x14, 22
        sw x13, 226(x9) | vor.32 v0, v11, v7
        lb x7, 102(x8) | vmva v7
        srai x13, x2, 16 | vmva v1
        slti x6, x11, 244 | vcmul.l v6, v4, v3
         | vsati.8 v8, v5, 4
        vld.c1 v10, 88(x9) | vxor.16 v11, v9, v6
        addi x11, x15, 1425 | vadds.32 v3, v2, v5
        srai x5, x6, 25 | vcmul.l v11, v3, v0
        lbu x13, 59(x9) | vsrli.32 v11, v1, 22
        bgeu x3, x13, skip_3_277 | vunpkl.32 v4, v3
        vld.c0 v5, 48(x8) | vsrli.16 v10, v4, 12
skip_3_277:
        lb x7, -156(x9) | vsati.32 v7, v7, 28
        ori x11, x7, -746 | vslli.8 v1, v0, 18
        auipc x12, 9092 | vslli.8 v4, v9, 29
        xori x15, x13, 579 | vmax.8 v10, v7, v10
        sltiu x5, x12, -1500 | vsrai.32 v7, v4, 8
        lbu x11, 1548(x0) | vmac v7, v1
        bgeu x5, x15, skip_3_285 | vunpkl.32 v10, v11
         | vsati.16 v0, v9, 19
        and x13, x6, x14 | vunpkh.16 v10, v1
        sh x13, 5(x8) | vsll.32 v10, v7, v10
skip_3_285:
        xor x1, x6, x7 | vsrai.16 v9, v11, 8
        srai x6, x13, 29 | vmva v5
        bgeu x7, x13, skip_3_291 | vsubs.16 v11, v3, v8
skip_3_291:
        or x2, x0, x12 | vsra.32 v1, v9, v0
         | vsll.32 v9, v5, v5
        slli x15, x8, 4 | vpack.16 v6, v3, v3
        auipc x5, 777221 | vslli.8 v5, v5, 6
        sltu x15, x11, x5 | vsra.16 v5, v6, v6
        vst v7, 3(x9) | vunpkh.32 v0, v1
        lbu x12, 126(x8) | vclz.16 v3, v9
        bltu x0, x13, skip_3_299 | vsrai.32 v7, v9, 1
        srl x5, x5, x14 | vor.32 v7, v11, v9
        xor x12, x6, x15 | vsrli.16 v0, v8, 26
         | vsll.32 v5, v3, v11
skip_3_299:
        vld v9, -8(x9) | vmva v8
        bgeu x6, x13, skip_3_304 | vcmul.h v4, v8, v1
        jal x1, skip_3_305 | vsub.8 v6, v7, v0
        andi x5, x3, 1574 | vsrl.32 v4, v8, v10
skip_3_304:
        lui x10, 839451 | vsub.32 v5, v2, v0
        ori x5, x3, -906 | vsubs.32 v9, v10, v9
skip_3_305:
        sltiu x12, x14, 278 | vunpkl.16 v9, v4
        lbu x12, 84(x0) | vmin.16 v1, v7, v6
        xori x7, x11, 999 | vmacz v1, v11
        and x2, x5, x12 | vsub.8 v3, v9, v11
        sub x13, x3, x6 | vcmul.l v2, v7, v5
         | vclz.16 v9, v7
        srai x13, x6, 2 | vunpkl.16 v5, v10
        sll x10, x0, x2 | vmacz v2, v5
        srli x13, x2, 15 | vsll.8 v0, v4, v3
        vld.c1 v11, 24(x9) | vwacc v10
        vld.c0 v9, -40(x8) | vsll.32 v11, v1, v8
        sb x15, -21(x8) | vsati.32 v3, v0, 11
        ori x6, x7, -132
        or x15, x12, x7 | vsati.16 v8, v10, 20
        vst.c1 v11, -32(x9) | vmax.8 v10, v4, v1
        xori x11, x2, -891 | vmax.8 v3, v11, v0
        vst v0, 64(x8) | vsrai.16 v5, v2, 28
         | vor.8 v4, v1, v2
         | vor.16 v10, v6, v7
        vld.c0 v6, -48(x8)
        vst.c1 v2, -104(x9) | vsrai.8 v2, v4, 9
        ori x3, x0, 899 | vsrai.8 v5, v2, 27
        bge x15, x12, skip_3_331 | vclz.32 v7, v4
        vld v10, -45(x9) | vsati.16 v1, v3, 7
        sw x7, 144(x8) | vmin.8 v11, v8, v3
skip_3_331:
        sra x13, x13, x6 | vsrl.32 v4, v0, v8
        add x2, x10, x12 | vunpkh.32 v4, v10
        addi x14, x7, -203 | vcmul.h v8, v6, v0
        sb x7, 184(x9) | vsub.16 v10, v11, v3
        srai x15, x14, 6
        slti x1, x7, -598 | vcmul.l v2, v6, v4
        sw x13, -193(x8) | vslli.16 v10, v11, 15
        sh x3, -121(x8) | vclz.16 v6, v0
        slt x1, x1, x14 | vor.16 v0, v9, v11
        and x11, x0, x11 | vunpkl.16 v10, v10
        lb x1, 1645(x0) | vunpkl.16 v2, v11
        srli x5, x14, 23 | vpack.16 v9, v11, v8
        bltu x11, x10, skip_3_346 | vclz.16 v4, v1
        vst.c0 v7, -32(x8) | vsrai.32 v4, v7, 23
        lhu x1, 127(x8) | vsll.8 v0, v8, v3
        slt x14, x0, x2 | vsrai.32 v2, v0, 31
skip_3_346:
        vld.c1 v9, -104(x9) | vmacz v10, v9
        bgeu x12, x6, skip_3_351 | vsub.16 v3, v6, v8
skip_3_351:
        vst.c1 v6, 104(x9) | vsati.8 v10, v3, 27
        beq x2, x3, skip_3_353 | vsub.32 v7, v7, v1
        lui x11, 372407 | vunpkl.16 v6, v5
        vst.c0 v9, -88(x8) | vsubs.32 v5, v5, v7
        lui x2, 890676 | vcmul.h v1, v10, v6
skip_3_353:
        sra x7, x12, x2 | vsrl.16 v0, v4, v8
        ori x15, x14, 1489 | vcmul.h v3, v7, v0
        sltu x7, x5, x12
        andi x5, x10, 1679 | vmac v10, v9
        blt x12, x6, skip_3_361 | vmax.8 v4, v10, v2
skip_3_361:
        and x14, x5, x1 | vxor.8 v8, v10, v1
        addi x14, x14, -1748 | vwacc v11
        vst v2, 115(x9) | vsati.32 v8, v11, 13
        sub x11, x14, x12 | vxor.16 v7, v7, v7
        sra x12, x12, x10 | vsrl.32 v5, v5, v4
        sb x5, 231(x8)
        ori x12, x12, -1621 | vmac v0, v1
        lw x12, -9(x9) | vcmul.h v11, v2, v2
        lh x15, 59(x0) | vand.16 v0, v11, v10
         | vsll.32 v11, v9, v2
        sra x3, x11, x12 | vmac v3, v8
        slli x7, x0, 15 | vclz.32 v4, v3
        sb x7, -11(x8)
         | vclz.8 v9, v11
        xor x5, x10, x12 | vslli.8 v3, v11, 17
        addi x13, x12, 1446 | vsubs.8 v5, v6, v0
        
         | vsrai.8 v6, v7, 1
        srai x12, x11, 6 | vmac v5, v10
        vst v11, 24(x9) | vpack.16 v5, v8, v7
        vst v5, -88(x9) | vunpkl.16 v11, v2
        sltu x5, x8, x15 | vsub.32 v2, v10, v2
        srli x14, x2, 24 | vsrai.8 v7, v4, 22
        bgeu x10, x2, skip_3_385 | vsrai.16 v5, v7, 13
skip_3_385:
        jal x2, skip_3_386 | vmin.8 v1, v6, v9
        srl x6, x12, x15 | vsrl.32 v5, v8, v0
skip_3_386:
        vld v6, -80(x8) | vcmul.l v9, v5, v4
        beq x7, x12, skip_3_389 | vor.8 v5, v10, v9
         | vsrli.32 v4, v6, 14
        lh x3, 1918(x0) | vor.8 v6, v11, v0
        add x2, x11, x2 | vsrai.8 v0, v4, 22
skip_3_389:
        lui x10, 84970 | vsati.32 v10, v4, 8
        vld v0, 40(x8)
        srl x3, x6, x13 | vmva v5
        bge x2, x7, skip_3_396 | vunpkl.32 v11, v7
        lh x6, 319(x0) | vpack.8 v4, v0, v6
        bge x7, x12, skip_3_398
skip_3_396:
        ori x6, x5, 515 | vsra.8 v4, v3, v2
        vld.c1 v0, -104(x9) | vsati.16 v6, v4, 23
skip_3_398:
        lbu x13, 90(x9) | vwacc v6
        slt x11, x14, x12 | vclz.8 v2, v7
        and x2, x11, x10
        sltiu x12, x5, 1452 | vcmul.l v2, v4, v2
        sub x13, x6, x6 | vsrai.16 v5, v7, 15
        sub x10, x6, x7 | vmva v11
        lhu x2, 231(x9) | vmacz v9, v8
        addi x7, x7, 500 | vmin.8 v2, v0, v0
        vld.c0 v9, -16(x8)
        blt x7, x7, skip_3_410 | vcmul.l v0, v8, v0
        slli x6, x1, 18 | vand.32 v3, v10, v11
        bgeu x8, x5, skip_3_412 | vcmul.l v11, v8, v9
        lb x10, 84(x8) | vmax.32 v8, v5, v3
skip_3_410:
         | vsrl.16 v3, v5, v2
        slt x13, x0, x11 | vcmul.h v5, v7, v11
skip_3_412:
        lhu x5, 38(x8) | vmva v1
        addi x5, x5, 1063 | vmac v0, v9
        lb x5, -219(x9) | vcmul.l v4, v2, v6
        vst.c1 v3, 24(x9) | vmva v6
        jal x15, skip_3_420 | vsrl.8 v6, v2, v7
skip_3_420:
        slli x2, x5, 7 | vmac v11, v9
        vst v9, -88(x8) | vunpkl.32 v6, v9
        vld.c0 v3, 48(x8) | vslli.16 v9, v2, 29
        lw x15, 48(x8) | vcmul.l v2, v7, v5
        sltiu x12, x5, -1296 | vadds.8 v5, v0, v4
        lw x5, 163(x0) | vmva v11
        bltu x0, x10, skip_3_427 | vsrai.32 v10, v3, 26
skip_3_427:
        bne x10, x2, skip_3_428 | vsrai.32 v5, v0, 9
        sh x2, -73(x9) | vsati.16 v8, v2, 7
         | vmacz v5, v6
skip_3_428:
        vld.c0 v10, 112(x8)
        bltu x3, x1, skip_3_432 | vclz.32 v9, v10
        slti x11, x11, -1421 | vsrli.8 v5, v4, 14
        andi x13, x7, 1451 | vclz.16 v11, v10
        vst.c0 v0, -120(x8) | vmin.8 v9, v9, v3
skip_3_432:
        addi x11, x1, 550 | vcmul.l v2, v3, v8
        vst.c1 v10, 8(x9) | vxor.32 v11, v0, v3
        xori x7, x6, -1173 | vwacc v7
        lh x12, -235(x9) | vsati.16 v4, v8, 16
        sw x15, 51(x9) | vmacz v9, v5
        bltu x0, x5, skip_3_441
        xori x3, x2, 574 | vmacz v9, v3
        sw x1, 101(x8) | vxor.32 v6, v1, v6
skip_3_441:
         | vsra.16 v11, v11, v8
        sub x10, x1, x11 | vsrai.32 v8, v0, 8
        and x10, x0, x14
        sra x11, x3, x11
        sll x2, x8, x10 | vsati.16 v6, v0, 16
        jal x5, skip_3_449 | vcmul.h v6, v10, v6
        slti x6, x6, -1432 | vsati.16 v10, v6, 5
        vst v3, 75(x9)
skip_3_449:
        xor x10, x2, x11 | vmac v9, v7
        sb x6, 250(x8) | vsra.16 v3, v4, v3
        bltu x14, x11, skip_3_454 | vsubs.16 v10, v6, v6
        vld.c1 v2, -61(x9)
        lb x1, 1724(x0) | vsub.32 v8, v8, v5
skip_3_454:
        bltu x2, x10, skip_3_457
        xori x14, x2, -1880 | vsrli.32 v3, v4, 12
skip_3_457:
        or x5, x1, x3 | vmac v11, v9
         | vmacz v6, v5
        or x10, x8, x10 | vsrai.8 v2, v0, 29
        beq x11, x5, skip_3_462 | vsub.8 v8, v8, v4
        bne x10, x7, skip_3_463 | vmin.32 v11, v4, v7
        add x3, x14, x11 | vmva v1
skip_3_462:
skip_3_463:
        sra x1, x3, x12 | vsll.16 v10, v1, v10
        blt x7, x10, skip_3_466 | vmva v5
        lbu x2, 116(x8) | vsrai.32 v1, v5, 5
        bne x3, x12, skip_3_468 | vmacz v10, v5
skip_3_466:
        blt x6, x12, skip_3_469 | vmac v9, v9
        sw x10, -48(x9) | vmva v4
skip_3_469:
        lw x1, 10(x9) | vmax.16 v1, v4, v0
skip_3_468:
        srl x11, x13, x6 | vsrli.8 v1, v1, 25
        vld v1, -96(x9) | vmac v4, v7
        vst v8, 120(x9) | vclz.16 v10, v2
        bltu x15, x6, skip_3_475 | vmacz v6, v1
        bltu x14, x11, skip_3_476 | vmacz v8, v7
        vst v9, 16(x8) | vmacz v0, v3
skip_3_475:
skip_3_476:
        bge x2, x12, skip_3_478 | vmva v5
         | vsati.32 v6, v9, 22
skip_3_478:
        vld.c0 v1, -32(x8)
        and x1, x6, x14 | vmva v8
        vld.c0 v1, -24(x8) | vcmul.l v6, v10, v5
        and x2, x12, x10 | vclz.32 v10, v8
        bltu x3, x2, skip_3_484 | vsrli.32 v11, v0, 15
        sb x7, 204(x8) | vcmul.l v6, v1, v10
        slti x1, x13, -1663 | vsati.32 v7, v7, 1
skip_3_484:
        beq x0, x2, skip_3_487 | vslli.16 v10, v1, 30
        blt x3, x7, skip_3_488 | vmax.32 v6, v3, v4
skip_3_488:
         | vunpkh.32 v2, v9
skip_3_487:
         | vand.8 v5, v3, v10
        vst v7, 96(x8) | vmac v5, v10
        vst v8, -40(x8) | vunpkh.32 v5, v7
        sw x2, -125(x9) | vxor.32 v8, v2, v2
        lhu x10, 132(x8)
        sw x3, 79(x8) | vsub.8 v2, v8, v10
        sh x14, 85(x9) | vslli.8 v3, v0, 24
        vld.c0 v7, -88(x8) | vsub.32 v6, v10, v7
        vst.c0 v3, -96(x8) | vmax.32 v5, v7, v5
        and x14, x5, x2
        add x7, x12, x10 | vslli.8 v2, v10, 31
         | vsubs.16 v5, v5, v1
        andi x2, x5, -824 | vsrai.32 v4, v3, 28
        sub x1, x6, x6 | vslli.32 v7, v8, 16
        vst.c0 v6, 24(x8) | vsrai.32 v2, v7, 19
         | vwacc v1
        vld v2, -69(x8) | vmva v6
        lb x5, -58(x9) | vwacc v3
         | vsrai.8 v3, v6, 21
        lhu x6, 41(x8) | vsubs.16 v11, v10, v5
        blt x3, x12, skip_3_510 | vmacz v0, v5
        andi x3, x5, -1693 | vmva v1
         | vmax.16 v0, v8, v0
skip_3_510:
        blt x1, x11, skip_3_513 | vsll.16 v2, v3, v8
        sll x12, x1, x1 | vsati.32 v2, v11, 6
        srai x13, x3, 10 | vcmul.h v3, v4, v0
        lbu x5, 12(x9) | vsrai.8 v1, v10, 19
skip_3_513:
        addi x10, x0, -620 | vsll.8 v10, v2, v5
        slt x1, x11, x13 | vsati.8 v2, v3, 19
        vst.c0 v10, 8(x8)
        vst v3, 120(x9)
        bge x7, x1, skip_3_521 | vwacc v2
        sb x12, -179(x9) | vor.8 v10, v7, v9
skip_3_521:
        add x12, x13, x3 | vmva v6
        vld v7, 48(x8) | vsrl.16 v5, v1, v5
        blt x12, x7, skip_3_525 | vclz.16 v10, v6
skip_3_525:
        sw x10, -67(x9) | vsrai.32 v4, v5, 26
        sltu x10, x2, x5 | vmva v5
        bne x8, x12, skip_3_528 | vsati.8 v1, v4, 22
skip_3_528:
        sub x6, x11, x15 | vmacz v1, v8
        vld.c0 v8, 51(x8) | vsati.8 v9, v8, 2
        lh x13, -207(x9) | vunpkh.32 v9, v4
         | vsrli.8 v3, v4, 30
        srl x2, x14, x1 | vmva v5
        lhu x5, 98(x0) | vmacz v2, v2
        lhu x1, 1896(x0) | vmac v0, v11
        andi x11, x10, 268 | vsrai.8 v8, v3, 16
        vld v4, -45(x9) | vsati.8 v6, v5, 16
        lbu x1, -29(x8) | vcmul.l v5, v5, v6
        lhu x7, -210(x8) | vmax.32 v6, v7, v4
        beq x5, x6, skip_3_540 | vwacc v6
        blt x5, x6, skip_3_541 | vwacc v8
skip_3_540:
skip_3_541:
         | vxor.8 v9, v3, v2
        xor x1, x0, x7 | vwacc v4
         | vclz.32 v3, v0
        srli x10, x7, 25 | vmva v2
        srai x11, x1, 10 | vand.8 v8, v4, v10
        lw x5, 133(x8) | vwacc v1
        sll x7, x10, x5 | vsubs.8 v8, v3, v1
        sh x2, -124(x9) | vsati.16 v6, v4, 30
        andi x1, x14, -1609 | vand.32 v4, v9, v4
        srli x1, x12, 2 | vpack.16 v1, v3, v0
         | vcmul.h v5, v4, v2
        sb x6, -124(x8)
        lb x15, -243(x8) | vmac v2, v2
        sltiu x10, x10, 1190 | vsati.8 v9, v3, 4
         | vadds.16 v11, v1, v2
        srli x2, x0, 21 | vmva v1
        bne x14, x11, skip_3_558 | vsrai.32 v7, v0, 14
        srl x7, x3, x13 | vcmul.l v11, v10, v3
        lhu x3, 7(x0) | vsra.8 v2, v11, v10
        
skip_3_558:
        xori x13, x3, 1839 | vmva v4
        vld.c0 v8, 35(x8) | vor.16 v6, v3, v6
        slli x13, x1, 1 | vsati.8 v9, v6, 17
        vst.c0 v6, -56(x8) | vcmul.l v5, v0, v5
        add x6, x11, x11 | vsra.8 v7, v10, v6
        bltu x5, x13, skip_3_567 | vwacc v7
        vld.c1 v1, -21(x9) | vmac v8, v8
skip_3_567:
        auipc x6, 588774 | vsati.16 v11, v4, 0
        vld.c0 v0, 72(x8) | vxor.32 v4, v11, v9
        lbu x13, 214(x9) | vsub.8 v3, v11, v3
        xor x6, x11, x6 | vsati.32 v8, v6, 30
        vst.c1 v4, 80(x9)
        vst v1, 51(x9) | vmin.16 v7, v0, v7
        vld.c1 v6, -104(x9) | vslli.8 v2, v4, 9
        lh x7, 243(x8) | vadd.8 v0, v5, v4
        xori x15, x12, -2002 | vand.16 v1, v3, v10
        srli x14, x12, 24
        bgeu x5, x14, skip_3_579 | vclz.8 v9, v9
        or x1, x14, x14 | vslli.16 v7, v10, 24
skip_3_579:
        
        add x12, x7, x5 | vadds.32 v8, v0, v6
        blt x13, x15, skip_3_583 | vmacz v3, v9
skip_3_583:
        or x12, x10, x2 | vunpkh.16 v2, v11
        vst.c1 v1, 16(x9) | vsrli.16 v4, v7, 17
        jal x13, skip_3_586 | vcmul.l v1, v0, v10
        sltu x1, x5, x13 | vslli.8 v6, v7, 23
skip_3_586:
        bge x7, x14, skip_3_588 | vslli.16 v8, v5, 11
        sb x14, -108(x9) | vsrai.8 v5, v5, 25
        lbu x15, -206(x9) | vsubs.8 v0, v5, v5
skip_3_588:
        andi x1, x1, -1719 | vadds.8 v10, v4, v3
        lh x12, 624(x0) | vmac v4, v0
        add x2, x3, x14 | vadd.16 v4, v1, v6
        lh x3, 358(x0) | vunpkl.32 v1, v6
        sh x11, 240(x9) | vsati.8 v11, v8, 18
        vld v8, 24(x8) | vcmul.l v7, v10, v11
        sltiu x12, x3, -468
        addi x2, x3, 1123 | vpack.8 v7, v8, v2
        auipc x2, 790029 | vsrai.8 v9, v8, 8
        sh x5, 38(x9) | vwacc v1
        vld.c1 v1, 88(x9) | vmac v7, v2
        lw x15, -193(x9) | vsubs.16 v3, v5, v10
        vld.c1 v11, -40(x9)
        ori x10, x10, 1312
         | vpack.16 v9, v9, v7
        vst v5, 72(x9) | vpack.8 v3, v10, v9
        sb x7, 252(x9) | vor.32 v8, v11, v9
        xor x12, x5, x12 | vsrl.8 v6, v9, v2
        ori x15, x3, 1741 | vunpkl.16 v4, v6
        vld.c0 v4, -104(x8) | vslli.32 v3, v9, 26
        vst v10, -37(x8) | vmva v5
        or x11, x7, x3 | vmacz v0, v5
         | vslli.32 v5, v3, 12
        sltiu x1, x10, 1149 | vsubs.16 v0, v8, v0
        vld v5, 64(x8) | vadd.32 v8, v11, v10
        vst v5, 99(x8)
        vst.c1 v4, 123(x9) | vcmul.l v8, v10, v5
         | vsll.8 v11, v1, v4
        sh x12, -76(x8) | vsra.8 v3, v2, v8
        sw x0, 0x0C(x4)
        ebreak
