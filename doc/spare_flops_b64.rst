.. Written by flow/spare_handoff.py from the 64-entry derivative's DEF (make b64-spare-handoff).

================================================
Spare flop connection of the 64-entry derivative
================================================

Each spare flop of the 64-entry derivative, with the nearest leaf of the free-running ``clk``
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
spare_c001_sdfrbpq_1 115.0, 240.0  clknet_leaf_123_clk 2     221 0     g_way[1].u_capture.data[1]$_DFF_P_ to g_way[1].u_capture.data[4]$_DFF_P_                 183
spare_c002_sdfrbpq_1 20.9, 308.1   clknet_leaf_123_clk 2     125 0     u_regs.acknowledge_toggle$_DFF_PN0_ to u_regs.request_delayed$_DFF_PN0_                  328
spare_c003_sdfrbpq_1 25.2, 379.9   clknet_leaf_123_clk 2     49  0     u_regs.acknowledge_toggle$_DFF_PN0_ to u_regs.request_delayed$_DFF_PN0_                  252
spare_c004_sdfrbpq_1 31.4, 466.8   clknet_leaf_122_clk 2     24  0     u_regs.acknowledge_toggle$_DFF_PN0_ to u_regs.request_delayed$_DFF_PN0_                  332
spare_c005_sdfrbpq_1 31.4, 546.2   clknet_leaf_122_clk 2     84  0     u_regs.acknowledge_toggle$_DFF_PN0_ to u_regs.request_delayed$_DFF_PN0_                  412
spare_c006_sdfrbpq_1 52.1, 587.8   clknet_leaf_122_clk 2     44  0     g_way[0].u_capture.data[0]$_DFF_P_ to g_way[0].u_capture.data[4]$_DFF_P_                 393
spare_c007_sdfrbpq_1 23.8, 670.9   clknet_leaf_122_clk 2     76  0     g_way[0].u_capture.data[0]$_DFF_P_ to g_way[0].u_capture.data[4]$_DFF_P_                 338
spare_c008_sdfrbpq_1 109.7, 387.4  clknet_leaf_123_clk 2     77  0     u_regs.acknowledge_toggle$_DFF_PN0_ to u_regs.request_delayed$_DFF_PN0_                  175
spare_c009_sdfrbpq_1 95.8, 553.8   clknet_leaf_122_clk 2     34  0     u_regs.acknowledge_toggle$_DFF_PN0_ to u_regs.request_delayed$_DFF_PN0_                  355
spare_c010_sdfrbpq_1 87.1, 568.9   clknet_leaf_122_clk 2     10  0     g_way[0].u_capture.data[0]$_DFF_P_ to g_way[0].u_capture.data[4]$_DFF_P_                 377
spare_c011_sdfrbpq_1 225.4, 345.9  clknet_leaf_123_clk 2     86  0     u_regs.acknowledge_toggle$_DFF_PN0_ to u_regs.request_delayed$_DFF_PN0_                  85
spare_c012_sdfrbpq_1 171.6, 387.4  clknet_leaf_123_clk 2     17  0     u_regs.acknowledge_toggle$_DFF_PN0_ to u_regs.request_delayed$_DFF_PN0_                  113
spare_c013_sdfrbpq_1 151.4, 557.5  clknet_leaf_122_clk 2     86  0     u_regs.acknowledge_toggle$_DFF_PN0_ to u_regs.request_delayed$_DFF_PN0_                  303
spare_c014_sdfrbpq_1 190.8, 686.1  clknet_leaf_122_clk 2     216 0     g_way[0].u_capture.data[0]$_DFF_P_ to g_way[0].u_capture.data[4]$_DFF_P_                 156
spare_c015_sdfrbpq_1 242.2, 372.3  clknet_leaf_123_clk 2     76  0     u_regs.acknowledge_toggle$_DFF_PN0_ to u_regs.request_delayed$_DFF_PN0_                  42
spare_c016_sdfrbpq_1 229.7, 568.9  clknet_leaf_122_clk 2     153 0     g_way[0].u_capture.data[0]$_DFF_P_ to g_way[0].u_capture.data[4]$_DFF_P_                 234
spare_c017_sdfrbpq_1 215.8, 576.4  clknet_leaf_122_clk 2     131 0     g_way[0].u_capture.data[0]$_DFF_P_ to g_way[0].u_capture.data[4]$_DFF_P_                 241
spare_c018_sdfrbpq_1 361.2, 240.0  clknet_leaf_123_clk 2     327 0     g_way[1].u_capture.data[8]$_DFF_P_ to g_way[1].u_capture.data[17]$_DFF_P_                24
spare_c019_sdfrbpq_1 339.6, 319.4  clknet_leaf_123_clk 2     226 0     g_way[1].u_capture.data[7]$_DFF_P_ to g_way[1].u_capture.data[9]$_DFF_P_                 108
spare_c020_sdfrbpq_1 264.7, 372.3  clknet_leaf_123_clk 2     99  0     u_regs.acknowledge_toggle$_DFF_PN0_ to u_regs.request_delayed$_DFF_PN0_                  20
spare_c021_sdfrbpq_1 294.5, 557.5  clknet_leaf_122_clk 2     229 0     g_way[0].u_capture.data[0]$_DFF_P_ to g_way[0].u_capture.data[4]$_DFF_P_                 181
spare_c022_sdfrbpq_1 264.2, 557.5  clknet_leaf_122_clk 2     198 0     u_regs.acknowledge_toggle$_DFF_PN0_ to u_regs.request_delayed$_DFF_PN0_                  190
spare_c023_sdfrbpq_1 333.4, 705.0  clknet_leaf_122_clk 2     352 0     g_way[0].u_capture.data[5]$_DFF_P_ to g_way[0].u_capture.data[3]$_DFF_P_                 12
spare_c024_sdfrbpq_1 359.3, 379.9  clknet_leaf_123_clk 2     186 0     u_regs.acknowledge_toggle$_DFF_PN0_ to u_regs.request_delayed$_DFF_PN0_                  92
spare_c025_sdfrbpq_1 333.4, 557.5  clknet_leaf_122_clk 2     268 0     g_way[0].u_capture.data[5]$_DFF_P_ to g_way[0].u_capture.data[3]$_DFF_P_                 159
spare_c026_sdfrbpq_1 349.7, 576.4  clknet_leaf_122_clk 2     265 0     g_way[0].u_capture.data[10]$_DFF_P_ to g_way[0].u_capture.data[9]$_DFF_P_                142
spare_c027_sdfrbpq_1 438.5, 330.8  clknet_leaf_123_clk 2     314 0     g_way[1].u_capture.data[14]$_DFF_P_ to g_way[1].u_capture.data[19]$_DFF_P_               129
spare_c028_sdfrbpq_1 386.6, 379.9  clknet_leaf_123_clk 2     213 0     u_regs.acknowledge_toggle$_DFF_PN0_ to u_regs.request_delayed$_DFF_PN0_                  119
spare_c029_sdfrbpq_1 393.8, 561.3  clknet_leaf_122_clk 2     324 0     g_way[0].u_capture.data[16]$_DFF_P_ to g_way[0].u_capture.data[12]$_DFF_P_               159
spare_c030_sdfrbpq_1 390.5, 576.4  clknet_leaf_122_clk 2     306 0     g_way[0].u_capture.data[11]$_DFF_P_ to g_way[0].u_capture.data[8]$_DFF_P_                145
spare_c031_sdfrbpq_1 424.6, 716.3  clknet_leaf_21_clk  1     392 0     g_way[0].u_capture.data[19]$_DFF_P_ to g_way[0].u_capture.data[20]$_DFF_P_               11
spare_c032_sdfrbpq_1 463.4, 387.4  clknet_leaf_123_clk 2     282 0     g_way[1].u_capture.data[21]$_DFF_P_ to g_way[1].u_capture.data[14]$_DFF_P_               167
spare_c033_sdfrbpq_1 461.0, 553.8  clknet_leaf_122_clk 2     399 0     g_way[0].u_capture.data[21]$_DFF_P_ to g_way[0].u_capture.data[14]$_DFF_P_               176
spare_c034_sdfrbpq_1 472.6, 572.7  clknet_leaf_122_clk 2     392 0     g_way[0].u_capture.data[21]$_DFF_P_ to g_way[0].u_capture.data[14]$_DFF_P_               145
spare_c035_sdfrbpq_1 616.1, 224.9  clknet_leaf_22_clk  1     397 0     g_way[1].u_capture.data[30]$_DFF_P_ to g_way[1].u_capture.data[35]$_DFF_P_               20
spare_c036_sdfrbpq_1 576.2, 330.8  clknet_leaf_123_clk 2     452 0     g_way[1].u_capture.data[31]$_DFF_P_ to g_way[1].u_capture.data[24]$_DFF_P_               136
spare_c037_sdfrbpq_1 511.0, 379.9  clknet_leaf_123_clk 2     337 0     g_way[1].u_capture.data[33]$_DFF_P_ to g_way[1].u_capture.data[34]$_DFF_P_               164
spare_c038_sdfrbpq_1 517.2, 565.1  clknet_leaf_122_clk 2     444 0     g_way[0].u_capture.data[33]$_DFF_P_ to g_way[0].u_capture.data[27]$_DFF_P_               160
spare_c039_sdfrbpq_1 527.8, 576.4  clknet_leaf_21_clk  1     429 0     g_way[0].u_capture.data[24]$_DFF_P_ to g_way[0].u_capture.data[34]$_DFF_P_               148
spare_c040_sdfrbpq_1 535.4, 712.5  clknet_leaf_21_clk  1     285 0     g_way[0].u_capture.data[15]$_DFF_P_ to g_way[0].u_capture.data[24]$_DFF_P_               16
spare_c041_sdfrbpq_1 586.8, 379.9  clknet_leaf_123_clk 2     413 0     g_way[1].u_capture.data[35]$_DFF_P_ to g_way[1].u_capture.data[37]$_DFF_P_               192
spare_c042_sdfrbpq_1 585.4, 572.7  clknet_leaf_21_clk  1     375 0     g_way[0].u_capture.data[42]$_DFF_P_ to g_way[0].u_capture.data[41]$_DFF_P_               149
spare_c043_sdfrbpq_1 583.9, 580.2  clknet_leaf_21_clk  1     369 0     g_way[0].u_capture.data[35]$_DFF_P_ to g_way[0].u_capture.data[44]$_DFF_P_               143
spare_c044_sdfrbpq_1 654.0, 319.4  clknet_leaf_22_clk  1     454 0     g_way[1].u_capture.data[44]$_DFF_P_ to g_way[1].u_capture.data[41]$_DFF_P_               101
spare_c045_sdfrbpq_1 649.7, 376.1  clknet_leaf_201_clk 6     473 0     g_way[1].u_capture.data[44]$_DFF_P_ to g_way[1].u_capture.data[41]$_DFF_P_               162
spare_c046_sdfrbpq_1 630.5, 572.7  clknet_leaf_21_clk  1     330 0     g_way[0].u_capture.data[32]$_DFF_P_ to g_way[0].u_capture.data[45]$_DFF_P_               147
spare_c047_sdfrbpq_1 609.4, 580.2  clknet_leaf_21_clk  1     343 0     g_way[0].u_capture.data[45]$_DFF_P_ to g_way[0].u_capture.data[40]$_DFF_P_               139
spare_c048_sdfrbpq_1 662.6, 697.4  clknet_leaf_21_clk  1     173 0     g_way[0].u_capture.data[51]$_DFF_P_ to g_way[0].u_capture.data[50]$_DFF_P_               31
spare_c049_sdfrbpq_1 691.4, 361.0  clknet_leaf_201_clk 6     447 0     g_way[1].u_capture.data[43]$_DFF_P_ to g_way[1].u_capture.data[38]$_DFF_P_               144
spare_c050_sdfrbpq_1 697.7, 599.1  clknet_leaf_21_clk  1     236 0     g_way[0].u_capture.data[39]$_DFF_P_ to g_way[0].u_capture.data[49]$_DFF_P_               124
spare_c051_sdfrbpq_1 705.8, 606.7  clknet_leaf_21_clk  1     220 0     g_way[0].u_capture.data[47]$_DFF_P_ to g_way[0].u_capture.data[39]$_DFF_P_               123
spare_c052_sdfrbpq_1 834.0, 224.9  clknet_leaf_22_clk  1     248 0     g_way[1].u_capture.predecode[0]$_DFF_P_ to g_way[1].u_capture.data[53]$_DFF_P_           7
spare_c053_sdfrbpq_1 858.0, 398.8  clknet_leaf_201_clk 6     242 0     g_way[1].u_capture.predecode[1]$_DFF_P_ to g_way[1].u_capture.data[28]$_DFF_P_           181
spare_c054_sdfrbpq_1 843.6, 644.5  clknet_leaf_21_clk  1     133 0     g_way[0].u_capture.predecode[0]$_DFF_P_ to g_way[0].u_capture.predecode[3]$_DFF_P_       92
spare_c055_sdfrbpq_1 1120.1, 221.1 clknet_leaf_22_clk  1     60  0     g_way[1].u_capture.predecode[24]$_DFF_P_ to g_way[1].u_capture.predecode[23]$_DFF_P_     19
spare_c056_sdfrbpq_1 1185.4, 379.9 clknet_leaf_14_clk  7     76  0     u_btic.g_entry[20].tag[20]$_DFF_P_ to u_btic.g_entry[20].tag[22]$_DFF_P_                 12
spare_c057_sdfrbpq_1 1138.8, 610.5 clknet_leaf_201_clk 6     119 0     u_btic.g_entry[19].tag[24]$_DFF_P_ to u_btic.g_entry[19].tag[27]$_DFF_P_                 7
spare_c058_sdfrbpq_1 1342.8, 141.8 clknet_leaf_17_clk  7     77  1     u_btic.g_entry[54].tag[27]$_DFF_P_ to u_btic.g_entry[60].tag[27]$_DFF_P_                 19
spare_c059_sdfrbpq_1 1355.8, 383.7 clknet_leaf_15_clk  7     58  1     u_btic.g_entry[20].tag[31]$_DFF_P_ to u_btic.g_entry[41].tag[7]$_DFF_P_                  12
spare_c060_sdfrbpq_1 1333.2, 640.7 clknet_leaf_0_clk   4     12  1     u_btic.g_entry[10].tag[10]$_DFF_P_ to u_btic.g_entry[1].tag[10]$_DFF_P_                  8
spare_c061_sdfrbpq_1 1376.9, 776.8 clknet_leaf_12_clk  7     75  1     u_btic.g_entry[31].tag[18]$_DFF_P_ to u_btic.g_entry[38].tag[26]$_DFF_P_                 12
spare_c062_sdfrbpq_1 1590.5, 183.3 clknet_leaf_17_clk  7     39  2     u_btic.g_entry[46].tag[31]$_DFF_P_ to u_btic.g_entry[53].tag[12]$_DFF_P_                 15
spare_c063_sdfrbpq_1 1571.8, 372.3 clknet_leaf_15_clk  7     69  2     u_btic.g_entry[55].valid$_DFFE_PP0P_ to u_btic.round_robin[5]$_DFFE_PP0P_                15
spare_c064_sdfrbpq_1 1570.8, 621.8 clknet_leaf_20_clk  7     127 2     u_btic.g_entry[26].counter[1]$_DFFE_PP_ to u_btic.g_entry[27].counter[1]$_DFFE_PP_       17
spare_c065_sdfrbpq_1 1558.8, 788.1 clknet_leaf_20_clk  7     49  2     u_btic.g_entry[26].tag[12]$_DFF_P_ to u_btic.g_entry[26].tag[25]$_DFF_P_                 15
spare_c066_sdfrbpq_1 1786.3, 145.5 clknet_leaf_1_clk   5     150 3     u_btic.train1_next_group[4]$_DFFE_PP_ to u_btic.train1_next_group[19]$_DFFE_PP_          21
spare_c067_sdfrbpq_1 1835.3, 372.3 clknet_leaf_19_clk  7     100 3     u_btic.g_entry[32].tag[25]$_DFF_P_ to u_btic.g_entry[32].tag[26]$_DFF_P_                 18
spare_c068_sdfrbpq_1 1761.8, 553.8 clknet_leaf_19_clk  7     13  3     u_btic.g_entry[22].tag[30]$_DFF_P_ to u_btic.g_entry[22].tag[29]$_DFF_P_                 14
spare_c069_sdfrbpq_1 1763.8, 674.7 clknet_leaf_5_clk   7     24  3     u_btic.g_entry[24].tag[30]$_DFF_P_ to u_btic.g_entry[24].tag[29]$_DFF_P_                 11
spare_c070_sdfrbpq_1 1748.4, 776.8 clknet_leaf_20_clk  7     81  3     u_btic.g_entry[12].tag[16]$_DFF_P_ to u_btic.g_entry[12].tag[19]$_DFF_P_                 17
spare_c071_sdfrbpq_1 1746.0, 920.4 clknet_leaf_20_clk  7     222 3     u_btic.g_entry[12].tag[19]$_DFF_P_ to u_btic.g_entry[12].tag[20]$_DFF_P_                 135
spare_c072_sdfrbpq_1 1839.1, 523.5 clknet_leaf_5_clk   7     47  3     u_btic.g_entry[22].tag[22]$_DFF_P_ to u_btic.g_entry[22].tag[20]$_DFF_P_                 18
spare_c073_sdfrbpq_1 1836.7, 580.2 clknet_leaf_5_clk   7     84  3     u_btic.g_entry[23].tag[22]$_DFF_P_ to u_btic.g_entry[23].tag[23]$_DFF_P_                 9
spare_c074_sdfrbpq_1 1874.6, 686.1 clknet_leaf_5_clk   7     123 4     u_tag.lru[53][2]$_DFFE_PP0P_ to u_tag.lru[55][1]$_DFFE_PP0P_                             27
spare_c075_sdfrbpq_1 1884.2, 769.2 clknet_leaf_20_clk  7     209 4     u_tag.valid[43][0]$_DFFE_PP0P_ to u_tag.valid[40][1]$_DFFE_PP0P_                         6
spare_c076_sdfrbpq_1 1903.4, 871.3 clknet_leaf_5_clk   7     292 4     u_tag.lru[36][2]$_DFFE_PP0P_ to u_tag.lru[36][0]$_DFFE_PP0P_                             21
spare_c077_sdfrbpq_1 1907.8, 516.0 clknet_leaf_5_clk   7     52  4     u_fetch_addr.memo_line[10]$_DFFE_PP0P_ to u_fetch_addr.memo_line[9]$_DFFE_PP0P_          22
spare_c078_sdfrbpq_1 1902.5, 557.5 clknet_leaf_5_clk   7     50  4     u_tag.lru[63][2]$_DFFE_PP0P_ to u_tag.lru[63][1]$_DFFE_PP0P_                             25
spare_c079_sdfrbpq_1 2012.4, 96.4  clknet_leaf_7_clk   3     229 4     u_queue.g_entry[2].stored[29]$_DFFE_PP_ to u_queue.g_entry[1].stored[26]$_DFFE_PP_       11
spare_c080_sdfrbpq_1 1971.6, 187.1 clknet_leaf_18_clk  7     132 4     u_queue.g_entry[3].stored[21]$_DFFE_PP_ to u_queue.g_entry[3].stored[26]$_DFFE_PP_       40
spare_c081_sdfrbpq_1 2003.8, 270.3 clknet_leaf_18_clk  7     179 4     u_align.first[66]$_DFFE_PP_ to u_align.first[63]$_DFFE_PP_                               8
spare_c082_sdfrbpq_1 1990.8, 410.1 clknet_leaf_5_clk   7     240 4     u_align.second[70]$_DFFE_PP_ to u_align.second[24]$_DFFE_PP_                             19
spare_c083_sdfrbpq_1 2017.2, 633.1 clknet_leaf_5_clk   7     213 4     u_tag.valid[27][1]$_DFFE_PP0P_ to u_tag.valid[29][0]$_DFFE_PP0P_                         11
spare_c084_sdfrbpq_1 1990.3, 810.8 clknet_leaf_5_clk   7     145 4     u_tag.valid[39][3]$_DFFE_PP0P_ to u_tag.valid[39][0]$_DFFE_PP0P_                         12
spare_c085_sdfrbpq_1 1983.6, 878.9 clknet_leaf_5_clk   7     219 4     u_tag.lru[39][1]$_DFFE_PP0P_ to u_tag.lru[39][2]$_DFFE_PP0P_                             21
spare_c086_sdfrbpq_1 2098.3, 104.0 clknet_leaf_7_clk   3     136 5     u_queue.g_entry[2].stored[31]$_DFFE_PP_ to u_queue.g_entry[2].stored[17]$_DFFE_PP_       18
spare_c087_sdfrbpq_1 2108.4, 232.5 clknet_leaf_18_clk  7     246 5     u_align.carry_pc[19]$_DFFE_PP_ to u_align.carry_pc[29]$_DFFE_PP_                         24
spare_c088_sdfrbpq_1 2107.4, 345.9 clknet_leaf_10_clk  3     180 5     u_align.first[28]$_DFFE_PP_ to u_align.first[52]$_DFFE_PP_                               13
spare_c089_sdfrbpq_1 2101.7, 376.1 clknet_leaf_5_clk   7     189 5     u_align.second[28]$_DFFE_PP_ to u_align.second[18]$_DFFE_PP_                             8
spare_c090_sdfrbpq_1 2094.5, 459.3 clknet_leaf_5_clk   7     113 5     u_fetch_addr.a_btic$_DFFE_PP_ to u_fetch_addr.pending$_DFFE_PP0P_                        17
spare_c091_sdfrbpq_1 2108.9, 807.0 clknet_leaf_5_clk   7     23  5     u_tag.valid[3][0]$_DFFE_PP0P_ to u_tag.valid[2][3]$_DFFE_PP0P_                           10
spare_c092_sdfrbpq_1 2076.7, 867.5 clknet_leaf_5_clk   7     115 4     u_tag.lru[12][0]$_DFFE_PP0P_ to u_tag.lru[12][2]$_DFFE_PP0P_                             14
spare_c093_sdfrbpq_1 2141.0, 353.4 clknet_leaf_10_clk  3     154 5     u_align.first[18]$_DFFE_PP_ to u_align.first[15]$_DFFE_PP_                               17
spare_c094_sdfrbpq_1 2155.0, 463.1 clknet_leaf_5_clk   7     95  5     u_fetch_addr.s_valid$_DFF_PP0_ to u_fetch_addr.a_valid$_DFF_PP0_                         10
spare_c095_sdfrbpq_1 2229.8, 92.6  clknet_leaf_7_clk   3     16  5     u_queue.g_entry[3].stored[5]$_DFFE_PP_ to u_queue.g_entry[3].stored[9]$_DFFE_PP_         14
spare_c096_sdfrbpq_1 2184.2, 202.2 clknet_leaf_7_clk   3     141 5     u_align.carry_pc[8]$_DFFE_PP_ to u_align.carry_pc[11]$_DFFE_PP_                          42
spare_c097_sdfrbpq_1 2201.0, 342.1 clknet_leaf_10_clk  3     82  5     u_btic.capture_target[28]$_DFFE_PP_ to u_align.first[48]$_DFFE_PP_                       21
spare_c098_sdfrbpq_1 2203.9, 345.9 clknet_leaf_10_clk  3     83  5     u_btic.capture_target[24]$_DFFE_PP_ to u_align.first[46]$_DFFE_PP_                       17
spare_c099_sdfrbpq_1 2198.6, 489.5 clknet_leaf_5_clk   7     112 5     u_fetch_addr.next_address[4]$_DFFE_PP_ to u_btic.capture_state[0]$_DFFE_PP0P_            33
spare_c100_sdfrbpq_1 2255.8, 625.6 clknet_leaf_2_clk   5     168 5     u_refill.g_buffer[1].predecode[21]$_DFF_P_ to u_refill.g_buffer[2].predecode[21]$_DFF_P_ 8
spare_c101_sdfrbpq_1 2227.9, 769.2 clknet_leaf_2_clk   5     42  5     u_refill.beat_data[23]$_DFF_P_ to u_refill.beat_data[2]$_DFF_P_                          6
spare_c102_sdfrbpq_1 2232.7, 920.4 clknet_leaf_2_clk   5     198 5     u_refill.beat_data[11]$_DFF_P_ to u_refill.beat_data[38]$_DFF_P_                         98
spare_c103_sdfrbpq_1 2241.8, 444.1 clknet_leaf_10_clk  3     113 5     u_btic.capture_target[15]$_DFFE_PP_ to u_btic.capture_target[16]$_DFFE_PP_               9
spare_c104_sdfrbpq_1 2261.0, 478.2 clknet_leaf_10_clk  3     128 5     u_align.second[6]$_DFFE_PP_ to u_align.second[7]$_DFFE_PP_                               15
spare_c105_sdfrbpq_1 2365.2, 85.0  clknet_leaf_3_clk   4     65  6     u_queue.g_entry[1].stored[35]$_DFFE_PP_ to u_queue.g_entry[2].stored[33]$_DFFE_PP_       18
spare_c106_sdfrbpq_1 2436.7, 198.4 clknet_leaf_3_clk   4     120 6     u_align.carry_halfword[9]$_DFFE_PP_ to u_align.carry_halfword[11]$_DFFE_PP_              14
spare_c107_sdfrbpq_1 2371.9, 327.0 clknet_leaf_10_clk  3     104 6     u_align.first[80]$_DFFE_PP_ to u_align.first[103]$_DFFE_PP_                              16
spare_c108_sdfrbpq_1 2354.6, 425.2 clknet_leaf_10_clk  3     79  6     u_refill.g_buffer[4].predecode[3]$_DFF_P_ to u_refill.g_buffer[5].predecode[0]$_DFF_P_   20
spare_c109_sdfrbpq_1 2335.9, 761.7 clknet_leaf_2_clk   5     48  6     u_refill.beat_data[53]$_DFF_P_ to u_refill.beat_data[52]$_DFF_P_                         27
spare_c110_sdfrbpq_1 2353.7, 920.4 clknet_leaf_2_clk   5     195 6     u_refill.beat_data[55]$_DFF_P_ to u_refill.beat_data[54]$_DFF_P_                         148
spare_c111_sdfrbpq_1 2459.3, 92.6  clknet_leaf_3_clk   4     45  6     u_queue.g_entry[1].stored[39]$_DFFE_PP_ to u_queue.g_entry[1].stored[38]$_DFFE_PP_       7
spare_c112_sdfrbpq_1 2432.4, 179.5 clknet_leaf_3_clk   4     97  6     u_align.carry_halfword[8]$_DFFE_PP_ to u_queue.g_entry[3].stored[47]$_DFFE_PP_           11
spare_c113_sdfrbpq_1 2485.7, 395.0 clknet_leaf_10_clk  3     102 6     u_align.second[87]$_DFFE_PP_ to u_align.second[80]$_DFFE_PP_                             17
spare_c114_sdfrbpq_1 2560.1, 621.8 clknet_leaf_2_clk   5     112 7     u_refill.g_buffer[3].data[56]$_DFF_P_ to u_refill.g_buffer[0].data[32]$_DFF_P_           11
spare_c115_sdfrbpq_1 2430.0, 803.2 clknet_leaf_2_clk   5     154 6     u_refill.beat_data[58]$_DFF_P_ to u_refill.beat_data[57]$_DFF_P_                         67
spare_c116_sdfrbpq_1 2589.8, 221.1 clknet_leaf_3_clk   4     56  7     g_way[3].u_capture.predecode[3]$_DFF_P_ to g_way[3].u_capture.predecode[5]$_DFF_P_       10
spare_c117_sdfrbpq_1 2789.0, 224.9 clknet_leaf_118_clk 1     147 7     g_way[3].u_capture.predecode[21]$_DFF_P_ to g_way[3].u_capture.predecode[23]$_DFF_P_     20
spare_c118_sdfrbpq_1 2738.2, 417.7 clknet_leaf_11_clk  2     174 7     u_btic.capture_buffer[61]$_DFFE_PP_ to u_btic.capture_lengths[3]$_DFFE_PP_               15
spare_c119_sdfrbpq_1 2715.1, 591.6 clknet_leaf_117_clk 1     160 7     u_refill.g_buffer[0].data[59]$_DFF_P_ to u_refill.g_buffer[0].data[20]$_DFF_P_           23
spare_c120_sdfrbpq_1 3029.0, 224.9 clknet_leaf_4_clk   1     153 7     g_way[3].u_capture.data[12]$_DFF_P_ to g_way[3].u_capture.data[6]$_DFF_P_                17
spare_c121_sdfrbpq_1 2923.0, 342.1 clknet_leaf_121_clk 2     77  7     u_btic.target_word[14]$_DFF_P_ to u_btic.target_word[0]$_DFF_P_                          42
spare_c122_sdfrbpq_1 2940.7, 342.1 clknet_leaf_4_clk   1     90  7     u_btic.target_word[8]$_DFF_P_ to u_btic.target_word[14]$_DFF_P_                          44
spare_c123_sdfrbpq_1 3143.3, 633.1 clknet_leaf_119_clk 1     201 7     g_way[2].u_capture.data[16]$_DFF_P_ to g_way[2].u_capture.data[38]$_DFF_P_               96
spare_c124_sdfrbpq_1 2952.2, 292.9 clknet_leaf_4_clk   1     128 7     g_way[3].u_capture.predecode[31]$_DFF_P_ to g_way[3].u_capture.data[2]$_DFF_P_           76
spare_c125_sdfrbpq_1 2984.4, 334.5 clknet_leaf_4_clk   1     54  7     u_btic.target_word[25]$_DFF_P_ to u_btic.target_word[20]$_DFF_P_                         51
spare_c126_sdfrbpq_1 3064.6, 357.2 clknet_leaf_121_clk 2     20  7     u_btic.target_word[28]$_DFF_P_ to u_btic.target_word[27]$_DFF_P_                         52
spare_c127_sdfrbpq_1 3015.1, 387.4 clknet_leaf_4_clk   1     23  7     u_btic.target_word[16]$_DFF_P_ to u_btic.target_word[19]$_DFF_P_                         14
spare_c128_sdfrbpq_1 3243.1, 224.9 clknet_leaf_121_clk 2     330 7     g_way[3].u_capture.data[43]$_DFF_P_ to g_way[3].u_capture.data[30]$_DFF_P_               10
spare_c129_sdfrbpq_1 3270.0, 361.0 clknet_leaf_121_clk 2     221 7     u_btic.target_word[32]$_DFF_P_ to u_btic.target_word[33]$_DFF_P_                         102
spare_c130_sdfrbpq_1 3481.7, 221.1 clknet_leaf_120_clk 1     525 7     g_way[3].u_capture.data[49]$_DFF_P_ to g_way[3].u_capture.data[50]$_DFF_P_               11
spare_c131_sdfrbpq_1 3487.4, 376.1 clknet_leaf_120_clk 1     376 7     u_btic.target_word[44]$_DFF_P_ to u_btic.target_word[46]$_DFF_P_                         30
spare_c132_sdfrbpq_1 3427.9, 602.9 clknet_leaf_119_clk 1     122 7     u_btic.instruction_word[60]$_DFF_P_ to u_btic.instruction_word[61]$_DFF_P_               48
spare_c133_sdfrbpq_1 3677.0, 243.8 clknet_leaf_120_clk 1     698 7     g_way[3].u_capture.data[61]$_DFF_P_ to u_btic.target_word[62]$_DFF_P_                    153
spare_c134_sdfrbpq_1 3647.8, 376.1 clknet_leaf_120_clk 1     536 7     u_btic.target_word[62]$_DFF_P_ to u_btic.target_word[61]$_DFF_P_                         24
spare_c135_sdfrbpq_1 3674.2, 621.8 clknet_leaf_119_clk 1     349 7     u_btic.target_word[60]$_DFF_P_ to u_btic.target_word[63]$_DFF_P_                         258
==================== ============= =================== ===== === ===== ======================================================================================== ===
