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
        nop
        nop
        | vwacc v1
        li x4, 0x4100
        li x3, 2
        sw x3, 0x0C(x4)
        li x3, 1
        sw x3, 0x0C(x4)
        bne x5, x12, skip_4_0 | vsrai.8 v0, v10, 16
        bgeu x3, x6, skip_4_1 | vsrai.8 v9, v5, 24
        lhu x3, -165(x9) | vslli.16 v9, v11, 19
skip_4_0:
        bge x5, x10, skip_4_3 | vsubs.16 v4, v0, v1
skip_4_1:
        or x14, x6, x12 | vxor.16 v2, v10, v3
        sra x5, x14, x14 | vcmul.l v6, v11, v9
        slti x12, x5, -1544 | vmin.32 v9, v3, v1
skip_4_3:
        addi x3, x6, -1698 | vsub.16 v11, v10, v5
        srl x6, x7, x3 | vclz.32 v1, v4
        sh x3, -94(x9) | vmac v5, v0
        lbu x7, -157(x9) | vsati.8 v1, v0, 3
        sll x3, x13, x14 | vsra.16 v9, v3, v5
         | vcmul.h v10, v3, v7
        add x11, x10, x11 | vcmul.h v3, v10, v6
        bne x5, x1, skip_4_14 | vpack.8 v6, v4, v2
skip_4_14:
        slli x7, x13, 2 | vsub.16 v3, v9, v2
        andi x14, x11, 1392 | vor.32 v4, v5, v6
         | vsrli.8 v6, v9, 8
        vst v6, 115(x9) | vmac v3, v2
        srl x6, x2, x10 | vclz.8 v3, v2
        vst.c0 v1, 96(x8)
        sb x6, 115(x8)
        jal x1, skip_4_22 | vsll.8 v4, v6, v3
skip_4_22:
        vld v6, 131(x9) | vsati.8 v10, v3, 19
        bne x10, x2, skip_4_24 | vmacz v5, v7
        jal x6, skip_4_25 | vmva v1
skip_4_24:
        lhu x15, 310(x0) | vcmul.l v5, v3, v2
skip_4_25:
        
        bltu x11, x13, skip_4_28 | vclz.32 v7, v6
        xor x13, x7, x14 | vmac v9, v2
        vld.c0 v10, -32(x8) | vsub.8 v6, v10, v2
skip_4_28:
        ori x7, x7, -1859 | vsra.8 v5, v1, v2
        sub x11, x14, x13 | vslli.8 v10, v7, 14
        sw x15, -13(x9) | vsrli.16 v5, v3, 20
        sh x10, 34(x9) | vand.8 v4, v2, v8
        lhu x12, 141(x9)
        lb x11, 1278(x0) | vsati.8 v10, v7, 4
        sll x5, x2, x6 | vsrli.16 v9, v10, 16
        slt x5, x3, x2
        ori x2, x6, -637 | vor.16 v2, v11, v11
        or x7, x15, x1 | vcmul.h v2, v3, v4
        lhu x2, 6(x8) | vor.16 v6, v5, v2
        lui x10, 637529 | vsrli.8 v2, v1, 0
        srai x12, x1, 11 | vsati.32 v11, v10, 24
        xori x3, x8, -1171 | vunpkh.32 v4, v10
        bne x13, x15, skip_4_45 | vwacc v9
skip_4_45:
        slti x11, x14, -115 | vslli.32 v11, v0, 20
        sh x3, -1(x8)
        vst v1, -72(x9) | vclz.16 v9, v0
        bne x1, x11, skip_4_49 | vsrai.16 v6, v10, 25
        or x10, x11, x2 | vsrai.32 v11, v4, 13
skip_4_49:
        vst v4, 115(x8) | vcmul.h v10, v6, v5
        vld.c1 v6, -88(x9) | vcmul.l v10, v10, v2
        sw x3, -40(x8) | vsrai.32 v3, v10, 31
        vst.c0 v1, -24(x8) | vmac v1, v5
        sltiu x13, x13, -1428 | vadds.32 v11, v0, v2
        vld.c0 v2, 40(x8) | vmacz v0, v0
         | vsati.8 v3, v2, 25
        lbu x12, 114(x9) | vunpkl.16 v0, v2
        xor x5, x6, x5 | vsubs.32 v10, v5, v6
        lui x15, 730299 | vmva v3
        xor x2, x5, x6 | vsati.8 v4, v11, 25
        xor x10, x13, x11 | vsrl.32 v2, v7, v0
        vst v9, 40(x8) | vunpkh.16 v7, v2
         | vsrli.32 v5, v9, 1
        vst v2, -112(x8) | vsubs.16 v11, v5, v8
        vst.c1 v9, 48(x9) | vmva v0
        sh x5, -134(x9)
        vld.c1 v8, -64(x9) | vslli.32 v0, v9, 9
        sh x1, 31(x9) | vcmul.h v4, v8, v11
        vst.c0 v5, -112(x8) | vunpkl.32 v1, v3
        lh x2, 34(x8) | vsrli.8 v3, v11, 5
         | vsra.16 v1, v1, v8
        vst v2, -104(x8) | vadds.8 v8, v5, v8
        slti x6, x3, -1472 | vadd.8 v0, v4, v8
        vst v9, 104(x9) | vsrl.32 v9, v8, v0
        sh x6, -91(x9) | vcmul.l v4, v5, v11
        sltu x11, x13, x6 | vor.8 v5, v1, v3
        vst v0, -80(x9) | vadd.8 v10, v10, v8
        srl x5, x7, x14 | vor.16 v11, v6, v4
        lb x7, -67(x8) | vsll.8 v6, v10, v11
        or x5, x7, x7 | vwacc v2
        and x7, x2, x10 | vcmul.l v9, v6, v8
        vst.c0 v0, 64(x8) | vmac v2, v2
        lw x15, 154(x9) | vsati.32 v1, v5, 24
         | vxor.16 v3, v9, v9
        xor x10, x6, x2 | vsra.32 v10, v10, v3
        sh x12, 194(x9) | vunpkl.16 v7, v0
        bgeu x0, x7, skip_4_88 | vmacz v5, v5
        sra x12, x15, x13 | vsrli.16 v6, v11, 30
        slli x12, x8, 16 | vxor.8 v10, v8, v2
        jal x11, skip_4_91
skip_4_88:
        andi x7, x3, 1632 | vmin.8 v10, v1, v0
        lbu x15, -26(x8) | vslli.32 v9, v2, 11
skip_4_91:
        slt x5, x12, x5 | vclz.16 v5, v5
        andi x10, x13, -1077 | vmin.8 v0, v5, v11
        slt x10, x2, x5
        vst.c1 v11, -88(x9) | vsati.32 v11, v6, 24
        bge x3, x3, skip_4_98 | vunpkh.32 v7, v5
skip_4_98:
         | vmva v0
        ori x15, x13, -1072 | vmacz v2, v11
        vst.c1 v8, -40(x9) | vclz.32 v1, v4
        sub x12, x11, x14 | vadd.16 v4, v3, v3
        sltu x6, x13, x10 | vmin.8 v1, v6, v5
        sw x11, -62(x9) | vsati.8 v2, v2, 21
        vld.c1 v2, 104(x9) | vunpkl.32 v9, v8
        lbu x15, -177(x9) | vmin.8 v1, v11, v10
        srli x11, x13, 29 | vcmul.l v11, v8, v1
        sw x3, -76(x9) | vsrl.8 v0, v5, v3
        vst v6, 104(x9) | vcmul.h v3, v11, v10
        or x14, x13, x1 | vmac v8, v7
        addi x1, x3, 1244 | vmax.8 v5, v7, v5
        lbu x1, -115(x8) | vmin.8 v11, v11, v7
        sb x13, -105(x8) | vmva v10
        vst.c1 v9, -112(x9) | vpack.8 v6, v6, v4
        lhu x1, 24(x9) | vunpkl.16 v10, v5
        sltiu x15, x15, -1867 | vsrai.16 v4, v6, 21
        sltu x13, x3, x10 | vsubs.32 v1, v1, v7
        bge x10, x15, skip_4_118 | vclz.32 v7, v9
skip_4_118:
        blt x14, x11, skip_4_119 | vslli.16 v10, v8, 12
        srai x14, x15, 24 | vcmul.h v8, v5, v0
skip_4_119:
        srai x13, x11, 22 | vmacz v9, v5
        sw x11, 170(x9) | vand.32 v6, v3, v6
        bne x15, x3, skip_4_123 | vmac v10, v7
        sb x13, 69(x8) | vmax.32 v2, v1, v9
        lw x11, 1419(x0) | vmva v8
skip_4_123:
        or x11, x14, x11 | vsrl.8 v2, v11, v10
        ori x3, x8, 1754 | vunpkl.16 v2, v3
        vst.c0 v4, -64(x8) | vmva v3
        sh x12, 182(x8) | vslli.8 v5, v8, 19
        slt x2, x15, x6 | vand.8 v8, v11, v10
        beq x1, x3, skip_4_131 | vcmul.l v2, v0, v10
        bgeu x14, x6, skip_4_132 | vclz.16 v4, v9
skip_4_131:
        addi x14, x14, -2011 | vsrl.32 v4, v0, v8
        lui x15, 926589 | vslli.16 v6, v7, 30
        sw x7, -39(x8) | vand.8 v6, v9, v4
skip_4_132:
         | vmin.8 v6, v3, v8
        lw x7, 1721(x0) | vand.32 v9, v7, v1
        sub x2, x14, x15 | vunpkh.16 v6, v9
        sll x5, x13, x12 | vadds.8 v1, v4, v2
        vld v7, 91(x8) | vclz.16 v3, v1
        auipc x11, 576779 | vcmul.l v3, v4, v3
        blt x15, x12, skip_4_142 | vmax.16 v3, v4, v3
         | vwacc v3
skip_4_142:
        sh x13, 150(x9) | vadd.32 v9, v4, v3
        vst.c0 v2, -32(x8) | vcmul.l v2, v0, v2
         | vand.16 v4, v0, v5
        auipc x5, 283267 | vadds.16 v1, v1, v3
        sltu x10, x10, x15 | vcmul.l v11, v1, v4
        sh x13, 211(x8) | vmax.32 v3, v11, v6
        vst.c0 v1, 120(x8) | vxor.32 v10, v10, v10
        or x3, x1, x11 | vunpkl.16 v9, v9
        lh x6, 856(x0) | vadds.16 v3, v8, v3
        vld.c1 v2, 83(x9) | vwacc v0
        sub x12, x2, x10 | vadds.8 v4, v6, v1
        vst v9, -117(x9) | vcmul.h v3, v7, v2
        bgeu x15, x10, skip_4_156 | vcmul.l v4, v9, v7
        sb x2, -93(x9) | vclz.32 v2, v7
        lb x14, 1214(x0) | vcmul.h v10, v10, v7
        srl x3, x5, x2 | vwacc v4
skip_4_156:
        
        lbu x14, 231(x9) | vclz.16 v2, v9
        vld.c0 v4, 128(x8) | vclz.32 v9, v7
        lh x10, 1710(x0) | vsub.8 v7, v2, v5
        sw x7, 213(x8) | vclz.32 v5, v8
        lhu x5, 1551(x0) | vmacz v0, v6
        sh x2, -204(x9) | vslli.32 v4, v7, 19
        lh x12, -231(x8) | vmva v3
        sltu x12, x0, x2 | vmacz v9, v0
        vld.c1 v11, -16(x9)
        sltiu x13, x1, 766 | vmacz v6, v5
        vld.c0 v4, -37(x8) | vadd.8 v3, v8, v2
        jal x7, skip_4_172 | vwacc v11
        vld.c0 v7, -40(x8)
skip_4_172:
        vst.c1 v5, 32(x9) | vslli.32 v2, v11, 25
        bne x12, x3, skip_4_175 | vmacz v9, v0
        lbu x13, 31(x9) | vadd.16 v6, v11, v8
        sll x6, x5, x3 | vsati.16 v1, v8, 27
skip_4_175:
        bne x15, x11, skip_4_178 | vmac v5, v10
        or x11, x3, x12 | vcmul.l v5, v5, v8
skip_4_178:
        sltu x15, x6, x14 | vsrai.32 v4, v0, 5
        vst.c0 v9, -8(x8) | vwacc v2
        lb x2, -104(x8) | vsati.8 v9, v3, 5
        vst v4, 56(x9) | vslli.8 v11, v5, 4
        sw x1, -161(x9) | vsrl.16 v6, v2, v2
        slli x13, x7, 30 | vmacz v6, v9
        lw x1, 238(x9) | vsrli.32 v2, v2, 30
        sll x1, x0, x2 | vadds.32 v11, v4, v7
        sltiu x12, x11, 947 | vand.8 v7, v8, v2
        sw x7, -124(x8) | vunpkh.16 v9, v5
        xor x2, x13, x15 | vor.16 v8, v9, v9
        xor x5, x0, x7 | vsra.16 v1, v8, v2
        vst.c1 v0, 43(x9) | vsrai.16 v8, v2, 19
        slt x10, x2, x3 | vclz.8 v0, v5
        vst v3, 16(x8) | vslli.8 v11, v0, 9
        bge x0, x7, skip_4_195 | vsra.32 v5, v0, v2
        sw x15, 45(x8) | vmac v7, v7
skip_4_195:
        addi x5, x1, -269 | vmacz v10, v5
        vld.c0 v1, 8(x8) | vclz.8 v6, v10
        lbu x5, 249(x9) | vsati.32 v6, v9, 20
        lw x6, -181(x9)
        lbu x5, 1647(x0) | vpack.16 v8, v3, v0
        blt x5, x6, skip_4_202
        bge x1, x7, skip_4_203 | vsrli.8 v11, v9, 12
skip_4_203:
        addi x15, x5, 2037 | vwacc v2
skip_4_202:
        lui x13, 341737 | vcmul.l v7, v9, v4
        vst.c1 v8, 96(x9) | vslli.32 v6, v5, 3
        srl x11, x14, x10 | vsrl.16 v1, v0, v8
        lh x5, 1324(x0) | vpack.8 v11, v9, v4
        addi x7, x13, -916 | vadd.16 v5, v9, v10
        sll x2, x8, x7 | vslli.8 v0, v11, 27
        sh x13, 190(x9) | vadd.32 v11, v11, v1
        sra x5, x13, x13 | vmac v6, v10
        xor x14, x14, x11
        bgeu x2, x15, skip_4_214 | vclz.8 v1, v9
skip_4_214:
        vld v6, -13(x8) | vsra.16 v10, v0, v6
        add x3, x15, x2 | vmva v0
        vld.c0 v2, -64(x8) | vsub.16 v0, v9, v4
        sb x3, 94(x9) | vmac v2, v4
        vld.c1 v1, -88(x9) | vsub.32 v6, v10, v11
        srl x14, x15, x15 | vadd.16 v3, v6, v9
        sub x10, x11, x6 | vunpkh.32 v9, v6
        xori x3, x10, -113 | vmacz v11, v0
        sh x2, -47(x8) | vmin.8 v3, v9, v4
        vld.c0 v11, 112(x8) | vslli.8 v4, v11, 27
        or x1, x11, x13 | vsrl.16 v5, v9, v6
        bne x3, x2, skip_4_226 | vsub.32 v10, v11, v0
        vst v8, 48(x9) | vunpkl.16 v11, v10
        slt x7, x2, x14 | vsati.32 v8, v9, 27
skip_4_226:
        sub x7, x1, x10
         | vmac v2, v10
        bge x11, x2, skip_4_231 | vcmul.h v2, v2, v10
        bgeu x8, x5, skip_4_232
skip_4_231:
        lhu x2, -211(x9) | vmacz v11, v5
skip_4_232:
        or x3, x0, x6 | vclz.16 v5, v2
         | vsrli.32 v0, v11, 19
        bge x7, x11, skip_4_236 | vmax.32 v2, v6, v6
        vld.c0 v8, 112(x8)
        xor x13, x12, x7
skip_4_236:
        slti x10, x1, -872 | vsll.32 v0, v5, v3
         | vsubs.32 v10, v3, v6
        beq x7, x13, skip_4_241 | vclz.16 v11, v3
        sb x5, -35(x8) | vxor.8 v10, v6, v6
        vld.c1 v5, 80(x9) | vsub.16 v6, v6, v2
skip_4_241:
        sw x13, 54(x8) | vcmul.h v5, v4, v0
        lw x1, -219(x9) | vclz.8 v5, v2
        bge x12, x10, skip_4_246
        lb x12, -256(x8) | vsrli.32 v0, v6, 9
skip_4_246:
        vld.c0 v1, 40(x8)
        sh x10, 74(x8) | vsati.32 v5, v8, 11
        sltu x3, x3, x3 | vmax.32 v9, v3, v10
        vst.c0 v5, -96(x8) | vsrli.32 v7, v10, 5
        sltu x6, x5, x7 | vmax.32 v1, v3, v7
        lbu x5, -13(x8) | vsati.16 v6, v11, 16
        blt x8, x2, skip_4_254 | vmin.32 v6, v7, v1
        sw x13, -15(x9)
        vld.c0 v10, 96(x8) | vsrl.8 v6, v11, v6
        blt x8, x3, skip_4_257 | vsubs.32 v3, v0, v11
skip_4_254:
        srai x13, x12, 13 | vsra.8 v11, v2, v11
        or x13, x11, x12 | vxor.32 v0, v1, v2
        lw x10, -107(x9) | vmva v4
skip_4_257:
        srl x10, x13, x2 | vcmul.l v10, v10, v5
        lbu x10, 53(x8) | vmacz v11, v4
        vst v7, 96(x9) | vunpkh.32 v6, v9
        sw x2, -54(x9) | vwacc v2
        sltu x1, x3, x5 | vmin.32 v1, v10, v5
        sb x10, -255(x9) | vcmul.h v11, v8, v8
        lh x13, 1102(x0) | vsub.8 v11, v11, v10
        srli x14, x10, 23 | vslli.8 v9, v10, 24
        lhu x5, 253(x9) | vcmul.h v8, v7, v10
        lbu x1, 172(x8) | vwacc v8
        or x1, x8, x15 | vmax.8 v8, v11, v8
        sltu x1, x14, x3 | vunpkh.16 v7, v11
        add x3, x15, x11
        sra x10, x11, x10 | vsrai.16 v0, v4, 18
        slt x13, x12, x11 | vsrl.32 v3, v6, v9
        sh x13, 30(x8) | vpack.16 v4, v10, v8
        beq x11, x13, skip_4_277 | vmva v3
        sll x6, x5, x14 | vcmul.l v11, v7, v9
        lh x13, 512(x0) | vsati.16 v3, v4, 4
skip_4_277:
        sw x13, -243(x9) | vsra.16 v6, v9, v11
        slti x15, x6, -1096 | vslli.8 v2, v9, 15
        sb x11, -73(x8) | vadd.16 v5, v9, v10
         | vadds.8 v5, v2, v5
        srli x2, x6, 16 | vsra.16 v10, v0, v3
        and x12, x0, x3 | vadd.8 v8, v4, v7
        vld.c0 v10, 123(x8) | vcmul.l v4, v1, v8
        vst v9, -8(x9) | vmacz v10, v3
        lui x2, 367336 | vclz.32 v4, v0
        sltu x12, x0, x3 | vcmul.l v10, v8, v3
        sltu x13, x0, x15 | vmacz v2, v4
        vst v2, -117(x9) | vunpkh.16 v4, v7
        ori x2, x11, 1322 | vadds.16 v9, v7, v0
        vst v9, 40(x8) | vcmul.l v5, v1, v10
        sh x15, 126(x8) | vwacc v10
        vld.c1 v8, -77(x9)
        lb x13, 148(x9) | vclz.32 v9, v1
         | vcmul.l v7, v0, v4
        blt x15, x12, skip_4_298 | vmacz v5, v2
        vld.c1 v3, -40(x9) | vmacz v0, v9
        sll x12, x7, x6 | vslli.32 v4, v10, 2
skip_4_298:
        lbu x15, 475(x0) | vsrai.16 v4, v3, 11
        sb x1, 199(x8) | vmac v3, v6
        sub x5, x10, x3 | vcmul.h v1, v7, v9
        sb x12, -145(x9)
        vld.c0 v6, -13(x8)
        beq x12, x15, skip_4_306 | vmva v6
        add x7, x0, x12 | vclz.32 v3, v0
skip_4_306:
        sh x3, -92(x9) | vxor.8 v3, v0, v1
        vld.c0 v10, -88(x8)
        srl x7, x14, x12 | vmac v7, v11
        sw x7, -147(x9) | vadds.8 v4, v5, v8
        sb x6, 164(x8) | vunpkh.32 v8, v9
        and x11, x11, x6 | vxor.8 v3, v8, v4
        bne x0, x13, skip_4_314 | vcmul.l v2, v1, v3
skip_4_314:
        lb x1, 1973(x0) | vpack.16 v1, v0, v10
        lh x12, -158(x8) | vclz.16 v0, v8
        sltiu x12, x7, 1110 | vslli.32 v3, v8, 15
        sub x11, x5, x11 | vpack.16 v5, v7, v6
        or x13, x13, x13 | vsrli.8 v3, v4, 25
        sll x12, x11, x2 | vsrli.32 v6, v9, 8
        lbu x1, -44(x8) | vslli.32 v9, v5, 19
        vst v5, -120(x8) | vcmul.h v1, v1, v8
        srl x2, x10, x7 | vsubs.16 v11, v2, v10
        srai x6, x8, 9 | vsrli.16 v8, v4, 29
        vst.c0 v3, 32(x8) | vsrai.32 v9, v1, 0
        slti x5, x3, -122
        vst v11, -93(x8)
        lbu x5, 1408(x0) | vsrli.32 v0, v6, 1
        sra x3, x11, x5 | vclz.16 v3, v10
         | vunpkh.32 v1, v8
        or x2, x0, x2 | vand.16 v3, v3, v7
        addi x7, x3, -2026 | vsub.8 v7, v8, v0
        xori x2, x1, 1601
        sh x1, 209(x9) | vpack.16 v6, v3, v2
        beq x11, x3, skip_4_335 | vmin.16 v8, v11, v4
        bgeu x11, x1, skip_4_336 | vsrl.8 v11, v8, v10
skip_4_336:
        vld v3, 80(x8) | vcmul.l v0, v11, v6
        vld v7, 112(x9) | vslli.32 v6, v9, 15
skip_4_335:
        ori x1, x13, 1425 | vclz.8 v9, v4
        sw x6, -201(x8)
        xor x6, x5, x10 | vadds.8 v0, v2, v0
        vst.c0 v3, 99(x8) | vmva v5
        vld v7, -13(x9) | vxor.16 v2, v4, v4
        sh x3, -122(x8) | vmacz v11, v1
        sh x11, 70(x9) | vslli.8 v10, v6, 2
        or x13, x7, x10
        auipc x15, 3951 | vxor.8 v0, v3, v4
        beq x13, x5, skip_4_348 | vcmul.h v0, v3, v7
skip_4_348:
        jal x7, skip_4_349 | vmin.16 v2, v11, v6
        sh x12, 220(x9) | vmva v3
skip_4_349:
        bge x14, x2, skip_4_351 | vmax.16 v2, v2, v10
        sub x10, x14, x11 | vxor.32 v10, v10, v3
        slt x11, x0, x6 | vsra.8 v11, v6, v11
        lb x3, 285(x0) | vslli.8 v11, v4, 19
skip_4_351:
        sra x5, x12, x15 | vmva v9
        ori x14, x5, 1235 | vxor.16 v4, v7, v9
        blt x3, x14, skip_4_357 | vmacz v2, v10
        blt x3, x1, skip_4_358
        bgeu x14, x13, skip_4_359 | vsrl.16 v1, v0, v10
skip_4_357:
skip_4_359:
        lhu x11, -221(x9) | vcmul.l v2, v3, v2
skip_4_358:
        andi x11, x1, -1699 | vcmul.l v10, v5, v6
         | vmin.16 v5, v4, v0
        vld.c0 v4, -109(x8) | vadd.16 v5, v0, v1
        lbu x11, 152(x9) | vsrai.16 v6, v9, 10
        sltu x7, x5, x2 | vunpkh.32 v10, v3
        slt x14, x14, x7 | vxor.32 v3, v6, v2
        vst.c0 v7, 80(x8) | vsll.32 v2, v0, v11
        lhu x13, 137(x8)
        bltu x12, x15, skip_4_369 | vwacc v11
        sra x3, x7, x15 | vadd.16 v2, v2, v7
        lb x11, 86(x8) | vadd.32 v4, v5, v4
skip_4_369:
        xori x14, x13, -139 | vxor.8 v9, v8, v11
        lh x6, -35(x8) | vadds.8 v5, v10, v1
        sll x2, x5, x12 | vxor.8 v1, v11, v3
        sltu x13, x14, x15 | vunpkh.16 v8, v8
         | vadds.32 v2, v9, v5
        sltu x3, x13, x12 | vmac v3, v8
        srl x15, x8, x10 | vcmul.h v0, v7, v10
        and x13, x10, x6 | vsrai.8 v3, v5, 27
        sb x1, -2(x8) | vcmul.l v9, v6, v10
        sub x6, x11, x7 | vmva v2
        bltu x5, x6, skip_4_382
        vld.c1 v4, 0(x9)
        xori x13, x0, -618 | vsrai.8 v2, v0, 31
skip_4_382:
        vld v8, 48(x9) | vcmul.l v10, v11, v4
        bltu x10, x2, skip_4_386 | vsrli.8 v5, v2, 26
        xor x7, x11, x7 | vsrli.16 v11, v8, 30
skip_4_386:
         | vsrai.8 v8, v6, 0
        xor x12, x5, x7 | vsrai.32 v7, v11, 3
        slli x11, x0, 18 | vsra.32 v2, v4, v7
        vld.c0 v11, 48(x8)
        lw x2, -85(x9) | vslli.8 v7, v0, 14
        lhu x10, 47(x8) | vand.16 v9, v4, v11
        sltu x2, x10, x11 | vand.8 v5, v9, v10
         | vcmul.l v5, v9, v3
        lhu x14, 24(x8) | vmax.8 v11, v6, v6
        bgeu x7, x6, skip_4_397
        lui x11, 295567 | vsrai.32 v4, v8, 29
skip_4_397:
         | vadd.16 v2, v3, v5
        sb x15, 127(x8) | vmacz v7, v1
        lh x10, 819(x0) | vmax.8 v4, v8, v8
        vld v11, -88(x9) | vmacz v5, v9
        bgeu x5, x10, skip_4_403 | vsati.8 v8, v3, 15
        sra x14, x3, x10 | vmin.8 v8, v1, v4
skip_4_403:
        beq x12, x6, skip_4_405 | vpack.16 v5, v5, v9
        vst v5, -117(x9) | vsrli.32 v6, v6, 13
        slt x6, x0, x7 | vmin.16 v0, v10, v8
skip_4_405:
        beq x14, x6, skip_4_408 | vunpkh.32 v3, v2
        vst.c1 v0, -64(x9) | vsrl.16 v8, v2, v7
        addi x2, x15, -1084 | vpack.8 v7, v10, v9
skip_4_408:
        sh x15, 19(x9) | vcmul.h v11, v8, v8
        beq x11, x12, skip_4_412 | vclz.8 v3, v5
        sub x7, x1, x5 | vmin.8 v3, v7, v11
        blt x13, x10, skip_4_414 | vsrli.16 v5, v1, 15
skip_4_412:
        sb x11, 89(x8) | vor.16 v8, v11, v3
skip_4_414:
        slt x12, x7, x12 | vand.16 v11, v11, v8
        auipc x12, 731816 | vunpkh.32 v6, v7
        sltiu x6, x7, 1571
        lui x7, 634002 | vmin.32 v1, v3, v2
        vld.c1 v5, 56(x9) | vsubs.16 v7, v7, v10
        lbu x6, 132(x8) | vor.32 v2, v10, v11
        sra x13, x1, x2 | vsub.8 v0, v5, v7
        lhu x6, -111(x8) | vsati.16 v0, v2, 0
        sra x14, x14, x12 | vwacc v4
        blt x6, x7, skip_4_425 | vsra.32 v2, v9, v2
        ori x14, x13, 920 | vsubs.32 v1, v9, v3
        lbu x12, 191(x8) | vadds.32 v1, v5, v11
skip_4_425:
        blt x3, x13, skip_4_428 | vsub.16 v4, v6, v3
skip_4_428:
        or x5, x2, x13 | vsll.32 v5, v2, v9
        beq x6, x12, skip_4_430 | vand.32 v2, v8, v9
        sb x14, 84(x8) | vunpkh.16 v0, v5
        lb x3, 1972(x0) | vmac v7, v1
        xori x15, x10, -1645 | vsati.8 v1, v4, 6
skip_4_430:
        sra x13, x12, x10
        bge x8, x1, skip_4_435 | vxor.8 v6, v7, v8
        lw x7, -236(x8) | vslli.8 v1, v6, 1
        sltiu x7, x0, 342 | vunpkh.16 v0, v6
        vst.c1 v1, -16(x9) | vsubs.16 v4, v3, v6
skip_4_435:
        sb x15, -62(x9) | vmva v5
        lbu x1, 1272(x0) | vcmul.l v0, v9, v5
        srl x7, x5, x14 | vslli.32 v9, v3, 23
        sra x2, x1, x2 | vcmul.l v2, v1, v0
        vst.c1 v6, -64(x9) | vslli.8 v6, v7, 23
        sll x14, x3, x13 | vor.32 v2, v0, v11
        vld v4, -128(x9) | vsrai.16 v11, v8, 19
        lb x15, -99(x9) | vsrli.32 v3, v9, 10
        vld.c1 v1, -112(x9) | vunpkl.16 v0, v2
        beq x6, x7, skip_4_448 | vcmul.h v11, v7, v7
        sb x5, 7(x8) | vsati.16 v2, v8, 27
        lh x1, 422(x0) | vsra.8 v5, v3, v5
skip_4_448:
        vst.c1 v6, 3(x9) | vadd.8 v2, v9, v6
        lui x14, 931892
        lbu x6, 967(x0) | vadds.16 v0, v9, v5
        jal x2, skip_4_454 | vsra.32 v4, v6, v2
skip_4_454:
         | vsub.32 v5, v0, v1
        and x11, x10, x14 | vclz.32 v3, v5
        addi x11, x6, 1711 | vwacc v2
        add x12, x11, x6 | vpack.16 v3, v6, v6
        srl x1, x1, x14 | vslli.8 v8, v7, 7
        sw x11, 106(x8) | vsrai.32 v4, v1, 25
        auipc x6, 584403 | vsub.16 v5, v2, v10
        srl x11, x2, x6
        vst v4, -80(x9) | vcmul.h v1, v10, v6
        ori x6, x5, -1241 | vadd.8 v8, v2, v7
        sll x3, x8, x15 | vunpkh.32 v5, v3
        bge x15, x1, skip_4_466 | vsra.32 v9, v3, v2
skip_4_466:
        vst v11, -16(x8) | vsati.16 v8, v3, 8
        or x13, x10, x15 | vcmul.h v0, v2, v9
        sub x12, x2, x2 | vsrli.16 v10, v4, 28
         | vsra.8 v10, v9, v8
        lbu x2, 143(x9) | vmax.32 v0, v10, v8
        lbu x14, -188(x8) | vsati.16 v10, v6, 19
        and x5, x1, x12 | vmacz v11, v3
        blt x11, x11, skip_4_474 | vsrli.16 v4, v9, 18
        vld.c0 v1, -16(x8) | vsra.32 v3, v7, v1
skip_4_474:
        vst v6, -88(x9) | vadds.8 v4, v2, v7
        sh x15, -134(x9) | vcmul.h v4, v10, v5
        or x12, x5, x15 | vsubs.32 v6, v0, v7
        sw x3, -90(x9) | vcmul.l v4, v1, v9
        bne x13, x2, skip_4_480 | vsrli.8 v7, v8, 5
skip_4_480:
        srli x1, x8, 13 | vclz.16 v7, v0
        addi x2, x0, -199 | vor.8 v3, v4, v11
         | vsrai.32 v2, v5, 20
        srli x6, x10, 6 | vsati.16 v5, v1, 20
        srai x7, x3, 20 | vcmul.h v3, v4, v0
        vst.c1 v4, 24(x9) | vclz.16 v1, v5
        srli x3, x2, 0 | vmin.32 v9, v4, v8
        add x10, x10, x7
        vld.c0 v11, 24(x8) | vunpkh.16 v0, v8
        or x2, x11, x6
        vld.c1 v3, -56(x9) | vcmul.l v5, v2, v1
         | vsrai.32 v11, v0, 1
        sub x10, x7, x11 | vsub.16 v11, v10, v7
        sltu x7, x15, x1 | vsrl.32 v11, v11, v2
        vld.c1 v4, 83(x9) | vsrli.32 v5, v0, 28
        beq x15, x14, skip_4_496
        sb x15, 225(x9) | vsubs.8 v5, v10, v10
        and x10, x8, x12 | vsrli.16 v10, v9, 15
skip_4_496:
        and x14, x1, x2 | vcmul.h v6, v2, v3
        vld v8, 64(x8) | vor.32 v2, v9, v11
        lhu x10, -214(x8) | vmac v0, v3
        srl x2, x12, x13 | vcmul.h v4, v0, v1
         | vsati.32 v5, v10, 25
        bgeu x5, x5, skip_4_504
        vld v1, 72(x9) | vadd.16 v9, v3, v6
        srl x5, x8, x2 | vmin.16 v4, v1, v8
         | vsub.8 v0, v7, v9
skip_4_504:
        vld.c0 v7, -125(x8) | vclz.16 v9, v0
        jal x7, skip_4_509 | vsra.8 v4, v1, v8
skip_4_509:
        auipc x5, 601140 | vcmul.l v7, v9, v6
        xor x15, x14, x7 | vsll.16 v10, v2, v7
        sh x2, -132(x9) | vcmul.l v6, v8, v5
        vld.c1 v6, -29(x9) | vwacc v7
        bne x5, x14, skip_4_514 | vcmul.h v0, v0, v5
        vst.c0 v10, -96(x8) | vsati.16 v11, v5, 16
skip_4_514:
        vld.c0 v4, -72(x8) | vmax.16 v10, v4, v0
        add x15, x14, x12 | vsrai.32 v11, v5, 4
        xori x12, x6, 1815 | vsubs.8 v1, v3, v9
        xor x14, x1, x10 | vcmul.h v3, v4, v8
        addi x12, x10, 1291 | vsrai.32 v6, v7, 20
        lh x3, -97(x8) | vadds.8 v8, v6, v8
        and x15, x5, x3 | vcmul.l v10, v7, v10
        lbu x5, -113(x8) | vsra.16 v2, v1, v4
        beq x10, x3, skip_4_524 | vsrli.32 v9, v5, 0
        bne x6, x2, skip_4_525 | vsrai.32 v4, v4, 31
        sub x7, x14, x7 | vslli.8 v8, v2, 18
        lhu x2, 246(x8) | vsati.8 v2, v2, 15
skip_4_524:
        addi x11, x13, 768 | vclz.32 v6, v0
skip_4_525:
        sub x10, x0, x6 | vmacz v7, v5
        srl x3, x14, x11 | vsati.8 v1, v10, 30
        sltiu x3, x12, 292 | vsrli.16 v10, v6, 30
        addi x2, x10, 1446 | vsubs.32 v5, v5, v10
        vld.c1 v2, -77(x9) | vcmul.l v7, v7, v6
        vld.c1 v3, -104(x9)
        sra x1, x10, x1 | vsrai.8 v4, v9, 25
        sh x12, -125(x9) | vunpkl.16 v9, v1
        sltu x3, x6, x14 | vmax.8 v1, v1, v11
        sltiu x11, x13, -29 | vmin.8 v0, v7, v1
        sh x1, 170(x9) | vsrai.8 v10, v10, 30
        vld v6, 51(x8) | vsubs.32 v11, v2, v2
        lbu x3, 1114(x0) | vsati.16 v8, v5, 29
        blt x11, x10, skip_4_542
skip_4_542:
        sra x6, x3, x7 | vsrli.16 v1, v3, 12
        sltu x14, x11, x11 | vmin.8 v7, v7, v1
        xor x10, x12, x11 | vclz.16 v10, v0
        srai x3, x8, 17 | vwacc v6
        sub x1, x14, x2
        lhu x11, 1182(x0) | vsub.8 v5, v0, v7
        vld.c0 v6, 88(x8)
        srli x14, x3, 4 | vsrli.8 v2, v8, 25
         | vslli.16 v7, v4, 11
        vld.c1 v10, 104(x9) | vsati.32 v6, v2, 7
        sb x15, -106(x9) | vcmul.h v10, v10, v4
        lhu x3, -147(x9) | vxor.16 v8, v6, v0
        blt x15, x7, skip_4_555 | vcmul.l v1, v10, v2
        lui x13, 911635 | vsub.32 v0, v11, v4
        bne x12, x14, skip_4_557 | vxor.16 v5, v3, v7
skip_4_555:
        slti x2, x5, 1320 | vclz.8 v11, v11
        add x14, x15, x5 | vand.8 v6, v5, v9
        sb x11, 46(x8) | vmin.16 v1, v11, v2
skip_4_557:
        lbu x7, 245(x8) | vmacz v3, v6
        blt x0, x2, skip_4_562 | vpack.8 v3, v0, v3
skip_4_562:
        sb x13, -156(x9) | vpack.16 v7, v11, v6
        sw x1, 89(x9)
        vst v5, 104(x8) | vunpkh.16 v0, v10
        sub x13, x1, x2 | vmin.16 v9, v6, v1
        srl x14, x0, x13 | vand.8 v3, v9, v6
        lbu x2, -11(x8) | vwacc v4
         | vsubs.8 v2, v11, v7
        sll x2, x7, x7 | vsrli.16 v4, v5, 0
        vst.c0 v0, 72(x8) | vcmul.l v6, v5, v7
         | vmin.8 v9, v11, v11
        
        bltu x5, x5, skip_4_574 | vcmul.l v5, v3, v5
        lh x13, -199(x9) | vmin.32 v4, v9, v4
        srl x12, x14, x3 | vor.32 v2, v1, v8
        lhu x10, 68(x9)
skip_4_574:
        slt x1, x10, x11 | vmacz v3, v6
        bltu x12, x7, skip_4_579 | vsrai.8 v0, v1, 0
skip_4_579:
        vld.c1 v2, 16(x9) | vcmul.l v10, v5, v9
        lw x14, 62(x9) | vslli.32 v7, v0, 25
        beq x15, x7, skip_4_582
        bltu x10, x6, skip_4_583 | vmacz v3, v1
        vst.c0 v5, -80(x8) | vmac v4, v6
        blt x2, x7, skip_4_585 | vunpkh.16 v8, v0
skip_4_582:
        vld.c0 v0, -16(x8) | vcmul.l v3, v11, v11
skip_4_583:
        xor x3, x0, x2 | vmac v7, v2
        srl x2, x11, x11 | vsati.32 v11, v2, 13
skip_4_585:
        blt x7, x6, skip_4_589 | vunpkl.16 v5, v6
        srl x14, x1, x11 | vsrli.8 v8, v9, 0
        srli x5, x7, 29 | vsrl.8 v10, v8, v8
skip_4_589:
        andi x13, x0, 806 | vmacz v11, v8
        xor x7, x0, x3 | vsrli.8 v11, v2, 24
        vst.c0 v4, 64(x8) | vmacz v8, v10
        bne x2, x6, skip_4_595 | vmva v11
        sub x13, x1, x14 | vsrl.16 v4, v10, v0
skip_4_595:
        and x14, x14, x1 | vxor.8 v1, v3, v6
        vld.c1 v3, -53(x9) | vclz.32 v2, v2
        add x6, x15, x2 | vsati.8 v10, v10, 14
        slli x3, x2, 24
        slti x15, x5, -662 | vand.32 v2, v11, v4
        lhu x3, 22(x9) | vcmul.h v3, v11, v4
        
        add x3, x15, x15
        sub x11, x14, x12
        auipc x1, 93673 | vmin.8 v9, v11, v8
        lui x2, 299087 | vsrl.8 v9, v1, v7
        bne x12, x6, skip_4_608 | vsati.16 v6, v9, 11
        lb x6, 229(x8) | vsubs.32 v11, v8, v4
skip_4_608:
        sra x3, x1, x3 | vsubs.8 v0, v1, v5
        bgeu x14, x15, skip_4_611 | vand.8 v11, v0, v6
        or x15, x13, x15 | vsati.16 v0, v6, 28
        lhu x3, 180(x9) | vmac v5, v4
skip_4_611:
        slt x2, x3, x10 | vsub.16 v4, v9, v11
        ori x2, x13, -842 | vmac v2, v4
        lui x3, 747276 | vslli.8 v7, v11, 29
         | vsll.16 v5, v6, v0
        vst.c1 v9, -40(x9)
        lbu x5, -57(x8) | vmin.32 v0, v11, v5
        sw x0, 0x0C(x4)
        ebreak
