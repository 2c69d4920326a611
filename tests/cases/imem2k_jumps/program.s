        li s0, 0x3000
        li a0, 0
        li a1, 0
        li t0, 5
        li t1, 5
        jal ra, upper_call
        sw ra, 0(s0)
        sw a1, 4(s0)
        la t2, upper_jalr
        jalr ra, 0(t2)
        sw ra, 8(s0)
        li t2, 0x12340000 + upper_jalr
        jalr ra, 8(t2)
        sw ra, 12(s0)
        sw a1, 16(s0)
        li t2, 0x4000 + wrapped_jalr
        jalr ra, 0(t2)
        li a0, 999
wrapped_jalr:
        sw ra, 20(s0)
        jal ra, 0x4000 + wrapped_jal
        li a0, 998
wrapped_jal:
        sw ra, 24(s0)
        j line_low
line_return:
        sw a0, 28(s0)
        j top_bundle
.org 8064
line_low:
        addi a0, a0, 1
        beq t0, t1, line_high
        addi a0, a0, 100
line_back:
        addi a0, a0, 4
        addi a0, a0, 16
        addi a0, a0, 32
        addi a0, a0, 48
        addi a0, a0, 64
        addi a0, a0, 80
        addi a0, a0, 96
        addi a0, a0, 112
        addi a0, a0, 128
        addi a0, a0, 144
        addi a0, a0, 160
        addi a0, a0, 176
        addi a0, a0, 192
        addi a0, a0, 208
        addi a0, a0, 224
        addi a0, a0, 240
        addi a0, a0, 256
        addi a0, a0, 272
        addi a0, a0, 288
        addi a0, a0, 304
        j line_return
.org 8320
line_high:
        addi a0, a0, 2
        bne t0, x0, line_back
        addi a0, a0, 200
.org 12000
upper_call:
        auipc a4, 0
        sw a4, 36(s0)
        addi a1, a1, 3
        ret
.org 12800
upper_jalr:
        addi a1, a1, 5
        addi a1, a1, 7
        ret
.org 14400
finish:
        lw a2, 0(s0)
        add a3, a2, a0
        ebreak
.org 16320
top_return:
        sw a5, 32(s0)
        j finish
.org 16376
top_bundle:
        jal a5, top_return
