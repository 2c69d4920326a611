        li s0, 16640
        li s1, 8
        li gp, 0
        li tp, 0
        li t0, 0xFF00
        sw t0, 0x18(s0)
        sw t0, 0x1C(s0)
        li t0, 2
        sw t0, 0x0C(s0)
hop:
# fetch the next eight microphone samples
        li t0, 8192
        add t0, t0, gp
        sw t0, 0x60(s0)
        li t0, 2
        sw t0, 0x64(s0)
mic_wait:
        lw t0, 0x64(s0)
        bnez t0, mic_wait
# analysis window and time folding
        add a0, gp, x0
        addi a0, a0, 16
        andi a0, a0, 0xFF
        li a1, 8192
        add a0, a0, a1
        li a1, 8448
        li a2, 8960
        li a3, 12560
        vld v0, 0(a3)
        vld v9, 8(a3)
        vld.c0 v1, 64(a0)
        vld.c0 v2, 64(a0)
        vld.c0 v3, 64(a0)
        vld.c0 v4, 72(a0)
        vld v5, 0(a1)
        vld v6, 128(a1)
        vld v7, 256(a1)
        vld v8, 384(a1)
        nop
        nop
        | vmacz v1, v5
        | vmac v2, v6
        | vmac v3, v7
        | vmac v4, v8
        | vmva v10
        nop
        | vsrai.32 v10, v10, 8
        | vand.32 v11, v10, v0
        | vcmul.l v10, v10, v9
        nop
        | vand.32 v10, v10, v0
        vst v11, 0(a2)
        vst v10, 64(a2)
        vld v5, 8(a1)
        vld v6, 136(a1)
        vld v7, 264(a1)
        vld v8, 392(a1)
        nop
        nop
        | vmacz v1, v5
        | vmac v2, v6
        | vmac v3, v7
        | vmac v4, v8
        | vmva v10
        nop
        | vsrai.32 v10, v10, 8
        | vand.32 v11, v10, v0
        | vcmul.l v10, v10, v9
        nop
        | vand.32 v10, v10, v0
        vst v11, 128(a2)
        vst v10, 192(a2)
        vld.c0 v1, 64(a0)
        vld.c0 v2, 64(a0)
        vld.c0 v3, 64(a0)
        vld.c0 v4, 72(a0)
        vld v5, 16(a1)
        vld v6, 144(a1)
        vld v7, 272(a1)
        vld v8, 400(a1)
        nop
        nop
        | vmacz v1, v5
        | vmac v2, v6
        | vmac v3, v7
        | vmac v4, v8
        | vmva v10
        nop
        | vsrai.32 v10, v10, 8
        | vand.32 v11, v10, v0
        | vcmul.l v10, v10, v9
        nop
        | vand.32 v10, v10, v0
        vst v11, 32(a2)
        vst v10, 96(a2)
        vld v5, 24(a1)
        vld v6, 152(a1)
        vld v7, 280(a1)
        vld v8, 408(a1)
        nop
        nop
        | vmacz v1, v5
        | vmac v2, v6
        | vmac v3, v7
        | vmac v4, v8
        | vmva v10
        nop
        | vsrai.32 v10, v10, 8
        | vand.32 v11, v10, v0
        | vcmul.l v10, v10, v9
        nop
        | vand.32 v10, v10, v0
        vst v11, 160(a2)
        vst v10, 224(a2)
        vld.c0 v1, 64(a0)
        vld.c0 v2, 64(a0)
        vld.c0 v3, 64(a0)
        vld.c0 v4, 72(a0)
        vld v5, 32(a1)
        vld v6, 160(a1)
        vld v7, 288(a1)
        vld v8, 416(a1)
        nop
        nop
        | vmacz v1, v5
        | vmac v2, v6
        | vmac v3, v7
        | vmac v4, v8
        | vmva v10
        nop
        | vsrai.32 v10, v10, 8
        | vand.32 v11, v10, v0
        | vcmul.l v10, v10, v9
        nop
        | vand.32 v10, v10, v0
        vst v11, 16(a2)
        vst v10, 80(a2)
        vld v5, 40(a1)
        vld v6, 168(a1)
        vld v7, 296(a1)
        vld v8, 424(a1)
        nop
        nop
        | vmacz v1, v5
        | vmac v2, v6
        | vmac v3, v7
        | vmac v4, v8
        | vmva v10
        nop
        | vsrai.32 v10, v10, 8
        | vand.32 v11, v10, v0
        | vcmul.l v10, v10, v9
        nop
        | vand.32 v10, v10, v0
        vst v11, 144(a2)
        vst v10, 208(a2)
        vld.c0 v1, 64(a0)
        vld.c0 v2, 64(a0)
        vld.c0 v3, 64(a0)
        vld.c0 v4, 72(a0)
        vld v5, 48(a1)
        vld v6, 176(a1)
        vld v7, 304(a1)
        vld v8, 432(a1)
        nop
        nop
        | vmacz v1, v5
        | vmac v2, v6
        | vmac v3, v7
        | vmac v4, v8
        | vmva v10
        nop
        | vsrai.32 v10, v10, 8
        | vand.32 v11, v10, v0
        | vcmul.l v10, v10, v9
        nop
        | vand.32 v10, v10, v0
        vst v11, 48(a2)
        vst v10, 112(a2)
        vld v5, 56(a1)
        vld v6, 184(a1)
        vld v7, 312(a1)
        vld v8, 440(a1)
        nop
        nop
        | vmacz v1, v5
        | vmac v2, v6
        | vmac v3, v7
        | vmac v4, v8
        | vmva v10
        nop
        | vsrai.32 v10, v10, 8
        | vand.32 v11, v10, v0
        | vcmul.l v10, v10, v9
        nop
        | vand.32 v10, v10, v0
        vst v11, 176(a2)
        vst v10, 240(a2)
        vld.c0 v1, 64(a0)
        vld.c0 v2, 64(a0)
        vld.c0 v3, 64(a0)
        vld.c0 v4, 72(a0)
        vld v5, 64(a1)
        vld v6, 192(a1)
        vld v7, 320(a1)
        vld v8, 448(a1)
        nop
        nop
        | vmacz v1, v5
        | vmac v2, v6
        | vmac v3, v7
        | vmac v4, v8
        | vmva v10
        nop
        | vsrai.32 v10, v10, 8
        | vand.32 v11, v10, v0
        | vcmul.l v10, v10, v9
        nop
        | vand.32 v10, v10, v0
        vst v11, 8(a2)
        vst v10, 72(a2)
        vld v5, 72(a1)
        vld v6, 200(a1)
        vld v7, 328(a1)
        vld v8, 456(a1)
        nop
        nop
        | vmacz v1, v5
        | vmac v2, v6
        | vmac v3, v7
        | vmac v4, v8
        | vmva v10
        nop
        | vsrai.32 v10, v10, 8
        | vand.32 v11, v10, v0
        | vcmul.l v10, v10, v9
        nop
        | vand.32 v10, v10, v0
        vst v11, 136(a2)
        vst v10, 200(a2)
        vld.c0 v1, 64(a0)
        vld.c0 v2, 64(a0)
        vld.c0 v3, 64(a0)
        vld.c0 v4, 72(a0)
        vld v5, 80(a1)
        vld v6, 208(a1)
        vld v7, 336(a1)
        vld v8, 464(a1)
        nop
        nop
        | vmacz v1, v5
        | vmac v2, v6
        | vmac v3, v7
        | vmac v4, v8
        | vmva v10
        nop
        | vsrai.32 v10, v10, 8
        | vand.32 v11, v10, v0
        | vcmul.l v10, v10, v9
        nop
        | vand.32 v10, v10, v0
        vst v11, 40(a2)
        vst v10, 104(a2)
        vld v5, 88(a1)
        vld v6, 216(a1)
        vld v7, 344(a1)
        vld v8, 472(a1)
        nop
        nop
        | vmacz v1, v5
        | vmac v2, v6
        | vmac v3, v7
        | vmac v4, v8
        | vmva v10
        nop
        | vsrai.32 v10, v10, 8
        | vand.32 v11, v10, v0
        | vcmul.l v10, v10, v9
        nop
        | vand.32 v10, v10, v0
        vst v11, 168(a2)
        vst v10, 232(a2)
        vld.c0 v1, 64(a0)
        vld.c0 v2, 64(a0)
        vld.c0 v3, 64(a0)
        vld.c0 v4, 72(a0)
        vld v5, 96(a1)
        vld v6, 224(a1)
        vld v7, 352(a1)
        vld v8, 480(a1)
        nop
        nop
        | vmacz v1, v5
        | vmac v2, v6
        | vmac v3, v7
        | vmac v4, v8
        | vmva v10
        nop
        | vsrai.32 v10, v10, 8
        | vand.32 v11, v10, v0
        | vcmul.l v10, v10, v9
        nop
        | vand.32 v10, v10, v0
        vst v11, 24(a2)
        vst v10, 88(a2)
        vld v5, 104(a1)
        vld v6, 232(a1)
        vld v7, 360(a1)
        vld v8, 488(a1)
        nop
        nop
        | vmacz v1, v5
        | vmac v2, v6
        | vmac v3, v7
        | vmac v4, v8
        | vmva v10
        nop
        | vsrai.32 v10, v10, 8
        | vand.32 v11, v10, v0
        | vcmul.l v10, v10, v9
        nop
        | vand.32 v10, v10, v0
        vst v11, 152(a2)
        vst v10, 216(a2)
        vld.c0 v1, 64(a0)
        vld.c0 v2, 64(a0)
        vld.c0 v3, 64(a0)
        vld.c0 v4, 72(a0)
        vld v5, 112(a1)
        vld v6, 240(a1)
        vld v7, 368(a1)
        vld v8, 496(a1)
        nop
        nop
        | vmacz v1, v5
        | vmac v2, v6
        | vmac v3, v7
        | vmac v4, v8
        | vmva v10
        nop
        | vsrai.32 v10, v10, 8
        | vand.32 v11, v10, v0
        | vcmul.l v10, v10, v9
        nop
        | vand.32 v10, v10, v0
        vst v11, 56(a2)
        vst v10, 120(a2)
        vld v5, 120(a1)
        vld v6, 248(a1)
        vld v7, 376(a1)
        vld v8, 504(a1)
        nop
        nop
        | vmacz v1, v5
        | vmac v2, v6
        | vmac v3, v7
        | vmac v4, v8
        | vmva v10
        nop
        | vsrai.32 v10, v10, 8
        | vand.32 v11, v10, v0
        | vcmul.l v10, v10, v9
        nop
        | vand.32 v10, v10, v0
        vst v11, 184(a2)
        vst v10, 248(a2)
# forward transform, counted in one hop
        li a0, 8960
        li a1, 9472
        addi a2, s1, -3
        sltiu a2, a2, 1
        call fft
# band powers
        li a0, 8960
        li a1, 9872
        li a3, 17
power:
        vld v1, 0(a0)
        addi a0, a0, 8
        addi a3, a3, -1
        | vsrai.32 v1, v1, 7
        | vsati.32 v1, v1, 15
        | vpack.16 v1, v1, v1
        | vmacz v1, v1
        | vmva v2
        vst v2, 0(a1)
        addi a1, a1, 8
        bnez a3, power
# adaptive gain for each band
        li a0, 9872
        li a1, 10016
        li a2, 9600
        li a4, 9856
        li a3, 17
band:
        lw t0, 0(a0)
        lw t1, 0(a1)
        lw t2, 4(a1)
        sw t0, 0x48(s0)
        nop
        nop
        nop
        nop
        nop
        nop
        nop
        nop
        nop
        nop
        nop
        nop
        nop
        nop
        nop
        lw t0, 0x4C(s0)
        slli t0, t0, 16
        srli t0, t0, 16
        sub a5, t0, t1
        srai a5, a5, 2
        add t1, t1, a5
        sub a5, t1, t2
        srai a5, a5, 6
        add t2, t2, a5
        slli a5, t2, 2
        sw t1, 0x40(s0)
        sw a5, 0x44(s0)
        sw t1, 0(a1)
        sw t2, 4(a1)
        nop
        nop
        nop
        nop
        nop
        nop
        nop
        nop
        nop
# twelve iterations give the gain to 12 bits
        lw t0, 0x4C(s0)
        slli t0, t0, 16
        srli t0, t0, 17
        sw t0, 0(a2)
        sw t0, 0(a4)
        addi a0, a0, 8
        addi a1, a1, 8
        addi a2, a2, 8
        addi a4, a4, -8
        addi a3, a3, -1
        bnez a3, band
# gains, written in bit-reversed order for the inverse transform
        li a0, 8960
        li a1, 9600
        li a2, 10176
        li a4, 9216
        li a3, 32
gain:
        vld v1, 0(a0)
        vld v2, 0(a1)
        lw t0, 0(a2)
        addi a0, a0, 8
        addi a1, a1, 8 | vcmul.l v3, v1, v2
        add t0, t0, a4
        vst v3, 0(t0)
        addi a2, a2, 4
        addi a3, a3, -1
        bnez a3, gain
# inverse transform
        li a0, 9216
        li a1, 9536
        li a2, 0
        call fft
# synthesis window and overlap-add
        andi t0, tp, 3
        slli t0, t0, 6
        li a2, 12288
        add a2, a2, t0
        add a5, a2, x0
        slli t1, tp, 7
        li a1, 10304
        add a1, a1, t1
        li a0, 9216
        li a3, 12560
        vld v0, 0(a3)
        li a3, 16
synthesis:
        vld v1, 0(a0)
        vld v2, 8(a0)
        vld v3, 0(a1)
        vld.c1 v4, 8(a2) | vand.32 v1, v1, v0
        vld.c1 v5, 8(a2) | vand.32 v2, v2, v0
        | vcmul.l v1, v1, v3
        | vcmul.h v2, v2, v3
        | vadd.32 v4, v4, v1
        vst.c1 v4, 8(a5) | vadd.32 v5, v5, v2
        vst.c1 v5, 8(a5)
        addi a0, a0, 16
        addi a1, a1, 8
        addi a3, a3, -1
        bnez a3, synthesis
# send the eight finished samples and clear their places
rcv_wait:
        lw t0, 0x6C(s0)
        bnez t0, rcv_wait
        srli t1, tp, 2
        slli t1, t1, 2
        add a2, a2, t1
        li a0, 12544
        lw t0, 0(a2)
        srai t0, t0, 2
        sh t0, 0(a0)
        sw x0, 0(a2)
        lw t0, 8(a2)
        srai t0, t0, 2
        sh t0, 2(a0)
        sw x0, 8(a2)
        lw t0, 16(a2)
        srai t0, t0, 2
        sh t0, 4(a0)
        sw x0, 16(a2)
        lw t0, 24(a2)
        srai t0, t0, 2
        sh t0, 6(a0)
        sw x0, 24(a2)
        lw t0, 32(a2)
        srai t0, t0, 2
        sh t0, 8(a0)
        sw x0, 32(a2)
        lw t0, 40(a2)
        srai t0, t0, 2
        sh t0, 10(a0)
        sw x0, 40(a2)
        lw t0, 48(a2)
        srai t0, t0, 2
        sh t0, 12(a0)
        sw x0, 48(a2)
        lw t0, 56(a2)
        srai t0, t0, 2
        sh t0, 14(a0)
        sw x0, 56(a2)
        sw a0, 0x68(s0)
        li t0, 2
        sw t0, 0x6C(s0)
# next hop
        addi gp, gp, 16
        andi gp, gp, 0xFF
        addi tp, tp, 1
        andi tp, tp, 7
        addi s1, s1, -1
        beqz s1, finish
        j hop
finish:
        lw t0, 0x6C(s0)
        bnez t0, finish
        ebreak
fft:
        vld v4, 0(a1)
        vld v5, 8(a1)
        vld v6, 16(a1)
        vld v7, 24(a1)
        vld v8, 32(a1)
        vld v9, 40(a1)
        vld v10, 48(a1)
        vld v11, 56(a1)
        vld v0, 8(a0)
        vld v1, 0(a0)
        
        sw a2, 0x0C(s0) | vcmul.l v0, v0, v4
        vld v3, 24(a0) | vsrai.32 v2, v1, 1
        vld v2, 16(a0) | vadd.32 v0, v2, v0
        vst v0, 0(a0) | vsub.32 v0, v1, v0
        vst v0, 8(a0) | vcmul.l v0, v3, v4
        vld v3, 40(a0) | vsrai.32 v1, v2, 1
        vld v1, 32(a0) | vadd.32 v0, v1, v0
        vst v0, 16(a0) | vsub.32 v0, v2, v0
        vst v0, 24(a0) | vcmul.l v0, v3, v4
        vld v3, 56(a0) | vsrai.32 v2, v1, 1
        vld v2, 48(a0) | vadd.32 v0, v2, v0
        vst v0, 32(a0) | vsub.32 v0, v1, v0
        vst v0, 40(a0) | vcmul.l v0, v3, v4
        vld v3, 72(a0) | vsrai.32 v1, v2, 1
        vld v1, 64(a0) | vadd.32 v0, v1, v0
        vst v0, 48(a0) | vsub.32 v0, v2, v0
        vst v0, 56(a0) | vcmul.l v0, v3, v4
        vld v3, 88(a0) | vsrai.32 v2, v1, 1
        vld v2, 80(a0) | vadd.32 v0, v2, v0
        vst v0, 64(a0) | vsub.32 v0, v1, v0
        vst v0, 72(a0) | vcmul.l v0, v3, v4
        vld v3, 104(a0) | vsrai.32 v1, v2, 1
        vld v1, 96(a0) | vadd.32 v0, v1, v0
        vst v0, 80(a0) | vsub.32 v0, v2, v0
        vst v0, 88(a0) | vcmul.l v0, v3, v4
        vld v3, 120(a0) | vsrai.32 v2, v1, 1
        vld v2, 112(a0) | vadd.32 v0, v2, v0
        vst v0, 96(a0) | vsub.32 v0, v1, v0
        vst v0, 104(a0) | vcmul.l v0, v3, v4
        vld v3, 136(a0) | vsrai.32 v1, v2, 1
        vld v1, 128(a0) | vadd.32 v0, v1, v0
        vst v0, 112(a0) | vsub.32 v0, v2, v0
        vst v0, 120(a0) | vcmul.l v0, v3, v4
        vld v3, 152(a0) | vsrai.32 v2, v1, 1
        vld v2, 144(a0) | vadd.32 v0, v2, v0
        vst v0, 128(a0) | vsub.32 v0, v1, v0
        vst v0, 136(a0) | vcmul.l v0, v3, v4
        vld v3, 168(a0) | vsrai.32 v1, v2, 1
        vld v1, 160(a0) | vadd.32 v0, v1, v0
        vst v0, 144(a0) | vsub.32 v0, v2, v0
        vst v0, 152(a0) | vcmul.l v0, v3, v4
        vld v3, 184(a0) | vsrai.32 v2, v1, 1
        vld v2, 176(a0) | vadd.32 v0, v2, v0
        vst v0, 160(a0) | vsub.32 v0, v1, v0
        vst v0, 168(a0) | vcmul.l v0, v3, v4
        vld v3, 200(a0) | vsrai.32 v1, v2, 1
        vld v1, 192(a0) | vadd.32 v0, v1, v0
        vst v0, 176(a0) | vsub.32 v0, v2, v0
        vst v0, 184(a0) | vcmul.l v0, v3, v4
        vld v3, 216(a0) | vsrai.32 v2, v1, 1
        vld v2, 208(a0) | vadd.32 v0, v2, v0
        vst v0, 192(a0) | vsub.32 v0, v1, v0
        vst v0, 200(a0) | vcmul.l v0, v3, v4
        vld v3, 232(a0) | vsrai.32 v1, v2, 1
        vld v1, 224(a0) | vadd.32 v0, v1, v0
        vst v0, 208(a0) | vsub.32 v0, v2, v0
        vst v0, 216(a0) | vcmul.l v0, v3, v4
        vld v3, 248(a0) | vsrai.32 v2, v1, 1
        vld v2, 240(a0) | vadd.32 v0, v2, v0
        vst v0, 224(a0) | vsub.32 v0, v1, v0
        vst v0, 232(a0) | vcmul.l v0, v3, v4
        vld v3, 16(a0) | vsrai.32 v1, v2, 1
        vld v1, 0(a0) | vadd.32 v0, v1, v0
        vst v0, 240(a0) | vsub.32 v0, v2, v0
        vst v0, 248(a0) | vcmul.l v0, v3, v4
        vld v3, 24(a0) | vsrai.32 v2, v1, 1
        vld v2, 8(a0) | vadd.32 v0, v2, v0
        vst v0, 0(a0) | vsub.32 v0, v1, v0
        vst v0, 16(a0) | vcmul.l v0, v3, v8
        vld v3, 48(a0) | vsrai.32 v1, v2, 1
        vld v1, 32(a0) | vadd.32 v0, v1, v0
        vst v0, 8(a0) | vsub.32 v0, v2, v0
        vst v0, 24(a0) | vcmul.l v0, v3, v4
        vld v3, 56(a0) | vsrai.32 v2, v1, 1
        vld v2, 40(a0) | vadd.32 v0, v2, v0
        vst v0, 32(a0) | vsub.32 v0, v1, v0
        vst v0, 48(a0) | vcmul.l v0, v3, v8
        vld v3, 80(a0) | vsrai.32 v1, v2, 1
        vld v1, 64(a0) | vadd.32 v0, v1, v0
        vst v0, 40(a0) | vsub.32 v0, v2, v0
        vst v0, 56(a0) | vcmul.l v0, v3, v4
        vld v3, 88(a0) | vsrai.32 v2, v1, 1
        vld v2, 72(a0) | vadd.32 v0, v2, v0
        vst v0, 64(a0) | vsub.32 v0, v1, v0
        vst v0, 80(a0) | vcmul.l v0, v3, v8
        vld v3, 112(a0) | vsrai.32 v1, v2, 1
        vld v1, 96(a0) | vadd.32 v0, v1, v0
        vst v0, 72(a0) | vsub.32 v0, v2, v0
        vst v0, 88(a0) | vcmul.l v0, v3, v4
        vld v3, 120(a0) | vsrai.32 v2, v1, 1
        vld v2, 104(a0) | vadd.32 v0, v2, v0
        vst v0, 96(a0) | vsub.32 v0, v1, v0
        vst v0, 112(a0) | vcmul.l v0, v3, v8
        vld v3, 144(a0) | vsrai.32 v1, v2, 1
        vld v1, 128(a0) | vadd.32 v0, v1, v0
        vst v0, 104(a0) | vsub.32 v0, v2, v0
        vst v0, 120(a0) | vcmul.l v0, v3, v4
        vld v3, 152(a0) | vsrai.32 v2, v1, 1
        vld v2, 136(a0) | vadd.32 v0, v2, v0
        vst v0, 128(a0) | vsub.32 v0, v1, v0
        vst v0, 144(a0) | vcmul.l v0, v3, v8
        vld v3, 176(a0) | vsrai.32 v1, v2, 1
        vld v1, 160(a0) | vadd.32 v0, v1, v0
        vst v0, 136(a0) | vsub.32 v0, v2, v0
        vst v0, 152(a0) | vcmul.l v0, v3, v4
        vld v3, 184(a0) | vsrai.32 v2, v1, 1
        vld v2, 168(a0) | vadd.32 v0, v2, v0
        vst v0, 160(a0) | vsub.32 v0, v1, v0
        vst v0, 176(a0) | vcmul.l v0, v3, v8
        vld v3, 208(a0) | vsrai.32 v1, v2, 1
        vld v1, 192(a0) | vadd.32 v0, v1, v0
        vst v0, 168(a0) | vsub.32 v0, v2, v0
        vst v0, 184(a0) | vcmul.l v0, v3, v4
        vld v3, 216(a0) | vsrai.32 v2, v1, 1
        vld v2, 200(a0) | vadd.32 v0, v2, v0
        vst v0, 192(a0) | vsub.32 v0, v1, v0
        vst v0, 208(a0) | vcmul.l v0, v3, v8
        vld v3, 240(a0) | vsrai.32 v1, v2, 1
        vld v1, 224(a0) | vadd.32 v0, v1, v0
        vst v0, 200(a0) | vsub.32 v0, v2, v0
        vst v0, 216(a0) | vcmul.l v0, v3, v4
        vld v3, 248(a0) | vsrai.32 v2, v1, 1
        vld v2, 232(a0) | vadd.32 v0, v2, v0
        vst v0, 224(a0) | vsub.32 v0, v1, v0
        vst v0, 240(a0) | vcmul.l v0, v3, v8
        vld v3, 32(a0) | vsrai.32 v1, v2, 1
        vld v1, 0(a0) | vadd.32 v0, v1, v0
        vst v0, 232(a0) | vsub.32 v0, v2, v0
        vst v0, 248(a0) | vcmul.l v0, v3, v4
        vld v3, 40(a0) | vsrai.32 v2, v1, 1
        vld v2, 8(a0) | vadd.32 v0, v2, v0
        vst v0, 0(a0) | vsub.32 v0, v1, v0
        vst v0, 32(a0) | vcmul.l v0, v3, v6
        vld v3, 48(a0) | vsrai.32 v1, v2, 1
        vld v1, 16(a0) | vadd.32 v0, v1, v0
        vst v0, 8(a0) | vsub.32 v0, v2, v0
        vst v0, 40(a0) | vcmul.l v0, v3, v8
        vld v3, 56(a0) | vsrai.32 v2, v1, 1
        vld v2, 24(a0) | vadd.32 v0, v2, v0
        vst v0, 16(a0) | vsub.32 v0, v1, v0
        vst v0, 48(a0) | vcmul.l v0, v3, v10
        vld v3, 96(a0) | vsrai.32 v1, v2, 1
        vld v1, 64(a0) | vadd.32 v0, v1, v0
        vst v0, 24(a0) | vsub.32 v0, v2, v0
        vst v0, 56(a0) | vcmul.l v0, v3, v4
        vld v3, 104(a0) | vsrai.32 v2, v1, 1
        vld v2, 72(a0) | vadd.32 v0, v2, v0
        vst v0, 64(a0) | vsub.32 v0, v1, v0
        vst v0, 96(a0) | vcmul.l v0, v3, v6
        vld v3, 112(a0) | vsrai.32 v1, v2, 1
        vld v1, 80(a0) | vadd.32 v0, v1, v0
        vst v0, 72(a0) | vsub.32 v0, v2, v0
        vst v0, 104(a0) | vcmul.l v0, v3, v8
        vld v3, 120(a0) | vsrai.32 v2, v1, 1
        vld v2, 88(a0) | vadd.32 v0, v2, v0
        vst v0, 80(a0) | vsub.32 v0, v1, v0
        vst v0, 112(a0) | vcmul.l v0, v3, v10
        vld v3, 160(a0) | vsrai.32 v1, v2, 1
        vld v1, 128(a0) | vadd.32 v0, v1, v0
        vst v0, 88(a0) | vsub.32 v0, v2, v0
        vst v0, 120(a0) | vcmul.l v0, v3, v4
        vld v3, 168(a0) | vsrai.32 v2, v1, 1
        vld v2, 136(a0) | vadd.32 v0, v2, v0
        vst v0, 128(a0) | vsub.32 v0, v1, v0
        vst v0, 160(a0) | vcmul.l v0, v3, v6
        vld v3, 176(a0) | vsrai.32 v1, v2, 1
        vld v1, 144(a0) | vadd.32 v0, v1, v0
        vst v0, 136(a0) | vsub.32 v0, v2, v0
        vst v0, 168(a0) | vcmul.l v0, v3, v8
        vld v3, 184(a0) | vsrai.32 v2, v1, 1
        vld v2, 152(a0) | vadd.32 v0, v2, v0
        vst v0, 144(a0) | vsub.32 v0, v1, v0
        vst v0, 176(a0) | vcmul.l v0, v3, v10
        vld v3, 224(a0) | vsrai.32 v1, v2, 1
        vld v1, 192(a0) | vadd.32 v0, v1, v0
        vst v0, 152(a0) | vsub.32 v0, v2, v0
        vst v0, 184(a0) | vcmul.l v0, v3, v4
        vld v3, 232(a0) | vsrai.32 v2, v1, 1
        vld v2, 200(a0) | vadd.32 v0, v2, v0
        vst v0, 192(a0) | vsub.32 v0, v1, v0
        vst v0, 224(a0) | vcmul.l v0, v3, v6
        vld v3, 240(a0) | vsrai.32 v1, v2, 1
        vld v1, 208(a0) | vadd.32 v0, v1, v0
        vst v0, 200(a0) | vsub.32 v0, v2, v0
        vst v0, 232(a0) | vcmul.l v0, v3, v8
        vld v3, 248(a0) | vsrai.32 v2, v1, 1
        vld v2, 216(a0) | vadd.32 v0, v2, v0
        vst v0, 208(a0) | vsub.32 v0, v1, v0
        vst v0, 240(a0) | vcmul.l v0, v3, v10
        vld v3, 64(a0) | vsrai.32 v1, v2, 1
        vld v1, 0(a0) | vadd.32 v0, v1, v0
        vst v0, 216(a0) | vsub.32 v0, v2, v0
        vst v0, 248(a0) | vcmul.l v0, v3, v4
        vld v3, 72(a0) | vsrai.32 v2, v1, 1
        vld v2, 8(a0) | vadd.32 v0, v2, v0
        vst v0, 0(a0) | vsub.32 v0, v1, v0
        vst v0, 64(a0) | vcmul.l v0, v3, v5
        vld v3, 80(a0) | vsrai.32 v1, v2, 1
        vld v1, 16(a0) | vadd.32 v0, v1, v0
        vst v0, 8(a0) | vsub.32 v0, v2, v0
        vst v0, 72(a0) | vcmul.l v0, v3, v6
        vld v3, 88(a0) | vsrai.32 v2, v1, 1
        vld v2, 24(a0) | vadd.32 v0, v2, v0
        vst v0, 16(a0) | vsub.32 v0, v1, v0
        vst v0, 80(a0) | vcmul.l v0, v3, v7
        vld v3, 96(a0) | vsrai.32 v1, v2, 1
        vld v1, 32(a0) | vadd.32 v0, v1, v0
        vst v0, 24(a0) | vsub.32 v0, v2, v0
        vst v0, 88(a0) | vcmul.l v0, v3, v8
        vld v3, 104(a0) | vsrai.32 v2, v1, 1
        vld v2, 40(a0) | vadd.32 v0, v2, v0
        vst v0, 32(a0) | vsub.32 v0, v1, v0
        vst v0, 96(a0) | vcmul.l v0, v3, v9
        vld v3, 112(a0) | vsrai.32 v1, v2, 1
        vld v1, 48(a0) | vadd.32 v0, v1, v0
        vst v0, 40(a0) | vsub.32 v0, v2, v0
        vst v0, 104(a0) | vcmul.l v0, v3, v10
        vld v3, 120(a0) | vsrai.32 v2, v1, 1
        vld v2, 56(a0) | vadd.32 v0, v2, v0
        vst v0, 48(a0) | vsub.32 v0, v1, v0
        vst v0, 112(a0) | vcmul.l v0, v3, v11
        vld v3, 192(a0) | vsrai.32 v1, v2, 1
        vld v1, 128(a0) | vadd.32 v0, v1, v0
        vst v0, 56(a0) | vsub.32 v0, v2, v0
        vst v0, 120(a0) | vcmul.l v0, v3, v4
        vld v3, 200(a0) | vsrai.32 v2, v1, 1
        vld v2, 136(a0) | vadd.32 v0, v2, v0
        vst v0, 128(a0) | vsub.32 v0, v1, v0
        vst v0, 192(a0) | vcmul.l v0, v3, v5
        vld v3, 208(a0) | vsrai.32 v1, v2, 1
        vld v1, 144(a0) | vadd.32 v0, v1, v0
        vst v0, 136(a0) | vsub.32 v0, v2, v0
        vst v0, 200(a0) | vcmul.l v0, v3, v6
        vld v3, 216(a0) | vsrai.32 v2, v1, 1
        vld v2, 152(a0) | vadd.32 v0, v2, v0
        vst v0, 144(a0) | vsub.32 v0, v1, v0
        vst v0, 208(a0) | vcmul.l v0, v3, v7
        vld v3, 224(a0) | vsrai.32 v1, v2, 1
        vld v1, 160(a0) | vadd.32 v0, v1, v0
        vst v0, 152(a0) | vsub.32 v0, v2, v0
        vst v0, 216(a0) | vcmul.l v0, v3, v8
        vld v3, 232(a0) | vsrai.32 v2, v1, 1
        vld v2, 168(a0) | vadd.32 v0, v2, v0
        vst v0, 160(a0) | vsub.32 v0, v1, v0
        vst v0, 224(a0) | vcmul.l v0, v3, v9
        vld v3, 240(a0) | vsrai.32 v1, v2, 1
        vld v1, 176(a0) | vadd.32 v0, v1, v0
        vst v0, 168(a0) | vsub.32 v0, v2, v0
        vst v0, 232(a0) | vcmul.l v0, v3, v10
        vld v3, 248(a0) | vsrai.32 v2, v1, 1
        vld v2, 184(a0) | vadd.32 v0, v2, v0
        vst v0, 176(a0) | vsub.32 v0, v1, v0
        vst v0, 240(a0) | vcmul.l v0, v3, v11
        vld v3, 128(a0) | vsrai.32 v1, v2, 1
        vld v1, 0(a0) | vadd.32 v0, v1, v0
        vst v0, 184(a0) | vsub.32 v0, v2, v0
        vst v0, 248(a0) | vcmul.l v0, v3, v4
        vld v3, 136(a0) | vsrai.32 v2, v1, 1
        vld v2, 8(a0) | vadd.32 v0, v2, v0
        vst v0, 0(a0) | vsub.32 v0, v1, v0
        vst v0, 128(a0) | vcmul.h v0, v3, v4
        vld v3, 144(a0) | vsrai.32 v1, v2, 1
        vld v1, 16(a0) | vadd.32 v0, v1, v0
        vst v0, 8(a0) | vsub.32 v0, v2, v0
        vst v0, 136(a0) | vcmul.l v0, v3, v5
        vld v3, 152(a0) | vsrai.32 v2, v1, 1
        vld v2, 24(a0) | vadd.32 v0, v2, v0
        vst v0, 16(a0) | vsub.32 v0, v1, v0
        vst v0, 144(a0) | vcmul.h v0, v3, v5
        vld v3, 160(a0) | vsrai.32 v1, v2, 1
        vld v1, 32(a0) | vadd.32 v0, v1, v0
        vst v0, 24(a0) | vsub.32 v0, v2, v0
        vst v0, 152(a0) | vcmul.l v0, v3, v6
        vld v3, 168(a0) | vsrai.32 v2, v1, 1
        vld v2, 40(a0) | vadd.32 v0, v2, v0
        vst v0, 32(a0) | vsub.32 v0, v1, v0
        vst v0, 160(a0) | vcmul.h v0, v3, v6
        vld v3, 176(a0) | vsrai.32 v1, v2, 1
        vld v1, 48(a0) | vadd.32 v0, v1, v0
        vst v0, 40(a0) | vsub.32 v0, v2, v0
        vst v0, 168(a0) | vcmul.l v0, v3, v7
        vld v3, 184(a0) | vsrai.32 v2, v1, 1
        vld v2, 56(a0) | vadd.32 v0, v2, v0
        vst v0, 48(a0) | vsub.32 v0, v1, v0
        vst v0, 176(a0) | vcmul.h v0, v3, v7
        vld v3, 192(a0) | vsrai.32 v1, v2, 1
        vld v1, 64(a0) | vadd.32 v0, v1, v0
        vst v0, 56(a0) | vsub.32 v0, v2, v0
        vst v0, 184(a0) | vcmul.l v0, v3, v8
        vld v3, 200(a0) | vsrai.32 v2, v1, 1
        vld v2, 72(a0) | vadd.32 v0, v2, v0
        vst v0, 64(a0) | vsub.32 v0, v1, v0
        vst v0, 192(a0) | vcmul.h v0, v3, v8
        vld v3, 208(a0) | vsrai.32 v1, v2, 1
        vld v1, 80(a0) | vadd.32 v0, v1, v0
        vst v0, 72(a0) | vsub.32 v0, v2, v0
        vst v0, 200(a0) | vcmul.l v0, v3, v9
        vld v3, 216(a0) | vsrai.32 v2, v1, 1
        vld v2, 88(a0) | vadd.32 v0, v2, v0
        vst v0, 80(a0) | vsub.32 v0, v1, v0
        vst v0, 208(a0) | vcmul.h v0, v3, v9
        vld v3, 224(a0) | vsrai.32 v1, v2, 1
        vld v1, 96(a0) | vadd.32 v0, v1, v0
        vst v0, 88(a0) | vsub.32 v0, v2, v0
        vst v0, 216(a0) | vcmul.l v0, v3, v10
        vld v3, 232(a0) | vsrai.32 v2, v1, 1
        vld v2, 104(a0) | vadd.32 v0, v2, v0
        vst v0, 96(a0) | vsub.32 v0, v1, v0
        vst v0, 224(a0) | vcmul.h v0, v3, v10
        vld v3, 240(a0) | vsrai.32 v1, v2, 1
        vld v1, 112(a0) | vadd.32 v0, v1, v0
        vst v0, 104(a0) | vsub.32 v0, v2, v0
        vst v0, 232(a0) | vcmul.l v0, v3, v11
        vld v3, 248(a0) | vsrai.32 v2, v1, 1
        vld v2, 120(a0) | vadd.32 v0, v2, v0
        vst v0, 112(a0) | vsub.32 v0, v1, v0
        vst v0, 240(a0) | vcmul.h v0, v3, v11
         | vsrai.32 v1, v2, 1
        sw x0, 0x0C(s0) | vadd.32 v0, v1, v0
        vst v0, 120(a0) | vsub.32 v0, v2, v0
        vst v0, 248(a0)
        ret
