# Multiply array edge cases

        .data 0x2000
minimum:    .dword 0x8000800080008000
maximum:    .dword 0x7FFF7FFF7FFF7FFF
mixed:      .dword 0x8000_7FFF_0001_FFFF
half:       .dword 0x4000400040004000
negative:   .dword 0xC000C000C000C000
acc_high:   .dword 0x800000007FFFFFFF
# Complex data: real in bits 23:0, imaginary in bits 55:32, bits 31:24 and 63:56 not used
data_min:   .dword 0xA5800000_5A800000
data_one:   .dword 0x00000000_00000001
data_neg1:  .dword 0x00000000_00FFFFFF
data_neg3:  .dword 0xFF000003_FFFFFFFD
data_max:   .dword 0x007FFFFF_007FFFFF
data_mix:   .dword 0x00123456_00FEDCBA
# Twiddles: real in bits 15:0 and imaginary in bits 31:16 of each half
tw_min:     .dword 0x7FFF8000_80008000
tw_half:    .dword 0xC0004000_00004000
tw_odd:     .dword 0x5A82A57E_00010001
        .text

        li s0, 0x2000
        li s1, 0x3000
        li tp, 0x4100
        li gp, 2
        sw gp, 0x0C(tp)
        li gp, 1
        sw gp, 0x0C(tp)

# load operands
        vld v1, 0(s0)
        vld v2, 8(s0)
        vld v3, 16(s0)
        vld v4, 24(s0)
        vld v5, 32(s0)
        vld v6, 40(s0)
        vld v7, 48(s0)
        vld v8, 56(s0)
        vld v9, 64(s0)
        vld v10, 72(s0)
        vld v11, 80(s0)

# two -32768 * -32768 products saturate the sum
        | vmacz v1, v1
        | vmva v0
        vst v0, 0(s1)

# positive saturation while accumulating, then back down from the limit
        | vmacz v2, v2
        | vmac v2, v2
        | vmac v2, v2
        | vmva v0
        vst v0, 8(s1)
        | vmac v1, v2
        | vmva v0
        vst v0, 16(s1)

# negative saturation
        | vmacz v1, v2
        | vmac v1, v2
        | vmac v1, v2
        | vmva v0
        vst v0, 24(s1)

# one saturation of the exact sum: acc at the limit, products of opposite sign
        | vwacc v6
        | vmac v4, v5
        | vmva v0
        vst v0, 32(s1)
        | vwacc v6
        | vmac v3, v3
        | vmva v0
        vst v0, 40(s1)
        | vwacc v6
        | vmac v3, v4
        | vmva v0
        vst v0, 48(s1)

# mixed lanes
        | vmacz v3, v2
        | vmac v3, v1
        | vmva v0
        vst v0, 56(s1)

# reload v1 to v4 with the twiddles and the last complex operand
        vld v2, 96(s0)
        vld v3, 104(s0)
        vld v4, 112(s0)
        vld v1, 88(s0)

# complex multiply at -2^23 and -32768
        | vcmul.l v0, v7, v2
        nop
        vst v0, 64(s1) | vcmul.h v0, v7, v2
        nop
        vst v0, 72(s1)

# rounding ties at bit 15
        | vcmul.l v0, v8, v3
        | vcmul.l v5, v9, v3
        vst v0, 80(s1) | vcmul.l v6, v10, v3
        vst v5, 88(s1) | vcmul.h v0, v8, v3
        vst v6, 96(s1) | vcmul.h v5, v10, v3
        vst v0, 104(s1)
        vst v5, 112(s1)

# largest data, both halves of the twiddle word
        | vcmul.l v0, v11, v2
        | vcmul.h v5, v11, v2
        vst v0, 120(s1) | vcmul.l v6, v1, v4
        vst v5, 128(s1) | vcmul.h v0, v1, v4
        vst v6, 136(s1) | vcmul.h v5, v11, v4
        vst v0, 144(s1) | vcmul.l v6, v11, v4
        vst v5, 152(s1)
        vst v6, 160(s1)

        sw x0, 0x0C(tp)
        ebreak
