# Release 3.0's outline, keep-outs, macro places and signal pins by edge in order along it, written by
# scripts/pin_record.py --layout from release 3.0's final DEF (make layout-record-3.0), whose sha256 is in eco/release_3_0.sha256.
die 0 0 3413660 1145120
keepout 20240 94600 1099840 1055100
keepout 2313820 94600 3393420 1055100
macro u_store.u_bank0.u_macro sky130_sram_1kbyte_1rw1r_32x256_8 20240 134600 N
macro u_store.u_bank1.u_macro sky130_sram_1kbyte_1rw1r_32x256_8 580060 134600 N
macro u_store.u_bank2.u_macro sky130_sram_1kbyte_1rw1r_32x256_8 20240 617600 FS
macro u_store.u_bank3.u_macro sky130_sram_1kbyte_1rw1r_32x256_8 580060 617600 FS
macro u_store.u_bank4.u_macro sky130_sram_1kbyte_1rw1r_32x256_8 2353820 134600 FN
macro u_store.u_bank5.u_macro sky130_sram_1kbyte_1rw1r_32x256_8 2913640 134600 FN
macro u_store.u_bank6.u_macro sky130_sram_1kbyte_1rw1r_32x256_8 2353820 617600 S
macro u_store.u_bank7.u_macro sky130_sram_1kbyte_1rw1r_32x256_8 2913640 617600 S
pin adc_data[0] S met2 1112440 0 1112580 485
pin adc_data[1] S met2 1113360 0 1113500 485
pin adc_data[2] S met2 1114280 0 1114420 485
pin adc_data[3] S met2 1115200 0 1115340 485
pin adc_data[4] S met2 1116120 0 1116260 485
pin adc_data[5] S met2 1117040 0 1117180 485
pin adc_data[6] S met2 1117960 0 1118100 485
pin adc_data[7] S met2 1118880 0 1119020 485
pin adc_data[8] S met2 1119800 0 1119940 485
pin adc_data[9] S met2 1120720 0 1120860 485
pin adc_data[10] S met2 1121640 0 1121780 485
pin adc_data[11] S met2 1122560 0 1122700 485
pin adc_data[12] S met2 1123480 0 1123620 485
pin adc_data[13] S met2 1124400 0 1124540 485
pin adc_data[14] S met2 1265160 0 1265300 485
pin adc_data[15] S met2 1266080 0 1266220 485
pin adc_data[16] S met2 1267000 0 1267140 485
pin adc_data[17] S met2 1267920 0 1268060 485
pin adc_data[18] S met2 1268840 0 1268980 485
pin adc_data[19] S met2 1269760 0 1269900 485
pin adc_data[20] S met2 1270680 0 1270820 485
pin adc_data[21] S met2 1271600 0 1271740 485
pin adc_data[22] S met2 1272520 0 1272660 485
pin adc_data[23] S met2 1273440 0 1273580 485
pin adc_data[24] S met2 1274360 0 1274500 485
pin adc_data[25] S met2 1275280 0 1275420 485
pin adc_data[26] S met2 1276200 0 1276340 485
pin adc_data[27] S met2 1277120 0 1277260 485
pin adc_data[28] S met2 1409600 0 1409740 485
pin adc_data[29] S met2 1410520 0 1410660 485
pin adc_data[30] S met2 1411440 0 1411580 485
pin adc_data[31] S met2 1412360 0 1412500 485
pin adc_data[32] S met2 1413280 0 1413420 485
pin adc_data[33] S met2 1414200 0 1414340 485
pin adc_data[34] S met2 1415120 0 1415260 485
pin adc_data[35] S met2 1416040 0 1416180 485
pin adc_data[36] S met2 1416960 0 1417100 485
pin adc_data[37] S met2 1417880 0 1418020 485
pin adc_data[38] S met2 1418800 0 1418940 485
pin adc_data[39] S met2 1419720 0 1419860 485
pin adc_data[40] S met2 1420640 0 1420780 485
pin adc_data[41] S met2 1421560 0 1421700 485
pin adc_data[42] S met2 1688360 0 1688500 485
pin adc_data[43] S met2 1689280 0 1689420 485
pin adc_data[44] S met2 1690200 0 1690340 485
pin adc_data[45] S met2 1691120 0 1691260 485
pin adc_data[46] S met2 1692040 0 1692180 485
pin adc_data[47] S met2 1692960 0 1693100 485
pin adc_data[48] S met2 1693880 0 1694020 485
pin adc_data[49] S met2 1694800 0 1694940 485
pin adc_data[50] S met2 1695720 0 1695860 485
pin adc_data[51] S met2 1696640 0 1696780 485
pin adc_data[52] S met2 1697560 0 1697700 485
pin adc_data[53] S met2 1698480 0 1698620 485
pin adc_data[54] S met2 1699400 0 1699540 485
pin adc_data[55] S met2 1700320 0 1700460 485
pin rst_sample_n S met2 1703540 0 1703680 490
pin clk_sample S met2 1706760 0 1706900 490
pin adc_data[56] S met2 1840160 0 1840300 485
pin adc_data[57] S met2 1841080 0 1841220 485
pin adc_data[58] S met2 1842000 0 1842140 485
pin adc_data[59] S met2 1842920 0 1843060 485
pin adc_data[60] S met2 1843840 0 1843980 485
pin adc_data[61] S met2 1844760 0 1844900 485
pin adc_data[62] S met2 1845680 0 1845820 485
pin adc_data[63] S met2 1846600 0 1846740 485
pin adc_data[64] S met2 1847520 0 1847660 485
pin adc_data[65] S met2 1848440 0 1848580 485
pin adc_data[66] S met2 1849360 0 1849500 485
pin adc_data[67] S met2 1850280 0 1850420 485
pin adc_data[68] S met2 1851200 0 1851340 485
pin adc_data[69] S met2 1852120 0 1852260 485
pin adc_data[70] S met2 1865000 0 1865140 485
pin adc_data[71] S met2 1865920 0 1866060 485
pin adc_data[72] S met2 1866840 0 1866980 485
pin adc_data[73] S met2 1867760 0 1867900 485
pin adc_data[74] S met2 1868680 0 1868820 485
pin adc_data[75] S met2 1869600 0 1869740 485
pin adc_data[76] S met2 1870520 0 1870660 485
pin adc_data[77] S met2 1871440 0 1871580 485
pin adc_data[78] S met2 1872360 0 1872500 485
pin adc_data[79] S met2 1873280 0 1873420 485
pin adc_data[80] S met2 1874200 0 1874340 485
pin adc_data[81] S met2 1875120 0 1875260 485
pin adc_data[82] S met2 1876040 0 1876180 485
pin adc_data[83] S met2 1876960 0 1877100 485
pin adc_data[84] S met2 2091320 0 2091460 485
pin adc_data[85] S met2 2092240 0 2092380 485
pin adc_data[86] S met2 2093160 0 2093300 485
pin adc_data[87] S met2 2094080 0 2094220 485
pin adc_data[88] S met2 2095000 0 2095140 485
pin adc_data[89] S met2 2095920 0 2096060 485
pin adc_data[90] S met2 2096840 0 2096980 485
pin adc_data[91] S met2 2097760 0 2097900 485
pin adc_data[92] S met2 2098680 0 2098820 485
pin adc_data[93] S met2 2099600 0 2099740 485
pin adc_data[94] S met2 2100520 0 2100660 485
pin adc_data[95] S met2 2101440 0 2101580 485
pin adc_data[96] S met2 2102360 0 2102500 485
pin adc_data[97] S met2 2103280 0 2103420 485
pin adc_data[98] S met2 2168600 0 2168740 485
pin adc_data[99] S met2 2169520 0 2169660 485
pin adc_data[100] S met2 2170440 0 2170580 485
pin adc_data[101] S met2 2171360 0 2171500 485
pin adc_data[102] S met2 2172280 0 2172420 485
pin adc_data[103] S met2 2173200 0 2173340 485
pin adc_data[104] S met2 2174120 0 2174260 485
pin adc_data[105] S met2 2175040 0 2175180 485
pin adc_data[106] S met2 2175960 0 2176100 485
pin adc_data[107] S met2 2176880 0 2177020 485
pin adc_data[108] S met2 2177800 0 2177940 485
pin adc_data[109] S met2 2178720 0 2178860 485
pin adc_data[110] S met2 2179640 0 2179780 485
pin adc_data[111] S met2 2180560 0 2180700 485
pin ts_time[10] N met2 1441800 1144635 1441940 1145120
pin ts_time[11] N met2 1442720 1144635 1442860 1145120
pin ts_time[44] N met2 1446400 1144635 1446540 1145120
pin ts_time[45] N met2 1601880 1144635 1602020 1145120
pin ts_time[42] N met2 1605560 1144635 1605700 1145120
pin ts_time[14] N met2 1606480 1144635 1606620 1145120
pin ts_time[33] N met2 1611080 1144635 1611220 1145120
pin ts_time[36] N met2 1612000 1144635 1612140 1145120
pin ext_valid N met2 1612920 1144635 1613060 1145120
pin ts_time[40] N met2 1613840 1144635 1613980 1145120
pin ts_time[15] N met2 1614760 1144635 1614900 1145120
pin ts_time[4] N met2 1617520 1144635 1617660 1145120
pin ts_time[18] N met2 1618440 1144635 1618580 1145120
pin ts_time[35] N met2 1624880 1144635 1625020 1145120
pin ts_time[31] N met2 1625800 1144635 1625940 1145120
pin ts_time[34] N met2 1631320 1144635 1631460 1145120
pin ts_time[17] N met2 1640520 1144635 1640660 1145120
pin ts_time[20] N met2 1642360 1144635 1642500 1145120
pin ts_time[3] N met2 1646040 1144635 1646180 1145120
pin ts_time[7] N met2 1647880 1144635 1648020 1145120
pin ts_time[8] N met2 1652480 1144635 1652620 1145120
pin ts_time[39] N met2 1653400 1144635 1653540 1145120
pin ts_time[23] N met2 1665360 1144635 1665500 1145120
pin ts_time[16] N met2 1667200 1144635 1667340 1145120
pin ts_time[38] N met2 1672720 1144635 1672860 1145120
pin ts_time[22] N met2 1678240 1144635 1678380 1145120
pin ts_time[0] N met2 1688360 1144635 1688500 1145120
pin trig_out N met2 1692960 1144635 1693100 1145120
pin ts_time[27] N met2 1699400 1144635 1699540 1145120
pin ts_time[26] N met2 1709520 1144635 1709660 1145120
pin ts_time[47] N met2 1713200 1144635 1713340 1145120
pin ts_time[25] N met2 1714120 1144635 1714260 1145120
pin ts_time[46] N met2 1721480 1144635 1721620 1145120
pin ts_time[41] N met2 1814400 1144635 1814540 1145120
pin ts_time[30] N met2 1819000 1144635 1819140 1145120
pin ts_time[32] N met2 1819920 1144635 1820060 1145120
pin ts_time[28] N met2 1820840 1144635 1820980 1145120
pin ts_time[43] N met2 1826360 1144635 1826500 1145120
pin ts_time[24] N met2 1830040 1144635 1830180 1145120
pin ts_time[37] N met2 1830960 1144635 1831100 1145120
pin ts_time[29] N met2 1836480 1144635 1836620 1145120
pin ts_time[12] N met2 1840160 1144635 1840300 1145120
pin ts_time[13] N met2 1842920 1144635 1843060 1145120
pin ts_time[6] N met2 1844760 1144635 1844900 1145120
pin ts_time[2] N met2 1851200 1144635 1851340 1145120
pin ts_time[9] N met2 1852120 1144635 1852260 1145120
pin ts_time[1] N met2 1860400 1144635 1860540 1145120
pin ts_time[5] N met2 1863160 1144635 1863300 1145120
pin ts_time[21] N met2 1864080 1144635 1864220 1145120
pin ts_time[19] N met2 1869600 1144635 1869740 1145120
pin ev_last N met2 2173200 1144635 2173340 1145120
pin ev_data[9] N met2 2174120 1144635 2174260 1145120
pin ev_data[17] N met2 2175040 1144635 2175180 1145120
pin ev_data[10] N met2 2176880 1144635 2177020 1145120
pin ev_data[3] N met2 2183320 1144635 2183460 1145120
pin ev_data[7] N met2 2184240 1144635 2184380 1145120
pin ev_data[4] N met2 2185160 1144635 2185300 1145120
pin ev_data[28] N met2 2191600 1144635 2191740 1145120
pin ev_data[2] N met2 2194360 1144635 2194500 1145120
pin ev_ready N met2 2198960 1144635 2199100 1145120
pin ev_data[26] N met2 2199880 1144635 2200020 1145120
pin ev_valid N met2 2200800 1144635 2200940 1145120
pin ev_data[5] N met2 2203560 1144635 2203700 1145120
pin ev_data[24] N met2 2208160 1144635 2208300 1145120
pin ev_data[15] N met2 2209080 1144635 2209220 1145120
pin ev_data[18] N met2 2218280 1144635 2218420 1145120
pin ev_data[21] N met2 2230240 1144635 2230380 1145120
pin ev_data[14] N met2 2234840 1144635 2234980 1145120
pin ev_data[19] N met2 2239440 1144635 2239580 1145120
pin ev_data[27] N met2 2241280 1144635 2241420 1145120
pin ev_data[22] N met2 2250480 1144635 2250620 1145120
pin ev_data[25] N met2 2252320 1144635 2252460 1145120
pin ev_data[12] N met2 2257840 1144635 2257980 1145120
pin ev_data[13] N met2 2258760 1144635 2258900 1145120
pin ev_data[16] N met2 2266120 1144635 2266260 1145120
pin ev_data[1] N met2 2269800 1144635 2269940 1145120
pin ev_data[0] N met2 2274400 1144635 2274540 1145120
pin ev_data[8] N met2 2276240 1144635 2276380 1145120
pin ev_data[20] N met2 2280840 1144635 2280980 1145120
pin ev_data[29] N met2 2290960 1144635 2291100 1145120
pin ev_data[6] N met2 2294640 1144635 2294780 1145120
pin ev_data[30] N met2 2298320 1144635 2298460 1145120
pin ev_data[31] N met2 2299240 1144635 2299380 1145120
pin ev_data[23] N met2 2300160 1144635 2300300 1145120
pin ev_data[11] N met2 2301080 1144635 2301220 1145120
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
pin pwdata[1] W met3 0 76350 800 76650
pin pwdata[16] W met3 0 77710 800 78010
pin pwdata[10] W met3 0 79070 800 79370
pin presetn W met3 0 80430 800 80730
pin pwdata[0] W met3 0 81790 800 82090
pin paddr[6] W met3 0 83150 800 83450
pin paddr[2] W met3 0 84510 800 84810
pin paddr[10] W met3 0 85870 800 86170
pin paddr[7] W met3 0 87230 800 87530
pin pwdata[13] W met3 0 88590 800 88890
pin paddr[5] W met3 0 89950 800 90250
pin paddr[8] W met3 0 91310 800 91610
pin pwdata[11] W met3 0 92670 800 92970
pin pwdata[12] W met3 0 94030 800 94330
pin pwdata[14] W met3 0 95390 800 95690
pin pwdata[15] W met3 0 96750 800 97050
pin paddr[3] W met3 0 98110 800 98410
pin paddr[9] W met3 0 99470 800 99770
pin pwdata[19] W met3 0 100830 800 101130
pin paddr[1] W met3 0 102190 800 102490
pin paddr[4] W met3 0 106270 800 106570
pin paddr[11] W met3 0 107630 800 107930
pin pwdata[4] W met3 0 108990 800 109290
pin pwrite W met3 0 110350 800 110650
pin pwdata[6] W met3 0 111710 800 112010
pin pwdata[3] W met3 0 113070 800 113370
pin paddr[0] W met3 0 114430 800 114730
pin pwdata[9] W met3 0 115790 800 116090
pin pwdata[5] W met3 0 117150 800 117450
pin pwdata[18] W met3 0 118510 800 118810
pin pwdata[20] W met3 0 119870 800 120170
pin pwdata[2] W met3 0 122590 800 122890
pin pwdata[21] W met3 0 125310 800 125610
pin pwdata[7] W met3 0 126670 800 126970
pin pwdata[8] W met3 0 128030 800 128330
pin pwdata[17] W met3 0 130750 800 131050
pin pclk W met3 0 132110 800 132410
pin psel W met3 0 133470 800 133770
pin prdata[11] W met3 0 1016110 800 1016410
pin prdata[15] W met3 0 1017470 800 1017770
pin prdata[18] W met3 0 1018830 800 1019130
pin pready W met3 0 1020190 800 1020490
pin pslverr W met3 0 1021550 800 1021850
pin prdata[10] W met3 0 1022910 800 1023210
pin prdata[12] W met3 0 1025630 800 1025930
pin prdata[16] W met3 0 1028350 800 1028650
pin prdata[0] W met3 0 1035150 800 1035450
pin prdata[17] W met3 0 1037870 800 1038170
pin prdata[3] W met3 0 1040590 800 1040890
pin prdata[8] W met3 0 1048750 800 1049050
pin prdata[9] W met3 0 1050110 800 1050410
pin prdata[6] W met3 0 1051470 800 1051770
pin prdata[14] W met3 0 1052830 800 1053130
pin prdata[4] W met3 0 1054190 800 1054490
pin prdata[28] W met3 0 1055550 800 1055850
pin prdata[20] W met3 0 1056910 800 1057210
pin prdata[13] W met3 0 1058270 800 1058570
pin prdata[22] W met3 0 1059630 800 1059930
pin prdata[5] W met3 0 1060990 800 1061290
pin prdata[21] W met3 0 1062350 800 1062650
pin prdata[30] W met3 0 1063710 800 1064010
pin prdata[19] W met3 0 1065070 800 1065370
pin prdata[1] W met3 0 1066430 800 1066730
pin prdata[2] W met3 0 1067790 800 1068090
pin prdata[7] W met3 0 1069150 800 1069450
pin prdata[23] W met3 0 1070510 800 1070810
pin prdata[24] W met3 0 1071870 800 1072170
pin prdata[25] W met3 0 1078670 800 1078970
pin prdata[26] W met3 0 1080030 800 1080330
pin prdata[27] W met3 0 1081390 800 1081690
pin prdata[29] W met3 0 1082750 800 1083050
pin prdata[31] W met3 0 1084110 800 1084410
pin scan_in[0] E met3 3412860 1550 3413660 1850
pin scan_in[1] E met3 3412860 2910 3413660 3210
pin scan_in[2] E met3 3412860 4270 3413660 4570
pin scan_in[3] E met3 3412860 5630 3413660 5930
pin scan_in[4] E met3 3412860 6990 3413660 7290
pin scan_in[5] E met3 3412860 8350 3413660 8650
pin scan_in[6] E met3 3412860 129390 3413660 129690
pin scan_in[7] E met3 3412860 130750 3413660 131050
pin test_mode E met3 3412860 132110 3413660 132410
pin scan_en E met3 3412860 133470 3413660 133770
pin scan_out[0] E met3 3412860 1018830 3413660 1019130
pin scan_out[1] E met3 3412860 1020190 3413660 1020490
pin scan_out[2] E met3 3412860 1021550 3413660 1021850
pin scan_out[3] E met3 3412860 1024270 3413660 1024570
pin scan_out[4] E met3 3412860 1025630 3413660 1025930
pin scan_out[5] E met3 3412860 1028350 3413660 1028650
pin scan_out[6] E met3 3412860 1031070 3413660 1031370
pin scan_out[7] E met3 3412860 1032430 3413660 1032730
