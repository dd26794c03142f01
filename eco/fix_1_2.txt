# Release 1.2 on the release 1.1 layout: STATUS bit 25 (SAT) and ID revision 2, made from spare cells in metal
# alone. Nets of release 1.1 are named as in its final netlist; sat_* and id_read_bit9 are new nets.
#
# spare  cluster  instance  cell  pin  net
# rewire instance  cell  pin  net in release 1.1  net in release 1.2

# counters 0 and 5 at all ones: AND of bits 7:0 and 31:8 of each
spare  45  spare_45_aoi22_0  AOI22x1_ASAP7_75t_L  A1  eco_net_324
spare  45  spare_45_aoi22_0  AOI22x1_ASAP7_75t_L  A2  eco_net_328
spare  45  spare_45_aoi22_0  AOI22x1_ASAP7_75t_L  B1  eco_net_306
spare  45  spare_45_aoi22_0  AOI22x1_ASAP7_75t_L  B2  eco_net_314
spare  45  spare_45_aoi22_0  AOI22x1_ASAP7_75t_L  Y   sat_top05_n

# counters 2 and 3: NAND of bits 31:8 and of bits 7:0 of each
spare  36  spare_36_oai22_0  OAI22x1_ASAP7_75t_L  A1  eco_net_345
spare  36  spare_36_oai22_0  OAI22x1_ASAP7_75t_L  A2  eco_net_341
spare  36  spare_36_oai22_0  OAI22x1_ASAP7_75t_L  B1  eco_net_908
spare  36  spare_36_oai22_0  OAI22x1_ASAP7_75t_L  B2  eco_net_590
spare  36  spare_36_oai22_0  OAI22x1_ASAP7_75t_L  Y   sat_top23

# counters 1 and 6: AND of bits 7:0 and 23:16, NAND of bits 31:24 and 15:8
spare  45  spare_45_nand2_0  NAND2x1_ASAP7_75t_L  A   eco_net_289
spare  45  spare_45_nand2_0  NAND2x1_ASAP7_75t_L  B   eco_net_286
spare  45  spare_45_nand2_0  NAND2x1_ASAP7_75t_L  Y   sat_low1_n
spare  45  spare_45_nand2_1  NAND2x1_ASAP7_75t_L  A   eco_net_297
spare  45  spare_45_nand2_1  NAND2x1_ASAP7_75t_L  B   eco_net_299
spare  45  spare_45_nand2_1  NAND2x1_ASAP7_75t_L  Y   sat_low6_n
spare  45  spare_45_oai22_0  OAI22x1_ASAP7_75t_L  A1  sat_low1_n
spare  45  spare_45_oai22_0  OAI22x1_ASAP7_75t_L  A2  eco_net_283
spare  45  spare_45_oai22_0  OAI22x1_ASAP7_75t_L  B1  sat_low6_n
spare  45  spare_45_oai22_0  OAI22x1_ASAP7_75t_L  B2  eco_net_294
spare  45  spare_45_oai22_0  OAI22x1_ASAP7_75t_L  Y   sat_top16

# counters 4 and 7: NAND of all 32 bits of each
spare  36  spare_36_nand2_0  NAND2x1_ASAP7_75t_L  A   eco_net_584
spare  36  spare_36_nand2_0  NAND2x1_ASAP7_75t_L  B   eco_net_1422
spare  36  spare_36_nand2_0  NAND2x1_ASAP7_75t_L  Y   sat_top47

# any counter at all ones
spare  36  spare_36_nor2_0   NOR2x1_ASAP7_75t_L   A   sat_top23
spare  36  spare_36_nor2_0   NOR2x1_ASAP7_75t_L   B   sat_top16
spare  36  spare_36_nor2_0   NOR2x1_ASAP7_75t_L   Y   sat_top1236_n
spare  36  spare_36_nand2_1  NAND2x1_ASAP7_75t_L  A   sat_top05_n
spare  36  spare_36_nand2_1  NAND2x1_ASAP7_75t_L  B   sat_top1236_n
spare  36  spare_36_nand2_1  NAND2x1_ASAP7_75t_L  Y   sat_top012356

# no counter at all ones, or the core reset (core_rst[3] low on eco_tap_net_36)
spare  36  spare_36_aoi22_0  AOI22x1_ASAP7_75t_L  A1  sat_top012356
spare  36  spare_36_aoi22_0  AOI22x1_ASAP7_75t_L  A2  eco_tap_net_36
spare  36  spare_36_aoi22_0  AOI22x1_ASAP7_75t_L  B1  sat_top47
spare  36  spare_36_aoi22_0  AOI22x1_ASAP7_75t_L  B2  eco_tap_net_36
spare  36  spare_36_aoi22_0  AOI22x1_ASAP7_75t_L  Y   sat_idle

# STATUS write with byte strobe 3 and data bit 25, or the core reset (core_rst[3] high on _029410_)
spare  45  spare_45_nor2_0   NOR2x1_ASAP7_75t_L   A   _001634_
spare  45  spare_45_nor2_0   NOR2x1_ASAP7_75t_L   B   _001660_
spare  45  spare_45_nor2_0   NOR2x1_ASAP7_75t_L   Y   sat_clear_bits
spare  36  spare_36_mux_0    AO22x2_ASAP7_75t_L   A1  net7215
spare  36  spare_36_mux_0    AO22x2_ASAP7_75t_L   A2  sat_clear_bits
spare  36  spare_36_mux_0    AO22x2_ASAP7_75t_L   B1  _029410_
spare  36  spare_36_mux_0    AO22x2_ASAP7_75t_L   B2  _029410_
spare  36  spare_36_mux_0    AO22x2_ASAP7_75t_L   Y   sat_clear

# SAT: cleared by the reset, set by a counter at all ones, else held unless cleared; QN gives SAT low
spare  45  spare_45_oai21_0  OAI21x1_ASAP7_75t_L  A1  sat_n
spare  45  spare_45_oai21_0  OAI21x1_ASAP7_75t_L  A2  sat_clear
spare  45  spare_45_oai21_0  OAI21x1_ASAP7_75t_L  B   sat_idle
spare  45  spare_45_oai21_0  OAI21x1_ASAP7_75t_L  Y   sat_next
spare  45  spare_45_flop_0   SDFHx2_ASAP7_75t_L   CLK clknet_leaf_62_clk
spare  45  spare_45_flop_0   SDFHx2_ASAP7_75t_L   D   sat_next
spare  45  spare_45_flop_0   SDFHx2_ASAP7_75t_L   SE  spare_45_low
spare  45  spare_45_flop_0   SDFHx2_ASAP7_75t_L   SI  spare_45_low
spare  45  spare_45_flop_0   SDFHx2_ASAP7_75t_L   QN  sat_n

# read data bit 25: SAT joins the STATUS read (_048258_ low on a STATUS read)
spare  36  spare_36_oai21_0  OAI21x1_ASAP7_75t_L  A1  _048258_
spare  36  spare_36_oai21_0  OAI21x1_ASAP7_75t_L  A2  sat_n
spare  36  spare_36_oai21_0  OAI21x1_ASAP7_75t_L  B   _070904_
spare  36  spare_36_oai21_0  OAI21x1_ASAP7_75t_L  Y   sat_read
rewire _133247_  AO32x1_ASAP7_75t_L  A1  _070905_  sat_read

# read data bit 9: the ID read joins it (_048385_ low on an ID read); the mux's second pair repeats the first
spare  27  spare_27_mux_0    AO22x2_ASAP7_75t_L   A1  _061871_
spare  27  spare_27_mux_0    AO22x2_ASAP7_75t_L   A2  _048385_
spare  27  spare_27_mux_0    AO22x2_ASAP7_75t_L   B1  _061871_
spare  27  spare_27_mux_0    AO22x2_ASAP7_75t_L   B2  _048385_
spare  27  spare_27_mux_0    AO22x2_ASAP7_75t_L   Y   id_read_bit9
rewire _132139_  OAI22x1_ASAP7_75t_L  A2  _061871_  id_read_bit9

# read data bit 8: the ID read leaves it, by a repeated input in place of the ID select
rewire eco_cell_1564  AND5x1_ASAP7_75t_L  E  eco_net_512  eco_net_1491
