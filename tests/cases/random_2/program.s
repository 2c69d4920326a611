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
        nop
        nop
        | vwacc v1
        li x4, 0x4100
        li x3, 2
        sw x3, 0x0C(x4)
        li x3, 1
        sw x3, 0x0C(x4)
        vst v10, -45(x8) | vxor.32 v5, v8, v7
        lw x1, 220(x9) | vsati.32 v2, v8, 11
        sltiu x1, x3, -929 | vmax.32 v10, v8, v2
         | vunpkh.32 v9, v5
        auipc x11, 524081 | vunpkh.32 v8, v8
        bgeu x14, x11, skip_2_5 | vsati.16 v10, v3, 20
        bgeu x13, x6, skip_2_6 | vclz.32 v8, v10
        sh x15, 119(x8) | vclz.8 v5, v11
        add x5, x15, x2 | vadd.16 v9, v3, v10
skip_2_5:
        bne x0, x12, skip_2_9 | vslli.16 v11, v0, 3
skip_2_6:
        lui x3, 173860 | vmac v0, v0
skip_2_9:
        vst v6, -40(x8) | vpack.8 v2, v0, v0
        slti x13, x14, 295 | vmac v4, v7
        sh x1, -99(x9) | vsubs.8 v10, v10, v5
        blt x11, x3, skip_2_14 | vcmul.l v4, v4, v9
         | vadds.32 v0, v4, v0
        slt x3, x2, x11 | vxor.8 v3, v3, v11
        lw x6, 112(x8) | vmin.32 v0, v2, v0
skip_2_14:
        lui x3, 505131 | vmac v2, v3
        sra x1, x12, x14 | vsra.32 v6, v3, v10
        bltu x15, x10, skip_2_20 | vunpkh.32 v8, v9
        xor x2, x14, x11
         | vcmul.l v4, v0, v10
        lbu x2, 64(x0)
skip_2_20:
        vld.c1 v4, -96(x9)
        srli x15, x2, 12 | vcmul.l v6, v11, v7
        sltu x7, x10, x2 | vmac v9, v5
        vld v4, -109(x9) | vsrl.8 v5, v4, v7
        sh x15, 47(x9) | vadds.16 v9, v4, v8
        lb x14, 393(x0) | vsra.8 v6, v1, v1
        jal x14, skip_2_30 | vmacz v11, v10
skip_2_30:
        jal x7, skip_2_31 | vpack.16 v1, v5, v8
        sltiu x12, x6, 1728 | vsrli.16 v5, v9, 9
        lbu x15, -72(x9) | vsrl.16 v6, v4, v11
skip_2_31:
        vst.c0 v11, 56(x8) | vor.8 v11, v3, v8
        vst.c0 v7, -128(x8) | vunpkh.32 v10, v2
        beq x10, x5, skip_2_36 | vsra.8 v4, v11, v9
        sb x13, 188(x8) | vsra.32 v2, v7, v11
        sra x2, x7, x1 | vor.32 v1, v9, v7
        jal x7, skip_2_39
skip_2_36:
        vld.c0 v2, -64(x8) | vsrl.32 v4, v2, v0
        addi x11, x1, 1084 | vsubs.32 v4, v7, v10
        sltu x15, x12, x15
skip_2_39:
        bge x7, x14, skip_2_43 | vunpkh.16 v8, v10
        or x13, x12, x3 | vmin.8 v3, v7, v8
        slti x6, x1, 1058 | vsrli.16 v5, v1, 21
skip_2_43:
        lh x3, 216(x9) | vsati.32 v3, v4, 20
        xor x5, x11, x5 | vmacz v2, v3
        slli x12, x14, 21 | vwacc v9
        lw x15, 1636(x0) | vor.32 v1, v5, v4
        lb x3, 232(x9) | vsrli.16 v6, v2, 1
        srl x3, x7, x2
        ori x13, x10, 1793 | vadds.16 v5, v3, v7
        xor x3, x0, x5 | vcmul.h v5, v4, v1
        addi x5, x15, 708 | vclz.8 v2, v2
        bltu x11, x6, skip_2_55 | vsrai.32 v11, v9, 25
        srli x1, x10, 20 | vand.32 v1, v9, v8
skip_2_55:
        sb x15, 165(x9) | vsrl.8 v1, v7, v9
        sub x14, x12, x3 | vsrl.32 v0, v4, v1
        vst v10, -88(x9) | vunpkl.32 v3, v1
        lb x12, 247(x0) | vmac v8, v5
        vst.c0 v8, -128(x8) | vmac v7, v3
        vst.c0 v11, 43(x8) | vpack.8 v8, v1, v2
        vst v2, 43(x9) | vsll.16 v4, v1, v8
        sra x6, x6, x12 | vsrli.16 v11, v2, 6
        slt x12, x0, x5 | vmva v0
        vld.c0 v11, 112(x8) | vsrli.8 v9, v5, 2
        vst.c1 v10, -40(x9) | vsati.32 v4, v3, 10
        bge x8, x6, skip_2_68 | vadd.16 v4, v10, v1
skip_2_68:
        vst v8, 40(x9) | vand.32 v11, v3, v6
        vst.c0 v7, 51(x8) | vand.8 v9, v7, v7
        xor x11, x8, x13 | vmacz v5, v9
        vst.c1 v3, -64(x9) | vunpkl.32 v1, v0
        vld v7, 0(x9)
        lh x15, 540(x0) | vmva v6
        vld.c0 v7, -85(x8) | vsrli.8 v9, v4, 14
        and x15, x8, x7 | vsll.32 v6, v3, v10
        slt x1, x6, x14 | vmva v11
        lbu x10, 148(x9) | vsrai.8 v3, v3, 3
        sb x12, 140(x8) | vsll.8 v8, v4, v1
        lui x7, 965100 | vsubs.16 v0, v0, v7
        xor x14, x3, x5 | vmac v9, v2
        vld.c1 v6, -88(x9) | vadd.16 v8, v10, v4
        lhu x12, 398(x0) | vand.16 v5, v10, v4
        jal x6, skip_2_84 | vwacc v0
        slti x12, x15, 1519 | vsubs.8 v2, v9, v0
skip_2_84:
        sll x15, x8, x7 | vmac v3, v9
        vld.c0 v3, -72(x8) | vmacz v1, v0
        vld.c1 v8, -16(x9) | vsra.16 v6, v2, v2
        lhu x11, -69(x8) | vsati.32 v10, v7, 10
        lw x3, -233(x8) | vadds.32 v6, v9, v10
        xori x11, x11, 1417 | vpack.8 v5, v10, v0
        beq x8, x1, skip_2_92 | vclz.16 v9, v4
        vst.c0 v10, 59(x8) | vmva v2
        lbu x7, 1006(x0) | vmva v7
        vst.c0 v8, 96(x8) | vmacz v3, v10
skip_2_92:
        bgeu x10, x11, skip_2_96 | vsati.16 v5, v9, 25
        andi x15, x0, -1954 | vadd.8 v7, v1, v1
        xor x7, x7, x13 | vadds.32 v5, v1, v8
        sb x5, -238(x9) | vcmul.l v7, v2, v11
skip_2_96:
        vst.c0 v10, -125(x8) | vsrli.8 v11, v9, 20
        and x6, x0, x10 | vsrl.16 v4, v1, v8
        xor x7, x5, x7 | vsrli.8 v8, v10, 14
        sltu x11, x5, x10 | vsra.8 v0, v6, v7
        vst v11, 120(x8) | vmacz v11, v3
        slt x2, x11, x14 | vmin.16 v9, v0, v0
        andi x2, x6, 1823 | vsub.16 v2, v2, v7
        bltu x2, x6, skip_2_107
        bltu x15, x6, skip_2_108 | vsrli.8 v6, v2, 11
skip_2_107:
        sh x1, -193(x9) | vmacz v9, v5
        vst v5, -16(x8) | vmac v5, v1
skip_2_108:
        lbu x15, -122(x9) | vsubs.16 v8, v0, v0
        srai x3, x15, 3 | vwacc v7
         | vmin.8 v10, v2, v11
        sll x2, x3, x7 | vclz.32 v8, v2
        slt x5, x13, x15 | vslli.8 v10, v6, 13
        lhu x14, 253(x9) | vmacz v8, v1
        vst.c0 v11, -53(x8) | vcmul.l v9, v8, v11
        bltu x12, x13, skip_2_118 | vsub.32 v5, v2, v8
        slli x14, x11, 29 | vmacz v0, v5
skip_2_118:
        sltu x1, x13, x2 | vsubs.16 v6, v3, v0
        srl x3, x15, x3 | vmac v10, v4
        vst.c0 v0, -128(x8) | vmac v3, v6
        bltu x3, x6, skip_2_123 | vmva v4
        slli x10, x11, 18 | vsrli.32 v6, v4, 29
        sw x7, -248(x8) | vcmul.h v9, v7, v11
skip_2_123:
        or x12, x12, x11 | vadds.8 v5, v1, v11
        srai x5, x10, 12 | vunpkh.16 v1, v4
        bgeu x0, x12, skip_2_128 | vmva v0
skip_2_128:
        lh x1, -18(x9) | vpack.8 v3, v9, v3
        lh x6, 1072(x0)
        sb x15, 246(x8) | vcmul.l v4, v11, v10
        add x7, x3, x11 | vcmul.l v11, v7, v4
        vld.c0 v10, -125(x8) | vcmul.h v11, v10, v7
        sll x15, x6, x2 | vslli.16 v1, v8, 9
        and x7, x5, x14 | vsati.16 v10, v9, 21
        add x1, x2, x5 | vunpkl.16 v2, v0
        addi x2, x1, 818 | vslli.16 v10, v10, 11
        lhu x5, 1785(x0) | vclz.16 v1, v3
        sw x14, -76(x8) | vunpkl.16 v2, v1
        sw x6, -171(x9) | vsrli.32 v2, v9, 15
         | vmacz v6, v4
        sltu x5, x8, x13 | vmin.32 v4, v10, v0
        vst.c1 v4, -64(x9) | vclz.16 v9, v6
        bgeu x12, x3, skip_2_144 | vcmul.h v1, v9, v2
        lhu x3, 127(x9) | vsll.8 v1, v5, v5
skip_2_144:
        ori x3, x5, 1810 | vslli.32 v0, v0, 7
        or x1, x0, x11 | vsrli.8 v1, v0, 1
        and x2, x10, x13 | vsra.8 v11, v0, v2
        sub x5, x8, x5 | vsrai.32 v8, v4, 7
        vld.c0 v2, -32(x8) | vadd.8 v10, v1, v10
        bne x11, x1, skip_2_151 | vsrai.32 v1, v3, 17
skip_2_151:
        vld v1, 11(x9) | vmva v2
        bge x5, x13, skip_2_153 | vsrl.16 v10, v5, v11
        bgeu x1, x10, skip_2_154 | vsrli.32 v6, v8, 3
skip_2_153:
        vld v11, 16(x9) | vsati.8 v10, v2, 15
        bge x6, x12, skip_2_156 | vadd.32 v10, v2, v11
        vst.c1 v2, 0(x9) | vmax.32 v1, v11, v6
skip_2_154:
skip_2_156:
         | vcmul.l v3, v0, v10
        slt x6, x1, x5 | vunpkh.32 v7, v0
        and x10, x8, x12 | vsra.8 v6, v1, v7
        lhu x14, 50(x8) | vclz.8 v8, v2
        and x15, x0, x1 | vmin.32 v6, v5, v9
        sb x2, 92(x8) | vadd.8 v9, v0, v3
        auipc x1, 835268 | vxor.8 v9, v10, v6
        slt x3, x12, x12 | vcmul.l v5, v7, v11
        beq x11, x15, skip_2_166 | vadd.32 v9, v11, v9
        blt x10, x10, skip_2_167 | vunpkh.16 v4, v0
skip_2_166:
        xor x3, x13, x14 | vmac v8, v5
        andi x7, x1, 403 | vwacc v2
        srai x11, x12, 16 | vcmul.l v8, v9, v8
skip_2_167:
        lb x10, -103(x8) | vcmul.h v10, v9, v1
        vld.c0 v8, 112(x8) | vsra.16 v10, v6, v11
        sltu x2, x1, x3 | vmin.8 v10, v6, v4
        lhu x5, 18(x9) | vmin.8 v4, v2, v4
        xor x1, x5, x3 | vclz.8 v10, v11
        addi x10, x13, -1648 | vcmul.h v10, v1, v6
        addi x6, x5, 1402 | vsrai.8 v3, v7, 9
        vst.c0 v9, 112(x8) | vsati.16 v3, v10, 31
        vst.c0 v8, -120(x8) | vcmul.l v5, v3, v9
        jal x14, skip_2_180 | vmacz v5, v4
skip_2_180:
        jal x5, skip_2_181 | vcmul.h v5, v8, v2
skip_2_181:
        bge x2, x6, skip_2_182 | vpack.16 v4, v2, v7
        lh x10, -69(x9) | vsra.16 v4, v7, v2
        blt x14, x10, skip_2_184 | vor.32 v9, v3, v9
skip_2_184:
        sw x5, -114(x9) | vsrai.32 v9, v3, 4
skip_2_182:
        sra x12, x15, x15
        sb x12, 148(x9) | vmva v4
        bltu x3, x13, skip_2_188 | vslli.16 v11, v2, 11
skip_2_188:
        andi x2, x11, -221
        sub x6, x10, x2 | vcmul.h v3, v6, v9
        vst v5, -64(x8) | vsrli.8 v5, v11, 30
        srai x6, x3, 17 | vunpkl.16 v0, v8
        sb x5, -8(x8) | vsati.16 v2, v10, 19
        vst.c1 v4, 104(x9) | vmva v1
        beq x15, x14, skip_2_195 | vsrl.16 v11, v1, v1
        lh x11, 708(x0) | vsll.16 v10, v9, v5
        sw x15, 168(x9) | vxor.8 v8, v9, v2
        slt x15, x5, x14 | vmac v6, v1
skip_2_195:
        lb x11, -124(x9)
        lb x3, -112(x9) | vmacz v3, v11
        xor x7, x1, x5
        vld.c0 v3, -112(x8) | vmacz v11, v3
        bge x1, x12, skip_2_203 | vadd.8 v9, v3, v1
        addi x11, x0, 1499 | vcmul.h v5, v9, v11
        lh x5, 926(x0)
        lw x7, 202(x9) | vmva v4
skip_2_203:
        sb x2, 177(x8) | vmax.8 v4, v0, v3
        sw x14, -112(x9) | vmva v1
        blt x13, x5, skip_2_209 | vxor.8 v6, v5, v1
skip_2_209:
        addi x14, x11, -79 | vmin.32 v5, v2, v9
         | vcmul.l v3, v1, v1
        sltiu x11, x12, 926 | vpack.16 v8, v0, v2
        vld.c1 v4, -48(x9) | vsrli.32 v0, v6, 8
        lbu x15, 1435(x0) | vcmul.l v5, v7, v0
        srli x6, x2, 8 | vwacc v1
         | vsati.8 v10, v7, 2
        beq x1, x3, skip_2_217 | vwacc v8
        vst.c1 v11, -8(x9) | vmacz v3, v8
        beq x5, x6, skip_2_219 | vmac v3, v4
        andi x1, x1, 93 | vsra.32 v10, v0, v5
skip_2_217:
        sb x6, 97(x8) | vand.32 v3, v7, v1
        vld.c1 v2, 96(x9) | vpack.16 v11, v9, v5
skip_2_219:
        slli x15, x12, 19
        vld.c1 v10, 80(x9) | vwacc v2
        srli x10, x7, 4 | vsrai.32 v7, v4, 7
        vld.c0 v9, 24(x8)
        vld v3, -24(x9) | vclz.16 v11, v7
        addi x7, x10, 1831 | vwacc v3
        vld.c1 v6, -24(x9) | vsrli.16 v9, v6, 10
        sb x10, 140(x9) | vmin.8 v4, v1, v3
        sw x6, -210(x8) | vslli.16 v4, v11, 24
        vld.c1 v9, -109(x9) | vunpkl.16 v3, v6
        bge x12, x1, skip_2_233 | vcmul.l v4, v8, v3
skip_2_233:
        vst.c1 v0, -72(x9) | vsati.8 v6, v9, 11
        vst.c1 v8, 51(x9) | vand.16 v4, v0, v11
        add x1, x11, x12 | vmva v6
        lw x10, 830(x0) | vadd.16 v6, v3, v6
        lw x12, -60(x9) | vclz.8 v5, v9
        bge x3, x14, skip_2_239 | vslli.32 v5, v0, 31
        sb x12, 46(x8) | vsrli.8 v11, v6, 16
skip_2_239:
        vst.c1 v0, -104(x9) | vsll.16 v10, v7, v10
        xori x15, x8, 1087 | vcmul.h v10, v5, v1
        bltu x10, x3, skip_2_243 | vsubs.32 v4, v9, v0
        jal x1, skip_2_244
        vld.c1 v1, 48(x9) | vxor.32 v3, v6, v11
skip_2_243:
skip_2_244:
        
        vst.c0 v2, 88(x8) | vsati.16 v4, v2, 25
         | vslli.32 v6, v7, 7
        bne x5, x11, skip_2_249 | vslli.16 v0, v8, 18
         | vslli.16 v7, v9, 30
skip_2_249:
        vst v6, -112(x8) | vpack.8 v5, v2, v1
        sw x6, -143(x8) | vclz.16 v2, v5
        sub x7, x10, x13 | vslli.32 v4, v7, 15
        slli x6, x3, 20 | vsrai.32 v7, v10, 16
        vld.c0 v4, -120(x8) | vclz.16 v0, v9
        vld v4, 32(x9) | vsra.8 v5, v4, v3
        sub x13, x15, x12 | vadds.8 v2, v6, v7
        sh x14, -188(x9) | vsrl.8 v6, v3, v11
        sw x14, -5(x9) | vsrai.32 v7, v9, 0
        blt x5, x1, skip_2_260 | vmax.8 v7, v4, v1
        lui x14, 321559 | vmacz v3, v8
        vst.c1 v9, 48(x9) | vsrli.32 v5, v8, 23
skip_2_260:
        srli x14, x10, 11 | vpack.8 v4, v6, v5
        slt x13, x6, x13 | vclz.16 v8, v7
        vld.c0 v8, 16(x8) | vunpkl.32 v0, v7
        vld.c0 v0, -21(x8) | vadd.16 v11, v2, v5
        lh x13, 69(x0) | vmac v3, v2
        slti x5, x0, -966 | vclz.32 v0, v2
        bne x15, x11, skip_2_269 | vunpkl.32 v9, v9
skip_2_269:
        bltu x8, x6, skip_2_270 | vsati.8 v2, v5, 25
        sw x14, -90(x8) | vsubs.16 v4, v4, v3
skip_2_270:
        lb x5, -180(x8) | vcmul.l v6, v6, v7
        sra x1, x11, x3 | vslli.16 v8, v2, 18
        srai x15, x2, 15 | vmin.8 v7, v9, v5
        slti x10, x5, 1687
        sltiu x2, x11, -822 | vsrli.16 v3, v6, 20
        bltu x5, x15, skip_2_277 | vmva v6
        lh x15, 931(x0)
skip_2_277:
         | vsrl.16 v11, v5, v3
        srai x11, x0, 20 | vsrli.16 v11, v10, 25
        sll x11, x6, x7 | vsub.32 v9, v0, v1
        auipc x7, 354031 | vsub.8 v5, v9, v3
        slli x15, x6, 20 | vsubs.32 v1, v8, v8
        bne x8, x13, skip_2_284 | vmva v4
skip_2_284:
        vld.c0 v2, -88(x8) | vclz.8 v10, v7
        slti x15, x14, 842 | vclz.32 v11, v4
        xor x6, x8, x3 | vunpkl.16 v7, v4
        sb x10, -230(x9) | vsrl.16 v3, v0, v0
        andi x3, x12, -962 | vsrai.8 v8, v4, 0
         | vmax.16 v10, v6, v6
        bne x6, x10, skip_2_291
skip_2_291:
        srli x13, x1, 24 | vsrl.8 v5, v5, v9
        vld v10, 72(x8) | vsra.16 v1, v2, v4
        lh x15, -206(x8) | vsub.8 v0, v4, v8
        
        slti x7, x5, -749 | vslli.16 v2, v7, 18
        lb x15, 101(x9) | vmax.16 v10, v7, v11
        sll x11, x2, x15 | vpack.16 v0, v3, v11
        add x14, x15, x11 | vclz.16 v4, v3
        lh x5, -142(x8)
        sb x14, 22(x9) | vand.32 v9, v0, v0
        vst v2, 0(x9) | vsll.8 v10, v11, v6
        sw x2, 46(x9) | vmacz v0, v1
        sll x13, x0, x11 | vxor.8 v3, v9, v9
        blt x15, x10, skip_2_305 | vpack.16 v4, v1, v6
        vld v7, 75(x9) | vcmul.l v5, v1, v7
skip_2_305:
        vst.c0 v1, 75(x8) | vclz.16 v3, v10
        sra x6, x1, x5 | vclz.8 v2, v5
        lui x12, 715778 | vsrli.8 v5, v11, 12
        vst.c0 v9, -96(x8) | vunpkl.32 v11, v9
        slli x7, x6, 26 | vsub.8 v5, v1, v10
        lh x12, -82(x9) | vsub.8 v0, v1, v3
        or x1, x12, x3 | vsra.32 v6, v7, v8
        and x12, x5, x11 | vsrl.8 v5, v8, v0
        srai x10, x2, 14 | vsub.16 v8, v7, v10
        slti x6, x6, -921
        sltu x10, x5, x1 | vunpkh.32 v0, v11
        vst.c0 v0, -72(x8) | vsub.16 v1, v4, v7
        beq x3, x6, skip_2_319 | vsrai.16 v0, v11, 30
        srl x2, x5, x1 | vmin.8 v1, v1, v4
skip_2_319:
        vst.c0 v3, 99(x8) | vmac v2, v6
        auipc x1, 929200 | vsati.8 v3, v1, 9
        slli x7, x11, 31 | vpack.16 v9, v10, v5
        or x1, x15, x6
        vst v6, -120(x8) | vunpkh.16 v9, v3
        slli x6, x1, 8 | vmva v1
        addi x12, x6, -147 | vadd.32 v7, v11, v8
        lh x14, 135(x8) | vmacz v7, v5
        vld.c1 v8, -48(x9) | vwacc v6
        sltu x14, x0, x7
        vst v4, 11(x8) | vmacz v1, v2
         | vclz.32 v8, v8
        bltu x13, x10, skip_2_333 | vsrai.16 v7, v6, 26
        lbu x10, 104(x9) | vunpkl.32 v8, v0
        and x5, x14, x12 | vsra.8 v2, v8, v4
skip_2_333:
        sra x14, x8, x2 | vcmul.h v4, v8, v1
        slli x3, x8, 30 | vsrli.32 v2, v11, 1
        ori x10, x15, -2040 | vmva v9
        lhu x3, 794(x0) | vsrai.32 v8, v5, 22
        lbu x2, 27(x9)
        sh x14, -116(x8) | vmacz v5, v11
        sh x5, 155(x8) | vsll.16 v8, v4, v11
        addi x15, x6, -1789 | vpack.8 v1, v10, v10
        vst.c1 v2, 51(x9) | vmacz v2, v0
        sra x12, x8, x7 | vadds.32 v8, v5, v4
        and x7, x15, x1 | vslli.8 v1, v11, 15
        sh x7, -197(x9) | vcmul.h v5, v7, v1
        sw x13, -73(x9) | vwacc v11
        vst.c1 v5, -88(x9) | vmacz v7, v4
        slli x5, x15, 17 | vand.8 v1, v7, v9
        bge x0, x2, skip_2_351 | vmacz v4, v8
        lhu x15, -58(x9) | vsub.8 v0, v0, v10
        vld.c1 v6, -88(x9) | vcmul.h v10, v4, v7
        vst.c1 v11, -80(x9) | vxor.8 v11, v9, v9
skip_2_351:
        ori x13, x7, 42 | vand.8 v7, v6, v3
        vld v1, -16(x9) | vpack.16 v0, v1, v11
        or x1, x14, x14 | vsrl.8 v6, v11, v1
         | vsubs.16 v4, v9, v5
        beq x10, x7, skip_2_359 | vor.8 v7, v3, v11
        beq x0, x10, skip_2_360 | vsubs.32 v7, v10, v5
skip_2_360:
        sb x12, -223(x8)
skip_2_359:
        lh x5, 1447(x0) | vunpkl.16 v0, v3
        jal x1, skip_2_363 | vxor.32 v8, v6, v5
        lh x15, -190(x9) | vmax.8 v0, v3, v8
        lb x2, 44(x9) | vclz.32 v11, v9
        sltiu x14, x3, 801 | vslli.32 v0, v2, 30
skip_2_363:
        slti x15, x2, 405
        vst.c0 v3, -40(x8) | vsati.32 v8, v1, 23
        and x2, x8, x5 | vmva v4
        bltu x2, x15, skip_2_370 | vsati.32 v6, v2, 18
        and x1, x3, x12 | vsrli.16 v7, v5, 8
         | vslli.8 v5, v5, 2
        slt x6, x0, x6 | vsll.8 v4, v6, v11
skip_2_370:
        sltu x3, x5, x6 | vxor.8 v0, v10, v5
        srl x13, x6, x5 | vor.32 v10, v7, v3
        blt x6, x15, skip_2_376
        lbu x15, 68(x9) | vsll.16 v1, v6, v0
skip_2_376:
        blt x1, x1, skip_2_378
skip_2_378:
        bge x8, x2, skip_2_379 | vsati.8 v11, v0, 4
         | vmac v2, v1
        sltiu x7, x2, 488 | vcmul.l v11, v0, v8
skip_2_379:
        vld.c1 v11, 96(x9) | vsrli.32 v5, v2, 9
        sw x1, 161(x9) | vsubs.32 v8, v10, v7
        srli x6, x0, 28 | vsrai.32 v6, v2, 28
        slt x6, x7, x14 | vsrai.16 v7, v11, 27
        vld v10, -24(x9) | vsrl.8 v2, v11, v1
        xor x11, x6, x3 | vcmul.l v4, v4, v4
        srai x2, x1, 20 | vsati.32 v1, v4, 31
        slt x2, x1, x10 | vwacc v1
        lw x2, 367(x0) | vxor.32 v5, v4, v5
        addi x3, x1, -1147 | vsati.16 v11, v5, 17
        addi x13, x2, 348 | vxor.16 v0, v6, v11
         | vcmul.h v7, v11, v6
        sll x2, x8, x10 | vmva v6
        vst.c0 v9, -53(x8) | vsati.16 v6, v7, 28
        vld v2, -64(x9) | vcmul.l v4, v7, v3
        sra x2, x6, x6
        bge x15, x1, skip_2_398 | vsra.8 v4, v8, v9
        srl x10, x6, x13 | vwacc v8
        beq x12, x10, skip_2_400 | vxor.32 v8, v1, v8
skip_2_398:
skip_2_400:
        vld v6, -72(x9) | vwacc v7
         | vsrli.16 v6, v3, 26
         | vcmul.l v9, v7, v9
        vst.c1 v2, 8(x9) | vsrl.32 v5, v3, v11
        sra x6, x1, x2 | vmacz v3, v6
        sltu x6, x8, x7
        lw x2, 772(x0) | vsra.8 v8, v5, v3
         | vsrli.16 v6, v11, 13
        sltu x1, x12, x6 | vsll.16 v7, v9, v2
        vst v7, 8(x8) | vsra.8 v9, v10, v8
        vld.c0 v11, -72(x8) | vxor.16 v1, v3, v9
        lh x14, 93(x0)
        xor x7, x2, x3 | vsrli.32 v7, v11, 12
         | vmin.32 v5, v2, v6
        sltu x14, x2, x1 | vmin.8 v10, v4, v0
        blt x11, x14, skip_2_416 | vand.16 v6, v9, v7
        vst.c1 v0, -112(x9) | vand.8 v4, v8, v2
        slti x15, x7, -1251 | vmacz v9, v5
skip_2_416:
        sltu x12, x2, x15 | vclz.32 v3, v8
        sra x10, x10, x10 | vmac v1, v10
        vst.c0 v0, -53(x8) | vor.32 v7, v4, v5
        add x5, x13, x2 | vwacc v6
        xori x14, x3, 1386 | vclz.8 v8, v3
        vld v7, 27(x8)
        sltiu x6, x6, 1309 | vmacz v5, v8
        or x7, x10, x10 | vclz.32 v8, v0
        sh x12, -224(x8) | vclz.16 v6, v7
        srl x1, x11, x12 | vmva v1
        lh x7, 136(x9) | vadd.32 v10, v6, v1
         | vsati.32 v11, v0, 16
        andi x7, x3, 282 | vwacc v11
        sll x13, x7, x10 | vclz.16 v5, v8
        sltu x6, x0, x15 | vor.32 v4, v3, v11
        xor x13, x12, x6 | vadd.16 v10, v0, v0
         | vmacz v2, v9
        
        beq x10, x12, skip_2_437 | vand.8 v7, v3, v6
        vld v5, -120(x9) | vsll.16 v2, v7, v2
        or x15, x10, x3 | vmva v11
        sh x13, -107(x8) | vcmul.l v4, v0, v9
skip_2_437:
        slti x12, x12, 258 | vsubs.8 v9, v0, v9
        srai x13, x7, 27 | vsub.8 v3, v11, v7
        bltu x13, x6, skip_2_443 | vcmul.h v2, v11, v7
        andi x2, x5, 441 | vsrl.16 v3, v0, v0
        bgeu x13, x14, skip_2_445 | vclz.16 v8, v6
skip_2_443:
        sltiu x13, x7, 1831 | vwacc v2
skip_2_445:
        or x12, x8, x6 | vwacc v11
        lb x15, 156(x9) | vmva v8
        lb x14, 51(x8) | vsubs.32 v3, v7, v7
        beq x15, x5, skip_2_450 | vcmul.l v1, v11, v3
        srl x6, x13, x3 | vsrl.8 v11, v1, v7
skip_2_450:
        auipc x11, 738228 | vsll.32 v11, v4, v11
        bne x8, x13, skip_2_453 | vsati.32 v11, v9, 29
        srli x11, x15, 0 | vslli.8 v4, v10, 3
        vld.c1 v5, -32(x9) | vcmul.l v2, v7, v0
        bne x12, x12, skip_2_456 | vclz.32 v9, v11
skip_2_453:
skip_2_456:
        or x10, x11, x7 | vunpkh.32 v1, v3
        srli x2, x7, 19 | vsubs.32 v5, v9, v8
        beq x0, x11, skip_2_459 | vcmul.l v3, v11, v4
skip_2_459:
        sb x2, 34(x9) | vmacz v3, v6
        vst v0, 112(x9)
        addi x15, x5, 449 | vpack.8 v5, v0, v3
        vld v9, 35(x8) | vand.8 v8, v11, v5
        lw x2, 8(x9) | vmva v6
        auipc x2, 286497 | vunpkl.32 v0, v11
        vst.c0 v10, 120(x8) | vsrl.16 v4, v7, v7
        and x14, x14, x1
        lb x3, 846(x0) | vmva v0
        lw x10, 55(x8) | vsra.8 v6, v8, v1
        xor x7, x1, x15 | vsub.32 v8, v3, v10
        bne x2, x11, skip_2_471
        sw x14, 242(x8) | vsrl.8 v2, v4, v4
        slli x6, x12, 23 | vmax.16 v2, v1, v11
skip_2_471:
        
        bge x13, x2, skip_2_475 | vsrai.16 v7, v11, 15
skip_2_475:
        jal x11, skip_2_476 | vsrai.16 v0, v4, 12
         | vcmul.h v5, v9, v4
        vld v5, -56(x9) | vsub.8 v7, v5, v0
skip_2_476:
         | vor.16 v1, v6, v11
        blt x8, x10, skip_2_480 | vwacc v10
        sw x10, 4(x9) | vsrai.8 v3, v4, 0
skip_2_480:
        srai x10, x11, 31 | vunpkh.32 v7, v1
        lb x13, -198(x9) | vclz.16 v0, v7
        vld.c1 v11, 80(x9) | vcmul.h v7, v0, v6
        srli x5, x7, 14 | vmin.8 v5, v0, v1
        beq x14, x3, skip_2_486 | vsub.8 v4, v8, v2
        srli x11, x15, 1 | vpack.8 v3, v11, v3
        lb x7, -19(x8) | vmac v9, v5
skip_2_486:
        lw x14, -91(x9)
        vst.c0 v10, -48(x8) | vsrai.32 v6, v4, 26
        bgeu x1, x13, skip_2_491 | vmin.32 v5, v2, v2
skip_2_491:
        xor x12, x0, x1 | vclz.8 v7, v10
        lb x5, 801(x0) | vsrli.16 v1, v10, 13
        xori x11, x11, 314 | vsrai.8 v2, v4, 20
        add x15, x1, x15 | vsrai.8 v6, v5, 3
        sw x5, 184(x8) | vcmul.l v2, v0, v7
        srli x15, x6, 2 | vsati.32 v10, v7, 19
        lui x7, 1035681
        sub x15, x3, x7 | vsrl.16 v2, v0, v11
        sub x14, x0, x15 | vcmul.l v0, v7, v10
        vst v11, -120(x9) | vsub.32 v0, v2, v6
        or x15, x0, x15 | vcmul.l v1, v3, v7
         | vunpkl.32 v9, v6
        auipc x6, 766935 | vsub.16 v8, v3, v10
         | vand.8 v8, v1, v6
        sh x3, -108(x9)
        xori x6, x15, 691
        jal x11, skip_2_508 | vmva v3
        bne x12, x7, skip_2_509 | vmac v6, v10
skip_2_508:
         | vsll.8 v3, v7, v8
         | vslli.8 v7, v10, 0
        vst.c1 v2, -24(x9) | vsub.8 v1, v0, v1
skip_2_509:
        lbu x11, -75(x8)
        sw x14, 191(x9) | vadd.32 v10, v0, v0
        bgeu x1, x7, skip_2_515 | vmac v1, v2
        lh x2, 1092(x0) | vsrai.8 v2, v6, 8
        and x13, x7, x2
         | vxor.32 v3, v11, v11
skip_2_515:
        auipc x1, 308792 | vsrai.16 v8, v4, 12
        sh x12, -180(x8) | vcmul.h v9, v2, v9
        bge x1, x2, skip_2_521 | vadds.16 v3, v4, v11
skip_2_521:
        sub x10, x2, x12 | vwacc v10
        auipc x14, 786347 | vmac v4, v9
        
        vst.c1 v7, 40(x9) | vsrli.32 v3, v10, 25
        srai x5, x13, 18
        sra x6, x12, x12 | vwacc v5
        sw x2, -115(x8)
        vld v8, 48(x8)
        vst v4, -112(x9) | vmva v4
        slt x11, x14, x3 | vcmul.h v10, v9, v8
        sub x14, x14, x10 | vwacc v6
        vld v3, -112(x8)
        sb x12, 83(x8)
         | vsrai.16 v11, v9, 25
        lb x3, 249(x9) | vunpkh.16 v5, v8
        
        lui x13, 58093 | vcmul.l v3, v2, v7
        lb x11, 220(x8) | vcmul.h v2, v10, v10
        sh x3, 110(x9) | vcmul.h v11, v11, v6
        lb x11, 15(x9) | vsub.16 v6, v5, v6
        andi x13, x6, -32 | vsrai.32 v10, v4, 29
        lhu x12, -35(x8) | vsati.32 v5, v4, 1
        lw x11, -232(x8) | vunpkl.16 v10, v2
        lui x2, 878493 | vslli.32 v4, v8, 20
        bgeu x7, x14, skip_2_546 | vclz.16 v11, v8
        sltiu x11, x12, 35 | vmacz v8, v6
        vld v11, 99(x8) | vsubs.32 v4, v4, v2
        slt x6, x6, x3 | vunpkh.16 v10, v6
skip_2_546:
        bge x13, x7, skip_2_550
        sh x13, -253(x9) | vcmul.h v8, v9, v3
        sltu x7, x7, x12 | vcmul.l v2, v11, v10
skip_2_550:
         | vsrli.16 v7, v2, 16
        sw x12, 36(x8) | vcmul.h v1, v6, v1
        vld.c1 v4, 107(x9) | vsrli.16 v1, v10, 12
         | vsati.32 v5, v8, 21
        sb x5, -173(x9) | vcmul.l v7, v4, v1
        sb x12, -254(x8) | vsub.16 v11, v6, v10
        lhu x10, 2037(x0) | vmac v2, v7
        sh x2, -119(x9) | vsub.32 v11, v6, v7
        lhu x10, -256(x8) | vsati.8 v10, v6, 10
        addi x11, x1, 1601 | vmac v7, v6
        lh x3, -16(x9) | vsrli.32 v9, v10, 12
        slli x13, x10, 29 | vmva v11
        srl x15, x0, x1 | vwacc v1
        sltiu x14, x10, 100 | vslli.32 v5, v8, 12
        sw x15, -244(x8) | vwacc v2
        beq x0, x12, skip_2_568 | vpack.16 v11, v9, v0
skip_2_568:
        bge x11, x2, skip_2_569 | vslli.32 v4, v7, 0
        sltu x1, x7, x14 | vsati.16 v11, v10, 1
        sw x6, 142(x9)
skip_2_569:
        sll x6, x14, x1 | vsll.16 v9, v0, v0
        sw x14, -208(x9) | vsrli.32 v8, v7, 29
        jal x2, skip_2_574 | vadd.8 v0, v4, v8
        xor x15, x2, x1 | vpack.16 v1, v10, v3
        vld v0, 88(x8) | vsrai.32 v11, v0, 25
skip_2_574:
        xor x11, x0, x13
        slt x14, x1, x11
        sub x14, x1, x15 | vwacc v6
        lw x14, 245(x8) | vsrli.32 v7, v1, 19
        ori x6, x3, -458 | vslli.16 v6, v4, 12
        slt x2, x12, x7 | vslli.16 v7, v0, 12
        lui x13, 527742 | vcmul.l v7, v1, v11
        xori x5, x10, -949 | vsll.8 v8, v0, v11
        xori x7, x11, -353 | vor.8 v5, v6, v5
        sh x5, 58(x9) | vsubs.8 v0, v11, v1
         | vxor.8 v4, v7, v8
        srai x5, x14, 14 | vadds.16 v5, v0, v11
        add x2, x14, x15 | vmax.8 v7, v10, v10
         | vmva v10
        lhu x10, -236(x9) | vcmul.h v10, v9, v8
        vld v10, -64(x9) | vclz.32 v4, v8
         | vslli.8 v3, v1, 29
        sub x6, x6, x1 | vmacz v9, v11
        sll x1, x0, x7 | vpack.8 v7, v4, v7
        add x13, x5, x6 | vunpkl.16 v9, v3
        vld.c1 v5, 8(x9)
        or x11, x14, x12 | vsati.32 v4, v6, 12
        sltu x10, x7, x11 | vslli.16 v9, v7, 29
        add x6, x14, x11 | vsrai.32 v3, v7, 17
        lh x2, -228(x9) | vcmul.h v4, v10, v8
        andi x14, x0, -1823 | vmax.8 v5, v9, v3
        lw x1, 262(x0)
        sub x6, x5, x12 | vmacz v3, v4
        vst.c1 v8, 24(x9) | vcmul.l v4, v1, v8
        sub x3, x12, x14 | vadds.32 v1, v10, v6
        vld.c1 v4, -128(x9) | vsrli.8 v10, v5, 28
        sw x6, -87(x8) | vsubs.8 v8, v4, v6
        sub x13, x15, x1 | vmacz v8, v7
        lh x2, 164(x9) | vslli.16 v3, v4, 29
        sub x14, x1, x14 | vor.32 v3, v8, v3
        and x14, x15, x7 | vsll.32 v1, v9, v6
        lb x6, 134(x8) | vsrai.16 v5, v7, 11
        sra x13, x12, x10 | vadd.16 v7, v10, v2
        vst.c0 v6, 19(x8) | vmax.32 v6, v6, v3
        srli x2, x6, 16 | vsrli.32 v9, v2, 29
         | vor.16 v6, v6, v2
        add x12, x13, x2 | vmax.16 v10, v7, v10
        sra x1, x0, x12 | vsra.32 v9, v4, v4
        sw x0, 0x0C(x4)
        ebreak
