# Release 4.0's outline, keep-outs, macro places, met4 and met5 straps (layer, net, place, width) and signal pins by edge in order along it, written by
# scripts/pin_record.py --layout from the finished layout (make layout-record).
die 0 0 3115120 1123360
keepout 20240 87700 1075180 1034400
keepout 2039940 87700 3094880 1034400
macro u_store.u_bank0.u_macro sky130_sram_1kbyte_1rw1r_32x256_8 20240 127700 N
macro u_store.u_bank1.u_macro sky130_sram_1kbyte_1rw1r_32x256_8 570400 127700 N
macro u_store.u_bank2.u_macro sky130_sram_1kbyte_1rw1r_32x256_8 20240 596900 FS
macro u_store.u_bank3.u_macro sky130_sram_1kbyte_1rw1r_32x256_8 570400 596900 FS
macro u_store.u_bank4.u_macro sky130_sram_1kbyte_1rw1r_32x256_8 2064940 127700 FN
macro u_store.u_bank5.u_macro sky130_sram_1kbyte_1rw1r_32x256_8 2615100 127700 FN
macro u_store.u_bank6.u_macro sky130_sram_1kbyte_1rw1r_32x256_8 2064940 596900 S
macro u_store.u_bank7.u_macro sky130_sram_1kbyte_1rw1r_32x256_8 2615100 596900 S
strap met4 VSS 77830 1600
strap met4 VDD 131640 1600
strap met4 VSS 185450 1600
strap met4 VDD 239260 1600
strap met4 VSS 293070 1600
strap met4 VDD 346880 1600
strap met4 VSS 400690 1600
strap met4 VDD 454500 1600
strap met4 VSS 508310 1600
strap met4 VDD 562120 1600
strap met4 VSS 615930 1600
strap met4 VDD 669740 1600
strap met4 VSS 723550 1600
strap met4 VDD 777360 1600
strap met4 VSS 831170 1600
strap met4 VDD 884980 1600
strap met4 VSS 938790 1600
strap met4 VDD 992600 1600
strap met4 VSS 1046410 1600
strap met4 VDD 1100220 1600
strap met4 VSS 1154030 1600
strap met4 VDD 1207840 1600
strap met4 VSS 1261650 1600
strap met4 VDD 1315460 1600
strap met4 VSS 1369270 1600
strap met4 VDD 1423080 1600
strap met4 VSS 1476890 1600
strap met4 VDD 1530700 1600
strap met4 VSS 1584510 1600
strap met4 VDD 1638320 1600
strap met4 VSS 1692130 1600
strap met4 VDD 1745940 1600
strap met4 VSS 1799750 1600
strap met4 VDD 1853560 1600
strap met4 VSS 1907370 1600
strap met4 VDD 1961180 1600
strap met4 VSS 2014990 1600
strap met4 VDD 2068800 1600
strap met4 VSS 2122610 1600
strap met4 VDD 2176420 1600
strap met4 VSS 2230230 1600
strap met4 VDD 2284040 1600
strap met4 VSS 2337850 1600
strap met4 VDD 2391660 1600
strap met4 VSS 2445470 1600
strap met4 VDD 2499280 1600
strap met4 VSS 2553090 1600
strap met4 VDD 2606900 1600
strap met4 VSS 2660710 1600
strap met4 VDD 2714520 1600
strap met4 VSS 2768330 1600
strap met4 VDD 2822140 1600
strap met4 VSS 2875950 1600
strap met4 VDD 2929760 1600
strap met4 VSS 2983570 1600
strap met4 VDD 3037380 1600
strap met4 VSS 3091190 1600
strap met5 VSS 24480 3200
strap met5 VDD 38080 3200
strap met5 VSS 51680 3200
strap met5 VDD 65280 3200
strap met5 VSS 78880 3200
strap met5 VDD 92480 3200
strap met5 VSS 106080 3200
strap met5 VDD 119680 3200
strap met5 VSS 133280 3200
strap met5 VDD 146880 3200
strap met5 VSS 160480 3200
strap met5 VDD 174080 3200
strap met5 VSS 187680 3200
strap met5 VDD 201280 3200
strap met5 VSS 214880 3200
strap met5 VDD 228480 3200
strap met5 VSS 242080 3200
strap met5 VDD 255680 3200
strap met5 VSS 269280 3200
strap met5 VDD 282880 3200
strap met5 VSS 296480 3200
strap met5 VDD 310080 3200
strap met5 VSS 323680 3200
strap met5 VDD 337280 3200
strap met5 VSS 350880 3200
strap met5 VDD 364480 3200
strap met5 VSS 378080 3200
strap met5 VDD 391680 3200
strap met5 VSS 405280 3200
strap met5 VDD 418880 3200
strap met5 VSS 432480 3200
strap met5 VDD 446080 3200
strap met5 VSS 459680 3200
strap met5 VDD 473280 3200
strap met5 VSS 486880 3200
strap met5 VDD 500480 3200
strap met5 VSS 514080 3200
strap met5 VDD 527680 3200
strap met5 VSS 541280 3200
strap met5 VDD 554880 3200
strap met5 VSS 568480 3200
strap met5 VDD 582080 3200
strap met5 VSS 595680 3200
strap met5 VDD 609280 3200
strap met5 VSS 622880 3200
strap met5 VDD 636480 3200
strap met5 VSS 650080 3200
strap met5 VDD 663680 3200
strap met5 VSS 677280 3200
strap met5 VDD 690880 3200
strap met5 VSS 704480 3200
strap met5 VDD 718080 3200
strap met5 VSS 731680 3200
strap met5 VDD 745280 3200
strap met5 VSS 758880 3200
strap met5 VDD 772480 3200
strap met5 VSS 786080 3200
strap met5 VDD 799680 3200
strap met5 VSS 813280 3200
strap met5 VDD 826880 3200
strap met5 VSS 840480 3200
strap met5 VDD 854080 3200
strap met5 VSS 867680 3200
strap met5 VDD 881280 3200
strap met5 VSS 894880 3200
strap met5 VDD 908480 3200
strap met5 VSS 922080 3200
strap met5 VDD 935680 3200
strap met5 VSS 949280 3200
strap met5 VDD 962880 3200
strap met5 VSS 976480 3200
strap met5 VDD 990080 3200
strap met5 VSS 1003680 3200
strap met5 VDD 1017280 3200
strap met5 VSS 1030880 3200
strap met5 VDD 1044480 3200
strap met5 VSS 1058080 3200
strap met5 VDD 1071680 3200
strap met5 VSS 1085280 3200
strap met5 VDD 1098880 3200
strap met5 VSS 1112480 3200
pin adc_data[0] S met2 1085300 0 1085440 485
pin adc_data[1] S met2 1086220 0 1086360 485
pin adc_data[2] S met2 1087140 0 1087280 485
pin adc_data[3] S met2 1088060 0 1088200 485
pin adc_data[4] S met2 1088980 0 1089120 485
pin adc_data[5] S met2 1089900 0 1090040 485
pin adc_data[6] S met2 1090820 0 1090960 485
pin adc_data[7] S met2 1091740 0 1091880 485
pin adc_data[8] S met2 1092660 0 1092800 485
pin adc_data[9] S met2 1093580 0 1093720 485
pin adc_data[10] S met2 1094500 0 1094640 485
pin adc_data[11] S met2 1095420 0 1095560 485
pin adc_data[12] S met2 1096340 0 1096480 485
pin adc_data[13] S met2 1097260 0 1097400 485
pin adc_data[14] S met2 1206740 0 1206880 485
pin adc_data[15] S met2 1207660 0 1207800 485
pin adc_data[16] S met2 1208580 0 1208720 485
pin adc_data[17] S met2 1209500 0 1209640 485
pin adc_data[18] S met2 1210420 0 1210560 485
pin adc_data[19] S met2 1211340 0 1211480 485
pin adc_data[20] S met2 1212260 0 1212400 485
pin adc_data[21] S met2 1213180 0 1213320 485
pin adc_data[22] S met2 1214100 0 1214240 485
pin adc_data[23] S met2 1215020 0 1215160 485
pin adc_data[24] S met2 1215940 0 1216080 485
pin adc_data[25] S met2 1216860 0 1217000 485
pin adc_data[26] S met2 1217780 0 1217920 485
pin adc_data[27] S met2 1218700 0 1218840 485
pin adc_data[28] S met2 1321280 0 1321420 485
pin adc_data[29] S met2 1322200 0 1322340 485
pin adc_data[30] S met2 1323120 0 1323260 485
pin adc_data[31] S met2 1324040 0 1324180 485
pin adc_data[32] S met2 1324960 0 1325100 485
pin adc_data[33] S met2 1325880 0 1326020 485
pin adc_data[34] S met2 1326800 0 1326940 485
pin adc_data[35] S met2 1327720 0 1327860 485
pin adc_data[36] S met2 1328640 0 1328780 485
pin adc_data[37] S met2 1329560 0 1329700 485
pin adc_data[38] S met2 1330480 0 1330620 485
pin adc_data[39] S met2 1331400 0 1331540 485
pin adc_data[40] S met2 1332320 0 1332460 485
pin adc_data[41] S met2 1333240 0 1333380 485
pin adc_data[42] S met2 1543000 0 1543140 485
pin adc_data[43] S met2 1543920 0 1544060 485
pin adc_data[44] S met2 1544840 0 1544980 485
pin adc_data[45] S met2 1545760 0 1545900 485
pin adc_data[46] S met2 1546680 0 1546820 485
pin adc_data[47] S met2 1547600 0 1547740 485
pin adc_data[48] S met2 1548520 0 1548660 485
pin adc_data[49] S met2 1549440 0 1549580 485
pin adc_data[50] S met2 1550360 0 1550500 485
pin adc_data[51] S met2 1551280 0 1551420 485
pin adc_data[52] S met2 1552200 0 1552340 485
pin adc_data[53] S met2 1553120 0 1553260 485
pin adc_data[54] S met2 1554040 0 1554180 485
pin adc_data[55] S met2 1554960 0 1555100 485
pin rst_sample_n S met2 1555880 0 1556020 490
pin clk_sample S met2 1557720 0 1557860 490
pin adc_data[56] S met2 1663520 0 1663660 485
pin adc_data[57] S met2 1664440 0 1664580 485
pin adc_data[58] S met2 1665360 0 1665500 485
pin adc_data[59] S met2 1666280 0 1666420 485
pin adc_data[60] S met2 1667200 0 1667340 485
pin adc_data[61] S met2 1668120 0 1668260 485
pin adc_data[62] S met2 1669040 0 1669180 485
pin adc_data[63] S met2 1669960 0 1670100 485
pin adc_data[64] S met2 1670880 0 1671020 485
pin adc_data[65] S met2 1671800 0 1671940 485
pin adc_data[66] S met2 1672720 0 1672860 485
pin adc_data[67] S met2 1673640 0 1673780 485
pin adc_data[68] S met2 1674560 0 1674700 485
pin adc_data[69] S met2 1675480 0 1675620 485
pin adc_data[70] S met2 1683300 0 1683440 485
pin adc_data[71] S met2 1684220 0 1684360 485
pin adc_data[72] S met2 1685140 0 1685280 485
pin adc_data[73] S met2 1686060 0 1686200 485
pin adc_data[74] S met2 1686980 0 1687120 485
pin adc_data[75] S met2 1687900 0 1688040 485
pin adc_data[76] S met2 1688820 0 1688960 485
pin adc_data[77] S met2 1689740 0 1689880 485
pin adc_data[78] S met2 1690660 0 1690800 485
pin adc_data[79] S met2 1691580 0 1691720 485
pin adc_data[80] S met2 1692500 0 1692640 485
pin adc_data[81] S met2 1693420 0 1693560 485
pin adc_data[82] S met2 1694340 0 1694480 485
pin adc_data[83] S met2 1695260 0 1695400 485
pin adc_data[84] S met2 1863160 0 1863300 485
pin adc_data[85] S met2 1864080 0 1864220 485
pin adc_data[86] S met2 1865000 0 1865140 485
pin adc_data[87] S met2 1865920 0 1866060 485
pin adc_data[88] S met2 1866840 0 1866980 485
pin adc_data[89] S met2 1867760 0 1867900 485
pin adc_data[90] S met2 1868680 0 1868820 485
pin adc_data[91] S met2 1869600 0 1869740 485
pin adc_data[92] S met2 1870520 0 1870660 485
pin adc_data[93] S met2 1871440 0 1871580 485
pin adc_data[94] S met2 1872360 0 1872500 485
pin adc_data[95] S met2 1873280 0 1873420 485
pin adc_data[96] S met2 1874200 0 1874340 485
pin adc_data[97] S met2 1875120 0 1875260 485
pin adc_data[98] S met2 1924340 0 1924480 485
pin adc_data[99] S met2 1925260 0 1925400 485
pin adc_data[100] S met2 1926180 0 1926320 485
pin adc_data[101] S met2 1927100 0 1927240 485
pin adc_data[102] S met2 1928020 0 1928160 485
pin adc_data[103] S met2 1928940 0 1929080 485
pin adc_data[104] S met2 1929860 0 1930000 485
pin adc_data[105] S met2 1930780 0 1930920 485
pin adc_data[106] S met2 1931700 0 1931840 485
pin adc_data[107] S met2 1932620 0 1932760 485
pin adc_data[108] S met2 1933540 0 1933680 485
pin adc_data[109] S met2 1934460 0 1934600 485
pin adc_data[110] S met2 1935380 0 1935520 485
pin adc_data[111] S met2 1936300 0 1936440 485
pin ts_time[10] N met2 1347040 1122875 1347180 1123360
pin ts_time[11] N met2 1347960 1122875 1348100 1123360
pin ts_time[44] N met2 1350720 1122875 1350860 1123360
pin ts_time[45] N met2 1474000 1122875 1474140 1123360
pin ts_time[42] N met2 1477220 1122875 1477360 1123360
pin ts_time[14] N met2 1478140 1122875 1478280 1123360
pin ts_time[33] N met2 1481360 1122875 1481500 1123360
pin ts_time[36] N met2 1482280 1122875 1482420 1123360
pin ext_valid N met2 1483200 1122875 1483340 1123360
pin ts_time[40] N met2 1484120 1122875 1484260 1123360
pin ts_time[15] N met2 1485040 1122875 1485180 1123360
pin ts_time[4] N met2 1486420 1122875 1486560 1123360
pin ts_time[18] N met2 1487340 1122875 1487480 1123360
pin ts_time[35] N met2 1492400 1122875 1492540 1123360
pin ts_time[31] N met2 1493320 1122875 1493460 1123360
pin ts_time[34] N met2 1497460 1122875 1497600 1123360
pin ts_time[17] N met2 1504820 1122875 1504960 1123360
pin ts_time[20] N met2 1506200 1122875 1506340 1123360
pin ts_time[3] N met2 1509420 1122875 1509560 1123360
pin ts_time[7] N met2 1510800 1122875 1510940 1123360
pin ts_time[8] N met2 1514480 1122875 1514620 1123360
pin ts_time[39] N met2 1515400 1122875 1515540 1123360
pin ts_time[23] N met2 1524600 1122875 1524740 1123360
pin ts_time[16] N met2 1525980 1122875 1526120 1123360
pin ts_time[38] N met2 1530580 1122875 1530720 1123360
pin ts_time[22] N met2 1534720 1122875 1534860 1123360
pin ts_time[0] N met2 1543000 1122875 1543140 1123360
pin trig_out N met2 1546680 1122875 1546820 1123360
pin ts_time[27] N met2 1551740 1122875 1551880 1123360
pin ts_time[26] N met2 1559560 1122875 1559700 1123360
pin ts_time[47] N met2 1562780 1122875 1562920 1123360
pin ts_time[25] N met2 1563700 1122875 1563840 1123360
pin ts_time[46] N met2 1569220 1122875 1569360 1123360
pin ts_time[41] N met2 1642820 1122875 1642960 1123360
pin ts_time[30] N met2 1646500 1122875 1646640 1123360
pin ts_time[32] N met2 1647420 1122875 1647560 1123360
pin ts_time[28] N met2 1648340 1122875 1648480 1123360
pin ts_time[43] N met2 1652480 1122875 1652620 1123360
pin ts_time[24] N met2 1655240 1122875 1655380 1123360
pin ts_time[37] N met2 1656160 1122875 1656300 1123360
pin ts_time[29] N met2 1660760 1122875 1660900 1123360
pin ts_time[12] N met2 1663520 1122875 1663660 1123360
pin ts_time[13] N met2 1665820 1122875 1665960 1123360
pin ts_time[6] N met2 1667200 1122875 1667340 1123360
pin ts_time[2] N met2 1672260 1122875 1672400 1123360
pin ts_time[9] N met2 1673180 1122875 1673320 1123360
pin ts_time[1] N met2 1679620 1122875 1679760 1123360
pin ts_time[5] N met2 1681920 1122875 1682060 1123360
pin ts_time[21] N met2 1682840 1122875 1682980 1123360
pin ts_time[19] N met2 1686980 1122875 1687120 1123360
pin ev_last N met2 1928020 1122875 1928160 1123360
pin ev_data[9] N met2 1928940 1122875 1929080 1123360
pin ev_data[17] N met2 1929860 1122875 1930000 1123360
pin ev_data[10] N met2 1931240 1122875 1931380 1123360
pin ev_data[3] N met2 1936300 1122875 1936440 1123360
pin ev_data[7] N met2 1937220 1122875 1937360 1123360
pin ev_data[4] N met2 1938140 1122875 1938280 1123360
pin ev_data[28] N met2 1942740 1122875 1942880 1123360
pin ev_data[2] N met2 1945040 1122875 1945180 1123360
pin ev_ready N met2 1948720 1122875 1948860 1123360
pin ev_data[26] N met2 1949640 1122875 1949780 1123360
pin ev_valid N met2 1950560 1122875 1950700 1123360
pin ev_data[5] N met2 1952400 1122875 1952540 1123360
pin ev_data[24] N met2 1956080 1122875 1956220 1123360
pin ev_data[15] N met2 1957000 1122875 1957140 1123360
pin ev_data[18] N met2 1963900 1122875 1964040 1123360
pin ev_data[21] N met2 1973560 1122875 1973700 1123360
pin ev_data[14] N met2 1977240 1122875 1977380 1123360
pin ev_data[19] N met2 1980920 1122875 1981060 1123360
pin ev_data[27] N met2 1982300 1122875 1982440 1123360
pin ev_data[22] N met2 1989660 1122875 1989800 1123360
pin ev_data[25] N met2 1991040 1122875 1991180 1123360
pin ev_data[12] N met2 1995640 1122875 1995780 1123360
pin ev_data[13] N met2 1996560 1122875 1996700 1123360
pin ev_data[16] N met2 2002080 1122875 2002220 1123360
pin ev_data[1] N met2 2004840 1122875 2004980 1123360
pin ev_data[0] N met2 2008520 1122875 2008660 1123360
pin ev_data[8] N met2 2009900 1122875 2010040 1123360
pin ev_data[20] N met2 2013580 1122875 2013720 1123360
pin ev_data[29] N met2 2021860 1122875 2022000 1123360
pin ev_data[6] N met2 2024620 1122875 2024760 1123360
pin ev_data[30] N met2 2027380 1122875 2027520 1123360
pin ev_data[31] N met2 2028300 1122875 2028440 1123360
pin ev_data[23] N met2 2029220 1122875 2029360 1123360
pin ev_data[11] N met2 2030140 1122875 2030280 1123360
pin pwdata[31] W met3 0 1550 800 1850
pin pwdata[30] W met3 0 2910 800 3210
pin pwdata[29] W met3 0 4270 800 4570
pin pwdata[28] W met3 0 5630 800 5930
pin pwdata[27] W met3 0 6990 800 7290
pin pwdata[26] W met3 0 8350 800 8650
pin pwdata[25] W met3 0 9710 800 10010
pin pwdata[24] W met3 0 11070 800 11370
pin pwdata[23] W met3 0 12430 800 12730
pin pwdata[22] W met3 0 13790 800 14090
pin penable W met3 0 15150 800 15450
pin pwdata[1] W met3 0 72270 800 72570
pin pwdata[16] W met3 0 73630 800 73930
pin pwdata[10] W met3 0 74990 800 75290
pin presetn W met3 0 76350 800 76650
pin pwdata[0] W met3 0 77710 800 78010
pin paddr[6] W met3 0 79070 800 79370
pin paddr[2] W met3 0 80430 800 80730
pin paddr[10] W met3 0 81790 800 82090
pin paddr[7] W met3 0 83150 800 83450
pin pwdata[13] W met3 0 84510 800 84810
pin paddr[5] W met3 0 85870 800 86170
pin paddr[8] W met3 0 87230 800 87530
pin pwdata[11] W met3 0 88590 800 88890
pin pwdata[12] W met3 0 89950 800 90250
pin pwdata[14] W met3 0 91310 800 91610
pin pwdata[15] W met3 0 92670 800 92970
pin paddr[3] W met3 0 94030 800 94330
pin paddr[9] W met3 0 95390 800 95690
pin pwdata[19] W met3 0 96750 800 97050
pin paddr[1] W met3 0 98110 800 98410
pin paddr[4] W met3 0 100830 800 101130
pin paddr[11] W met3 0 102190 800 102490
pin pwdata[4] W met3 0 103550 800 103850
pin pwrite W met3 0 104910 800 105210
pin pwdata[6] W met3 0 106270 800 106570
pin pwdata[3] W met3 0 107630 800 107930
pin paddr[0] W met3 0 108990 800 109290
pin pwdata[9] W met3 0 110350 800 110650
pin pwdata[5] W met3 0 111710 800 112010
pin pwdata[18] W met3 0 113070 800 113370
pin pwdata[20] W met3 0 114430 800 114730
pin pwdata[2] W met3 0 116470 800 116770
pin pwdata[21] W met3 0 119190 800 119490
pin pwdata[7] W met3 0 120550 800 120850
pin pwdata[8] W met3 0 121910 800 122210
pin pwdata[17] W met3 0 123950 800 124250
pin pclk W met3 0 125310 800 125610
pin psel W met3 0 126670 800 126970
pin prdata[11] W met3 0 995710 800 996010
pin prdata[15] W met3 0 997070 800 997370
pin prdata[18] W met3 0 998430 800 998730
pin pready W met3 0 999790 800 1000090
pin pslverr W met3 0 1001150 800 1001450
pin prdata[10] W met3 0 1002510 800 1002810
pin prdata[12] W met3 0 1004550 800 1004850
pin prdata[16] W met3 0 1007270 800 1007570
pin prdata[0] W met3 0 1014070 800 1014370
pin prdata[17] W met3 0 1016790 800 1017090
pin prdata[3] W met3 0 1019510 800 1019810
pin prdata[8] W met3 0 1027670 800 1027970
pin prdata[9] W met3 0 1029030 800 1029330
pin prdata[6] W met3 0 1030390 800 1030690
pin prdata[14] W met3 0 1031750 800 1032050
pin prdata[4] W met3 0 1033110 800 1033410
pin prdata[28] W met3 0 1034470 800 1034770
pin prdata[20] W met3 0 1035830 800 1036130
pin prdata[13] W met3 0 1037190 800 1037490
pin prdata[22] W met3 0 1038550 800 1038850
pin prdata[5] W met3 0 1039910 800 1040210
pin prdata[21] W met3 0 1041270 800 1041570
pin prdata[30] W met3 0 1042630 800 1042930
pin prdata[19] W met3 0 1043990 800 1044290
pin prdata[1] W met3 0 1045350 800 1045650
pin prdata[2] W met3 0 1046710 800 1047010
pin prdata[7] W met3 0 1048070 800 1048370
pin prdata[23] W met3 0 1049430 800 1049730
pin prdata[24] W met3 0 1050790 800 1051090
pin prdata[25] W met3 0 1057590 800 1057890
pin prdata[26] W met3 0 1058950 800 1059250
pin prdata[27] W met3 0 1060310 800 1060610
pin prdata[29] W met3 0 1061670 800 1061970
pin prdata[31] W met3 0 1063030 800 1063330
pin scan_in[0] E met3 3114320 1550 3115120 1850
pin scan_in[1] E met3 3114320 2910 3115120 3210
pin scan_in[2] E met3 3114320 4270 3115120 4570
pin scan_in[3] E met3 3114320 5630 3115120 5930
pin scan_in[4] E met3 3114320 6990 3115120 7290
pin scan_in[5] E met3 3114320 8350 3115120 8650
pin scan_in[6] E met3 3114320 122590 3115120 122890
pin scan_in[7] E met3 3114320 123950 3115120 124250
pin test_mode E met3 3114320 125310 3115120 125610
pin scan_en E met3 3114320 126670 3115120 126970
pin scan_out[0] E met3 3114320 998430 3115120 998730
pin scan_out[1] E met3 3114320 999790 3115120 1000090
pin scan_out[2] E met3 3114320 1001150 3115120 1001450
pin scan_out[3] E met3 3114320 1003190 3115120 1003490
pin scan_out[4] E met3 3114320 1004550 3115120 1004850
pin scan_out[5] E met3 3114320 1007270 3115120 1007570
pin scan_out[6] E met3 3114320 1009990 3115120 1010290
pin scan_out[7] E met3 3114320 1011350 3115120 1011650
