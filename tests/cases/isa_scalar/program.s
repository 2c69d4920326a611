        li a5, 0x3000
        li s1, 0
        li tp, 0x4100
        li gp, 2
        sw gp, 0x0C(tp)
        li gp, 1
        sw gp, 0x0C(tp)
        li x1, 0
        li x2, 1
        li x3, -1
        li x4, 2147483647
        li x5, -2147483648
        li x6, 305419896
        li x7, -2
        li x10, 252645135
        li x12, 31
        li x13, 33
        add a4, x1, x2
        sw a4, 0(a5)
        add a4, x2, x3
        sw a4, 4(a5)
        add a4, x3, x2
        sw a4, 8(a5)
        add a4, x4, x2
        sw a4, 12(a5)
        add a4, x5, x2
        sw a4, 16(a5)
        add a4, x5, x3
        sw a4, 20(a5)
        add a4, x4, x5
        sw a4, 24(a5)
        add a4, x6, x12
        sw a4, 28(a5)
        add a4, x3, x13
        sw a4, 32(a5)
        add a4, x10, x6
        sw a4, 36(a5)
        add a4, x7, x3
        sw a4, 40(a5)
        add a4, x2, x4
        sw a4, 44(a5)
        sub a4, x1, x2
        sw a4, 48(a5)
        sub a4, x2, x3
        sw a4, 52(a5)
        sub a4, x3, x2
        sw a4, 56(a5)
        sub a4, x4, x2
        sw a4, 60(a5)
        sub a4, x5, x2
        sw a4, 64(a5)
        sub a4, x5, x3
        sw a4, 68(a5)
        sub a4, x4, x5
        sw a4, 72(a5)
        sub a4, x6, x12
        sw a4, 76(a5)
        sub a4, x3, x13
        sw a4, 80(a5)
        sub a4, x10, x6
        sw a4, 84(a5)
        sub a4, x7, x3
        sw a4, 88(a5)
        sub a4, x2, x4
        sw a4, 92(a5)
        sll a4, x1, x2
        sw a4, 96(a5)
        sll a4, x2, x3
        sw a4, 100(a5)
        sll a4, x3, x2
        sw a4, 104(a5)
        sll a4, x4, x2
        sw a4, 108(a5)
        sll a4, x5, x2
        sw a4, 112(a5)
        sll a4, x5, x3
        sw a4, 116(a5)
        sll a4, x4, x5
        sw a4, 120(a5)
        sll a4, x6, x12
        sw a4, 124(a5)
        sll a4, x3, x13
        sw a4, 128(a5)
        sll a4, x10, x6
        sw a4, 132(a5)
        sll a4, x7, x3
        sw a4, 136(a5)
        sll a4, x2, x4
        sw a4, 140(a5)
        slt a4, x1, x2
        sw a4, 144(a5)
        slt a4, x2, x3
        sw a4, 148(a5)
        slt a4, x3, x2
        sw a4, 152(a5)
        slt a4, x4, x2
        sw a4, 156(a5)
        slt a4, x5, x2
        sw a4, 160(a5)
        slt a4, x5, x3
        sw a4, 164(a5)
        slt a4, x4, x5
        sw a4, 168(a5)
        slt a4, x6, x12
        sw a4, 172(a5)
        slt a4, x3, x13
        sw a4, 176(a5)
        slt a4, x10, x6
        sw a4, 180(a5)
        slt a4, x7, x3
        sw a4, 184(a5)
        slt a4, x2, x4
        sw a4, 188(a5)
        sltu a4, x1, x2
        sw a4, 192(a5)
        sltu a4, x2, x3
        sw a4, 196(a5)
        sltu a4, x3, x2
        sw a4, 200(a5)
        sltu a4, x4, x2
        sw a4, 204(a5)
        sltu a4, x5, x2
        sw a4, 208(a5)
        sltu a4, x5, x3
        sw a4, 212(a5)
        sltu a4, x4, x5
        sw a4, 216(a5)
        sltu a4, x6, x12
        sw a4, 220(a5)
        sltu a4, x3, x13
        sw a4, 224(a5)
        sltu a4, x10, x6
        sw a4, 228(a5)
        sltu a4, x7, x3
        sw a4, 232(a5)
        sltu a4, x2, x4
        sw a4, 236(a5)
        xor a4, x1, x2
        sw a4, 240(a5)
        xor a4, x2, x3
        sw a4, 244(a5)
        xor a4, x3, x2
        sw a4, 248(a5)
        xor a4, x4, x2
        sw a4, 252(a5)
        xor a4, x5, x2
        sw a4, 256(a5)
        xor a4, x5, x3
        sw a4, 260(a5)
        xor a4, x4, x5
        sw a4, 264(a5)
        xor a4, x6, x12
        sw a4, 268(a5)
        xor a4, x3, x13
        sw a4, 272(a5)
        xor a4, x10, x6
        sw a4, 276(a5)
        xor a4, x7, x3
        sw a4, 280(a5)
        xor a4, x2, x4
        sw a4, 284(a5)
        srl a4, x1, x2
        sw a4, 288(a5)
        srl a4, x2, x3
        sw a4, 292(a5)
        srl a4, x3, x2
        sw a4, 296(a5)
        srl a4, x4, x2
        sw a4, 300(a5)
        srl a4, x5, x2
        sw a4, 304(a5)
        srl a4, x5, x3
        sw a4, 308(a5)
        srl a4, x4, x5
        sw a4, 312(a5)
        srl a4, x6, x12
        sw a4, 316(a5)
        srl a4, x3, x13
        sw a4, 320(a5)
        srl a4, x10, x6
        sw a4, 324(a5)
        srl a4, x7, x3
        sw a4, 328(a5)
        srl a4, x2, x4
        sw a4, 332(a5)
        sra a4, x1, x2
        sw a4, 336(a5)
        sra a4, x2, x3
        sw a4, 340(a5)
        sra a4, x3, x2
        sw a4, 344(a5)
        sra a4, x4, x2
        sw a4, 348(a5)
        sra a4, x5, x2
        sw a4, 352(a5)
        sra a4, x5, x3
        sw a4, 356(a5)
        sra a4, x4, x5
        sw a4, 360(a5)
        sra a4, x6, x12
        sw a4, 364(a5)
        sra a4, x3, x13
        sw a4, 368(a5)
        sra a4, x10, x6
        sw a4, 372(a5)
        sra a4, x7, x3
        sw a4, 376(a5)
        sra a4, x2, x4
        sw a4, 380(a5)
        or a4, x1, x2
        sw a4, 384(a5)
        or a4, x2, x3
        sw a4, 388(a5)
        or a4, x3, x2
        sw a4, 392(a5)
        or a4, x4, x2
        sw a4, 396(a5)
        or a4, x5, x2
        sw a4, 400(a5)
        or a4, x5, x3
        sw a4, 404(a5)
        or a4, x4, x5
        sw a4, 408(a5)
        or a4, x6, x12
        sw a4, 412(a5)
        or a4, x3, x13
        sw a4, 416(a5)
        or a4, x10, x6
        sw a4, 420(a5)
        or a4, x7, x3
        sw a4, 424(a5)
        or a4, x2, x4
        sw a4, 428(a5)
        and a4, x1, x2
        sw a4, 432(a5)
        and a4, x2, x3
        sw a4, 436(a5)
        and a4, x3, x2
        sw a4, 440(a5)
        and a4, x4, x2
        sw a4, 444(a5)
        and a4, x5, x2
        sw a4, 448(a5)
        and a4, x5, x3
        sw a4, 452(a5)
        and a4, x4, x5
        sw a4, 456(a5)
        and a4, x6, x12
        sw a4, 460(a5)
        and a4, x3, x13
        sw a4, 464(a5)
        and a4, x10, x6
        sw a4, 468(a5)
        and a4, x7, x3
        sw a4, 472(a5)
        and a4, x2, x4
        sw a4, 476(a5)
        addi a4, x2, 0
        sw a4, 480(a5)
        addi a4, x2, 1
        sw a4, 484(a5)
        addi a4, x2, -1
        sw a4, 488(a5)
        addi a4, x2, 2047
        sw a4, 492(a5)
        addi a4, x2, -2048
        sw a4, 496(a5)
        addi a4, x3, 0
        sw a4, 500(a5)
        addi a4, x3, 1
        sw a4, 504(a5)
        addi a4, x3, -1
        sw a4, 508(a5)
        addi a4, x3, 2047
        sw a4, 512(a5)
        addi a4, x3, -2048
        sw a4, 516(a5)
        addi a4, x4, 0
        sw a4, 520(a5)
        addi a4, x4, 1
        sw a4, 524(a5)
        addi a4, x4, -1
        sw a4, 528(a5)
        addi a4, x4, 2047
        sw a4, 532(a5)
        addi a4, x4, -2048
        sw a4, 536(a5)
        addi a4, x5, 0
        sw a4, 540(a5)
        addi a4, x5, 1
        sw a4, 544(a5)
        addi a4, x5, -1
        sw a4, 548(a5)
        addi a4, x5, 2047
        sw a4, 552(a5)
        addi a4, x5, -2048
        sw a4, 556(a5)
        slti a4, x2, 0
        sw a4, 560(a5)
        slti a4, x2, 1
        sw a4, 564(a5)
        slti a4, x2, -1
        sw a4, 568(a5)
        slti a4, x2, 2047
        sw a4, 572(a5)
        slti a4, x2, -2048
        sw a4, 576(a5)
        slti a4, x3, 0
        sw a4, 580(a5)
        slti a4, x3, 1
        sw a4, 584(a5)
        slti a4, x3, -1
        sw a4, 588(a5)
        slti a4, x3, 2047
        sw a4, 592(a5)
        slti a4, x3, -2048
        sw a4, 596(a5)
        slti a4, x4, 0
        sw a4, 600(a5)
        slti a4, x4, 1
        sw a4, 604(a5)
        slti a4, x4, -1
        sw a4, 608(a5)
        slti a4, x4, 2047
        sw a4, 612(a5)
        slti a4, x4, -2048
        sw a4, 616(a5)
        slti a4, x5, 0
        sw a4, 620(a5)
        slti a4, x5, 1
        sw a4, 624(a5)
        slti a4, x5, -1
        sw a4, 628(a5)
        slti a4, x5, 2047
        sw a4, 632(a5)
        slti a4, x5, -2048
        sw a4, 636(a5)
        sltiu a4, x2, 0
        sw a4, 640(a5)
        sltiu a4, x2, 1
        sw a4, 644(a5)
        sltiu a4, x2, -1
        sw a4, 648(a5)
        sltiu a4, x2, 2047
        sw a4, 652(a5)
        sltiu a4, x2, -2048
        sw a4, 656(a5)
        sltiu a4, x3, 0
        sw a4, 660(a5)
        sltiu a4, x3, 1
        sw a4, 664(a5)
        sltiu a4, x3, -1
        sw a4, 668(a5)
        sltiu a4, x3, 2047
        sw a4, 672(a5)
        sltiu a4, x3, -2048
        sw a4, 676(a5)
        sltiu a4, x4, 0
        sw a4, 680(a5)
        sltiu a4, x4, 1
        sw a4, 684(a5)
        sltiu a4, x4, -1
        sw a4, 688(a5)
        sltiu a4, x4, 2047
        sw a4, 692(a5)
        sltiu a4, x4, -2048
        sw a4, 696(a5)
        sltiu a4, x5, 0
        sw a4, 700(a5)
        sltiu a4, x5, 1
        sw a4, 704(a5)
        sltiu a4, x5, -1
        sw a4, 708(a5)
        sltiu a4, x5, 2047
        sw a4, 712(a5)
        sltiu a4, x5, -2048
        sw a4, 716(a5)
        xori a4, x2, 0
        sw a4, 720(a5)
        xori a4, x2, 1
        sw a4, 724(a5)
        xori a4, x2, -1
        sw a4, 728(a5)
        xori a4, x2, 2047
        sw a4, 732(a5)
        xori a4, x2, -2048
        sw a4, 736(a5)
        xori a4, x3, 0
        sw a4, 740(a5)
        xori a4, x3, 1
        sw a4, 744(a5)
        xori a4, x3, -1
        sw a4, 748(a5)
        xori a4, x3, 2047
        sw a4, 752(a5)
        xori a4, x3, -2048
        sw a4, 756(a5)
        xori a4, x4, 0
        sw a4, 760(a5)
        xori a4, x4, 1
        sw a4, 764(a5)
        xori a4, x4, -1
        sw a4, 768(a5)
        xori a4, x4, 2047
        sw a4, 772(a5)
        xori a4, x4, -2048
        sw a4, 776(a5)
        xori a4, x5, 0
        sw a4, 780(a5)
        xori a4, x5, 1
        sw a4, 784(a5)
        xori a4, x5, -1
        sw a4, 788(a5)
        xori a4, x5, 2047
        sw a4, 792(a5)
        xori a4, x5, -2048
        sw a4, 796(a5)
        ori a4, x2, 0
        sw a4, 800(a5)
        ori a4, x2, 1
        sw a4, 804(a5)
        ori a4, x2, -1
        sw a4, 808(a5)
        ori a4, x2, 2047
        sw a4, 812(a5)
        ori a4, x2, -2048
        sw a4, 816(a5)
        ori a4, x3, 0
        sw a4, 820(a5)
        ori a4, x3, 1
        sw a4, 824(a5)
        ori a4, x3, -1
        sw a4, 828(a5)
        ori a4, x3, 2047
        sw a4, 832(a5)
        ori a4, x3, -2048
        sw a4, 836(a5)
        ori a4, x4, 0
        sw a4, 840(a5)
        ori a4, x4, 1
        sw a4, 844(a5)
        ori a4, x4, -1
        sw a4, 848(a5)
        ori a4, x4, 2047
        sw a4, 852(a5)
        ori a4, x4, -2048
        sw a4, 856(a5)
        ori a4, x5, 0
        sw a4, 860(a5)
        ori a4, x5, 1
        sw a4, 864(a5)
        ori a4, x5, -1
        sw a4, 868(a5)
        ori a4, x5, 2047
        sw a4, 872(a5)
        ori a4, x5, -2048
        sw a4, 876(a5)
        andi a4, x2, 0
        sw a4, 880(a5)
        andi a4, x2, 1
        sw a4, 884(a5)
        andi a4, x2, -1
        sw a4, 888(a5)
        andi a4, x2, 2047
        sw a4, 892(a5)
        andi a4, x2, -2048
        sw a4, 896(a5)
        andi a4, x3, 0
        sw a4, 900(a5)
        andi a4, x3, 1
        sw a4, 904(a5)
        andi a4, x3, -1
        sw a4, 908(a5)
        andi a4, x3, 2047
        sw a4, 912(a5)
        andi a4, x3, -2048
        sw a4, 916(a5)
        andi a4, x4, 0
        sw a4, 920(a5)
        andi a4, x4, 1
        sw a4, 924(a5)
        andi a4, x4, -1
        sw a4, 928(a5)
        andi a4, x4, 2047
        sw a4, 932(a5)
        andi a4, x4, -2048
        sw a4, 936(a5)
        andi a4, x5, 0
        sw a4, 940(a5)
        andi a4, x5, 1
        sw a4, 944(a5)
        andi a4, x5, -1
        sw a4, 948(a5)
        andi a4, x5, 2047
        sw a4, 952(a5)
        andi a4, x5, -2048
        sw a4, 956(a5)
        slli a4, x3, 0
        sw a4, 960(a5)
        slli a4, x3, 1
        sw a4, 964(a5)
        slli a4, x3, 15
        sw a4, 968(a5)
        slli a4, x3, 31
        sw a4, 972(a5)
        slli a4, x6, 0
        sw a4, 976(a5)
        slli a4, x6, 1
        sw a4, 980(a5)
        slli a4, x6, 15
        sw a4, 984(a5)
        slli a4, x6, 31
        sw a4, 988(a5)
        slli a4, x5, 0
        sw a4, 992(a5)
        slli a4, x5, 1
        sw a4, 996(a5)
        slli a4, x5, 15
        sw a4, 1000(a5)
        slli a4, x5, 31
        sw a4, 1004(a5)
        srli a4, x3, 0
        sw a4, 1008(a5)
        srli a4, x3, 1
        sw a4, 1012(a5)
        srli a4, x3, 15
        sw a4, 1016(a5)
        srli a4, x3, 31
        sw a4, 1020(a5)
        srli a4, x6, 0
        sw a4, 1024(a5)
        srli a4, x6, 1
        sw a4, 1028(a5)
        srli a4, x6, 15
        sw a4, 1032(a5)
        srli a4, x6, 31
        sw a4, 1036(a5)
        srli a4, x5, 0
        sw a4, 1040(a5)
        srli a4, x5, 1
        sw a4, 1044(a5)
        srli a4, x5, 15
        sw a4, 1048(a5)
        srli a4, x5, 31
        sw a4, 1052(a5)
        srai a4, x3, 0
        sw a4, 1056(a5)
        srai a4, x3, 1
        sw a4, 1060(a5)
        srai a4, x3, 15
        sw a4, 1064(a5)
        srai a4, x3, 31
        sw a4, 1068(a5)
        srai a4, x6, 0
        sw a4, 1072(a5)
        srai a4, x6, 1
        sw a4, 1076(a5)
        srai a4, x6, 15
        sw a4, 1080(a5)
        srai a4, x6, 31
        sw a4, 1084(a5)
        srai a4, x5, 0
        sw a4, 1088(a5)
        srai a4, x5, 1
        sw a4, 1092(a5)
        srai a4, x5, 15
        sw a4, 1096(a5)
        srai a4, x5, 31
        sw a4, 1100(a5)
        addi x0, x1, 5
        add a4, x0, x0
        sw a4, 1104(a5)
        lui t0, 0xFFFFF
        sw a4, 1108(a5)
        lui t0, 0x80000
        sw a4, 1112(a5)
        auipc t0, 0
        sub t0, t0, s1
        sw a4, 1116(a5)
auipc_here:
        auipc t0, 1
        li t1, auipc_here
        sub t0, t0, t1
        sw a4, 1120(a5)
        li a4, 0
        beq x2, x2, branch_0_0
        addi a4, a4, 1
        addi a4, a4, 2
branch_0_0:
        addi a4, a4, 4
        sw a4, 1124(a5)
        li a4, 0
        beq x3, x2, branch_0_1
        addi a4, a4, 1
        addi a4, a4, 2
branch_0_1:
        addi a4, a4, 4
        sw a4, 1128(a5)
        li a4, 0
        beq x2, x3, branch_0_2
        addi a4, a4, 1
        addi a4, a4, 2
branch_0_2:
        addi a4, a4, 4
        sw a4, 1132(a5)
        li a4, 0
        beq x4, x5, branch_0_3
        addi a4, a4, 1
        addi a4, a4, 2
branch_0_3:
        addi a4, a4, 4
        sw a4, 1136(a5)
        li a4, 0
        beq x12, x13, branch_0_4
        addi a4, a4, 1
        addi a4, a4, 2
branch_0_4:
        addi a4, a4, 4
        sw a4, 1140(a5)
        li a4, 0
        bge x2, x2, branch_1_0
        addi a4, a4, 1
        addi a4, a4, 2
branch_1_0:
        addi a4, a4, 4
        sw a4, 1144(a5)
        li a4, 0
        bge x3, x2, branch_1_1
        addi a4, a4, 1
        addi a4, a4, 2
branch_1_1:
        addi a4, a4, 4
        sw a4, 1148(a5)
        li a4, 0
        bge x2, x3, branch_1_2
        addi a4, a4, 1
        addi a4, a4, 2
branch_1_2:
        addi a4, a4, 4
        sw a4, 1152(a5)
        li a4, 0
        bge x4, x5, branch_1_3
        addi a4, a4, 1
        addi a4, a4, 2
branch_1_3:
        addi a4, a4, 4
        sw a4, 1156(a5)
        li a4, 0
        bge x12, x13, branch_1_4
        addi a4, a4, 1
        addi a4, a4, 2
branch_1_4:
        addi a4, a4, 4
        sw a4, 1160(a5)
        li a4, 0
        bgeu x2, x2, branch_2_0
        addi a4, a4, 1
        addi a4, a4, 2
branch_2_0:
        addi a4, a4, 4
        sw a4, 1164(a5)
        li a4, 0
        bgeu x3, x2, branch_2_1
        addi a4, a4, 1
        addi a4, a4, 2
branch_2_1:
        addi a4, a4, 4
        sw a4, 1168(a5)
        li a4, 0
        bgeu x2, x3, branch_2_2
        addi a4, a4, 1
        addi a4, a4, 2
branch_2_2:
        addi a4, a4, 4
        sw a4, 1172(a5)
        li a4, 0
        bgeu x4, x5, branch_2_3
        addi a4, a4, 1
        addi a4, a4, 2
branch_2_3:
        addi a4, a4, 4
        sw a4, 1176(a5)
        li a4, 0
        bgeu x12, x13, branch_2_4
        addi a4, a4, 1
        addi a4, a4, 2
branch_2_4:
        addi a4, a4, 4
        sw a4, 1180(a5)
        li a4, 0
        blt x2, x2, branch_3_0
        addi a4, a4, 1
        addi a4, a4, 2
branch_3_0:
        addi a4, a4, 4
        sw a4, 1184(a5)
        li a4, 0
        blt x3, x2, branch_3_1
        addi a4, a4, 1
        addi a4, a4, 2
branch_3_1:
        addi a4, a4, 4
        sw a4, 1188(a5)
        li a4, 0
        blt x2, x3, branch_3_2
        addi a4, a4, 1
        addi a4, a4, 2
branch_3_2:
        addi a4, a4, 4
        sw a4, 1192(a5)
        li a4, 0
        blt x4, x5, branch_3_3
        addi a4, a4, 1
        addi a4, a4, 2
branch_3_3:
        addi a4, a4, 4
        sw a4, 1196(a5)
        li a4, 0
        blt x12, x13, branch_3_4
        addi a4, a4, 1
        addi a4, a4, 2
branch_3_4:
        addi a4, a4, 4
        sw a4, 1200(a5)
        li a4, 0
        bltu x2, x2, branch_4_0
        addi a4, a4, 1
        addi a4, a4, 2
branch_4_0:
        addi a4, a4, 4
        sw a4, 1204(a5)
        li a4, 0
        bltu x3, x2, branch_4_1
        addi a4, a4, 1
        addi a4, a4, 2
branch_4_1:
        addi a4, a4, 4
        sw a4, 1208(a5)
        li a4, 0
        bltu x2, x3, branch_4_2
        addi a4, a4, 1
        addi a4, a4, 2
branch_4_2:
        addi a4, a4, 4
        sw a4, 1212(a5)
        li a4, 0
        bltu x4, x5, branch_4_3
        addi a4, a4, 1
        addi a4, a4, 2
branch_4_3:
        addi a4, a4, 4
        sw a4, 1216(a5)
        li a4, 0
        bltu x12, x13, branch_4_4
        addi a4, a4, 1
        addi a4, a4, 2
branch_4_4:
        addi a4, a4, 4
        sw a4, 1220(a5)
        li a4, 0
        bne x2, x2, branch_5_0
        addi a4, a4, 1
        addi a4, a4, 2
branch_5_0:
        addi a4, a4, 4
        sw a4, 1224(a5)
        li a4, 0
        bne x3, x2, branch_5_1
        addi a4, a4, 1
        addi a4, a4, 2
branch_5_1:
        addi a4, a4, 4
        sw a4, 1228(a5)
        li a4, 0
        bne x2, x3, branch_5_2
        addi a4, a4, 1
        addi a4, a4, 2
branch_5_2:
        addi a4, a4, 4
        sw a4, 1232(a5)
        li a4, 0
        bne x4, x5, branch_5_3
        addi a4, a4, 1
        addi a4, a4, 2
branch_5_3:
        addi a4, a4, 4
        sw a4, 1236(a5)
        li a4, 0
        bne x12, x13, branch_5_4
        addi a4, a4, 1
        addi a4, a4, 2
branch_5_4:
        addi a4, a4, 4
        sw a4, 1240(a5)
        jal a3, jump_target
        li a4, 99
jump_target:
        li a2, jump_target
        sub a4, a3, a2
        sw a4, 1244(a5)
        la a3, jalr_target
        jalr a2, 8(a3)
        li a4, 77
jalr_target:
        li a4, 55
        li a4, 66
        sub a3, a2, a3
        sw a4, 1248(a5)
        sw a3, 1252(a5)
        li a3, 0x2008
        li a2, 0x8081F2F3
        sw a2, 0(a3)
        li a2, 0x7F01A5E6
        sw a2, 4(a3)
        lb a4, 0(a3)
        sw a4, 1256(a5)
        lb a4, 1(a3)
        sw a4, 1260(a5)
        lb a4, 2(a3)
        sw a4, 1264(a5)
        lb a4, 3(a3)
        sw a4, 1268(a5)
        lb a4, 4(a3)
        sw a4, 1272(a5)
        lb a4, 5(a3)
        sw a4, 1276(a5)
        lb a4, 6(a3)
        sw a4, 1280(a5)
        lb a4, 7(a3)
        sw a4, 1284(a5)
        lbu a4, 0(a3)
        sw a4, 1288(a5)
        lbu a4, 1(a3)
        sw a4, 1292(a5)
        lbu a4, 2(a3)
        sw a4, 1296(a5)
        lbu a4, 3(a3)
        sw a4, 1300(a5)
        lbu a4, 4(a3)
        sw a4, 1304(a5)
        lbu a4, 5(a3)
        sw a4, 1308(a5)
        lbu a4, 6(a3)
        sw a4, 1312(a5)
        lbu a4, 7(a3)
        sw a4, 1316(a5)
        lh a4, 0(a3)
        sw a4, 1320(a5)
        lh a4, 1(a3)
        sw a4, 1324(a5)
        lh a4, 2(a3)
        sw a4, 1328(a5)
        lh a4, 3(a3)
        sw a4, 1332(a5)
        lh a4, 4(a3)
        sw a4, 1336(a5)
        lh a4, 5(a3)
        sw a4, 1340(a5)
        lh a4, 6(a3)
        sw a4, 1344(a5)
        lh a4, 7(a3)
        sw a4, 1348(a5)
        lhu a4, 0(a3)
        sw a4, 1352(a5)
        lhu a4, 1(a3)
        sw a4, 1356(a5)
        lhu a4, 2(a3)
        sw a4, 1360(a5)
        lhu a4, 3(a3)
        sw a4, 1364(a5)
        lhu a4, 4(a3)
        sw a4, 1368(a5)
        lhu a4, 5(a3)
        sw a4, 1372(a5)
        lhu a4, 6(a3)
        sw a4, 1376(a5)
        lhu a4, 7(a3)
        sw a4, 1380(a5)
        lw a4, 0(a3)
        sw a4, 1384(a5)
        lw a4, 1(a3)
        sw a4, 1388(a5)
        lw a4, 2(a3)
        sw a4, 1392(a5)
        lw a4, 3(a3)
        sw a4, 1396(a5)
        lw a4, 4(a3)
        sw a4, 1400(a5)
        lw a4, 5(a3)
        sw a4, 1404(a5)
        lw a4, 6(a3)
        sw a4, 1408(a5)
        lw a4, 7(a3)
        sw a4, 1412(a5)
        li a1, 0x5A
        sb a1, 1(a3)
        sb a1, 6(a3)
        li a1, 0xBEEF
        sh a1, 3(a3)
        li a1, -1
        sh a1, 7(a3)
        lw a4, 0(a3)
        sw a4, 1416(a5)
        lw a4, 4(a3)
        sw a4, 1420(a5)
        li a0, 0x12342010
        li a2, 0x31415926
        sw a2, 0(a0)
        li a0, 0x2010
        lw a4, 0(a0)
        sw a4, 1424(a5)
        li a0, 0x0040
        sw a2, 0(a0)
        lw a4, 0(a0)
        sw a4, 1428(a5)
        li a0, 0x4000
        sw a2, 0(a0)
        lw a4, 0(a0)
        sw a4, 1432(a5)
        li a0, 0x4480
        lw a4, 0(a0)
        sw a4, 1436(a5)
        li a0, 0x4100
        li a2, 0x1234ABCD
        sw a2, 0x18(a0)
        lw a4, 0x18(a0)
        sw a4, 1440(a5)
        lb a4, 0x19(a0)
        sw a4, 1444(a5)
        lhu a4, 0x18(a0)
        sw a4, 1448(a5)
        li a2, 0x5555
        sh a2, 0x18(a0)
        lw a4, 0x18(a0)
        sw a4, 1452(a5)
        li a2, 3
        sw a2, 0x20(a0)
        lw a4, 0x20(a0)
        sw a4, 1456(a5)
        sw x0, 0x20(a0)
        lw a4, 0x20(a0)
        sw a4, 1460(a5)
        lw a4, 0x04(a0)
        sw a4, 1464(a5)
        lw a4, 0x0C(a0)
        sw a4, 1468(a5)
        lw a4, 0x7C(a0)
        sw a4, 1472(a5)
        lw a4, 0x100(a0)
        sw a4, 1476(a5)
        fence
        fence.i
        li a4, 1
        sw a4, 1480(a5)
        li tp, 0x4100
        sw x0, 0x0C(tp)
        ebreak
