# Outline, signal pins in order, macro places and power grid of release 2.0's final DEF, written by
# scripts/pin_record.py --write from release 2.0 rebuilt by make rebuild-release RELEASE=2.0 (make layout-record).
DIEAREA ( 0 0 ) ( 3413660 1145120 ) ;
pin VDD 4e449707d1adf8d0
pin VSS b41a6b054d523ac0
pin adc_data[0] 462141f7e92bd846
pin adc_data[100] fa9eae90e2def45d
pin adc_data[101] b99f66d5f23aba88
pin adc_data[102] 24ba8e5b16bf0089
pin adc_data[103] 2d5e19052f53d467
pin adc_data[104] 6f3877f19c5617c7
pin adc_data[105] fea3e867b6d7d71f
pin adc_data[106] 8e10a220af7f0278
pin adc_data[107] 48581d39d3f5b670
pin adc_data[108] 6eb67a5c2214d4a3
pin adc_data[109] 3f1b75f8142064fa
pin adc_data[10] cf2e4ab755328d32
pin adc_data[110] 66fb85fb3fc3e17d
pin adc_data[111] 3acb64029e9362ca
pin adc_data[11] 328d64cebed74b3e
pin adc_data[12] 8d0e166d0de23c73
pin adc_data[13] fdfcb0bae384406e
pin adc_data[14] 9a2ea90fc1607a45
pin adc_data[15] 89e99ceaf7dbccce
pin adc_data[16] 7a627430aebbd583
pin adc_data[17] 535b8d16a34ef916
pin adc_data[18] 730a3274b96d2c02
pin adc_data[19] 3f9ba84b4b946416
pin adc_data[1] 79e3973653af7129
pin adc_data[20] c0c4d23b929ab5dc
pin adc_data[21] 37f0c3ca85dd63d4
pin adc_data[22] 05eb0064f19f3f75
pin adc_data[23] ff3cc1daca533a35
pin adc_data[24] 1ff4a1018c86f8b8
pin adc_data[25] 849e95f4e07226dc
pin adc_data[26] d46fe5ed635f47de
pin adc_data[27] 2aa72e926cd919b9
pin adc_data[28] 826ca413df569b84
pin adc_data[29] 0f9bae265a8c920a
pin adc_data[2] 3ac38209cd31d1b2
pin adc_data[30] b1e32022957a95a5
pin adc_data[31] 855a7d9b7b027db9
pin adc_data[32] 2e354476e89d4ecd
pin adc_data[33] 60b81795f2627b4d
pin adc_data[34] dd2fc81bcd2ed37c
pin adc_data[35] dea2ac0852b95655
pin adc_data[36] 0be2dbea2e790606
pin adc_data[37] fbf62ce955dea604
pin adc_data[38] f726c5d24975d2c3
pin adc_data[39] fd4c7820bd85a875
pin adc_data[3] b5902ea9301159cb
pin adc_data[40] d8c1ba0a7539ce79
pin adc_data[41] 7f7ac030af4f9fb2
pin adc_data[42] 73af1030ac51f78f
pin adc_data[43] b7668e697a8b648d
pin adc_data[44] 8117e5169849dd7b
pin adc_data[45] f7523fd0c0df22e5
pin adc_data[46] f399c927e7f073b0
pin adc_data[47] 77933052b6e572e4
pin adc_data[48] a483f60df967f087
pin adc_data[49] e0daa6d586af73a1
pin adc_data[4] 1dedd9f738d2a4c6
pin adc_data[50] 894dadb85d17f716
pin adc_data[51] a0e769207389cb97
pin adc_data[52] b48a080b3a522632
pin adc_data[53] 30fc33d81b217a88
pin adc_data[54] e58c196c1375fed9
pin adc_data[55] 11e1c8e18e18a3f4
pin adc_data[56] 8bc843617a046f95
pin adc_data[57] a4f283985bad58e8
pin adc_data[58] b186c0ede4f048dd
pin adc_data[59] 6307bdadbb80c2b5
pin adc_data[5] 423969432159948e
pin adc_data[60] 556fb607be34135a
pin adc_data[61] 77df7badc49d7ff2
pin adc_data[62] 50b969395e229983
pin adc_data[63] c0b976880f648ac9
pin adc_data[64] ba5cdb1d9d9d3da2
pin adc_data[65] 85d7d1bc1a193fa7
pin adc_data[66] 8c510beb38e86e66
pin adc_data[67] 8fccdc36f4cc1010
pin adc_data[68] b08d84a908fd39cf
pin adc_data[69] 27e4d62589d5fa7f
pin adc_data[6] 4356ee7309fe71d9
pin adc_data[70] 27246a800d1e7495
pin adc_data[71] af535574a31bc24b
pin adc_data[72] b2bfb132db10de0a
pin adc_data[73] 7583e51ce91885ae
pin adc_data[74] 6b7a63a43e275153
pin adc_data[75] 70586940510fbfc6
pin adc_data[76] 78e8d74600c11aac
pin adc_data[77] 616461b8a677856e
pin adc_data[78] 886b3a3762b6d400
pin adc_data[79] eb0150573429c462
pin adc_data[7] 45be276e03429a07
pin adc_data[80] d77d0be7da5814ff
pin adc_data[81] ca1d3a44668fee34
pin adc_data[82] 2e1ce8ad118f8865
pin adc_data[83] a8113d0f54e01d0f
pin adc_data[84] 99dbf0caf4bab94a
pin adc_data[85] 5db37d1b44d0bdb2
pin adc_data[86] d1bba5764e5f1050
pin adc_data[87] ae1890eee80031a6
pin adc_data[88] 581b31a2e2bed8ca
pin adc_data[89] 3b41375179041053
pin adc_data[8] fcb99efe482c21a4
pin adc_data[90] 6bd7e63d2939d4fe
pin adc_data[91] 2d09a97c0b46bd9a
pin adc_data[92] 27f17170a8f208da
pin adc_data[93] ba616da9c1e46036
pin adc_data[94] 589e78a3dca00733
pin adc_data[95] 285197737370bc43
pin adc_data[96] 5516f7fd78927454
pin adc_data[97] 7462ef2b4ebb96be
pin adc_data[98] 4cb736195504bc09
pin adc_data[99] aa01073f679944b5
pin adc_data[9] 5442cbf119679256
pin clk_sample 2d667995da8650a0
pin ev_data[0] 245b1b9d3ce11529
pin ev_data[10] 6ae62912130f3cbd
pin ev_data[11] b778a69d3e27e57e
pin ev_data[12] 299c097e61b0ac1d
pin ev_data[13] bda699706d2b7298
pin ev_data[14] 33ca1ed12e6b982f
pin ev_data[15] aeeec232cf9c2c07
pin ev_data[16] cc35f5f9607eb16b
pin ev_data[17] bc53dd87271fc6d2
pin ev_data[18] 1b2bb7caa8c678a8
pin ev_data[19] e923ee005eba1c5d
pin ev_data[1] d37eb33b5ee35598
pin ev_data[20] 205ae0420f92199e
pin ev_data[21] 0b77cc82ad4d569b
pin ev_data[22] 2a8b1d72f2f2c44f
pin ev_data[23] 2160cf8d7501b1b1
pin ev_data[24] 7303c13944a9e48f
pin ev_data[25] 2578afa84b71e1e5
pin ev_data[26] 1eb1f6eafe39b626
pin ev_data[27] 6c7560ebbad74834
pin ev_data[28] 0fedcf6f3dcd9c1d
pin ev_data[29] ea032dd74f3955cc
pin ev_data[2] 8698cae79ab2ab4a
pin ev_data[30] 7aa9f011a31611a9
pin ev_data[31] c27105f38f1c229d
pin ev_data[3] 65444042f9dca717
pin ev_data[4] a44ccd16788928f1
pin ev_data[5] f67ce6f092d95020
pin ev_data[6] 07477a081bd06ccd
pin ev_data[7] 128c0ee3391282b1
pin ev_data[8] 6c6d510253fc8a66
pin ev_data[9] 4f144afd869388e2
pin ev_last e88f96558af87e87
pin ev_ready fcb2d5e5dc24ac68
pin ev_valid 90d4bc76b68102c4
pin ext_valid 121c43c94168f5d2
pin paddr[0] fc2c3619f61609fa
pin paddr[10] da2a4cee7151afd1
pin paddr[11] 9eb460a1a7842f7e
pin paddr[1] e29d47b8d7932529
pin paddr[2] 314084308f6fa815
pin paddr[3] c50289fe2e61b1c9
pin paddr[4] 439e78e8fb42c334
pin paddr[5] 34a8fe0de2378db7
pin paddr[6] a690815a3b0342b1
pin paddr[7] 121932a16619f163
pin paddr[8] 2cf201a7799784c2
pin paddr[9] c2797ad799809261
pin pclk 40dfcf99d3cebaf3
pin penable 27c759e26f9ec2be
pin prdata[0] 86b899c43cd42708
pin prdata[10] 0da9e37cd19a0942
pin prdata[11] bebfd338f9ffb152
pin prdata[12] eda9be504a8ec59d
pin prdata[13] 785f557b199ee898
pin prdata[14] 50691ec2bd4e7e2b
pin prdata[15] 1ab0cafc09afdf86
pin prdata[16] bec5bb4d6aa83fea
pin prdata[17] 0ad7809672b081cb
pin prdata[18] bc9cc454ae9be5d0
pin prdata[19] d97edd26ba249887
pin prdata[1] ded2a1973766c79c
pin prdata[20] 8be714c0acb259a9
pin prdata[21] 69d17e849a68f3c3
pin prdata[22] 840cb4db512a8998
pin prdata[23] 52ddc4f561d184bb
pin prdata[24] 240feac2d1621f64
pin prdata[25] 33a5aa43017318c5
pin prdata[26] ba8bf28d2c3006ee
pin prdata[27] 627340482f5f1977
pin prdata[28] 6476d3f2d4403dc7
pin prdata[29] aae87a49575ba5dd
pin prdata[2] 30352f807869a43f
pin prdata[30] b34237dd4e0a684a
pin prdata[31] ae71ddc97248e1e8
pin prdata[3] d1bbf804d88e01af
pin prdata[4] 64357f1954eaa4ce
pin prdata[5] c12dd02fcf1fc2f7
pin prdata[6] 41824727e4ae7752
pin prdata[7] 098fb385f5678d10
pin prdata[8] 8ee3a2bae202ee22
pin prdata[9] 53931749108d6c7f
pin pready 2ef36e6075c08272
pin presetn c953678948829d89
pin psel b3f5c488c9cbac8d
pin pslverr a6583b78319b372e
pin pwdata[0] fc53a4810551ed8c
pin pwdata[10] 60533aff4ed2de87
pin pwdata[11] 5e851d7cbc75f4d8
pin pwdata[12] f5bfcfbc24f27c27
pin pwdata[13] 50dcf02531038394
pin pwdata[14] 87b58dcf4e11685b
pin pwdata[15] 6458726be1c12eec
pin pwdata[16] 1cacba602860836d
pin pwdata[17] d68cc211d7b63589
pin pwdata[18] 9ae5814179fd0dc7
pin pwdata[19] 20f603fec8ba5dbd
pin pwdata[1] c664e69527995a34
pin pwdata[20] 03b4bb7b2441d40a
pin pwdata[21] 1b75125526fe60b7
pin pwdata[22] 2d1dd7534014917f
pin pwdata[23] 96a0c62ab7f41a7d
pin pwdata[24] d3ded84963fa9b30
pin pwdata[25] caa6c12cf00918cc
pin pwdata[26] 549a4afaa1423d04
pin pwdata[27] 5acc4ee57a9b9492
pin pwdata[28] 6f84a444f9913fbb
pin pwdata[29] 5f412658f98d97e2
pin pwdata[2] 849f3e8019f5d083
pin pwdata[30] d793606b24a60030
pin pwdata[31] 4a2e7adc5831bb2c
pin pwdata[3] 60863d7f370996f8
pin pwdata[4] bfb7b98c9000729f
pin pwdata[5] 50d4d6f2acf933c0
pin pwdata[6] 5541da4c15ce0f61
pin pwdata[7] bdeecdd973c9b205
pin pwdata[8] e6533f0dcb6b51cf
pin pwdata[9] ab1ccc88c33024ec
pin pwrite 1d879a01e4648d1b
pin rst_sample_n c249982c5dd2829e
pin scan_en 9b37f6bf385037b9
pin scan_in[0] f49ff34ea803986b
pin scan_in[1] 8a5285e51595c72b
pin scan_in[2] e54e9ba7396e6919
pin scan_in[3] f2d5fdb29ea7079a
pin scan_in[4] d2ce0085bfc7673c
pin scan_in[5] 359d9c8631a0348a
pin scan_in[6] f53e105ca367651b
pin scan_in[7] 6b661e39aad5cc82
pin scan_out[0] cf9197778cc3090f
pin scan_out[1] c5fc21908b420d7f
pin scan_out[2] 2ad5b0fa6329fd79
pin scan_out[3] ed2f381f4b92998a
pin scan_out[4] c2c45464faa87d41
pin scan_out[5] b7c57e467f5a9c19
pin scan_out[6] 62dbcd5133da74bb
pin scan_out[7] ecb5adf27517310b
pin test_mode 167e0d27d5180119
pin trig_out a0b401a5d4ecd36c
pin ts_time[0] a7aab2fec8340219
pin ts_time[10] 306e3719a5905d2e
pin ts_time[11] a4909c2bed7c899c
pin ts_time[12] 7f36142682a5b8da
pin ts_time[13] ffa44457ff54d7eb
pin ts_time[14] 9759a156e7487662
pin ts_time[15] 08a9062f7afa1bd3
pin ts_time[16] 6eb4fccef27ba653
pin ts_time[17] a04644793fdd4ab7
pin ts_time[18] 921a6660771c0744
pin ts_time[19] 413c308fe9cef0d7
pin ts_time[1] fee8708b24634592
pin ts_time[20] 9b690d9c8adf54ce
pin ts_time[21] a035e8f6edbd173d
pin ts_time[22] 3ca20e2afb6db132
pin ts_time[23] c495418eec534d76
pin ts_time[24] 1761d4878f7ec682
pin ts_time[25] 859d9dc698633324
pin ts_time[26] 1e69e8990ad51229
pin ts_time[27] cb7c643992997d9c
pin ts_time[28] 5f7c3954f9fa6ba3
pin ts_time[29] 9a0195f12b7f9078
pin ts_time[2] 3c10271376a545ff
pin ts_time[30] 8f92817625652396
pin ts_time[31] 779b63a61757b00b
pin ts_time[32] e5b8a7f0d422a475
pin ts_time[33] d3ae05bddab687c3
pin ts_time[34] 2ea93b500a700493
pin ts_time[35] 11234c6c4283f410
pin ts_time[36] ebdecd92be4f7d28
pin ts_time[37] 394910052dd95e30
pin ts_time[38] 10854737171c4f2c
pin ts_time[39] d44f0459c3b469e3
pin ts_time[3] 3174f58944aa51b7
pin ts_time[40] 7a7430eded73a942
pin ts_time[41] ac7d74ee632cd4ad
pin ts_time[42] 88785b06a9c54478
pin ts_time[43] ea986ed114595f1c
pin ts_time[44] 5392db25af190bbe
pin ts_time[45] 5ad207363e477e22
pin ts_time[46] 4d6581dae1a729a4
pin ts_time[47] 8d97ebec738a4024
pin ts_time[4] a0ab46ee906613f6
pin ts_time[5] 6fe3fbef1726022b
pin ts_time[6] b4e791e4637e6cf8
pin ts_time[7] 8930c9eae0cfc1b6
pin ts_time[8] b4851ae7f3770ca3
pin ts_time[9] b47a34ccee587540
macro u_store.u_bank0.u_macro sky130_sram_1kbyte_1rw1r_32x256_8 20240 134600 N
macro u_store.u_bank1.u_macro sky130_sram_1kbyte_1rw1r_32x256_8 580060 134600 N
macro u_store.u_bank2.u_macro sky130_sram_1kbyte_1rw1r_32x256_8 20240 617600 FS
macro u_store.u_bank3.u_macro sky130_sram_1kbyte_1rw1r_32x256_8 580060 617600 FS
macro u_store.u_bank4.u_macro sky130_sram_1kbyte_1rw1r_32x256_8 2353820 134600 FN
macro u_store.u_bank5.u_macro sky130_sram_1kbyte_1rw1r_32x256_8 2913640 134600 FN
macro u_store.u_bank6.u_macro sky130_sram_1kbyte_1rw1r_32x256_8 2353820 617600 S
macro u_store.u_bank7.u_macro sky130_sram_1kbyte_1rw1r_32x256_8 2913640 617600 S
grid 5e5b55052922ea41
