.org 0
        addi a0, a0, 1000
        auipc a2, 0
        sw a0, 1028(s0)
        ebreak
.org 15200
# clear registers
        li x1, 0
        li x2, 0
        li x3, 0
        li x4, 0
        li x5, 0
        li x6, 0
        li x7, 0
        li x8, 0
        li x9, 0
        li x10, 0
        li x11, 0
        li x12, 0
        li x13, 0
        li x14, 0
        li x15, 0
        vld v0, 0(x0) 
        vld v1, 0(x0) 
        vld v2, 0(x0) 
        vld v3, 0(x0) | vwacc v0
        vld v4, 0(x0) 
        vld v5, 0(x0) 
        vld v6, 0(x0) 
        vld v7, 0(x0) 
        vld v8, 0(x0) 
        vld v9, 0(x0) 
        vld v10, 0(x0) 
        vld v11, 0(x0) 
        li s0, 0x3000
        li a0, 0
        auipc a1, 0
        sw a0, 0(s0)
        addi a0, a0, 2
        addi a0, a0, 3
        addi a0, a0, 4
        addi a0, a0, 5
        addi a0, a0, 6
        addi a0, a0, 7
        addi a0, a0, 8
        sw a0, 4(s0)
        addi a0, a0, 10
        addi a0, a0, 11
        addi a0, a0, 12
        addi a0, a0, 13
        addi a0, a0, 14
        addi a0, a0, 15
        addi a0, a0, 16
        sw a0, 8(s0)
        addi a0, a0, 18
        addi a0, a0, 19
        addi a0, a0, 20
        addi a0, a0, 21
        addi a0, a0, 22
        addi a0, a0, 23
        addi a0, a0, 24
        sw a0, 12(s0)
        addi a0, a0, 26
        addi a0, a0, 27
        addi a0, a0, 28
        addi a0, a0, 29
        addi a0, a0, 30
        addi a0, a0, 31
        addi a0, a0, 32
        sw a0, 16(s0)
        addi a0, a0, 34
        addi a0, a0, 35
        addi a0, a0, 36
        addi a0, a0, 37
        addi a0, a0, 38
        addi a0, a0, 39
        addi a0, a0, 40
        sw a0, 20(s0)
        addi a0, a0, 42
        addi a0, a0, 43
        addi a0, a0, 44
        addi a0, a0, 45
        addi a0, a0, 46
        addi a0, a0, 47
        addi a0, a0, 48
        sw a0, 24(s0)
        addi a0, a0, 50
        addi a0, a0, 51
        addi a0, a0, 52
        addi a0, a0, 53
        addi a0, a0, 54
        addi a0, a0, 55
        addi a0, a0, 56
        sw a0, 28(s0)
        addi a0, a0, 58
        addi a0, a0, 59
        addi a0, a0, 60
        addi a0, a0, 61
        addi a0, a0, 62
        addi a0, a0, 63
        addi a0, a0, 64
        sw a0, 32(s0)
        addi a0, a0, 66
        addi a0, a0, 67
        addi a0, a0, 68
        addi a0, a0, 69
        addi a0, a0, 70
        addi a0, a0, 71
        addi a0, a0, 72
        sw a0, 36(s0)
        addi a0, a0, 74
        addi a0, a0, 75
        addi a0, a0, 76
        addi a0, a0, 77
        addi a0, a0, 78
        addi a0, a0, 79
        addi a0, a0, 80
        sw a0, 40(s0)
        addi a0, a0, 82
        addi a0, a0, 83
        addi a0, a0, 84
        addi a0, a0, 85
        addi a0, a0, 86
        addi a0, a0, 87
        addi a0, a0, 88
        sw a0, 44(s0)
        addi a0, a0, 90
        addi a0, a0, 91
        addi a0, a0, 92
        addi a0, a0, 93
        addi a0, a0, 94
        addi a0, a0, 95
        addi a0, a0, 96
        sw a0, 48(s0)
        addi a0, a0, 98
        addi a0, a0, 99
        addi a0, a0, 100
        addi a0, a0, 101
        addi a0, a0, 102
        addi a0, a0, 103
        addi a0, a0, 104
        sw a0, 52(s0)
        addi a0, a0, 106
        addi a0, a0, 107
.org 16376
        sw a0, 1024(s0)
