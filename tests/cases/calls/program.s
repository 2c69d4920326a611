# Nested calls and returns across the instruction bank boundary

        .equ STACK, 0x3E00
        .equ LOG, 0x3000

        li sp, STACK
        li s0, LOG
        li s1, 0
        li tp, 0x4100
        li gp, 2
        sw gp, 0x0C(tp)
        li gp, 1
        sw gp, 0x0C(tp)

# recursion from bank 0 into bank 1 and back
        li a0, 6
        call sum_bank1
        sw a0, 0(s0)

# a call chain bank 0, 1, 0, 1
        li a0, 3
        call chain_first
        sw a0, 8(s0)

# straight-line code that runs from bundle 506 into bundle 517
        call cross
        sw a0, 16(s0)

# a call through a register
        la t0, leaf_bank1
        jalr t0 | vadd.16 v1, v1, v2
        sw a0, 24(s0)
        sw s1, 32(s0)
        sw x0, 0x0C(tp)
        ebreak

# sum of n to 1, each level logged
        .org 0x0800
sum_bank0:
        addi sp, sp, -8
        sw ra, 0(sp)
        sw a0, 4(sp)
        call log_entry
        addi a0, a0, -1
        beqz a0, sum_bank0_done
        call sum_bank1
sum_bank0_done:
        lw t0, 4(sp)
        add a0, a0, t0
        lw ra, 0(sp)
        addi sp, sp, 8
        ret

chain_second:
        addi sp, sp, -4
        sw ra, 0(sp)
        call log_entry
        addi a0, a0, 20
        call chain_third
        lw ra, 0(sp)
        addi sp, sp, 4
        ret

log_entry:
        addi s1, s1, 1
        slli t1, s1, 3
        add t1, t1, s0
        sw a0, 64(t1)
        sw ra, 68(t1)
        ret

        .org 0x0FD0
cross:  li a0, 1
        addi a0, a0, 2 | vadd.16 v1, v1, v1
        addi a0, a0, 3
        addi a0, a0, 4
        addi a0, a0, 5
        addi a0, a0, 6 | vadd.16 v1, v1, v1
        addi a0, a0, 7
        addi a0, a0, 8
        addi a0, a0, 9
        addi a0, a0, 10
        addi a0, a0, 11
        ret

        .org 0x1200
chain_third_tail:
        addi a0, a0, 30
        call leaf_bank1
        lw ra, 0(sp)
        addi sp, sp, 4
        ret

leaf_bank1:
        addi a0, a0, 1000
        ret

        .org 0x1400
sum_bank1:
        addi sp, sp, -8
        sw ra, 0(sp)
        sw a0, 4(sp)
        call log_entry
        addi a0, a0, -1
        beqz a0, sum_bank1_done
        call sum_bank0
sum_bank1_done:
        lw t0, 4(sp)
        add a0, a0, t0
        lw ra, 0(sp)
        addi sp, sp, 8
        ret

chain_first:
        addi sp, sp, -4
        sw ra, 0(sp)
        call log_entry
        addi a0, a0, 10
        call chain_second
        lw ra, 0(sp)
        addi sp, sp, 4
        ret

        .org 0x1FD8
chain_third:
        addi sp, sp, -4
        sw ra, 0(sp)
        call log_entry
        j chain_third_tail
