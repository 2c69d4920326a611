        li s0, 0x2000
        li s1, 0x3000
        li t0, 5
        li tp, 0x4100
        li gp, 2
        sw gp, 0x0C(tp)
        li gp, 1
        sw gp, 0x0C(tp)
        lw a1, 8(s0)
        addi a5, a1, 1
        sw a5, 0(s1)
        lw a1, 12(s0)
        sw a1, 4(s1)
        lw a1, 16(s0)
        lw a2, 80(s0)
        addi a5, a1, 1
        sw a5, 8(s1)
        lw a1, 20(s0)
        lw a2, 96(s0)
        add a5, a1, t0
        sw a5, 16(s1)
        lw a1, 24(s0)
        lw a2, 80(s0)
        lw a3, 88(s0)
        addi a5, a1, 1
        sw a5, 24(s1)
        lw a1, 28(s0)
        lw a2, 96(s0)
        lw a3, 104(s0)
        add a5, a1, t0
        sw a5, 32(s1)
        lw a1, 32(s0)
        lw a2, 80(s0)
        lw a3, 88(s0)
        lw a4, 96(s0)
        addi a5, a1, 1
        sw a5, 40(s1)
        lw a1, 36(s0)
        lw a2, 96(s0)
        lw a3, 104(s0)
        lw a4, 112(s0)
        add a5, a1, t0
        sw a5, 48(s1)
        vld v1, 8(s0)
        | vadd.16 v5, v1, v1
        vst v5, 56(s1)
        vld v1, 40(s0)
        vst v1, 64(s1)
        vld v6, 72(s0)
        | vcmul.l v7, v6, v6
        | vmva v8
        vst v7, 72(s1)
        vst v8, 80(s1)
        vld v1, 16(s0)
        vld v2, 160(s0)
        | vadd.16 v5, v1, v1
        vst v5, 88(s1)
        vld v1, 48(s0)
        vld v2, 192(s0)
        vst v1, 96(s1)
        vld v6, 80(s0)
        vld v2, 224(s0) | vmac v6, v6
        | vcmul.l v7, v6, v6
        | vmva v8
        vst v7, 104(s1)
        vst v8, 112(s1)
        vld v1, 24(s0)
        vld v2, 160(s0)
        vld v3, 168(s0)
        | vadd.16 v5, v1, v1
        vst v5, 120(s1)
        vld v1, 56(s0)
        vld v2, 192(s0)
        vld v3, 200(s0)
        vst v1, 128(s1)
        vld v6, 88(s0)
        vld v2, 224(s0) | vmac v6, v6
        vld v3, 232(s0) | vmac v6, v6
        | vcmul.l v7, v6, v6
        | vmva v8
        vst v7, 136(s1)
        vst v8, 144(s1)
        vld v1, 32(s0)
        vld v2, 160(s0)
        vld v3, 168(s0)
        vld v4, 176(s0)
        | vadd.16 v5, v1, v1
        vst v5, 152(s1)
        vld v1, 64(s0)
        vld v2, 192(s0)
        vld v3, 200(s0)
        vld v4, 208(s0)
        vst v1, 160(s1)
        vld v6, 96(s0)
        vld v2, 224(s0) | vmac v6, v6
        vld v3, 232(s0) | vmac v6, v6
        vld v4, 240(s0) | vmac v6, v6
        | vcmul.l v7, v6, v6
        | vmva v8
        vst v7, 168(s1)
        vst v8, 176(s1)
        vld v9, 264(s0)
        | vxor.8 v9, v1, v5
        | vsub.16 v11, v9, v1
        vst v11, 184(s1)
        vst v9, 192(s1)
        vld v9, 272(s0)
        | vxor.8 v9, v1, v5
        vld v2, 320(s0)
        | vsub.16 v11, v9, v1
        vst v11, 200(s1)
        vst v9, 208(s1)
        vld v9, 280(s0)
        | vxor.8 v9, v1, v5
        vld v2, 320(s0)
        vld v3, 328(s0)
        | vsub.16 v11, v9, v1
        vst v11, 216(s1)
        vst v9, 224(s1)
        vld v9, 288(s0)
        | vxor.8 v9, v1, v5
        vld v2, 320(s0)
        vld v3, 328(s0)
        vld v4, 336(s0)
        | vsub.16 v11, v9, v1
        vst v11, 232(s1)
        vst v9, 240(s1)
        vld v9, 400(s0)
        | vcmul.h v9, v1, v5
        | vor.16 v11, v9, v9
        vst v11, 248(s1)
        vst v9, 256(s1)
        vld v9, 264(s0)
        | vadd.32 v10, v10, v9
        | vxor.8 v9, v1, v5
        | vsub.16 v11, v9, v1
        vst v11, 264(s1)
        vst v9, 272(s1)
        vld v9, 272(s0)
        | vadd.32 v10, v10, v9
        | vxor.8 v9, v1, v5
        vld v2, 320(s0)
        | vsub.16 v11, v9, v1
        vst v11, 280(s1)
        vst v9, 288(s1)
        vld v9, 280(s0)
        | vadd.32 v10, v10, v9
        | vxor.8 v9, v1, v5
        vld v2, 320(s0)
        vld v3, 328(s0)
        | vsub.16 v11, v9, v1
        vst v11, 296(s1)
        vst v9, 304(s1)
        vld v9, 288(s0)
        | vadd.32 v10, v10, v9
        | vxor.8 v9, v1, v5
        vld v2, 320(s0)
        vld v3, 328(s0)
        vld v4, 336(s0)
        | vsub.16 v11, v9, v1
        vst v11, 312(s1)
        vst v9, 320(s1)
        vld v9, 400(s0)
        | vadds.8 v10, v10, v10
        | vcmul.h v9, v1, v5
        | vor.16 v11, v9, v9
        vst v11, 328(s1)
        vst v9, 336(s1)
        lw a1, 16(s0)
        addi a1, t0, 7
        add a5, a1, a1
        sw a5, 344(s1)
        lw a1, 16(s0)
        addi a2, t0, 3
        addi a1, t0, 7
        add a5, a1, a1
        sw a5, 352(s1)
        vld v3, 0(s0)
        | vadd.16 v3, v5, v5
        | vsub.16 v4, v3, v5
        vst v4, 360(s1)
        lw a3, 0(s0)
        addi a3, t0, 1
        add a4, a3, a3
        sw a4, 368(s1)
        sw x0, 0x0C(tp)
        ebreak
