# Connection list of the churn_eac_1ghz ECO, written by flow/eco_map.py from
# eco/way_disable/patch.sv as synthesized onto the flow's cells, and from the base
# layout's spares and anchors. Regenerate it with make eco-map; do not edit.

# Cells and their new connections
eco_new eco_way_disable_1 INVx1_ASAP7_75t_R 102188 97293 {A eco_w10 Y eco_w9}
eco_new eco_way_disable_10 INVx1_ASAP7_75t_R 104030 90514 {A _09908_ Y eco_w19}
eco_new eco_way_disable_100 BUFx4_ASAP7_75t_L 102828 42876 {A eco_w79 Y eco_w40}
eco_new eco_way_disable_101 BUFx4_ASAP7_75t_L 32276 32383 {A eco_w62 Y eco_w49}
eco_new eco_way_disable_102 BUFx4_ASAP7_75t_L 70588 48367 {A eco_w62 Y eco_w45}
eco_new eco_way_disable_103 BUFx4_ASAP7_75t_L 97474 84678 {A eco_w62 Y eco_w41}
eco_new eco_way_disable_104 BUFx4_ASAP7_75t_L 110949 113533 {A eco_w81 Y eco_w37}
eco_new eco_way_disable_105 BUFx4_ASAP7_75t_L 31122 30915 {A eco_w82 Y eco_w52}
eco_new eco_way_disable_106 BUFx4_ASAP7_75t_L 99737 98601 {A eco_w82 Y eco_w71}
eco_new eco_way_disable_107 BUFx4_ASAP7_75t_L 31032 28755 {A eco_w83 Y eco_w53}
eco_new eco_way_disable_108 BUFx4_ASAP7_75t_L 98847 98775 {A eco_w83 Y eco_w72}
eco_new eco_way_disable_109 BUFx4_ASAP7_75t_L 28548 28485 {A eco_w84 Y eco_w57}
eco_new eco_way_disable_11 OA22x2_ASAP7_75t_L 102156 89363 {A1 eco_w18 A2 _09898_ B1 eco_w19 B2 _09907_ Y eco_w20}
eco_new eco_way_disable_110 BUFx4_ASAP7_75t_L 98847 98784 {A eco_w84 Y eco_w73}
eco_new eco_way_disable_111 BUFx4_ASAP7_75t_L 103018 106856 {A eco_w85 Y eco_w65}
eco_new eco_way_disable_112 BUFx4_ASAP7_75t_L 92935 84351 {A eco_w80 Y eco_w23}
eco_new eco_way_disable_12 INVx1_ASAP7_75t_R 98988 91788 {A _10167_ Y eco_w21}
eco_new eco_way_disable_13 AND5x1_ASAP7_75t_L 92935 84351 {A eco_w17 B eco_w20 C eco_w21 D eco_w23 E _10095_ Y eco_w22}
eco_new eco_way_disable_14 INVx1_ASAP7_75t_R 95877 94304 {A eco_w22 Y eco_w24}
eco_new eco_way_disable_15 NAND2x1_ASAP7_75t_L 97446 98193 {A _10185_ B eco_w24 Y eco_w25}
eco_new eco_way_disable_16 INVx1_ASAP7_75t_R 102816 108457 {A _10034_ Y eco_w26}
eco_new eco_way_disable_17 OR3x1_ASAP7_75t_L 103205 105540 {A eco_w26 B _10033_ C _10035_ Y eco_w27}
eco_new eco_way_disable_18 INVx1_ASAP7_75t_L 103398 110465 {A eco_w15 Y eco_w28}
eco_new eco_way_disable_19 OR3x1_ASAP7_75t_L 103360 109200 {A eco_w27 B _09873_ C eco_w28 Y eco_w29}
eco_new eco_way_disable_2 AND4x1_ASAP7_75t_L 101078 117141 {A _09878_ B _09876_ C _09877_ D _09875_ Y eco_w11}
eco_new eco_way_disable_20 INVx1_ASAP7_75t_L 108723 112142 {A eco_w29 Y eco_w30}
eco_new eco_way_disable_21 AO21x1_ASAP7_75t_L 110112 113465 {A1 eco_w9 A2 eco_w30 B _16629_ Y eco_read_data_d_0}
eco_new eco_way_disable_22 INVx1_ASAP7_75t_R 93905 102393 {A eco_w32 Y eco_w31}
eco_new eco_way_disable_23 AO21x1_ASAP7_75t_L 111557 113533 {A1 eco_w31 A2 eco_w30 B _16638_ Y eco_read_data_d_1}
eco_new eco_way_disable_24 INVx1_ASAP7_75t_R 93752 102444 {A eco_w34 Y eco_w33}
eco_new eco_way_disable_25 AO21x1_ASAP7_75t_L 111246 113465 {A1 eco_w33 A2 eco_w30 B _16644_ Y eco_read_data_d_2}
eco_new eco_way_disable_26 INVx1_ASAP7_75t_R 99314 93614 {A eco_w36 Y eco_w35}
eco_new eco_way_disable_27 AO21x1_ASAP7_75t_L 110949 113533 {A1 eco_w37 A2 eco_w30 B _16650_ Y eco_read_data_d_3}
eco_new eco_way_disable_28 AND2x2_ASAP7_75t_L 64956 43260 {A _15647_ B eco_w38 Y eco_data_we_0}
eco_new eco_way_disable_29 AND2x2_ASAP7_75t_L 64956 85356 {A net2636 B eco_w39 Y eco_data_we_1}
eco_new eco_way_disable_3 INVx1_ASAP7_75t_L 100373 116206 {A _09874_ Y eco_w12}
eco_new eco_way_disable_30 AND2x2_ASAP7_75t_L 113052 43260 {A net2637 B eco_w40 Y eco_data_we_2}
eco_new eco_way_disable_31 AND2x2_ASAP7_75t_L 113052 85356 {A _15907_ B eco_w41 Y eco_data_we_3}
eco_new eco_way_disable_32 AND2x2_ASAP7_75t_L 44508 42492 {A _15909_ B eco_w38 Y eco_tag_we_0}
eco_new eco_way_disable_33 AND2x2_ASAP7_75t_L 44508 84588 {A net4926 B eco_w39 Y eco_tag_we_1}
eco_new eco_way_disable_34 AND2x2_ASAP7_75t_L 92604 42492 {A net2384 B eco_w40 Y eco_tag_we_2}
eco_new eco_way_disable_35 AND2x2_ASAP7_75t_L 92604 84588 {A _15978_ B eco_w41 Y eco_tag_we_3}
eco_new eco_way_disable_36 AND2x4_ASAP7_75t_L 43399 14901 {A _10578_ B eco_w42 Y eco_tag_valid_on_0}
eco_new eco_way_disable_37 AND2x4_ASAP7_75t_L 42434 49965 {A _10612_ B eco_w43 Y eco_tag_valid_on_1}
eco_new eco_way_disable_38 AND2x4_ASAP7_75t_L 71000 15897 {A _10646_ B eco_w44 Y eco_tag_valid_on_2}
eco_new eco_way_disable_39 AND2x4_ASAP7_75t_L 70588 48367 {A _10680_ B eco_w45 Y eco_tag_valid_on_3}
eco_new eco_way_disable_4 AND5x1_ASAP7_75t_L 100782 115908 {A eco_w11 B eco_w12 C _09872_ D _09870_ E _09871_ Y eco_w13}
eco_new eco_way_disable_40 AND2x2_ASAP7_75t_L 33467 36049 {A _06183_ B eco_w46 Y eco_taken_n_0}
eco_new eco_way_disable_41 AND2x2_ASAP7_75t_L 33421 38475 {A _06184_ B eco_w47 Y eco_taken_n_1}
eco_new eco_way_disable_42 AND2x2_ASAP7_75t_L 37663 40371 {A _06185_ B eco_w48 Y eco_taken_n_2}
eco_new eco_way_disable_43 AND2x2_ASAP7_75t_L 37249 39909 {A _06186_ B eco_w49 Y eco_taken_n_3}
eco_new eco_way_disable_44 INVx1_ASAP7_75t_R 59880 50492 {A eco_w38 Y eco_w50}
eco_new eco_way_disable_45 INVx1_ASAP7_75t_R 56603 64632 {A eco_w43 Y eco_w51}
eco_new eco_way_disable_46 OA332x1_ASAP7_75t_L 31032 28755 {A1 _22930_ A2 eco_w52 A3 eco_w52 B1 _22930_ B2 eco_w53 B3 eco_w53 C1 eco_w49 C2 eco_w54 Y eco_plru_d_0}
eco_new eco_way_disable_47 OA21x2_ASAP7_75t_L 31302 35235 {A1 eco_w52 A2 _23089_ B eco_w47 Y eco_plru_d_1}
eco_new eco_way_disable_48 INVx1_ASAP7_75t_R 70630 50983 {A eco_w56 Y eco_w55}
eco_new eco_way_disable_49 OA21x2_ASAP7_75t_L 28548 28485 {A1 eco_w57 A2 _23254_ B eco_w49 Y eco_plru_d_2}
eco_new eco_way_disable_5 AND4x1_ASAP7_75t_L 102980 117179 {A _09879_ B _09880_ C _09882_ D _09881_ Y eco_w14}
eco_new eco_way_disable_50 OR4x1_ASAP7_75t_L 101610 106909 {A eco_w28 B _10031_ C _09873_ D eco_w27 Y eco_w58}
eco_new eco_way_disable_51 INVx2_ASAP7_75t_L 99051 101753 {A eco_w58 Y eco_w59}
eco_new eco_way_disable_52 AO21x1_ASAP7_75t_L 100523 101228 {A1 eco_w59 A2 _10038_ B _30476_ Y eco_flush_req_d}
eco_new eco_way_disable_53 INVx1_ASAP7_75t_R 99177 100181 {A _10038_ Y eco_w60}
eco_new eco_way_disable_54 OR4x1_ASAP7_75t_L 66028 58615 {A eco_w56 B eco_w62 C eco_w43 D eco_w38 Y eco_w61}
eco_new eco_way_disable_55 OR4x1_ASAP7_75t_L 105115 109658 {A eco_w30 B eco_w27 C eco_w28 D _10031_ Y eco_w63}
eco_new eco_way_disable_56 NOR2x1_ASAP7_75t_L 102919 107187 {A _10036_ B eco_w65 Y eco_w64}
eco_new eco_way_disable_57 AO32x1_ASAP7_75t_L 102169 104350 {A1 _10038_ A2 eco_w64 A3 eco_w63 B1 _29878_ B2 _29878_ Y eco_inject_tag_d}
eco_new eco_way_disable_58 NOR2x1_ASAP7_75t_L 103117 106525 {A _10037_ B eco_w65 Y eco_w66}
eco_new eco_way_disable_59 AO32x1_ASAP7_75t_L 102242 104106 {A1 _10038_ A2 eco_w66 A3 eco_w63 B1 _29880_ B2 _29880_ Y eco_inject_data_d}
eco_new eco_way_disable_6 AND5x1_ASAP7_75t_L 103508 116096 {A eco_w13 B _09885_ C eco_w14 D _09883_ E _09884_ Y eco_w15}
eco_new eco_way_disable_60 AO32x1_ASAP7_75t_L 99949 102234 {A1 eco_w25 A2 _10038_ A3 eco_w59 B1 _30497_ B2 eco_w58 Y eco_acknowledge_d}
eco_new eco_way_disable_61 AO221x1_ASAP7_75t_L 98653 100834 {A1 eco_w10 A2 eco_w58 B1 _00432_ B2 eco_w59 C eco_w60 Y eco_w67}
eco_new eco_way_disable_62 INVx1_ASAP7_75t_R 99452 88554 {A eco_w67 Y eco_w1}
eco_new eco_way_disable_63 AO221x1_ASAP7_75t_L 97907 101280 {A1 eco_w32 A2 eco_w58 B1 _00433_ B2 eco_w59 C eco_w60 Y eco_w68}
eco_new eco_way_disable_64 INVx1_ASAP7_75t_R 82609 98632 {A eco_w68 Y eco_w2}
eco_new eco_way_disable_65 AO221x1_ASAP7_75t_L 97930 101274 {A1 eco_w34 A2 eco_w58 B1 _00434_ B2 eco_w59 C eco_w60 Y eco_w69}
eco_new eco_way_disable_66 INVx1_ASAP7_75t_R 82458 98764 {A eco_w69 Y eco_w3}
eco_new eco_way_disable_67 AO221x1_ASAP7_75t_L 98806 100828 {A1 eco_w36 A2 eco_w58 B1 _00435_ B2 eco_w59 C eco_w60 Y eco_w70}
eco_new eco_way_disable_68 INVx1_ASAP7_75t_R 99771 88416 {A eco_w70 Y eco_w4}
eco_new eco_way_disable_69 AO33x2_ASAP7_75t_L 99737 98601 {A1 _10038_ A2 eco_w24 A3 eco_w71 B1 _10038_ B2 eco_w22 B3 eco_w9 Y eco_w5}
eco_new eco_way_disable_7 INVx1_ASAP7_75t_R 103368 98007 {A _10033_ Y eco_w16}
eco_new eco_way_disable_70 AO33x2_ASAP7_75t_L 98847 98775 {A1 _10038_ A2 eco_w24 A3 eco_w72 B1 _10038_ B2 eco_w22 B3 eco_w31 Y eco_w6}
eco_new eco_way_disable_71 AO33x2_ASAP7_75t_L 98847 98784 {A1 _10038_ A2 eco_w24 A3 eco_w73 B1 _10038_ B2 eco_w22 B3 eco_w33 Y eco_w7}
eco_new eco_way_disable_72 AO221x1_ASAP7_75t_L 86766 84091 {A1 eco_w41 A2 eco_w24 B1 eco_w36 B2 eco_w22 C eco_w60 Y eco_w74}
eco_new eco_way_disable_73 INVx1_ASAP7_75t_R 74014 80723 {A eco_w74 Y eco_w8}
eco_new eco_way_disable_74 BUFx12f_ASAP7_75t_L 100251 76275 {A spare_g12_flop_2_scan_q Y eco_w10}
eco_new eco_way_disable_75 BUFx12f_ASAP7_75t_L 67311 95985 {A spare_g17_flop_1_scan_q Y eco_w75}
eco_new eco_way_disable_76 BUFx12f_ASAP7_75t_L 66987 96255 {A spare_g17_flop_2_scan_q Y eco_w76}
eco_new eco_way_disable_77 BUFx12f_ASAP7_75t_L 100737 76005 {A spare_g12_flop_1_scan_q Y eco_w36}
eco_new eco_way_disable_78 BUFx12f_ASAP7_75t_L 124497 96525 {A spare_g20_flop_2_scan_q Y eco_w77}
eco_new eco_way_disable_79 BUFx12f_ASAP7_75t_L 96903 101925 {A spare_g19_flop_1_scan_q Y eco_w78}
eco_new eco_way_disable_8 AND4x1_ASAP7_75t_L 103555 92766 {A _10011_ B _10012_ C _10094_ D eco_w16 Y eco_w17}
eco_new eco_way_disable_80 BUFx12f_ASAP7_75t_L 96903 102195 {A spare_g19_flop_2_scan_q Y eco_w79}
eco_new eco_way_disable_81 BUFx12f_ASAP7_75t_L 61263 77355 {A spare_g11_flop_2_scan_q Y eco_w62}
eco_new eco_way_disable_82 BUFx4_ASAP7_75t_L 33923 3105 {A _10166_ Y eco_w80}
eco_new eco_way_disable_83 BUFx4_ASAP7_75t_L 99314 93614 {A eco_w35 Y eco_w81}
eco_new eco_way_disable_84 BUFx4_ASAP7_75t_L 59880 50492 {A eco_w50 Y eco_w82}
eco_new eco_way_disable_85 BUFx4_ASAP7_75t_L 56603 64632 {A eco_w51 Y eco_w83}
eco_new eco_way_disable_86 BUFx4_ASAP7_75t_L 70630 50983 {A eco_w55 Y eco_w84}
eco_new eco_way_disable_87 BUFx4_ASAP7_75t_L 66028 58615 {A eco_w61 Y eco_w85}
eco_new eco_way_disable_88 BUFx4_ASAP7_75t_L 95906 101836 {A eco_w75 Y eco_w32}
eco_new eco_way_disable_89 BUFx4_ASAP7_75t_L 95841 101859 {A eco_w76 Y eco_w34}
eco_new eco_way_disable_9 INVx1_ASAP7_75t_R 103139 89974 {A _09899_ Y eco_w18}
eco_new eco_way_disable_90 BUFx4_ASAP7_75t_L 33467 36049 {A eco_w77 Y eco_w46}
eco_new eco_way_disable_91 BUFx4_ASAP7_75t_L 43399 14901 {A eco_w77 Y eco_w42}
eco_new eco_way_disable_92 BUFx4_ASAP7_75t_L 58843 48714 {A eco_w77 Y eco_w38}
eco_new eco_way_disable_93 BUFx4_ASAP7_75t_L 32361 36855 {A eco_w78 Y eco_w47}
eco_new eco_way_disable_94 BUFx4_ASAP7_75t_L 55021 57737 {A eco_w78 Y eco_w43}
eco_new eco_way_disable_95 BUFx4_ASAP7_75t_L 54732 84972 {A eco_w78 Y eco_w39}
eco_new eco_way_disable_96 BUFx4_ASAP7_75t_L 31032 28755 {A eco_w79 Y eco_w54}
eco_new eco_way_disable_97 BUFx4_ASAP7_75t_L 37663 40371 {A eco_w79 Y eco_w48}
eco_new eco_way_disable_98 BUFx4_ASAP7_75t_L 71000 15897 {A eco_w79 Y eco_w44}
eco_new eco_way_disable_99 BUFx4_ASAP7_75t_L 68329 54799 {A eco_w79 Y eco_w56}
eco_flop spare_g11_flop_2 {u_csr.g_way_disable.active_q\[3\]$_SDFFE_PP0P_} {D eco_w8 QN spare_g11_flop_2_scan_q}
eco_flop spare_g12_flop_1 {u_csr.g_way_disable.mask_q\[3\]$_SDFFE_PP0P_} {D eco_w4 QN spare_g12_flop_1_scan_q}
eco_flop spare_g12_flop_2 {u_csr.g_way_disable.mask_q\[0\]$_SDFFE_PP0P_} {D eco_w1 QN spare_g12_flop_2_scan_q}
eco_flop spare_g17_flop_1 {u_csr.g_way_disable.mask_q\[1\]$_SDFFE_PP0P_} {D eco_w2 QN spare_g17_flop_1_scan_q}
eco_flop spare_g17_flop_2 {u_csr.g_way_disable.mask_q\[2\]$_SDFFE_PP0P_} {D eco_w3 QN spare_g17_flop_2_scan_q}
eco_flop spare_g19_flop_1 {u_csr.g_way_disable.active_q\[1\]$_SDFFE_PP0P_} {D eco_w6 QN spare_g19_flop_1_scan_q}
eco_flop spare_g19_flop_2 {u_csr.g_way_disable.active_q\[2\]$_SDFFE_PP0P_} {D eco_w7 QN spare_g19_flop_2_scan_q}
eco_flop spare_g20_flop_2 {u_csr.g_way_disable.active_q\[0\]$_SDFFE_PP0P_} {D eco_w5 QN spare_g20_flop_2_scan_q}

# Pins that leave their nets
eco_repin {u_csr.flush_req$_SDFFE_PP0P_} D eco_flush_req_d
eco_repin {u_csr.acknowledge_q$_SDFFE_PP0P_} D eco_acknowledge_d
eco_repin {u_csr.inject_tag$_SDFFE_PP0P_} D eco_inject_tag_d
eco_repin {u_csr.inject_data$_SDFFE_PP0P_} D eco_inject_data_d
eco_repin {u_csr.read_data_q\[0\]$_DFFE_PP_} D eco_read_data_d_0
eco_repin {u_csr.read_data_q\[1\]$_DFFE_PP_} D eco_read_data_d_1
eco_repin {u_csr.read_data_q\[2\]$_DFFE_PP_} D eco_read_data_d_2
eco_repin {u_csr.read_data_q\[3\]$_DFFE_PP_} D eco_read_data_d_3
eco_repin {u_resolve.plru_q\[0\]$_DFF_P_} D eco_plru_d_0
eco_repin {u_resolve.plru_q\[1\]$_DFF_P_} D eco_plru_d_1
eco_repin {u_resolve.plru_q\[2\]$_DFF_P_} D eco_plru_d_2
eco_move _48938_ B _10578_ eco_tag_valid_on_0
eco_move _35797_ B1 _10578_ eco_tag_valid_on_0
eco_move _35797_ A1 _10578_ eco_tag_valid_on_0
eco_move {u_resolve.valid_q\[0\]$_DFF_P_} D _10578_ eco_tag_valid_on_0
eco_move _48971_ B _10612_ eco_tag_valid_on_1
eco_move _40470_ E _10612_ eco_tag_valid_on_1
eco_move {u_resolve.valid_q\[1\]$_DFF_P_} D _10612_ eco_tag_valid_on_1
eco_move _49017_ B _10646_ eco_tag_valid_on_2
eco_move _40415_ A _10646_ eco_tag_valid_on_2
eco_move {u_resolve.valid_q\[2\]$_DFF_P_} D _10646_ eco_tag_valid_on_2
eco_move _49068_ B _10680_ eco_tag_valid_on_3
eco_move _35705_ E _10680_ eco_tag_valid_on_3
eco_move {u_resolve.valid_q\[3\]$_DFF_P_} D _10680_ eco_tag_valid_on_3
eco_move _35558_ A _06183_ eco_taken_n_0
eco_move _34755_ B1 _06183_ eco_taken_n_0
eco_move _34752_ B _06183_ eco_taken_n_0
eco_move _35560_ B3 _06184_ eco_taken_n_1
eco_move _34752_ A _06184_ eco_taken_n_1
eco_move _35570_ B2 _06185_ eco_taken_n_2
eco_move _34751_ A _06185_ eco_taken_n_2
eco_move _34758_ B _06186_ eco_taken_n_3
eco_move _34750_ A _06186_ eco_taken_n_3
eco_repin u_way0.u_tag_ram.u_macro we_in eco_tag_we_0
eco_repin u_way1.u_tag_ram.u_macro we_in eco_tag_we_1
eco_repin u_way2.u_tag_ram.u_macro we_in eco_tag_we_2
eco_repin u_way3.u_tag_ram.u_macro we_in eco_tag_we_3
eco_repin u_way0.u_data_ram.u_macro we_in eco_data_we_0
eco_repin u_way1.u_data_ram.u_macro we_in eco_data_we_1
eco_repin u_way2.u_data_ram.u_macro we_in eco_data_we_2
eco_repin u_way3.u_data_ram.u_macro we_in eco_data_we_3
