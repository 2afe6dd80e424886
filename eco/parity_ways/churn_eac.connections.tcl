# Connection list of the churn_eac ECO, written by flow/eco_map.py from
# eco/parity_ways/patch.sv as synthesized onto the spare masters, and from the base
# layout's spares, anchors and wires. Regenerate it with make eco-map; do not edit.

# Spares and their new connections
eco_gate spare_g01_aoi21_1 AOI21x1_ASAP7_75t_L {A1 eco_parity_w18 A2 eco_parity_w13 B _16520_ Y eco_parity_w19}
eco_spare_flop spare_g01_flop_2 {D eco_parity_w8}
eco_gate spare_g01_inv_1 INVx1_ASAP7_75t_L {A spare_g01_flop_2_scan_q Y eco_parity_w20}
eco_gate spare_g01_inv_2 INVx1_ASAP7_75t_L {A eco_parity_w21 Y eco_read_data_d_3}
eco_gate spare_g01_nand2_2 NAND2x1_ASAP7_75t_L {A eco_parity_w37 B eco_parity_w40 Y eco_parity_w41}
eco_gate spare_g01_oai21_1 OAI21x1_ASAP7_75t_L {A1 _00438_ A2 eco_parity_w22 B eco_parity_w18 Y eco_parity_w32}
eco_gate spare_g02_and2_1 AND2x2_ASAP7_75t_L {A _16024_ B _16074_ Y eco_parity_w11}
eco_gate spare_g02_aoi21_1 AOI21x1_ASAP7_75t_L {A1 eco_parity_w23 A2 eco_parity_w24 B _10035_ Y eco_parity_w5}
eco_spare_flop spare_g02_flop_1 {D eco_parity_w5}
eco_spare_flop spare_g02_flop_2 {D eco_parity_w6}
eco_gate spare_g02_inv_1 INVx1_ASAP7_75t_L {A spare_g02_flop_2_scan_q Y eco_parity_w16}
eco_gate spare_g02_inv_2 INVx1_ASAP7_75t_L {A spare_g02_flop_1_scan_q Y eco_parity_w14}
eco_gate spare_g02_nand2_2 NAND2x1_ASAP7_75t_L {A eco_parity_w30 B eco_parity_w32 Y eco_parity_w33}
eco_gate spare_g02_nor2_1 NOR2x1_ASAP7_75t_L {A eco_parity_w34 B _10035_ Y eco_parity_w7}
eco_gate spare_g02_nor2_2 NOR2x1_ASAP7_75t_L {A _00439_ B eco_parity_w22 Y eco_parity_w35}
eco_gate spare_g02_oai21_1 OAI21x1_ASAP7_75t_L {A1 _00436_ A2 eco_parity_w22 B eco_parity_w14 Y eco_parity_w23}
eco_gate spare_g02_or2_1 OR2x2_ASAP7_75t_L {A eco_parity_w27 B _10856_ Y eco_parity_w26}
eco_gate spare_g04_and2_1 AND2x2_ASAP7_75t_L {A _16030_ B eco_parity_w11 Y eco_parity_w12}
eco_gate spare_g04_aoi21_1 AOI21x1_ASAP7_75t_L {A1 eco_parity_w16 A2 eco_parity_w13 B _16513_ Y eco_parity_w17}
eco_gate spare_g04_aoi22_1 AOI22x1_ASAP7_75t_L {A1 _16506_ A2 eco_parity_w10 B1 eco_parity_w14 B2 eco_parity_w13 Y eco_parity_w15}
eco_gate spare_g04_buf_1 BUFx4f_ASAP7_75t_L {A eco_parity_w28 Y eco_parity_w29}
eco_gate spare_g04_inv_1 INVx1_ASAP7_75t_L {A eco_parity_w15 Y eco_read_data_d_0}
eco_gate spare_g04_inv_2 INVx1_ASAP7_75t_L {A _16505_ Y eco_parity_w9}
eco_gate spare_g04_nand2_2 NAND2x1_ASAP7_75t_L {A eco_parity_w17 B eco_parity_w10 Y eco_read_data_d_1}
eco_gate spare_g04_nor2_1 NOR2x1_ASAP7_75t_L {A eco_parity_w42 B _10035_ Y eco_parity_w8}
eco_gate spare_g04_oai21_1 OAI21x1_ASAP7_75t_L {A1 _00437_ A2 eco_parity_w22 B eco_parity_w16 Y eco_parity_w28}
eco_gate spare_g04_or2_1 OR2x2_ASAP7_75t_L {A eco_parity_w9 B _16503_ Y eco_parity_w10}
eco_gate spare_g05_inv_1 INVx1_ASAP7_75t_L {A eco_parity_w41 Y eco_parity_w42}
eco_gate spare_g06_buf_1 BUFx4f_ASAP7_75t_L {A eco_parity_w3 Y eco_parity_w31}
eco_gate spare_g08_buf_1 BUFx4f_ASAP7_75t_L {A eco_parity_w2 Y eco_parity_w27}
eco_gate spare_g08_nand2_1 NAND2x1_ASAP7_75t_L {A _15923_ B _10024_ Y eco_parity_w4}
eco_gate spare_g08_nand2_2 NAND2x1_ASAP7_75t_L {A _15992_ B _10023_ Y eco_parity_w3}
eco_gate spare_g09_buf_1 BUFx4f_ASAP7_75t_L {A eco_parity_w1 Y eco_parity_w25}
eco_gate spare_g09_nand2_1 NAND2x1_ASAP7_75t_L {A _15838_ B _10022_ Y eco_parity_w2}
eco_gate spare_g09_nand2_2 NAND2x1_ASAP7_75t_L {A _15596_ B _10021_ Y eco_parity_w1}
eco_gate spare_g13_buf_1 BUFx4f_ASAP7_75t_L {A eco_parity_w4 Y eco_parity_w38}
eco_gate spare_g21_aoi21_1 AOI21x1_ASAP7_75t_L {A1 eco_parity_w26 A2 eco_parity_w29 B _10035_ Y eco_parity_w6}
eco_gate spare_g21_inv_1 INVx1_ASAP7_75t_L {A eco_parity_w35 Y eco_parity_w36}
eco_gate spare_g21_inv_2 INVx1_ASAP7_75t_L {A eco_parity_w33 Y eco_parity_w34}
eco_gate spare_g21_or2_1 OR2x2_ASAP7_75t_L {A eco_parity_w31 B _10856_ Y eco_parity_w30}
eco_gate spare_g22_and2_1 AND2x2_ASAP7_75t_L {A _16505_ B eco_parity_w12 Y eco_parity_w13}
eco_gate spare_g22_aoi21_1 AOI21x1_ASAP7_75t_L {A1 eco_parity_w20 A2 eco_parity_w13 B _16527_ Y eco_parity_w21}
eco_spare_flop spare_g22_flop_2 {D eco_parity_w7}
eco_gate spare_g22_inv_1 INVx1_ASAP7_75t_L {A spare_g22_flop_2_scan_q Y eco_parity_w18}
eco_gate spare_g22_inv_2 INVx1_ASAP7_75t_L {A eco_parity_w19 Y eco_read_data_d_2}
eco_gate spare_g22_nand2_1 NAND2x1_ASAP7_75t_L {A _16034_ B eco_parity_w12 Y eco_parity_w22}
eco_gate spare_g22_nand2_2 NAND2x1_ASAP7_75t_L {A eco_parity_w36 B eco_parity_w20 Y eco_parity_w37}
eco_gate spare_g22_nor2_1 NOR2x1_ASAP7_75t_L {A _10856_ B eco_parity_w38 Y eco_parity_w39}
eco_gate spare_g22_or2_1 OR2x2_ASAP7_75t_L {A _10856_ B eco_parity_w25 Y eco_parity_w24}
eco_gate spare_g23_inv_1 INVx1_ASAP7_75t_L {A eco_parity_w39 Y eco_parity_w40}

# Pins that leave their nets
eco_repin {u_csr.read_data_q\[0\]$_DFFE_PP_} D eco_read_data_d_0
eco_repin {u_csr.read_data_q\[1\]$_DFFE_PP_} D eco_read_data_d_1
eco_repin {u_csr.read_data_q\[2\]$_DFFE_PP_} D eco_read_data_d_2
eco_repin {u_csr.read_data_q\[3\]$_DFFE_PP_} D eco_read_data_d_3

# Branches from the wiring of base nets: net, new pin, layer and point of the tap
eco_tap _15596_ spare_g09_nand2_2 A M3 45585 43282
eco_tap _10021_ spare_g09_nand2_2 B M5 45996 41736
eco_tap _15838_ spare_g09_nand2_1 A M4 44760 44460
eco_tap _10022_ spare_g09_nand2_1 B M3 46017 45234
eco_tap _15992_ spare_g08_nand2_2 A M4 62265 45996
eco_tap _10023_ spare_g08_nand2_2 B M3 57465 44902
eco_tap _15923_ spare_g08_nand2_1 A M3 57681 46314
eco_tap _10024_ spare_g08_nand2_1 B M3 57717 43048
eco_tap _16505_ spare_g04_inv_2 A M4 123525 114876
eco_tap _16503_ spare_g04_or2_1 B M5 126348 111572
eco_tap _16024_ spare_g02_and2_1 A M5 111468 113296
eco_tap _16074_ spare_g02_and2_1 B M4 115449 111900
eco_tap _16030_ spare_g04_and2_1 A M4 117201 111852
eco_tap _16505_ spare_g22_and2_1 A M4 123525 114876
eco_tap spare_g02_flop_1_scan_q spare_g02_inv_2 A M3 111753 112158
eco_tap _16506_ spare_g04_aoi22_1 A1 M3 126261 115290
eco_tap spare_g02_flop_2_scan_q spare_g02_inv_1 A M3 112509 110953
eco_tap _16513_ spare_g04_aoi21_1 B M3 125505 114984
eco_tap spare_g22_flop_2_scan_q spare_g22_inv_1 A M3 124281 102330
eco_tap _16520_ spare_g01_aoi21_1 B M3 127449 115146
eco_tap spare_g01_flop_2_scan_q spare_g01_inv_1 A M3 137133 110970
eco_tap _16527_ spare_g22_aoi21_1 B M3 130905 115830
eco_tap _16034_ spare_g22_nand2_1 A M3 123849 106812
eco_tap _00436_ spare_g02_oai21_1 A1 M3 115353 110898
eco_tap _10856_ spare_g22_or2_1 A M4 118317 94284
eco_tap _10035_ spare_g02_aoi21_1 B M5 113916 109296
eco_tap _10856_ spare_g02_or2_1 B M4 113724 94284
eco_tap _00437_ spare_g04_oai21_1 A1 M3 114345 110592
eco_tap _10035_ spare_g21_aoi21_1 B M5 113916 103275
eco_tap _10856_ spare_g21_or2_1 B M4 111561 94284
eco_tap _00438_ spare_g01_oai21_1 A1 M3 114129 111708
eco_tap _10035_ spare_g02_nor2_1 B M5 113916 109296
eco_tap _00439_ spare_g02_nor2_2 A M2 113454 112977
eco_tap _10856_ spare_g22_nor2_1 A M4 118317 94284
eco_tap _10035_ spare_g04_nor2_1 B M5 113916 109296
