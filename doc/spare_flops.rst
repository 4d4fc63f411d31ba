.. Written by flow/spare_handoff.py from the spare revision's DEF (make spare-handoff).

=====================
Spare flop connection
=====================

Each spare flop of the spare revision, with the nearest leaf of the free-running ``clk``
tree that has room under the fanout limit of 8, and the nearest link of a ``clk`` scan
chain that touches no synchronizer. Distances are Manhattan, in um, from the flop's
centre to the nearest cell on the leaf net, and to the farther of the link's two flops.
To use a flop, move its clock from the tie
net to the leaf net, and cut the link: the link's first flop (or scan input) then drives
the spare's ``SCD`` and the spare's ``Q`` drives the second flop's ``SCD``, which leaves
that chain one flop longer than the others. The spare's
``SCE`` goes to the ``scan_en`` net of the flops beside it, and its reset to the reset net
of the registers it joins.

==================== ============= =================== ===== === ===== ====================================================================================== ===
spare flop           x, y (um)     clk leaf net        loads um  chain link                                                                                   um
==================== ============= =================== ===== === ===== ====================================================================================== ===
spare_c001_sdfrbpq_1 117.8, 243.8  clknet_leaf_160_clk 4     146 0     g_way[1].u_capture.data[8]$_DFF_P_ to g_way[1].u_capture.data[2]$_DFF_P_               224
spare_c002_sdfrbpq_1 22.8, 311.8   clknet_leaf_20_clk  2     108 0     u_regs.acknowledge_toggle$_DFF_PN0_ to u_regs.request_delayed$_DFF_PN0_                325
spare_c003_sdfrbpq_1 31.4, 429.0   clknet_leaf_159_clk 5     44  0     u_regs.acknowledge_toggle$_DFF_PN0_ to u_regs.request_delayed$_DFF_PN0_                313
spare_c004_sdfrbpq_1 113.0, 621.8  clknet_leaf_159_clk 5     94  0     g_way[0].u_capture.data[1]$_DFF_P_ to g_way[0].u_capture.data[4]$_DFF_P_               320
spare_c005_sdfrbpq_1 234.5, 361.0  clknet_leaf_159_clk 5     30  0     u_regs.acknowledge_toggle$_DFF_PN0_ to u_regs.request_delayed$_DFF_PN0_                64
spare_c006_sdfrbpq_1 207.6, 368.6  clknet_leaf_159_clk 5     50  0     u_regs.acknowledge_toggle$_DFF_PN0_ to u_regs.request_delayed$_DFF_PN0_                84
spare_c007_sdfrbpq_1 331.9, 232.5  clknet_leaf_20_clk  2     138 0     g_way[1].u_capture.data[0]$_DFF_P_ to g_way[1].u_capture.data[4]$_DFF_P_               25
spare_c008_sdfrbpq_1 316.1, 364.8  clknet_leaf_160_clk 4     33  0     u_regs.acknowledge_toggle$_DFF_PN0_ to u_regs.request_delayed$_DFF_PN0_                44
spare_c009_sdfrbpq_1 404.9, 659.6  clknet_leaf_19_clk  2     72  0     g_way[0].u_capture.data[11]$_DFF_P_ to g_way[0].u_capture.data[8]$_DFF_P_              46
spare_c010_sdfrbpq_1 424.1, 224.9  clknet_leaf_20_clk  2     68  0     g_way[1].u_capture.data[19]$_DFF_P_ to g_way[1].u_capture.data[9]$_DFF_P_              9
spare_c011_sdfrbpq_1 552.7, 232.5  clknet_leaf_20_clk  2     189 0     g_way[1].u_capture.data[34]$_DFF_P_ to g_way[1].u_capture.data[30]$_DFF_P_             11
spare_c012_sdfrbpq_1 623.8, 349.6  clknet_leaf_0_clk   3     75  0     g_way[1].u_capture.data[39]$_DFF_P_ to g_way[1].u_capture.data[33]$_DFF_P_             131
spare_c013_sdfrbpq_1 610.8, 644.5  clknet_leaf_161_clk 3     148 0     g_way[0].u_capture.data[30]$_DFF_P_ to g_way[0].u_capture.data[36]$_DFF_P_             61
spare_c014_sdfrbpq_1 667.9, 221.1  clknet_leaf_0_clk   3     160 0     g_way[1].u_capture.data[45]$_DFF_P_ to g_way[1].u_capture.data[46]$_DFF_P_             12
spare_c015_sdfrbpq_1 835.0, 217.3  clknet_leaf_21_clk  1     215 0     g_way[1].u_capture.data[61]$_DFF_P_ to g_way[1].u_capture.data[60]$_DFF_P_             23
spare_c016_sdfrbpq_1 872.4, 406.3  clknet_leaf_0_clk   3     194 0     g_way[1].u_capture.predecode[2]$_DFF_P_ to g_way[1].u_capture.predecode[5]$_DFF_P_     197
spare_c017_sdfrbpq_1 839.8, 629.4  clknet_leaf_18_clk  1     125 0     g_way[0].u_capture.data[63]$_DFF_P_ to g_way[0].u_capture.predecode[2]$_DFF_P_         70
spare_c018_sdfrbpq_1 1027.0, 221.1 clknet_leaf_21_clk  1     19  0     g_way[1].u_capture.predecode[15]$_DFF_P_ to g_way[1].u_capture.predecode[14]$_DFF_P_   11
spare_c019_sdfrbpq_1 1143.6, 395.0 clknet_leaf_10_clk  6     137 0     u_btic.g_entry[9].tag[16]$_DFF_P_ to u_btic.g_entry[0].tag[23]$_DFF_P_                 16
spare_c020_sdfrbpq_1 1138.3, 587.8 clknet_leaf_8_clk   7     137 0     u_btic.g_entry[7].tag[19]$_DFF_P_ to u_btic.g_entry[28].tag[19]$_DFF_P_                13
spare_c021_sdfrbpq_1 1158.0, 232.5 clknet_leaf_0_clk   3     59  0     g_way[1].u_capture.predecode[28]$_DFF_P_ to g_way[1].u_capture.predecode[27]$_DFF_P_   13
spare_c022_sdfrbpq_1 1348.1, 217.3 clknet_leaf_11_clk  6     49  1     u_btic.g_entry[35].tag[12]$_DFF_P_ to u_btic.g_entry[35].tag[13]$_DFF_P_               11
spare_c023_sdfrbpq_1 1339.0, 372.3 clknet_leaf_95_clk  5     26  1     u_btic.g_entry[18].tag[31]$_DFF_P_ to u_btic.g_entry[18].tag[7]$_DFF_P_                14
spare_c024_sdfrbpq_1 1336.1, 610.5 clknet_leaf_8_clk   7     88  1     u_btic.g_entry[28].tag[10]$_DFF_P_ to u_btic.g_entry[31].tag[10]$_DFF_P_               22
spare_c025_sdfrbpq_1 1351.0, 901.5 clknet_leaf_0_clk   3     347 1     u_btic.g_entry[10].tag[8]$_DFF_P_ to u_btic.g_entry[7].tag[8]$_DFF_P_                  240
spare_c026_sdfrbpq_1 1571.8, 206.0 clknet_leaf_120_clk 5     43  2     u_btic.g_entry[1].tag[27]$_DFF_P_ to u_btic.g_entry[1].tag[29]$_DFF_P_                 12
spare_c027_sdfrbpq_1 1572.2, 372.3 clknet_leaf_119_clk 6     4   2     u_btic.g_entry[1].counter[1]$_DFFE_PP_ to u_btic.g_entry[26].counter[1]$_DFFE_PP_      18
spare_c028_sdfrbpq_1 1598.6, 606.7 clknet_leaf_106_clk 6     9   2     u_btic.train2_match[11]$_DFFE_PP_ to u_btic.train2_match[6]$_DFFE_PP_                  16
spare_c029_sdfrbpq_1 1571.8, 901.5 clknet_leaf_102_clk 7     275 2     u_btic.g_entry[6].counter[0]$_DFFE_PP_ to u_btic.g_entry[12].counter[0]$_DFFE_PP_      268
spare_c030_sdfrbpq_1 1731.6, 39.7  clknet_leaf_142_clk 7     38  3     u_btic.train1_pc_group[31]$_DFFE_PP_ to u_btic.train1_next_group[24]$_DFFE_PP_         42
spare_c031_sdfrbpq_1 1738.8, 85.0  clknet_leaf_143_clk 7     10  3     u_btic.train1_pc_group[27]$_DFFE_PP_ to u_btic.train1_pc_group[30]$_DFFE_PP_           23
spare_c032_sdfrbpq_1 1738.8, 187.1 clknet_leaf_122_clk 7     8   3     u_btic.allocate_tag[18]$_DFFE_PP_ to u_btic.train2_tag[18]$_DFFE_PP_                   13
spare_c033_sdfrbpq_1 1799.8, 372.3 clknet_leaf_127_clk 7     25  3     u_btic.g_entry[39].tag[22]$_DFF_P_ to u_regs.read_data[27]$_DFFE_PP_                   25
spare_c034_sdfrbpq_1 1775.3, 618.0 clknet_leaf_29_clk  7     11  3     u_tag.lru[14][1]$_DFFE_PP0P_ to u_tag.lru[14][2]$_DFFE_PP0P_                           13
spare_c035_sdfrbpq_1 1778.2, 754.1 clknet_leaf_26_clk  7     28  3     u_tag.valid[60][1]$_DFFE_PP0P_ to u_tag.valid[59][1]$_DFFE_PP0P_                       18
spare_c036_sdfrbpq_1 1746.5, 901.5 clknet_leaf_39_clk  7     157 3     u_tag.lru[42][0]$_DFFE_PP0P_ to u_tag.lru[43][1]$_DFFE_PP0P_                           119
spare_c037_sdfrbpq_1 1784.4, 35.9  clknet_leaf_140_clk 7     12  3     u_btic.train1_next_group[20]$_DFFE_PP_ to u_btic.train1_next_group[17]$_DFFE_PP_       19
spare_c038_sdfrbpq_1 1781.0, 104.0 clknet_leaf_143_clk 7     18  3     u_btic.train1_slot[1]$_DFFE_PP_ to u_btic.train1_pc_group[29]$_DFFE_PP_                17
spare_c039_sdfrbpq_1 1867.4, 73.7  clknet_leaf_154_clk 5     12  3     u_btic.train1_pc_group[12]$_DFFE_PP_ to u_btic.train1_next_group[12]$_DFFE_PP_         12
spare_c040_sdfrbpq_1 1877.0, 194.7 clknet_leaf_154_clk 5     59  3     u_queue.g_entry[3].stored[29]$_DFFE_PP_ to u_queue.g_entry[3].stored[18]$_DFFE_PP_     9
spare_c041_sdfrbpq_1 1885.2, 742.8 clknet_leaf_46_clk  7     5   3     u_tag.valid[62][0]$_DFFE_PP0P_ to u_tag.valid[62][3]$_DFFE_PP0P_                       22
spare_c042_sdfrbpq_1 1868.4, 901.5 clknet_leaf_46_clk  7     144 3     u_tag.lru[40][0]$_DFFE_PP0P_ to u_tag.lru[41][1]$_DFFE_PP0P_                           68
spare_c043_sdfrbpq_1 1973.0, 62.4  clknet_leaf_4_clk   3     93  4     u_queue.g_entry[1].stored[58]$_DFFE_PP_ to u_queue.g_entry[1].stored[25]$_DFFE_PP_     16
spare_c044_sdfrbpq_1 1989.4, 236.2 clknet_leaf_194_clk 7     46  4     u_align.carry_pc[25]$_DFFE_PP_ to u_align.carry_pc[22]$_DFFE_PP_                       54
spare_c045_sdfrbpq_1 2034.0, 296.7 clknet_leaf_194_clk 7     43  4     u_align.carry_pc[18]$_DFFE_PP_ to u_align.carry_pc[19]$_DFFE_PP_                       50
spare_c046_sdfrbpq_1 1975.4, 440.4 clknet_leaf_172_clk 7     9   4     u_refill.parity_pending_group[17]$_DFFE_PP_ to u_fetch_addr.s_address[31]$_DFF_P_      9
spare_c047_sdfrbpq_1 1975.9, 516.0 clknet_leaf_15_clk  2     21  4     u_refill.parity_pending_group[26]$_DFFE_PP_ to u_refill.fill_line[12]$_DFFE_PP_        13
spare_c048_sdfrbpq_1 1981.7, 670.9 clknet_leaf_49_clk  7     16  4     u_tag.valid[16][0]$_DFFE_PP0P_ to u_tag.valid[16][2]$_DFFE_PP0P_                       35
spare_c049_sdfrbpq_1 2044.6, 803.2 clknet_leaf_54_clk  7     30  4     u_tag.lru[37][1]$_DFFE_PP0P_ to u_tag.lru[34][0]$_DFFE_PP0P_                           20
spare_c050_sdfrbpq_1 2085.8, 51.0  clknet_leaf_4_clk   3     26  5     u_queue.g_entry[3].stored[23]$_DFFE_PP_ to u_queue.g_entry[3].stored[22]$_DFFE_PP_     16
spare_c051_sdfrbpq_1 2128.1, 115.3 clknet_leaf_197_clk 5     7   5     u_queue.count[2]$_DFF_PP0_ to u_queue.count[1]$_DFF_PP0_                               25
spare_c052_sdfrbpq_1 2078.2, 224.9 clknet_leaf_196_clk 4     37  4     u_align.carry_pc[3]$_DFFE_PP_ to u_align.carry_halfword[12]$_DFFE_PP_                  44
spare_c053_sdfrbpq_1 2064.2, 217.3 clknet_leaf_196_clk 4     54  4     u_align.carry_pc[21]$_DFFE_PP_ to u_align.carry_pc[3]$_DFFE_PP_                        54
spare_c054_sdfrbpq_1 2127.6, 327.0 clknet_leaf_196_clk 4     66  5     u_align.first[48]$_DFFE_PP_ to u_fetch_addr.next_address[20]$_DFFE_PP_                 79
spare_c055_sdfrbpq_1 2191.4, 330.8 clknet_leaf_70_clk  4     50  5     u_align.first[16]$_DFFE_PP_ to u_align.first[42]$_DFFE_PP_                             35
spare_c056_sdfrbpq_1 2092.1, 478.2 clknet_leaf_193_clk 7     11  4     u_fetch_addr.halted$_DFFE_PP0P_ to u_fetch_addr.pending$_DFFE_PP0P_                    14
spare_c057_sdfrbpq_1 2104.6, 481.9 clknet_leaf_193_clk 7     10  5     u_btic.train2_allocate$_DFF_PP0_ to u_fetch_addr.a_btic$_DFFE_PP_                      10
spare_c058_sdfrbpq_1 2108.9, 572.7 clknet_leaf_189_clk 7     9   5     u_refill.critical[2]$_DFFE_PP_ to u_refill.phase$_DFFE_PP_                             22
spare_c059_sdfrbpq_1 2127.1, 667.2 clknet_leaf_62_clk  7     76  5     u_tag.lru[18][1]$_DFFE_PP0P_ to u_tag.lru[17][0]$_DFFE_PP0P_                           4
spare_c060_sdfrbpq_1 2183.3, 17.0  clknet_leaf_4_clk   3     144 5     u_queue.g_entry[0].stored[63]$_DFFE_PP_ to u_queue.g_entry[0].stored[12]$_DFFE_PP_     17
spare_c061_sdfrbpq_1 2119.9, 213.6 clknet_leaf_197_clk 5     48  4     u_align.carry_pc[3]$_DFFE_PP_ to u_align.carry_halfword[12]$_DFFE_PP_                  97
spare_c062_sdfrbpq_1 2295.6, 183.3 clknet_leaf_72_clk  5     30  6     u_align.carry_halfword[6]$_DFFE_PP_ to u_align.carry_halfword[4]$_DFFE_PP_             26
spare_c063_sdfrbpq_1 2251.4, 228.7 clknet_leaf_72_clk  5     28  5     u_align.carry_valid$_DFFE_PP0P_ to u_align.first[72]$_DFFE_PP_                         37
spare_c064_sdfrbpq_1 2264.4, 311.8 clknet_leaf_5_clk   7     21  5     u_align.first[43]$_DFFE_PP_ to u_align.first[38]$_DFFE_PP_                             9
spare_c065_sdfrbpq_1 2178.5, 410.1 clknet_leaf_199_clk 7     17  5     u_btic.target_word[12]$_DFF_P_ to u_btic.target_word[18]$_DFF_P_                       9
spare_c066_sdfrbpq_1 2200.6, 395.0 clknet_leaf_69_clk  5     30  5     u_btic.target_word[3]$_DFF_P_ to u_btic.target_word[4]$_DFF_P_                         10
spare_c067_sdfrbpq_1 2147.8, 493.3 clknet_leaf_68_clk  6     28  5     u_btic.target_word[8]$_DFF_P_ to u_btic.target_word[9]$_DFF_P_                         17
spare_c068_sdfrbpq_1 2229.4, 24.6  clknet_leaf_4_clk   3     182 5     u_queue.g_entry[0].stored[47]$_DFFE_PP_ to u_queue.g_entry[0].stored[48]$_DFFE_PP_     17
spare_c069_sdfrbpq_1 2300.4, 209.8 clknet_leaf_72_clk  5     9   6     u_align.carry_pc[5]$_DFFE_PP_ to u_align.carry_pc[14]$_DFFE_PP_                        16
spare_c070_sdfrbpq_1 2268.2, 315.6 clknet_leaf_5_clk   7     29  5     u_align.first[43]$_DFFE_PP_ to u_align.first[38]$_DFFE_PP_                             13
spare_c071_sdfrbpq_1 2259.6, 327.0 clknet_leaf_70_clk  4     29  5     u_align.first[6]$_DFFE_PP_ to u_align.first[5]$_DFFE_PP_                               20
spare_c072_sdfrbpq_1 2199.6, 425.2 clknet_leaf_69_clk  5     11  5     u_btic.target_word[1]$_DFF_P_ to u_align.second[42]$_DFFE_PP_                          19
spare_c073_sdfrbpq_1 2287.4, 606.7 clknet_leaf_5_clk   7     113 5     u_refill.g_buffer[1].predecode[4]$_DFF_P_ to u_refill.g_buffer[4].predecode[7]$_DFF_P_ 8
spare_c074_sdfrbpq_1 2239.9, 799.5 clknet_leaf_3_clk   5     35  5     u_refill.beat_data[49]$_DFF_P_ to u_refill.beat_data[48]$_DFF_P_                       15
spare_c075_sdfrbpq_1 2285.0, 315.6 clknet_leaf_5_clk   7     45  5     u_align.second[35]$_DFFE_PP_ to u_align.second[36]$_DFFE_PP_                           11
spare_c076_sdfrbpq_1 2276.4, 391.2 clknet_leaf_70_clk  4     18  5     u_align.second[7]$_DFFE_PP_ to u_align.second[17]$_DFFE_PP_                            13
spare_c077_sdfrbpq_1 2316.7, 81.3  clknet_leaf_72_clk  5     153 6     u_queue.g_entry[0].stored[10]$_DFFE_PP_ to u_queue.g_entry[0].stored[56]$_DFFE_PP_     20
spare_c078_sdfrbpq_1 2321.0, 202.2 clknet_leaf_72_clk  5     37  6     u_align.carry_halfword[13]$_DFFE_PP_ to u_align.carry_halfword[15]$_DFFE_PP_           10
spare_c079_sdfrbpq_1 2359.9, 311.8 clknet_leaf_70_clk  4     92  6     u_align.first[137]$_DFFE_PP_ to u_align.first[124]$_DFFE_PP_                           9
spare_c080_sdfrbpq_1 2356.6, 444.1 clknet_leaf_71_clk  7     18  6     u_refill.g_buffer[1].predecode[1]$_DFF_P_ to u_refill.g_buffer[0].predecode[1]$_DFF_P_ 14
spare_c081_sdfrbpq_1 2539.0, 221.1 clknet_leaf_3_clk   5     70  7     g_way[3].u_capture.predecode[7]$_DFF_P_ to g_way[3].u_capture.predecode[10]$_DFF_P_    27
spare_c082_sdfrbpq_1 2514.5, 432.8 clknet_leaf_79_clk  4     12  7     u_refill.g_buffer[0].data[49]$_DFF_P_ to u_refill.g_buffer[1].data[49]$_DFF_P_         13
spare_c083_sdfrbpq_1 2573.0, 595.4 clknet_leaf_6_clk   4     149 7     u_refill.g_buffer[1].data[17]$_DFF_P_ to u_refill.g_buffer[5].data[17]$_DFF_P_         8
spare_c084_sdfrbpq_1 2420.4, 901.5 clknet_leaf_16_clk  1     230 6     u_refill.beat_data[63]$_DFF_P_ to u_refill.beat_data[62]$_DFF_P_                       160
spare_c085_sdfrbpq_1 2785.2, 232.5 clknet_leaf_17_clk  1     101 7     g_way[3].u_capture.predecode[26]$_DFF_P_ to g_way[3].u_capture.predecode[29]$_DFF_P_   20
spare_c086_sdfrbpq_1 2713.2, 429.0 clknet_leaf_1_clk   4     57  7     u_btic.capture_buffer[3]$_DFFE_PP_ to u_btic.capture_buffer[6]$_DFFE_PP_               29
spare_c087_sdfrbpq_1 2751.6, 584.0 clknet_leaf_6_clk   4     41  7     u_btic.instruction_word[33]$_DFF_P_ to u_btic.instruction_word[34]$_DFF_P_             56
spare_c088_sdfrbpq_1 3005.0, 224.9 clknet_leaf_17_clk  1     328 7     g_way[3].u_capture.data[19]$_DFF_P_ to g_way[3].u_capture.data[20]$_DFF_P_             12
spare_c089_sdfrbpq_1 2916.2, 251.4 clknet_leaf_158_clk 2     214 7     g_way[3].u_capture.data[6]$_DFF_P_ to g_way[3].u_capture.data[18]$_DFF_P_              44
spare_c090_sdfrbpq_1 2924.9, 342.1 clknet_leaf_158_clk 2     132 7     u_btic.target_word[35]$_DFF_P_ to u_btic.target_word[32]$_DFF_P_                       121
spare_c091_sdfrbpq_1 2884.6, 376.1 clknet_leaf_158_clk 2     58  7     u_btic.target_word[35]$_DFF_P_ to u_btic.target_word[32]$_DFF_P_                       128
spare_c092_sdfrbpq_1 2994.5, 602.9 clknet_leaf_156_clk 1     221 7     u_btic.instruction_word[15]$_DFF_P_ to u_btic.instruction_word[46]$_DFF_P_             60
spare_c093_sdfrbpq_1 2999.8, 296.7 clknet_leaf_158_clk 2     252 7     g_way[3].u_capture.data[19]$_DFF_P_ to g_way[3].u_capture.data[20]$_DFF_P_             80
spare_c094_sdfrbpq_1 2964.7, 342.1 clknet_leaf_158_clk 2     172 7     u_btic.target_word[35]$_DFF_P_ to u_btic.target_word[32]$_DFF_P_                       82
spare_c095_sdfrbpq_1 2995.9, 357.2 clknet_leaf_158_clk 2     188 7     u_btic.target_word[35]$_DFF_P_ to u_btic.target_word[32]$_DFF_P_                       35
spare_c096_sdfrbpq_1 3056.4, 342.1 clknet_leaf_158_clk 2     263 7     u_btic.target_word[39]$_DFF_P_ to u_btic.target_word[37]$_DFF_P_                       49
spare_c097_sdfrbpq_1 3030.5, 357.2 clknet_leaf_158_clk 2     222 7     u_btic.target_word[37]$_DFF_P_ to u_btic.target_word[33]$_DFF_P_                       25
spare_c098_sdfrbpq_1 3101.5, 357.2 clknet_leaf_158_clk 2     233 7     u_btic.target_word[36]$_DFF_P_ to u_btic.target_word[38]$_DFF_P_                       42
spare_c099_sdfrbpq_1 3261.8, 221.1 clknet_leaf_158_clk 2     88  7     g_way[3].u_capture.data[30]$_DFF_P_ to g_way[3].u_capture.data[48]$_DFF_P_             9
spare_c100_sdfrbpq_1 3260.9, 364.8 clknet_leaf_158_clk 2     81  7     u_btic.target_word[40]$_DFF_P_ to u_btic.target_word[41]$_DFF_P_                       99
spare_c101_sdfrbpq_1 3247.9, 652.0 clknet_leaf_156_clk 1     79  7     g_way[2].u_capture.data[55]$_DFF_P_ to g_way[2].u_capture.data[48]$_DFF_P_             52
spare_c102_sdfrbpq_1 3427.4, 228.7 clknet_leaf_158_clk 2     222 7     g_way[3].u_capture.data[62]$_DFF_P_ to g_way[3].u_capture.data[63]$_DFF_P_             43
spare_c103_sdfrbpq_1 3505.7, 368.6 clknet_leaf_158_clk 2     304 7     u_btic.target_word[53]$_DFF_P_ to u_btic.target_word[52]$_DFF_P_                       11
spare_c104_sdfrbpq_1 3451.9, 610.5 clknet_leaf_156_clk 1     227 7     g_way[2].u_capture.data[61]$_DFF_P_ to g_way[2].u_capture.data[57]$_DFF_P_             165
spare_c105_sdfrbpq_1 3642.5, 240.0 clknet_leaf_158_clk 2     425 7     u_btic.target_word[63]$_DFF_P_ to u_btic.target_word[62]$_DFF_P_                       171
spare_c106_sdfrbpq_1 3628.6, 364.8 clknet_leaf_158_clk 2     423 7     u_btic.target_word[63]$_DFF_P_ to u_btic.target_word[62]$_DFF_P_                       32
spare_c107_sdfrbpq_1 3632.4, 591.6 clknet_leaf_6_clk   4     413 7     u_btic.target_word[63]$_DFF_P_ to u_btic.target_word[62]$_DFF_P_                       241
==================== ============= =================== ===== === ===== ====================================================================================== ===
