        li s0, 0x2000
        li s1, 0x3000
        li tp, 0x4100
        li gp, 2
        sw gp, 0x0C(tp)
        li gp, 1
        sw gp, 0x0C(tp)
        vld v1, 0(s0)
        vld v2, 8(s0)
        vld v3, 16(s0)
        vld v4, 24(s0)
        vld v5, 32(s0)
        vld v6, 40(s0)
        vld v7, 48(s0)
        vld v8, 56(s0)
        nop
        nop
         | vadd.8 v10, v1, v2
        vst v10, 0(s1) | vadd.8 v9, v2, v1
        vst v9, 8(s1) | vadd.8 v10, v3, v5
        vst v10, 16(s1) | vadd.8 v9, v5, v6
        vst v9, 24(s1) | vadd.8 v10, v7, v1
        vst v10, 32(s1) | vsub.8 v9, v1, v2
        vst v9, 40(s1) | vsub.8 v10, v2, v1
        vst v10, 48(s1) | vsub.8 v9, v3, v5
        vst v9, 56(s1) | vsub.8 v10, v5, v6
        vst v10, 64(s1) | vsub.8 v9, v7, v1
        vst v9, 72(s1) | vadds.8 v10, v1, v2
        vst v10, 80(s1) | vadds.8 v9, v2, v1
        vst v9, 88(s1) | vadds.8 v10, v3, v5
        vst v10, 96(s1) | vadds.8 v9, v5, v6
        vst v9, 104(s1) | vadds.8 v10, v7, v1
        vst v10, 112(s1) | vsubs.8 v9, v1, v2
        vst v9, 120(s1) | vsubs.8 v10, v2, v1
        vst v10, 128(s1) | vsubs.8 v9, v3, v5
        vst v9, 136(s1) | vsubs.8 v10, v5, v6
        vst v10, 144(s1) | vsubs.8 v9, v7, v1
        vst v9, 152(s1) | vmin.8 v10, v1, v2
        vst v10, 160(s1) | vmin.8 v9, v2, v1
        vst v9, 168(s1) | vmin.8 v10, v3, v5
        vst v10, 176(s1) | vmin.8 v9, v5, v6
        vst v9, 184(s1) | vmin.8 v10, v7, v1
        vst v10, 192(s1) | vmax.8 v9, v1, v2
        vst v9, 200(s1) | vmax.8 v10, v2, v1
        vst v10, 208(s1) | vmax.8 v9, v3, v5
        vst v9, 216(s1) | vmax.8 v10, v5, v6
        vst v10, 224(s1) | vmax.8 v9, v7, v1
        vst v9, 232(s1) | vsll.8 v10, v1, v4
        vst v10, 240(s1) | vsll.8 v9, v3, v4
        vst v9, 248(s1) | vsll.8 v10, v5, v8
        vst v10, 256(s1) | vsll.8 v9, v2, v8
        vst v9, 264(s1) | vsll.8 v10, v6, v6
        vst v10, 272(s1) | vsrl.8 v9, v1, v4
        vst v9, 280(s1) | vsrl.8 v10, v3, v4
        vst v10, 288(s1) | vsrl.8 v9, v5, v8
        vst v9, 296(s1) | vsrl.8 v10, v2, v8
        vst v10, 304(s1) | vsrl.8 v9, v6, v6
        vst v9, 312(s1) | vsra.8 v10, v1, v4
        vst v10, 320(s1) | vsra.8 v9, v3, v4
        vst v9, 328(s1) | vsra.8 v10, v5, v8
        vst v10, 336(s1) | vsra.8 v9, v2, v8
        vst v9, 344(s1) | vsra.8 v10, v6, v6
        vst v10, 352(s1) | vand.8 v9, v1, v2
        vst v9, 360(s1) | vand.8 v10, v2, v1
        vst v10, 368(s1) | vand.8 v9, v3, v5
        vst v9, 376(s1) | vand.8 v10, v5, v6
        vst v10, 384(s1) | vand.8 v9, v7, v1
        vst v9, 392(s1) | vor.8 v10, v1, v2
        vst v10, 400(s1) | vor.8 v9, v2, v1
        vst v9, 408(s1) | vor.8 v10, v3, v5
        vst v10, 416(s1) | vor.8 v9, v5, v6
        vst v9, 424(s1) | vor.8 v10, v7, v1
        vst v10, 432(s1) | vxor.8 v9, v1, v2
        vst v9, 440(s1) | vxor.8 v10, v2, v1
        vst v10, 448(s1) | vxor.8 v9, v3, v5
        vst v9, 456(s1) | vxor.8 v10, v5, v6
        vst v10, 464(s1) | vxor.8 v9, v7, v1
        vst v9, 472(s1) | vpack.8 v10, v1, v2
        vst v10, 480(s1) | vpack.8 v9, v2, v1
        vst v9, 488(s1) | vpack.8 v10, v3, v5
        vst v10, 496(s1) | vpack.8 v9, v5, v6
        vst v9, 504(s1) | vpack.8 v10, v7, v1
        vst v10, 512(s1) | vslli.8 v9, v1, 0
        vst v9, 520(s1) | vslli.8 v10, v3, 0
        vst v10, 528(s1) | vslli.8 v9, v1, 1
        vst v9, 536(s1) | vslli.8 v10, v3, 1
        vst v10, 544(s1) | vslli.8 v9, v1, 3
        vst v9, 552(s1) | vslli.8 v10, v3, 3
        vst v10, 560(s1) | vslli.8 v9, v1, 4
        vst v9, 568(s1) | vslli.8 v10, v3, 4
        vst v10, 576(s1) | vslli.8 v9, v1, 6
        vst v9, 584(s1) | vslli.8 v10, v3, 6
        vst v10, 592(s1) | vslli.8 v9, v1, 7
        vst v9, 600(s1) | vslli.8 v10, v3, 7
        vst v10, 608(s1) | vslli.8 v9, v1, 8
        vst v9, 616(s1) | vslli.8 v10, v3, 8
        vst v10, 624(s1) | vslli.8 v9, v1, 31
        vst v9, 632(s1) | vslli.8 v10, v3, 31
        vst v10, 640(s1) | vsrli.8 v9, v1, 0
        vst v9, 648(s1) | vsrli.8 v10, v3, 0
        vst v10, 656(s1) | vsrli.8 v9, v1, 1
        vst v9, 664(s1) | vsrli.8 v10, v3, 1
        vst v10, 672(s1) | vsrli.8 v9, v1, 3
        vst v9, 680(s1) | vsrli.8 v10, v3, 3
        vst v10, 688(s1) | vsrli.8 v9, v1, 4
        vst v9, 696(s1) | vsrli.8 v10, v3, 4
        vst v10, 704(s1) | vsrli.8 v9, v1, 6
        vst v9, 712(s1) | vsrli.8 v10, v3, 6
        vst v10, 720(s1) | vsrli.8 v9, v1, 7
        vst v9, 728(s1) | vsrli.8 v10, v3, 7
        vst v10, 736(s1) | vsrli.8 v9, v1, 8
        vst v9, 744(s1) | vsrli.8 v10, v3, 8
        vst v10, 752(s1) | vsrli.8 v9, v1, 31
        vst v9, 760(s1) | vsrli.8 v10, v3, 31
        vst v10, 768(s1) | vsrai.8 v9, v1, 0
        vst v9, 776(s1) | vsrai.8 v10, v3, 0
        vst v10, 784(s1) | vsrai.8 v9, v1, 1
        vst v9, 792(s1) | vsrai.8 v10, v3, 1
        vst v10, 800(s1) | vsrai.8 v9, v1, 3
        vst v9, 808(s1) | vsrai.8 v10, v3, 3
        vst v10, 816(s1) | vsrai.8 v9, v1, 4
        vst v9, 824(s1) | vsrai.8 v10, v3, 4
        vst v10, 832(s1) | vsrai.8 v9, v1, 6
        vst v9, 840(s1) | vsrai.8 v10, v3, 6
        vst v10, 848(s1) | vsrai.8 v9, v1, 7
        vst v9, 856(s1) | vsrai.8 v10, v3, 7
        vst v10, 864(s1) | vsrai.8 v9, v1, 8
        vst v9, 872(s1) | vsrai.8 v10, v3, 8
        vst v10, 880(s1) | vsrai.8 v9, v1, 31
        vst v9, 888(s1) | vsrai.8 v10, v3, 31
        vst v10, 896(s1) | vsati.8 v9, v1, 0
        vst v9, 904(s1) | vsati.8 v10, v3, 0
        vst v10, 912(s1) | vsati.8 v9, v1, 1
        vst v9, 920(s1) | vsati.8 v10, v3, 1
        vst v10, 928(s1) | vsati.8 v9, v1, 3
        vst v9, 936(s1) | vsati.8 v10, v3, 3
        vst v10, 944(s1) | vsati.8 v9, v1, 4
        vst v9, 952(s1) | vsati.8 v10, v3, 4
        vst v10, 960(s1) | vsati.8 v9, v1, 6
        vst v9, 968(s1) | vsati.8 v10, v3, 6
        vst v10, 976(s1) | vsati.8 v9, v1, 7
        vst v9, 984(s1) | vsati.8 v10, v3, 7
        vst v10, 992(s1) | vsati.8 v9, v1, 8
        vst v9, 1000(s1) | vsati.8 v10, v3, 8
        vst v10, 1008(s1) | vsati.8 v9, v1, 31
        vst v9, 1016(s1) | vsati.8 v10, v3, 31
        vst v10, 1024(s1) | vclz.8 v9, v1
        vst v9, 1032(s1) | vclz.8 v10, v3
        vst v10, 1040(s1) | vclz.8 v9, v7
        vst v9, 1048(s1) | vclz.8 v10, v5
        vst v10, 1056(s1) | vclz.8 v9, v6
        vst v9, 1064(s1) | vclz.8 v10, v8
        vst v10, 1072(s1)
        vld v1, 64(s0)
        vld v2, 72(s0)
        vld v3, 80(s0)
        vld v4, 88(s0)
        vld v5, 96(s0)
        vld v6, 104(s0)
        vld v7, 112(s0)
        vld v8, 120(s0)
        nop
        nop
         | vadd.16 v10, v1, v2
        vst v10, 1080(s1) | vadd.16 v9, v2, v1
        vst v9, 1088(s1) | vadd.16 v10, v3, v5
        vst v10, 1096(s1) | vadd.16 v9, v5, v6
        vst v9, 1104(s1) | vadd.16 v10, v7, v1
        vst v10, 1112(s1) | vsub.16 v9, v1, v2
        vst v9, 1120(s1) | vsub.16 v10, v2, v1
        vst v10, 1128(s1) | vsub.16 v9, v3, v5
        vst v9, 1136(s1) | vsub.16 v10, v5, v6
        vst v10, 1144(s1) | vsub.16 v9, v7, v1
        vst v9, 1152(s1) | vadds.16 v10, v1, v2
        vst v10, 1160(s1) | vadds.16 v9, v2, v1
        vst v9, 1168(s1) | vadds.16 v10, v3, v5
        vst v10, 1176(s1) | vadds.16 v9, v5, v6
        vst v9, 1184(s1) | vadds.16 v10, v7, v1
        vst v10, 1192(s1) | vsubs.16 v9, v1, v2
        vst v9, 1200(s1) | vsubs.16 v10, v2, v1
        vst v10, 1208(s1) | vsubs.16 v9, v3, v5
        vst v9, 1216(s1) | vsubs.16 v10, v5, v6
        vst v10, 1224(s1) | vsubs.16 v9, v7, v1
        vst v9, 1232(s1) | vmin.16 v10, v1, v2
        vst v10, 1240(s1) | vmin.16 v9, v2, v1
        vst v9, 1248(s1) | vmin.16 v10, v3, v5
        vst v10, 1256(s1) | vmin.16 v9, v5, v6
        vst v9, 1264(s1) | vmin.16 v10, v7, v1
        vst v10, 1272(s1) | vmax.16 v9, v1, v2
        vst v9, 1280(s1) | vmax.16 v10, v2, v1
        vst v10, 1288(s1) | vmax.16 v9, v3, v5
        vst v9, 1296(s1) | vmax.16 v10, v5, v6
        vst v10, 1304(s1) | vmax.16 v9, v7, v1
        vst v9, 1312(s1) | vsll.16 v10, v1, v4
        vst v10, 1320(s1) | vsll.16 v9, v3, v4
        vst v9, 1328(s1) | vsll.16 v10, v5, v8
        vst v10, 1336(s1) | vsll.16 v9, v2, v8
        vst v9, 1344(s1) | vsll.16 v10, v6, v6
        vst v10, 1352(s1) | vsrl.16 v9, v1, v4
        vst v9, 1360(s1) | vsrl.16 v10, v3, v4
        vst v10, 1368(s1) | vsrl.16 v9, v5, v8
        vst v9, 1376(s1) | vsrl.16 v10, v2, v8
        vst v10, 1384(s1) | vsrl.16 v9, v6, v6
        vst v9, 1392(s1) | vsra.16 v10, v1, v4
        vst v10, 1400(s1) | vsra.16 v9, v3, v4
        vst v9, 1408(s1) | vsra.16 v10, v5, v8
        vst v10, 1416(s1) | vsra.16 v9, v2, v8
        vst v9, 1424(s1) | vsra.16 v10, v6, v6
        vst v10, 1432(s1) | vand.16 v9, v1, v2
        vst v9, 1440(s1) | vand.16 v10, v2, v1
        vst v10, 1448(s1) | vand.16 v9, v3, v5
        vst v9, 1456(s1) | vand.16 v10, v5, v6
        vst v10, 1464(s1) | vand.16 v9, v7, v1
        vst v9, 1472(s1) | vor.16 v10, v1, v2
        vst v10, 1480(s1) | vor.16 v9, v2, v1
        vst v9, 1488(s1) | vor.16 v10, v3, v5
        vst v10, 1496(s1) | vor.16 v9, v5, v6
        vst v9, 1504(s1) | vor.16 v10, v7, v1
        vst v10, 1512(s1) | vxor.16 v9, v1, v2
        vst v9, 1520(s1) | vxor.16 v10, v2, v1
        vst v10, 1528(s1) | vxor.16 v9, v3, v5
        vst v9, 1536(s1) | vxor.16 v10, v5, v6
        vst v10, 1544(s1) | vxor.16 v9, v7, v1
        vst v9, 1552(s1) | vpack.16 v10, v1, v2
        vst v10, 1560(s1) | vpack.16 v9, v2, v1
        vst v9, 1568(s1) | vpack.16 v10, v3, v5
        vst v10, 1576(s1) | vpack.16 v9, v5, v6
        vst v9, 1584(s1) | vpack.16 v10, v7, v1
        vst v10, 1592(s1) | vunpkl.16 v9, v1, v2
        vst v9, 1600(s1) | vunpkl.16 v10, v2, v1
        vst v10, 1608(s1) | vunpkl.16 v9, v3, v5
        vst v9, 1616(s1) | vunpkl.16 v10, v5, v6
        vst v10, 1624(s1) | vunpkl.16 v9, v7, v1
        vst v9, 1632(s1) | vunpkh.16 v10, v1, v2
        vst v10, 1640(s1) | vunpkh.16 v9, v2, v1
        vst v9, 1648(s1) | vunpkh.16 v10, v3, v5
        vst v10, 1656(s1) | vunpkh.16 v9, v5, v6
        vst v9, 1664(s1) | vunpkh.16 v10, v7, v1
        vst v10, 1672(s1) | vslli.16 v9, v1, 0
        vst v9, 1680(s1) | vslli.16 v10, v3, 0
        vst v10, 1688(s1) | vslli.16 v9, v1, 1
        vst v9, 1696(s1) | vslli.16 v10, v3, 1
        vst v10, 1704(s1) | vslli.16 v9, v1, 3
        vst v9, 1712(s1) | vslli.16 v10, v3, 3
        vst v10, 1720(s1) | vslli.16 v9, v1, 8
        vst v9, 1728(s1) | vslli.16 v10, v3, 8
        vst v10, 1736(s1) | vslli.16 v9, v1, 14
        vst v9, 1744(s1) | vslli.16 v10, v3, 14
        vst v10, 1752(s1) | vslli.16 v9, v1, 15
        vst v9, 1760(s1) | vslli.16 v10, v3, 15
        vst v10, 1768(s1) | vslli.16 v9, v1, 16
        vst v9, 1776(s1) | vslli.16 v10, v3, 16
        vst v10, 1784(s1) | vslli.16 v9, v1, 31
        vst v9, 1792(s1) | vslli.16 v10, v3, 31
        vst v10, 1800(s1) | vsrli.16 v9, v1, 0
        vst v9, 1808(s1) | vsrli.16 v10, v3, 0
        vst v10, 1816(s1) | vsrli.16 v9, v1, 1
        vst v9, 1824(s1) | vsrli.16 v10, v3, 1
        vst v10, 1832(s1) | vsrli.16 v9, v1, 3
        vst v9, 1840(s1) | vsrli.16 v10, v3, 3
        vst v10, 1848(s1) | vsrli.16 v9, v1, 8
        vst v9, 1856(s1) | vsrli.16 v10, v3, 8
        vst v10, 1864(s1) | vsrli.16 v9, v1, 14
        vst v9, 1872(s1) | vsrli.16 v10, v3, 14
        vst v10, 1880(s1) | vsrli.16 v9, v1, 15
        vst v9, 1888(s1) | vsrli.16 v10, v3, 15
        vst v10, 1896(s1) | vsrli.16 v9, v1, 16
        vst v9, 1904(s1) | vsrli.16 v10, v3, 16
        vst v10, 1912(s1) | vsrli.16 v9, v1, 31
        vst v9, 1920(s1) | vsrli.16 v10, v3, 31
        vst v10, 1928(s1) | vsrai.16 v9, v1, 0
        vst v9, 1936(s1) | vsrai.16 v10, v3, 0
        vst v10, 1944(s1) | vsrai.16 v9, v1, 1
        vst v9, 1952(s1) | vsrai.16 v10, v3, 1
        vst v10, 1960(s1) | vsrai.16 v9, v1, 3
        vst v9, 1968(s1) | vsrai.16 v10, v3, 3
        vst v10, 1976(s1) | vsrai.16 v9, v1, 8
        vst v9, 1984(s1) | vsrai.16 v10, v3, 8
        vst v10, 1992(s1) | vsrai.16 v9, v1, 14
        vst v9, 2000(s1) | vsrai.16 v10, v3, 14
        vst v10, 2008(s1) | vsrai.16 v9, v1, 15
        vst v9, 2016(s1) | vsrai.16 v10, v3, 15
        vst v10, 2024(s1) | vsrai.16 v9, v1, 16
        vst v9, 2032(s1) | vsrai.16 v10, v3, 16
        addi s1, s1, 2040
        vst v10, 0(s1) | vsrai.16 v9, v1, 31
        vst v9, 8(s1) | vsrai.16 v10, v3, 31
        vst v10, 16(s1) | vsati.16 v9, v1, 0
        vst v9, 24(s1) | vsati.16 v10, v3, 0
        vst v10, 32(s1) | vsati.16 v9, v1, 1
        vst v9, 40(s1) | vsati.16 v10, v3, 1
        vst v10, 48(s1) | vsati.16 v9, v1, 3
        vst v9, 56(s1) | vsati.16 v10, v3, 3
        vst v10, 64(s1) | vsati.16 v9, v1, 8
        vst v9, 72(s1) | vsati.16 v10, v3, 8
        vst v10, 80(s1) | vsati.16 v9, v1, 14
        vst v9, 88(s1) | vsati.16 v10, v3, 14
        vst v10, 96(s1) | vsati.16 v9, v1, 15
        vst v9, 104(s1) | vsati.16 v10, v3, 15
        vst v10, 112(s1) | vsati.16 v9, v1, 16
        vst v9, 120(s1) | vsati.16 v10, v3, 16
        vst v10, 128(s1) | vsati.16 v9, v1, 31
        vst v9, 136(s1) | vsati.16 v10, v3, 31
        vst v10, 144(s1) | vclz.16 v9, v1
        vst v9, 152(s1) | vclz.16 v10, v3
        vst v10, 160(s1) | vclz.16 v9, v7
        vst v9, 168(s1) | vclz.16 v10, v5
        vst v10, 176(s1) | vclz.16 v9, v6
        vst v9, 184(s1) | vclz.16 v10, v8
        vst v10, 192(s1)
        vld v1, 128(s0)
        vld v2, 136(s0)
        vld v3, 144(s0)
        vld v4, 152(s0)
        vld v5, 160(s0)
        vld v6, 168(s0)
        vld v7, 176(s0)
        vld v8, 184(s0)
        nop
        nop
         | vadd.32 v10, v1, v2
        vst v10, 200(s1) | vadd.32 v9, v2, v1
        vst v9, 208(s1) | vadd.32 v10, v3, v5
        vst v10, 216(s1) | vadd.32 v9, v5, v6
        vst v9, 224(s1) | vadd.32 v10, v7, v1
        vst v10, 232(s1) | vsub.32 v9, v1, v2
        vst v9, 240(s1) | vsub.32 v10, v2, v1
        vst v10, 248(s1) | vsub.32 v9, v3, v5
        vst v9, 256(s1) | vsub.32 v10, v5, v6
        vst v10, 264(s1) | vsub.32 v9, v7, v1
        vst v9, 272(s1) | vadds.32 v10, v1, v2
        vst v10, 280(s1) | vadds.32 v9, v2, v1
        vst v9, 288(s1) | vadds.32 v10, v3, v5
        vst v10, 296(s1) | vadds.32 v9, v5, v6
        vst v9, 304(s1) | vadds.32 v10, v7, v1
        vst v10, 312(s1) | vsubs.32 v9, v1, v2
        vst v9, 320(s1) | vsubs.32 v10, v2, v1
        vst v10, 328(s1) | vsubs.32 v9, v3, v5
        vst v9, 336(s1) | vsubs.32 v10, v5, v6
        vst v10, 344(s1) | vsubs.32 v9, v7, v1
        vst v9, 352(s1) | vmin.32 v10, v1, v2
        vst v10, 360(s1) | vmin.32 v9, v2, v1
        vst v9, 368(s1) | vmin.32 v10, v3, v5
        vst v10, 376(s1) | vmin.32 v9, v5, v6
        vst v9, 384(s1) | vmin.32 v10, v7, v1
        vst v10, 392(s1) | vmax.32 v9, v1, v2
        vst v9, 400(s1) | vmax.32 v10, v2, v1
        vst v10, 408(s1) | vmax.32 v9, v3, v5
        vst v9, 416(s1) | vmax.32 v10, v5, v6
        vst v10, 424(s1) | vmax.32 v9, v7, v1
        vst v9, 432(s1) | vsll.32 v10, v1, v4
        vst v10, 440(s1) | vsll.32 v9, v3, v4
        vst v9, 448(s1) | vsll.32 v10, v5, v8
        vst v10, 456(s1) | vsll.32 v9, v2, v8
        vst v9, 464(s1) | vsll.32 v10, v6, v6
        vst v10, 472(s1) | vsrl.32 v9, v1, v4
        vst v9, 480(s1) | vsrl.32 v10, v3, v4
        vst v10, 488(s1) | vsrl.32 v9, v5, v8
        vst v9, 496(s1) | vsrl.32 v10, v2, v8
        vst v10, 504(s1) | vsrl.32 v9, v6, v6
        vst v9, 512(s1) | vsra.32 v10, v1, v4
        vst v10, 520(s1) | vsra.32 v9, v3, v4
        vst v9, 528(s1) | vsra.32 v10, v5, v8
        vst v10, 536(s1) | vsra.32 v9, v2, v8
        vst v9, 544(s1) | vsra.32 v10, v6, v6
        vst v10, 552(s1) | vand.32 v9, v1, v2
        vst v9, 560(s1) | vand.32 v10, v2, v1
        vst v10, 568(s1) | vand.32 v9, v3, v5
        vst v9, 576(s1) | vand.32 v10, v5, v6
        vst v10, 584(s1) | vand.32 v9, v7, v1
        vst v9, 592(s1) | vor.32 v10, v1, v2
        vst v10, 600(s1) | vor.32 v9, v2, v1
        vst v9, 608(s1) | vor.32 v10, v3, v5
        vst v10, 616(s1) | vor.32 v9, v5, v6
        vst v9, 624(s1) | vor.32 v10, v7, v1
        vst v10, 632(s1) | vxor.32 v9, v1, v2
        vst v9, 640(s1) | vxor.32 v10, v2, v1
        vst v10, 648(s1) | vxor.32 v9, v3, v5
        vst v9, 656(s1) | vxor.32 v10, v5, v6
        vst v10, 664(s1) | vxor.32 v9, v7, v1
        vst v9, 672(s1) | vunpkl.32 v10, v1, v2
        vst v10, 680(s1) | vunpkl.32 v9, v2, v1
        vst v9, 688(s1) | vunpkl.32 v10, v3, v5
        vst v10, 696(s1) | vunpkl.32 v9, v5, v6
        vst v9, 704(s1) | vunpkl.32 v10, v7, v1
        vst v10, 712(s1) | vunpkh.32 v9, v1, v2
        vst v9, 720(s1) | vunpkh.32 v10, v2, v1
        vst v10, 728(s1) | vunpkh.32 v9, v3, v5
        vst v9, 736(s1) | vunpkh.32 v10, v5, v6
        vst v10, 744(s1) | vunpkh.32 v9, v7, v1
        vst v9, 752(s1) | vslli.32 v10, v1, 0
        vst v10, 760(s1) | vslli.32 v9, v3, 0
        vst v9, 768(s1) | vslli.32 v10, v1, 1
        vst v10, 776(s1) | vslli.32 v9, v3, 1
        vst v9, 784(s1) | vslli.32 v10, v1, 3
        vst v10, 792(s1) | vslli.32 v9, v3, 3
        vst v9, 800(s1) | vslli.32 v10, v1, 16
        vst v10, 808(s1) | vslli.32 v9, v3, 16
        vst v9, 816(s1) | vslli.32 v10, v1, 30
        vst v10, 824(s1) | vslli.32 v9, v3, 30
        vst v9, 832(s1) | vslli.32 v10, v1, 31
        vst v10, 840(s1) | vslli.32 v9, v3, 31
        vst v9, 848(s1) | vsrli.32 v10, v1, 0
        vst v10, 856(s1) | vsrli.32 v9, v3, 0
        vst v9, 864(s1) | vsrli.32 v10, v1, 1
        vst v10, 872(s1) | vsrli.32 v9, v3, 1
        vst v9, 880(s1) | vsrli.32 v10, v1, 3
        vst v10, 888(s1) | vsrli.32 v9, v3, 3
        vst v9, 896(s1) | vsrli.32 v10, v1, 16
        vst v10, 904(s1) | vsrli.32 v9, v3, 16
        vst v9, 912(s1) | vsrli.32 v10, v1, 30
        vst v10, 920(s1) | vsrli.32 v9, v3, 30
        vst v9, 928(s1) | vsrli.32 v10, v1, 31
        vst v10, 936(s1) | vsrli.32 v9, v3, 31
        vst v9, 944(s1) | vsrai.32 v10, v1, 0
        vst v10, 952(s1) | vsrai.32 v9, v3, 0
        vst v9, 960(s1) | vsrai.32 v10, v1, 1
        vst v10, 968(s1) | vsrai.32 v9, v3, 1
        vst v9, 976(s1) | vsrai.32 v10, v1, 3
        vst v10, 984(s1) | vsrai.32 v9, v3, 3
        vst v9, 992(s1) | vsrai.32 v10, v1, 16
        vst v10, 1000(s1) | vsrai.32 v9, v3, 16
        vst v9, 1008(s1) | vsrai.32 v10, v1, 30
        vst v10, 1016(s1) | vsrai.32 v9, v3, 30
        vst v9, 1024(s1) | vsrai.32 v10, v1, 31
        vst v10, 1032(s1) | vsrai.32 v9, v3, 31
        vst v9, 1040(s1) | vsati.32 v10, v1, 0
        vst v10, 1048(s1) | vsati.32 v9, v3, 0
        vst v9, 1056(s1) | vsati.32 v10, v1, 1
        vst v10, 1064(s1) | vsati.32 v9, v3, 1
        vst v9, 1072(s1) | vsati.32 v10, v1, 3
        vst v10, 1080(s1) | vsati.32 v9, v3, 3
        vst v9, 1088(s1) | vsati.32 v10, v1, 16
        vst v10, 1096(s1) | vsati.32 v9, v3, 16
        vst v9, 1104(s1) | vsati.32 v10, v1, 30
        vst v10, 1112(s1) | vsati.32 v9, v3, 30
        vst v9, 1120(s1) | vsati.32 v10, v1, 31
        vst v10, 1128(s1) | vsati.32 v9, v3, 31
        vst v9, 1136(s1) | vclz.32 v10, v1
        vst v10, 1144(s1) | vclz.32 v9, v3
        vst v9, 1152(s1) | vclz.32 v10, v7
        vst v10, 1160(s1) | vclz.32 v9, v5
        vst v9, 1168(s1) | vclz.32 v10, v6
        vst v10, 1176(s1) | vclz.32 v9, v8
        vst v9, 1184(s1)
        vld v11, 0(s0)
        nop
        nop
        | vadd.8 v10, v11, v11
        | vsub.16 v11, v11, v10
        vst v11, 1192(s1)
        sw x0, 0x0C(tp)
        ebreak
