.. Written by flow/spare_handoff.py from the low-power stepping's DEF (make lp-spare-handoff).

===============================================
Spare flop connection of the low-power stepping
===============================================

Each spare flop of the low-power stepping, with the nearest leaf of the free-running ``clk``
tree that has room under the fanout limit of 8, and the nearest link of a ``clk`` scan
chain that touches no synchronizer. Distances are Manhattan, in um, from the flop's
centre to the nearest cell on the leaf net, and to the farther of the link's two flops.
To use a flop, move its clock from the tie
net to the leaf net, and cut the link: the link's first flop (or scan input) then drives
the spare's ``SCD`` and the spare's ``Q`` drives the second flop's ``SCD``, which leaves
that chain one flop longer than the others. The spare's
``SCE`` goes to the ``scan_en`` net of the flops beside it, and its reset to the reset net
of the registers it joins.

==================== ============= =================== ===== === ===== ======================================================================================== ===
spare flop           x, y (um)     clk leaf net        loads um  chain link                                                                                     um
==================== ============= =================== ===== === ===== ======================================================================================== ===
spare_c001_sdfrbpq_1 92.4, 240.0   clknet_leaf_28_clk  7     184 0     u_regs.request_delayed$_DFF_PN0_ to u_regs.acknowledge_toggle$_DFF_PN0_                  200
spare_c002_sdfrbpq_1 70.8, 327.0   clknet_leaf_18_clk  2     87  0     u_regs.request_delayed$_DFF_PN0_ to u_regs.acknowledge_toggle$_DFF_PN0_                  135
spare_c003_sdfrbpq_1 91.4, 376.1   clknet_leaf_18_clk  2     59  0     u_regs.request_delayed$_DFF_PN0_ to u_regs.acknowledge_toggle$_DFF_PN0_                  126
spare_c004_sdfrbpq_1 31.4, 527.3   clknet_leaf_19_clk  2     85  0     u_regs.request_delayed$_DFF_PN0_ to u_regs.acknowledge_toggle$_DFF_PN0_                  337
spare_c005_sdfrbpq_1 35.3, 572.7   clknet_leaf_27_clk  2     110 0     u_regs.request_delayed$_DFF_PN0_ to u_regs.acknowledge_toggle$_DFF_PN0_                  378
spare_c006_sdfrbpq_1 32.4, 652.0   clknet_leaf_27_clk  2     33  0     g_way[0].u_capture.data[11]$_DFF_P_ to g_way[0].u_capture.data[3]$_DFF_P_                346
spare_c007_sdfrbpq_1 117.4, 546.2  clknet_leaf_27_clk  2     6   0     u_regs.request_delayed$_DFF_PN0_ to u_regs.acknowledge_toggle$_DFF_PN0_                  270
spare_c008_sdfrbpq_1 76.1, 557.5   clknet_leaf_27_clk  2     59  0     u_regs.request_delayed$_DFF_PN0_ to u_regs.acknowledge_toggle$_DFF_PN0_                  322
spare_c009_sdfrbpq_1 145.2, 349.6  clknet_leaf_28_clk  7     22  0     u_regs.request_delayed$_DFF_PN0_ to u_regs.acknowledge_toggle$_DFF_PN0_                  45
spare_c010_sdfrbpq_1 140.4, 361.0  clknet_leaf_28_clk  7     22  0     u_regs.request_delayed$_DFF_PN0_ to u_regs.acknowledge_toggle$_DFF_PN0_                  62
spare_c011_sdfrbpq_1 146.2, 546.2  clknet_leaf_27_clk  2     30  0     u_regs.request_delayed$_DFF_PN0_ to u_regs.acknowledge_toggle$_DFF_PN0_                  241
spare_c012_sdfrbpq_1 152.4, 561.3  clknet_leaf_27_clk  2     52  0     u_regs.request_delayed$_DFF_PN0_ to u_regs.acknowledge_toggle$_DFF_PN0_                  250
spare_c013_sdfrbpq_1 193.2, 678.5  clknet_leaf_27_clk  2     150 0     g_way[0].u_capture.data[11]$_DFF_P_ to g_way[0].u_capture.data[3]$_DFF_P_                159
spare_c014_sdfrbpq_1 233.5, 364.8  clknet_leaf_28_clk  7     61  0     u_regs.request_delayed$_DFF_PN0_ to u_regs.acknowledge_toggle$_DFF_PN0_                  73
spare_c015_sdfrbpq_1 227.8, 561.3  clknet_leaf_27_clk  2     127 0     g_way[0].u_capture.data[11]$_DFF_P_ to g_way[0].u_capture.data[3]$_DFF_P_                241
spare_c016_sdfrbpq_1 204.2, 602.9  clknet_leaf_27_clk  2     145 0     g_way[0].u_capture.data[11]$_DFF_P_ to g_way[0].u_capture.data[3]$_DFF_P_                223
spare_c017_sdfrbpq_1 392.9, 232.5  clknet_leaf_18_clk  2     88  0     g_way[1].u_capture.data[7]$_DFF_P_ to g_way[1].u_capture.data[4]$_DFF_P_                 12
spare_c018_sdfrbpq_1 261.8, 327.0  clknet_leaf_28_clk  7     94  0     u_regs.request_delayed$_DFF_PN0_ to u_regs.acknowledge_toggle$_DFF_PN0_                  101
spare_c019_sdfrbpq_1 266.6, 372.3  clknet_leaf_28_clk  7     102 0     u_regs.request_delayed$_DFF_PN0_ to u_regs.acknowledge_toggle$_DFF_PN0_                  114
spare_c020_sdfrbpq_1 385.7, 663.4  clknet_leaf_19_clk  2     60  0     g_way[0].u_capture.data[12]$_DFF_P_ to g_way[0].u_capture.data[8]$_DFF_P_                39
spare_c021_sdfrbpq_1 342.0, 361.0  clknet_leaf_18_clk  2     139 0     g_way[1].u_capture.data[5]$_DFF_P_ to g_way[1].u_capture.data[3]$_DFF_P_                 159
spare_c022_sdfrbpq_1 426.5, 319.4  clknet_leaf_18_clk  2     33  0     g_way[1].u_capture.data[14]$_DFF_P_ to g_way[1].u_capture.data[8]$_DFF_P_                104
spare_c023_sdfrbpq_1 424.1, 376.1  clknet_leaf_28_clk  7     85  0     g_way[1].u_capture.data[14]$_DFF_P_ to g_way[1].u_capture.data[8]$_DFF_P_                159
spare_c024_sdfrbpq_1 606.0, 221.1  clknet_leaf_28_clk  7     251 0     g_way[1].u_capture.data[34]$_DFF_P_ to g_way[1].u_capture.data[42]$_DFF_P_               9
spare_c025_sdfrbpq_1 569.5, 319.4  clknet_leaf_28_clk  7     117 0     g_way[1].u_capture.data[25]$_DFF_P_ to g_way[1].u_capture.data[44]$_DFF_P_               103
spare_c026_sdfrbpq_1 526.8, 372.3  clknet_leaf_28_clk  7     21  0     g_way[1].u_capture.data[28]$_DFF_P_ to g_way[1].u_capture.data[24]$_DFF_P_               152
spare_c027_sdfrbpq_1 551.3, 546.2  clknet_leaf_28_clk  7     212 0     g_way[0].u_capture.data[30]$_DFF_P_ to g_way[0].u_capture.data[28]$_DFF_P_               152
spare_c028_sdfrbpq_1 555.1, 697.4  clknet_leaf_19_clk  2     227 0     g_way[0].u_capture.data[30]$_DFF_P_ to g_way[0].u_capture.data[28]$_DFF_P_               12
spare_c029_sdfrbpq_1 576.7, 361.0  clknet_leaf_28_clk  7     82  0     g_way[1].u_capture.data[25]$_DFF_P_ to g_way[1].u_capture.data[44]$_DFF_P_               141
spare_c030_sdfrbpq_1 676.1, 334.5  clknet_leaf_28_clk  7     208 0     g_way[1].u_capture.data[47]$_DFF_P_ to g_way[1].u_capture.data[40]$_DFF_P_               125
spare_c031_sdfrbpq_1 658.8, 357.2  clknet_leaf_28_clk  7     168 0     g_way[1].u_capture.data[31]$_DFF_P_ to g_way[1].u_capture.data[41]$_DFF_P_               150
spare_c032_sdfrbpq_1 660.2, 584.0  clknet_leaf_21_clk  1     270 0     g_way[0].u_capture.data[45]$_DFF_P_ to g_way[0].u_capture.data[24]$_DFF_P_               114
spare_c033_sdfrbpq_1 671.8, 670.9  clknet_leaf_21_clk  1     171 0     g_way[0].u_capture.data[38]$_DFF_P_ to g_way[0].u_capture.data[46]$_DFF_P_               33
spare_c034_sdfrbpq_1 831.6, 221.1  clknet_leaf_20_clk  1     242 0     g_way[1].u_capture.data[35]$_DFF_P_ to g_way[1].u_capture.data[37]$_DFF_P_               15
spare_c035_sdfrbpq_1 853.2, 398.8  clknet_leaf_28_clk  7     340 0     g_way[1].u_capture.data[37]$_DFF_P_ to g_way[1].u_capture.predecode[4]$_DFF_P_           184
spare_c036_sdfrbpq_1 859.9, 625.6  clknet_leaf_21_clk  1     149 0     g_way[0].u_capture.data[39]$_DFF_P_ to g_way[0].u_capture.data[37]$_DFF_P_               83
spare_c037_sdfrbpq_1 1110.0, 224.9 clknet_leaf_20_clk  1     47  0     g_way[1].u_capture.predecode[19]$_DFF_P_ to g_way[1].u_capture.predecode[22]$_DFF_P_     25
spare_c038_sdfrbpq_1 1155.1, 402.6 clknet_leaf_8_clk   7     94  0     u_btic.g_entry[24].tag[23]$_DFF_P_ to u_btic.g_entry[6].tag[23]$_DFF_P_                  17
spare_c039_sdfrbpq_1 1127.3, 595.4 clknet_leaf_11_clk  6     114 0     u_btic.g_entry[8].tag[18]$_DFF_P_ to u_btic.g_entry[9].tag[18]$_DFF_P_                   4
spare_c040_sdfrbpq_1 1344.7, 236.2 clknet_leaf_12_clk  7     34  1     u_btic.g_entry[23].tag[26]$_DFF_P_ to u_btic.g_entry[23].tag[24]$_DFF_P_                 11
spare_c041_sdfrbpq_1 1335.6, 372.3 clknet_leaf_29_clk  5     13  1     u_btic.g_entry[41].tag[6]$_DFF_P_ to u_btic.g_entry[41].tag[3]$_DFF_P_                   14
spare_c042_sdfrbpq_1 1324.1, 584.0 clknet_leaf_33_clk  7     49  1     u_btic.g_entry[11].tag[6]$_DFF_P_ to u_btic.g_entry[11].tag[3]$_DFF_P_                   19
spare_c043_sdfrbpq_1 1356.2, 901.5 clknet_leaf_43_clk  7     263 1     u_btic.g_entry[18].tag[5]$_DFF_P_ to u_btic.g_entry[30].tag[6]$_DFF_P_                   223
spare_c044_sdfrbpq_1 1589.0, 190.9 clknet_leaf_91_clk  7     27  2     u_btic.g_entry[1].tag[19]$_DFF_P_ to u_btic.g_entry[1].tag[18]$_DFF_P_                   14
spare_c045_sdfrbpq_1 1554.0, 361.0 clknet_leaf_87_clk  5     15  2     u_btic.train2_taken$_DFFE_PP_ to u_btic.g_entry[34].tag[3]$_DFF_P_                       17
spare_c046_sdfrbpq_1 1553.0, 610.5 clknet_leaf_71_clk  6     11  2     u_btic.g_entry[38].tag[3]$_DFF_P_ to u_btic.g_entry[27].counter[0]$_DFFE_PP_             17
spare_c047_sdfrbpq_1 1575.6, 886.4 clknet_leaf_74_clk  7     190 2     u_btic.g_entry[37].tag[4]$_DFF_P_ to u_btic.g_entry[37].tag[5]$_DFF_P_                   187
spare_c048_sdfrbpq_1 1741.7, 62.4  clknet_leaf_98_clk  7     30  3     u_btic.train1_pc_group[7]$_DFFE_PP_ to u_btic.train1_pc_group[9]$_DFFE_PP_               18
spare_c049_sdfrbpq_1 1756.1, 206.0 clknet_leaf_166_clk 5     38  3     u_btic.g_entry[35].tag[20]$_DFF_P_ to u_btic.g_entry[35].tag[19]$_DFF_P_                 11
spare_c050_sdfrbpq_1 1814.6, 372.3 clknet_leaf_110_clk 7     31  3     u_fetch_addr.a_address[29]$_DFFE_PP_ to u_fetch_addr.a_address[20]$_DFFE_PP_             30
spare_c051_sdfrbpq_1 1825.2, 614.2 clknet_leaf_152_clk 7     14  3     u_tag.valid[14][0]$_DFFE_PP0P_ to u_tag.valid[14][2]$_DFFE_PP0P_                         14
spare_c052_sdfrbpq_1 1777.7, 780.6 clknet_leaf_57_clk  7     58  3     u_tag.lru[26][0]$_DFFE_PP0P_ to u_tag.lru[27][1]$_DFFE_PP0P_                             8
spare_c053_sdfrbpq_1 1741.7, 901.5 clknet_leaf_64_clk  7     173 3     u_tag.lru[41][0]$_DFFE_PP0P_ to u_tag.lru[41][2]$_DFFE_PP0P_                             129
spare_c054_sdfrbpq_1 1855.0, 85.0  clknet_leaf_101_clk 7     41  3     u_queue.g_entry[1].stored[43]$_DFFE_PP_ to u_queue.g_entry[1].stored[62]$_DFFE_PP_       15
spare_c055_sdfrbpq_1 1862.6, 194.7 clknet_leaf_168_clk 7     75  4     u_queue.g_entry[2].stored[6]$_DFFE_PP_ to u_queue.g_entry[2].stored[8]$_DFFE_PP_         12
spare_c056_sdfrbpq_1 1817.5, 784.4 clknet_leaf_52_clk  7     43  3     u_tag.valid[27][0]$_DFFE_PP0P_ to u_tag.valid[40][3]$_DFFE_PP0P_                         18
spare_c057_sdfrbpq_1 1879.9, 867.5 clknet_leaf_64_clk  7     61  4     u_tag.lru[47][1]$_DFFE_PP0P_ to u_tag.lru[47][0]$_DFFE_PP0P_                             16
spare_c058_sdfrbpq_1 1973.0, 24.6  clknet_leaf_2_clk   7     104 4     u_queue.g_entry[1].stored[56]$_DFFE_PP_ to u_queue.g_entry[0].stored[53]$_DFFE_PP_       10
spare_c059_sdfrbpq_1 1949.5, 168.2 clknet_leaf_180_clk 6     145 4     u_align.carry_halfword[11]$_DFFE_PP_ to u_align.carry_halfword[10]$_DFFE_PP_             25
spare_c060_sdfrbpq_1 2001.4, 334.5 clknet_leaf_2_clk   7     44  4     u_align.first[46]$_DFFE_PP_ to u_align.first[104]$_DFFE_PP_                              8
spare_c061_sdfrbpq_1 2028.7, 451.7 clknet_leaf_190_clk 7     5   4     u_refill.parity_pending_group[25]$_DFFE_PP_ to u_refill.fill_line[25]$_DFFE_PP_          12
spare_c062_sdfrbpq_1 2071.0, 606.7 clknet_leaf_131_clk 7     28  5     u_tag.lru[1][1]$_DFFE_PP0P_ to u_tag.lru[1][2]$_DFFE_PP0P_                               7
spare_c063_sdfrbpq_1 2026.8, 807.0 clknet_leaf_163_clk 7     50  4     u_tag.valid[35][3]$_DFFE_PP0P_ to u_tag.valid[32][3]$_DFFE_PP0P_                         11
spare_c064_sdfrbpq_1 2085.8, 54.8  clknet_leaf_2_clk   7     59  5     u_queue.g_entry[2].stored[5]$_DFFE_PP_ to u_queue.g_entry[2].stored[38]$_DFFE_PP_        15
spare_c065_sdfrbpq_1 2126.6, 187.1 clknet_leaf_181_clk 3     70  5     u_align.carry_pc[17]$_DFFE_PP_ to u_align.carry_pc[18]$_DFFE_PP_                         56
spare_c066_sdfrbpq_1 2121.4, 308.1 clknet_leaf_184_clk 6     68  5     u_align.first[42]$_DFFE_PP_ to u_align.first[43]$_DFFE_PP_                               65
spare_c067_sdfrbpq_1 2135.8, 444.1 clknet_leaf_187_clk 7     14  5     u_btic.capture_target[14]$_DFFE_PP_ to u_btic.target_word[15]$_DFF_P_                    16
spare_c068_sdfrbpq_1 2227.9, 81.3  clknet_leaf_181_clk 3     137 5     u_queue.g_entry[2].stored[28]$_DFFE_PP_ to u_queue.g_entry[2].stored[23]$_DFFE_PP_       9
spare_c069_sdfrbpq_1 2297.0, 183.3 clknet_leaf_2_clk   7     163 6     u_align.carry_pc[1]$_DFFE_PP_ to u_align.carry_pc[24]$_DFFE_PP_                          22
spare_c070_sdfrbpq_1 2311.9, 372.3 clknet_leaf_4_clk   3     22  6     u_align.second[27]$_DFFE_PP_ to u_align.second[26]$_DFFE_PP_                             11
spare_c071_sdfrbpq_1 2280.2, 595.4 clknet_leaf_4_clk   3     92  6     u_refill.g_buffer[2].data[21]$_DFF_P_ to u_refill.g_buffer[0].data[21]$_DFF_P_           6
spare_c072_sdfrbpq_1 2256.2, 765.4 clknet_leaf_17_clk  2     68  5     u_refill.beat_data[51]$_DFF_P_ to u_refill.beat_data[49]$_DFF_P_                         30
spare_c073_sdfrbpq_1 2309.5, 96.4  clknet_leaf_181_clk 3     204 6     u_queue.g_entry[2].stored[24]$_DFFE_PP_ to u_queue.g_entry[2].stored[25]$_DFFE_PP_       9
spare_c074_sdfrbpq_1 2325.4, 217.3 clknet_leaf_2_clk   7     158 6     u_align.first[136]$_DFFE_PP_ to u_align.first[138]$_DFFE_PP_                             15
spare_c075_sdfrbpq_1 2528.9, 221.1 clknet_leaf_3_clk   1     65  7     g_way[3].u_capture.predecode[5]$_DFF_P_ to g_way[3].u_capture.predecode[8]$_DFF_P_       11
spare_c076_sdfrbpq_1 2514.0, 379.9 clknet_leaf_194_clk 5     26  7     u_align.second[114]$_DFFE_PP_ to u_btic.target_word[31]$_DFF_P_                          28
spare_c077_sdfrbpq_1 2514.0, 606.7 clknet_leaf_6_clk   7     40  7     u_refill.g_buffer[3].data[8]$_DFF_P_ to u_refill.g_buffer[2].data[8]$_DFF_P_             17
spare_c078_sdfrbpq_1 2428.1, 742.8 clknet_leaf_23_clk  1     63  6     u_refill.g_buffer[5].predecode[30]$_DFF_P_ to u_refill.g_buffer[4].predecode[30]$_DFF_P_ 12
spare_c079_sdfrbpq_1 2762.6, 232.5 clknet_leaf_22_clk  1     173 7     g_way[3].u_capture.predecode[29]$_DFF_P_ to g_way[3].u_capture.predecode[25]$_DFF_P_     26
spare_c080_sdfrbpq_1 2748.7, 425.2 clknet_leaf_26_clk  2     127 7     u_btic.target_word[32]$_DFF_P_ to u_btic.target_word[33]$_DFF_P_                         44
spare_c081_sdfrbpq_1 2779.9, 580.2 clknet_leaf_17_clk  2     101 7     u_btic.instruction_word[9]$_DFF_P_ to u_btic.instruction_word[30]$_DFF_P_                37
spare_c082_sdfrbpq_1 3014.6, 221.1 clknet_leaf_26_clk  2     340 7     g_way[3].u_capture.data[9]$_DFF_P_ to g_way[3].u_capture.data[12]$_DFF_P_                5
spare_c083_sdfrbpq_1 2952.2, 330.8 clknet_leaf_26_clk  2     171 7     g_way[3].u_capture.data[4]$_DFF_P_ to g_way[3].u_capture.data[10]$_DFF_P_                127
spare_c084_sdfrbpq_1 2919.6, 330.8 clknet_leaf_26_clk  2     138 7     g_way[3].u_capture.data[1]$_DFF_P_ to g_way[3].u_capture.data[3]$_DFF_P_                 114
spare_c085_sdfrbpq_1 3116.4, 621.8 clknet_leaf_24_clk  1     252 7     g_way[2].u_capture.data[20]$_DFF_P_ to g_way[2].u_capture.data[19]$_DFF_P_               81
spare_c086_sdfrbpq_1 2989.7, 364.8 clknet_leaf_26_clk  2     174 7     g_way[3].u_capture.data[8]$_DFF_P_ to g_way[3].u_capture.data[14]$_DFF_P_                150
spare_c087_sdfrbpq_1 3053.5, 319.4 clknet_leaf_26_clk  2     283 7     g_way[3].u_capture.data[20]$_DFF_P_ to g_way[3].u_capture.data[18]$_DFF_P_               99
spare_c088_sdfrbpq_1 3071.3, 364.8 clknet_leaf_26_clk  2     256 7     g_way[3].u_capture.data[20]$_DFF_P_ to g_way[3].u_capture.data[18]$_DFF_P_               162
spare_c089_sdfrbpq_1 3249.4, 224.9 clknet_leaf_24_clk  1     350 7     g_way[3].u_capture.data[37]$_DFF_P_ to g_way[3].u_capture.data[40]$_DFF_P_               18
spare_c090_sdfrbpq_1 3281.0, 364.8 clknet_leaf_24_clk  1     178 7     u_btic.target_word[41]$_DFF_P_ to u_btic.target_word[40]$_DFF_P_                         94
spare_c091_sdfrbpq_1 3418.3, 232.5 clknet_leaf_26_clk  2     198 7     g_way[3].u_capture.data[52]$_DFF_P_ to g_way[3].u_capture.data[54]$_DFF_P_               20
spare_c092_sdfrbpq_1 3490.3, 364.8 clknet_leaf_26_clk  2     9   7     u_btic.target_word[51]$_DFF_P_ to u_btic.target_word[50]$_DFF_P_                         21
spare_c093_sdfrbpq_1 3431.3, 629.4 clknet_leaf_6_clk   7     119 7     g_way[2].u_capture.data[59]$_DFF_P_ to g_way[2].u_capture.data[63]$_DFF_P_               108
spare_c094_sdfrbpq_1 3631.4, 240.0 clknet_leaf_26_clk  2     257 7     u_btic.target_word[63]$_DFF_P_ to u_btic.target_word[62]$_DFF_P_                         156
spare_c095_sdfrbpq_1 3629.0, 376.1 clknet_leaf_26_clk  2     156 7     u_btic.target_word[63]$_DFF_P_ to u_btic.target_word[62]$_DFF_P_                         24
spare_c096_sdfrbpq_1 3636.7, 572.7 clknet_leaf_6_clk   7     268 7     u_btic.target_word[63]$_DFF_P_ to u_btic.target_word[62]$_DFF_P_                         229
==================== ============= =================== ===== === ===== ======================================================================================== ===
