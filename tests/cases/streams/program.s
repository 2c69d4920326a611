# Microphone samples in, negated samples out, 1,024 of each

        .equ CHUNKS, 16
        .equ IN_BUFFER, 0x3FC0
        .equ OUT_BUFFER, 0x2400

        li s0, 0x4100
        li s1, CHUNKS
        li a5, IN_BUFFER
        li a4, OUT_BUFFER
        li a3, 16

# start the microphone channel for one chunk of 16 words, which wraps to word 0
chunk:  sw a5, 0x60(s0)
        sw a3, 0x64(s0)
mic_wait:
        lw t0, 0x64(s0)
        bnez t0, mic_wait

# wait until the receiver channel has taken the last chunk
rcv_wait:
        lw t0, 0x6C(s0)
        bnez t0, rcv_wait

# negate with saturation
        li a0, IN_BUFFER
        li a1, OUT_BUFFER
        li a2, 16

# mask0 with bits 15:13 set makes all of data memory one circular buffer
        li t1, 0xE000
        sw t1, 0x18(s0)
copy:   vld.c0 v1, 8(a0)
        nop
        nop
        | vsubs.16 v2, v0, v1
        vst v2, 0(a1)
        addi a1, a1, 8
        addi a2, a2, -1
        bnez a2, copy

# send the chunk
        sw a4, 0x68(s0)
        sw a3, 0x6C(s0)
        addi s1, s1, -1
        bnez s1, chunk

# wait for the last chunk to leave
done:   lw t0, 0x6C(s0)
        bnez t0, done
        ebreak
