# Connection list of the churn_eac_1ghz ECO, written by flow/eco_map.py from
# eco/parity_ways/patch.sv as synthesized onto the spare masters, and from the base
# layout's spares, anchors and wires. Regenerate it with make eco-map; do not edit.

# Spares and their new connections
eco_gate spare_g01_and2_1 AND2x2_ASAP7_75t_L {A _16777_ B eco_parity_w12 Y eco_parity_w13}
eco_gate spare_g01_aoi21_1 AOI21x1_ASAP7_75t_L {A1 eco_parity_w17 A2 eco_parity_w13 B _16786_ Y eco_parity_w18}
eco_gate spare_g01_aoi22_1 AOI22x1_ASAP7_75t_L {A1 _16778_ A2 eco_parity_w10 B1 eco_parity_w16 B2 eco_parity_w13 Y eco_parity_w15}
eco_spare_flop spare_g01_flop_1 {D eco_parity_w6}
eco_spare_flop spare_g01_flop_2 {D eco_parity_w5}
eco_gate spare_g01_nand2_1 NAND2x1_ASAP7_75t_L {A eco_parity_w18 B eco_parity_w10 Y eco_read_data_d_1}
eco_gate spare_g01_nand2_2 NAND2x1_ASAP7_75t_L {A eco_parity_w42 B eco_parity_w21 Y eco_parity_w34}
eco_gate spare_g01_oai21_1 OAI21x1_ASAP7_75t_L {A1 _00437_ A2 eco_parity_w24 B eco_parity_w17 Y eco_parity_w31}
eco_gate spare_g01_or2_1 OR2x2_ASAP7_75t_L {A eco_parity_w9 B _16775_ Y eco_parity_w10}
eco_gate spare_g02_buf_1 BUFx4f_ASAP7_75t_L {A eco_parity_w1 Y eco_parity_w27}
eco_gate spare_g02_nand2_1 NAND2x1_ASAP7_75t_L {A _11855_ B _10021_ Y eco_parity_w1}
eco_gate spare_g02_nand2_2 NAND2x1_ASAP7_75t_L {A _16015_ B _10023_ Y eco_parity_w3}
eco_gate spare_g03_buf_1 BUFx4f_ASAP7_75t_L {A _10035_ Y eco_parity_w28}
eco_gate spare_g03_inv_2 INVx1_ASAP7_75t_L {A eco_parity_w44 Y eco_parity_w45}
eco_gate spare_g03_nor2_1 NOR2x1_ASAP7_75t_L {A eco_parity_w38 B _10865_ Y eco_parity_w39}
eco_gate spare_g03_nor2_2 NOR2x1_ASAP7_75t_L {A _10865_ B eco_parity_w46 Y eco_parity_w47}
eco_gate spare_g03_or2_1 OR2x2_ASAP7_75t_L {A _10865_ B eco_parity_w27 Y eco_parity_w26}
eco_gate spare_g04_and2_1 AND2x2_ASAP7_75t_L {A _16046_ B _16766_ Y eco_parity_w11}
eco_gate spare_g04_aoi21_1 AOI21x1_ASAP7_75t_L {A1 eco_parity_w21 A2 eco_parity_w13 B _16793_ Y eco_parity_w20}
eco_gate spare_g04_buf_1 BUFx4f_ASAP7_75t_L {A eco_parity_w40 Y eco_parity_w41}
eco_spare_flop spare_g04_flop_1 {D eco_parity_w7}
eco_gate spare_g04_inv_1 INVx1_ASAP7_75t_L {A eco_parity_w15 Y eco_read_data_d_0}
eco_gate spare_g04_inv_2 INVx1_ASAP7_75t_L {A _16777_ Y eco_parity_w9}
eco_gate spare_g04_nand2_2 NAND2x1_ASAP7_75t_L {A _16077_ B eco_parity_w12 Y eco_parity_w24}
eco_gate spare_g04_nor2_1 NOR2x1_ASAP7_75t_L {A _00439_ B eco_parity_w24 Y eco_parity_w43}
eco_gate spare_g04_nor2_2 NOR2x1_ASAP7_75t_L {A _00438_ B eco_parity_w24 Y eco_parity_w40}
eco_gate spare_g04_oai21_1 OAI21x1_ASAP7_75t_L {A1 _00436_ A2 eco_parity_w24 B eco_parity_w16 Y eco_parity_w25}
eco_gate spare_g05_aoi21_1 AOI21x1_ASAP7_75t_L {A1 eco_parity_w33 A2 eco_parity_w34 B eco_parity_w28 Y eco_parity_w32}
eco_gate spare_g05_buf_1 BUFx4f_ASAP7_75t_L {A eco_parity_w14 Y eco_parity_w16}
eco_gate spare_g05_inv_1 INVx1_ASAP7_75t_L {A spare_g01_flop_1_scan_q Y eco_parity_w17}
eco_gate spare_g05_inv_2 INVx1_ASAP7_75t_L {A spare_g01_flop_2_scan_q Y eco_parity_w14}
eco_gate spare_g07_buf_1 BUFx4f_ASAP7_75t_L {A eco_parity_w2 Y eco_parity_w30}
eco_gate spare_g07_nand2_2 NAND2x1_ASAP7_75t_L {A _15937_ B _10022_ Y eco_parity_w2}
eco_gate spare_g09_buf_1 BUFx4f_ASAP7_75t_L {A eco_parity_w4 Y eco_parity_w46}
eco_gate spare_g11_buf_1 BUFx4f_ASAP7_75t_L {A eco_parity_w3 Y eco_parity_w38}
eco_gate spare_g11_nand2_2 NAND2x1_ASAP7_75t_L {A net3040 B _10024_ Y eco_parity_w4}
eco_gate spare_g20_aoi21_1 AOI21x1_ASAP7_75t_L {A1 eco_parity_w36 A2 eco_parity_w37 B eco_parity_w28 Y eco_parity_w35}
eco_gate spare_g20_buf_1 BUFx4f_ASAP7_75t_L {A eco_parity_w35 Y eco_parity_w8}
eco_gate spare_g20_inv_1 INVx1_ASAP7_75t_L {A eco_parity_w47 Y eco_parity_w37}
eco_gate spare_g21_aoi21_1 AOI21x1_ASAP7_75t_L {A1 eco_parity_w25 A2 eco_parity_w26 B eco_parity_w28 Y eco_parity_w5}
eco_gate spare_g21_buf_1 BUFx4f_ASAP7_75t_L {A eco_parity_w19 Y eco_parity_w21}
eco_gate spare_g21_inv_1 INVx1_ASAP7_75t_L {A spare_g22_flop_2_scan_q Y eco_parity_w22}
eco_gate spare_g21_inv_2 INVx1_ASAP7_75t_L {A spare_g04_flop_1_scan_q Y eco_parity_w19}
eco_gate spare_g21_nand2_2 NAND2x1_ASAP7_75t_L {A eco_parity_w45 B eco_parity_w22 Y eco_parity_w36}
eco_gate spare_g21_or2_1 OR2x2_ASAP7_75t_L {A eco_parity_w30 B _10865_ Y eco_parity_w29}
eco_gate spare_g22_and2_1 AND2x2_ASAP7_75t_L {A _16052_ B eco_parity_w11 Y eco_parity_w12}
eco_gate spare_g22_aoi21_1 AOI21x1_ASAP7_75t_L {A1 eco_parity_w22 A2 eco_parity_w13 B _16800_ Y eco_parity_w23}
eco_gate spare_g22_buf_1 BUFx4f_ASAP7_75t_L {A eco_parity_w43 Y eco_parity_w44}
eco_spare_flop spare_g22_flop_2 {D eco_parity_w8}
eco_gate spare_g22_inv_1 INVx1_ASAP7_75t_L {A eco_parity_w20 Y eco_read_data_d_2}
eco_gate spare_g22_inv_2 INVx1_ASAP7_75t_L {A eco_parity_w23 Y eco_read_data_d_3}
eco_gate spare_g23_aoi21_1 AOI21x1_ASAP7_75t_L {A1 eco_parity_w29 A2 eco_parity_w31 B eco_parity_w28 Y eco_parity_w6}
eco_gate spare_g23_buf_1 BUFx4f_ASAP7_75t_L {A eco_parity_w32 Y eco_parity_w7}
eco_gate spare_g23_inv_1 INVx1_ASAP7_75t_L {A eco_parity_w39 Y eco_parity_w33}
eco_gate spare_g23_inv_2 INVx1_ASAP7_75t_L {A eco_parity_w41 Y eco_parity_w42}

# Pins that leave their nets
eco_repin {u_csr.read_data_q\[0\]$_DFFE_PP_} D eco_read_data_d_0
eco_repin {u_csr.read_data_q\[1\]$_DFFE_PP_} D eco_read_data_d_1
eco_repin {u_csr.read_data_q\[2\]$_DFFE_PP_} D eco_read_data_d_2
eco_repin {u_csr.read_data_q\[3\]$_DFFE_PP_} D eco_read_data_d_3

# Branches from the wiring of base nets: net, new pin, layer and point of the tap
eco_tap _11855_ spare_g02_nand2_1 A M3 49329 40635
eco_tap _10021_ spare_g02_nand2_1 B M4 49845 39324
eco_tap _15937_ spare_g07_nand2_2 A M3 48357 46476
eco_tap _10022_ spare_g07_nand2_2 B M3 48429 45162
eco_tap _16015_ spare_g02_nand2_2 A M4 52765 41100
eco_tap _10023_ spare_g02_nand2_2 B M3 49617 41770
eco_tap net3040 spare_g11_nand2_2 A M5 52044 44145
eco_tap _10024_ spare_g11_nand2_2 B M4 51429 41436
eco_tap _16777_ spare_g04_inv_2 A M4 120231 114300
eco_tap _16775_ spare_g01_or2_1 B M4 129841 110124
eco_tap _16046_ spare_g04_and2_1 A M3 118449 113634
eco_tap _16766_ spare_g04_and2_1 B M4 115317 112428
eco_tap _16052_ spare_g22_and2_1 A M3 118197 112050
eco_tap _16777_ spare_g01_and2_1 A M3 135297 116370
eco_tap spare_g01_flop_2_scan_q spare_g05_inv_2 A M2 135432 111015
eco_tap _16778_ spare_g01_aoi22_1 A1 M3 128889 114444
eco_tap spare_g01_flop_1_scan_q spare_g05_inv_1 A M3 136449 110835
eco_tap _16786_ spare_g01_aoi21_1 B M3 130257 114984
eco_tap spare_g04_flop_1_scan_q spare_g21_inv_2 A M3 119457 112140
eco_tap _16793_ spare_g04_aoi21_1 B M3 131625 114840
eco_tap spare_g22_flop_2_scan_q spare_g21_inv_1 A M4 122649 102108
eco_tap _16800_ spare_g22_aoi21_1 B M3 132849 116640
eco_tap _16077_ spare_g04_nand2_2 A M3 117801 110242
eco_tap _00436_ spare_g04_oai21_1 A1 M3 116433 113058
eco_tap _10865_ spare_g03_or2_1 A M4 102513 85548
eco_tap _10865_ spare_g21_or2_1 B M3 100629 88092
eco_tap _00437_ spare_g01_oai21_1 A1 M2 115920 117837
eco_tap _10865_ spare_g03_nor2_1 B M4 102513 85548
eco_tap _00438_ spare_g04_nor2_2 A M3 116217 116802
eco_tap _00439_ spare_g04_nor2_1 A M3 116325 116730
eco_tap _10865_ spare_g03_nor2_2 A M4 102513 85548
eco_tap _10035_ spare_g03_buf_1 A M3 107541 90855
