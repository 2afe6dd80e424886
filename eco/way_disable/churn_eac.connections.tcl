# Connection list of the churn_eac ECO, written by flow/eco_map.py from
# eco/way_disable/patch.sv as synthesized onto the flow's cells, and from the base
# layout's spares and anchors. Regenerate it with make eco-map; do not edit.

# Cells and their new connections
eco_new eco_way_disable_1 INVx1_ASAP7_75t_R 94738 102904 {A eco_w10 Y eco_w9}
eco_new eco_way_disable_10 INVx1_ASAP7_75t_R 81678 91146 {A _09908_ Y eco_w19}
eco_new eco_way_disable_100 BUFx4_ASAP7_75t_L 44508 84588 {A eco_w41 Y eco_w44}
eco_new eco_way_disable_101 BUFx4_ASAP7_75t_L 21312 39825 {A eco_w89 Y eco_w58}
eco_new eco_way_disable_102 BUFx4_ASAP7_75t_L 29365 41709 {A eco_w89 Y eco_w51}
eco_new eco_way_disable_103 BUFx4_ASAP7_75t_L 78692 32430 {A eco_w89 Y eco_w47}
eco_new eco_way_disable_104 BUFx4_ASAP7_75t_L 64989 58845 {A eco_w89 Y eco_w61}
eco_new eco_way_disable_105 BUFx4_ASAP7_75t_L 102828 42876 {A eco_w89 Y eco_w42}
eco_new eco_way_disable_106 BUFx4_ASAP7_75t_L 20205 38340 {A eco_w67 Y eco_w57}
eco_new eco_way_disable_107 BUFx4_ASAP7_75t_L 31399 42597 {A eco_w67 Y eco_w52}
eco_new eco_way_disable_108 BUFx4_ASAP7_75t_L 82750 51589 {A eco_w67 Y eco_w48}
eco_new eco_way_disable_109 BUFx4_ASAP7_75t_L 96976 85406 {A eco_w67 Y eco_w43}
eco_new eco_way_disable_11 OA22x2_ASAP7_75t_L 83965 91438 {A1 eco_w18 A2 _09898_ B1 eco_w19 B2 _09907_ Y eco_w20}
eco_new eco_way_disable_110 BUFx4_ASAP7_75t_L 117248 113462 {A eco_w79 Y eco_w30}
eco_new eco_way_disable_111 BUFx4_ASAP7_75t_L 116708 113529 {A eco_w82 Y eco_w33}
eco_new eco_way_disable_112 BUFx4_ASAP7_75t_L 117747 113529 {A eco_w84 Y eco_w36}
eco_new eco_way_disable_113 BUFx4_ASAP7_75t_L 117585 113462 {A eco_w90 Y eco_w39}
eco_new eco_way_disable_114 BUFx4_ASAP7_75t_L 21312 39825 {A eco_w91 Y eco_w55}
eco_new eco_way_disable_115 BUFx4_ASAP7_75t_L 21960 40095 {A eco_w91 Y eco_w59}
eco_new eco_way_disable_116 BUFx4_ASAP7_75t_L 95998 100298 {A eco_w91 Y eco_w78}
eco_new eco_way_disable_117 BUFx4_ASAP7_75t_L 21312 39825 {A eco_w92 Y eco_w56}
eco_new eco_way_disable_118 BUFx4_ASAP7_75t_L 95045 100080 {A eco_w92 Y eco_w81}
eco_new eco_way_disable_119 BUFx4_ASAP7_75t_L 19098 36855 {A eco_w93 Y eco_w62}
eco_new eco_way_disable_12 INVx1_ASAP7_75t_R 102025 101811 {A _10167_ Y eco_w21}
eco_new eco_way_disable_120 BUFx4_ASAP7_75t_L 95979 100307 {A eco_w93 Y eco_w83}
eco_new eco_way_disable_121 BUFx4_ASAP7_75t_L 106192 107422 {A eco_w94 Y eco_w70}
eco_new eco_way_disable_122 BUFx4_ASAP7_75t_L 79981 89390 {A eco_w95 Y eco_w75}
eco_new eco_way_disable_123 BUFx4_ASAP7_75t_L 61803 77355 {A eco_w96 Y eco_w2}
eco_new eco_way_disable_124 BUFx4_ASAP7_75t_L 67689 95715 {A eco_w97 Y eco_w6}
eco_new eco_way_disable_13 AND5x1_ASAP7_75t_L 94333 94947 {A eco_w17 B eco_w20 C eco_w21 D _10166_ E _10095_ Y eco_w22}
eco_new eco_way_disable_14 INVx1_ASAP7_75t_R 93543 96856 {A eco_w22 Y eco_w23}
eco_new eco_way_disable_15 NAND2x1_ASAP7_75t_L 96513 99700 {A _10185_ B eco_w23 Y eco_w24}
eco_new eco_way_disable_16 INVx1_ASAP7_75t_R 108828 108910 {A _10034_ Y eco_w25}
eco_new eco_way_disable_17 OR3x1_ASAP7_75t_L 107562 105636 {A eco_w25 B _10033_ C _10035_ Y eco_w26}
eco_new eco_way_disable_18 INVx1_ASAP7_75t_L 106958 110834 {A eco_w15 Y eco_w27}
eco_new eco_way_disable_19 OR3x1_ASAP7_75t_L 107722 109685 {A eco_w26 B _09873_ C eco_w27 Y eco_w28}
eco_new eco_way_disable_2 AND4x1_ASAP7_75t_L 104205 116079 {A _09878_ B _09876_ C _09877_ D _09875_ Y eco_w11}
eco_new eco_way_disable_20 INVx1_ASAP7_75t_L 114400 112284 {A eco_w28 Y eco_w29}
eco_new eco_way_disable_21 AO21x1_ASAP7_75t_L 117248 113462 {A1 eco_w30 A2 eco_w29 B _16247_ Y eco_read_data_d_0}
eco_new eco_way_disable_22 INVx1_ASAP7_75t_R 92929 98097 {A eco_w32 Y eco_w31}
eco_new eco_way_disable_23 AO21x1_ASAP7_75t_L 116708 113529 {A1 eco_w33 A2 eco_w29 B _16256_ Y eco_read_data_d_1}
eco_new eco_way_disable_24 INVx1_ASAP7_75t_R 103399 97743 {A eco_w35 Y eco_w34}
eco_new eco_way_disable_25 AO21x1_ASAP7_75t_L 117747 113529 {A1 eco_w36 A2 eco_w29 B _16262_ Y eco_read_data_d_2}
eco_new eco_way_disable_26 INVx1_ASAP7_75t_R 100750 94152 {A eco_w38 Y eco_w37}
eco_new eco_way_disable_27 AO21x1_ASAP7_75t_L 117585 113462 {A1 eco_w39 A2 eco_w29 B _16268_ Y eco_read_data_d_3}
eco_new eco_way_disable_28 AND2x2_ASAP7_75t_L 64956 43260 {A _15513_ B eco_w40 Y eco_data_we_0}
eco_new eco_way_disable_29 AND2x2_ASAP7_75t_L 64956 85356 {A _15754_ B eco_w41 Y eco_data_we_1}
eco_new eco_way_disable_3 INVx1_ASAP7_75t_L 105300 115845 {A _09874_ Y eco_w12}
eco_new eco_way_disable_30 AND2x2_ASAP7_75t_L 113052 43260 {A _15761_ B eco_w42 Y eco_data_we_2}
eco_new eco_way_disable_31 AND2x2_ASAP7_75t_L 113052 85356 {A net3835 B eco_w43 Y eco_data_we_3}
eco_new eco_way_disable_32 AND2x2_ASAP7_75t_L 44508 42492 {A _15769_ B eco_w40 Y eco_tag_we_0}
eco_new eco_way_disable_33 AND2x2_ASAP7_75t_L 44508 84588 {A _15833_ B eco_w44 Y eco_tag_we_1}
eco_new eco_way_disable_34 AND2x2_ASAP7_75t_L 92604 42492 {A _15836_ B eco_w42 Y eco_tag_we_2}
eco_new eco_way_disable_35 AND2x2_ASAP7_75t_L 92604 84588 {A _15838_ B eco_w43 Y eco_tag_we_3}
eco_new eco_way_disable_36 AND2x4_ASAP7_75t_L 42584 29802 {A _10578_ B eco_w45 Y eco_tag_valid_on_0}
eco_new eco_way_disable_37 AND2x4_ASAP7_75t_L 41408 51020 {A _10612_ B eco_w46 Y eco_tag_valid_on_1}
eco_new eco_way_disable_38 AND2x4_ASAP7_75t_L 78692 32430 {A _10646_ B eco_w47 Y eco_tag_valid_on_2}
eco_new eco_way_disable_39 AND2x4_ASAP7_75t_L 82750 51589 {A _10680_ B eco_w48 Y eco_tag_valid_on_3}
eco_new eco_way_disable_4 AND5x1_ASAP7_75t_L 105289 115995 {A eco_w11 B eco_w12 C _09872_ D _09870_ E _09871_ Y eco_w13}
eco_new eco_way_disable_40 AND2x2_ASAP7_75t_L 28326 41580 {A _06183_ B eco_w49 Y eco_taken_n_0}
eco_new eco_way_disable_41 AND2x2_ASAP7_75t_L 29037 42699 {A _06184_ B eco_w50 Y eco_taken_n_1}
eco_new eco_way_disable_42 AND2x2_ASAP7_75t_L 29365 41709 {A _06185_ B eco_w51 Y eco_taken_n_2}
eco_new eco_way_disable_43 AND2x2_ASAP7_75t_L 31399 42597 {A _06186_ B eco_w52 Y eco_taken_n_3}
eco_new eco_way_disable_44 INVx1_ASAP7_75t_R 53242 55753 {A eco_w40 Y eco_w53}
eco_new eco_way_disable_45 INVx1_ASAP7_75t_R 49802 66815 {A eco_w46 Y eco_w54}
eco_new eco_way_disable_46 OA332x1_ASAP7_75t_L 21312 39825 {A1 _23053_ A2 eco_w55 A3 eco_w55 B1 _23053_ B2 eco_w56 B3 eco_w56 C1 eco_w57 C2 eco_w58 Y eco_plru_d_0}
eco_new eco_way_disable_47 OA21x2_ASAP7_75t_L 21960 40095 {A1 eco_w59 A2 _23156_ B eco_w50 Y eco_plru_d_1}
eco_new eco_way_disable_48 INVx1_ASAP7_75t_R 67671 55730 {A eco_w61 Y eco_w60}
eco_new eco_way_disable_49 OA21x2_ASAP7_75t_L 19098 36855 {A1 eco_w62 A2 _23282_ B eco_w57 Y eco_plru_d_2}
eco_new eco_way_disable_5 AND4x1_ASAP7_75t_L 104238 117353 {A _09879_ B _09880_ C _09882_ D _09881_ Y eco_w14}
eco_new eco_way_disable_50 OR4x1_ASAP7_75t_L 104778 107457 {A eco_w27 B _10031_ C _09873_ D eco_w26 Y eco_w63}
eco_new eco_way_disable_51 INVx2_ASAP7_75t_L 99390 102386 {A eco_w63 Y eco_w64}
eco_new eco_way_disable_52 AO21x1_ASAP7_75t_L 99587 103004 {A1 eco_w64 A2 _10038_ B _30399_ Y eco_flush_req_d}
eco_new eco_way_disable_53 INVx1_ASAP7_75t_R 96999 101045 {A _10038_ Y eco_w65}
eco_new eco_way_disable_54 OR4x1_ASAP7_75t_L 62308 61961 {A eco_w61 B eco_w67 C eco_w46 D eco_w40 Y eco_w66}
eco_new eco_way_disable_55 OR4x1_ASAP7_75t_L 109390 110041 {A eco_w29 B eco_w26 C eco_w27 D _10031_ Y eco_w68}
eco_new eco_way_disable_56 NOR2x1_ASAP7_75t_L 105944 107836 {A _10036_ B eco_w70 Y eco_w69}
eco_new eco_way_disable_57 AO32x1_ASAP7_75t_L 101555 105108 {A1 _10038_ A2 eco_w69 A3 eco_w68 B1 _29793_ B2 _29793_ Y eco_inject_tag_d}
eco_new eco_way_disable_58 NOR2x1_ASAP7_75t_L 106440 107009 {A _10037_ B eco_w70 Y eco_w71}
eco_new eco_way_disable_59 AO32x1_ASAP7_75t_L 101738 104803 {A1 _10038_ A2 eco_w71 A3 eco_w68 B1 _29796_ B2 _29796_ Y eco_inject_data_d}
eco_new eco_way_disable_6 AND5x1_ASAP7_75t_L 105943 116156 {A eco_w13 B _09885_ C eco_w14 D _09883_ E _09884_ Y eco_w15}
eco_new eco_way_disable_60 AO32x1_ASAP7_75t_L 99553 102983 {A1 eco_w24 A2 _10038_ A3 eco_w64 B1 _30419_ B2 eco_w63 Y eco_acknowledge_d}
eco_new eco_way_disable_61 AO221x1_ASAP7_75t_L 98234 101872 {A1 eco_w10 A2 eco_w63 B1 _00432_ B2 eco_w64 C eco_w65 Y eco_w72}
eco_new eco_way_disable_62 INVx1_ASAP7_75t_R 82853 98928 {A eco_w72 Y eco_w1}
eco_new eco_way_disable_63 AO221x1_ASAP7_75t_L 98160 101426 {A1 eco_w32 A2 eco_w63 B1 _00433_ B2 eco_w64 C eco_w65 Y eco_w73}
eco_new eco_way_disable_64 INVx1_ASAP7_75t_R 79981 89390 {A eco_w75 Y eco_w74}
eco_new eco_way_disable_65 AO221x1_ASAP7_75t_L 99079 101401 {A1 eco_w35 A2 eco_w63 B1 _00434_ B2 eco_w64 C eco_w65 Y eco_w76}
eco_new eco_way_disable_66 INVx1_ASAP7_75t_R 99935 88568 {A eco_w76 Y eco_w3}
eco_new eco_way_disable_67 AO221x1_ASAP7_75t_L 99137 101407 {A1 eco_w38 A2 eco_w63 B1 _00435_ B2 eco_w64 C eco_w65 Y eco_w77}
eco_new eco_way_disable_68 INVx1_ASAP7_75t_R 100072 88436 {A eco_w77 Y eco_w4}
eco_new eco_way_disable_69 AO33x2_ASAP7_75t_L 95998 100298 {A1 _10038_ A2 eco_w23 A3 eco_w78 B1 _10038_ B2 eco_w22 B3 eco_w79 Y eco_w5}
eco_new eco_way_disable_7 INVx1_ASAP7_75t_R 104525 97891 {A _10033_ Y eco_w16}
eco_new eco_way_disable_70 AO33x2_ASAP7_75t_L 95045 100080 {A1 _10038_ A2 eco_w23 A3 eco_w81 B1 _10038_ B2 eco_w22 B3 eco_w82 Y eco_w80}
eco_new eco_way_disable_71 AO33x2_ASAP7_75t_L 95979 100307 {A1 _10038_ A2 eco_w23 A3 eco_w83 B1 _10038_ B2 eco_w22 B3 eco_w84 Y eco_w7}
eco_new eco_way_disable_72 AO221x1_ASAP7_75t_L 85274 86275 {A1 eco_w43 A2 eco_w23 B1 eco_w38 B2 eco_w22 C eco_w65 Y eco_w85}
eco_new eco_way_disable_73 INVx1_ASAP7_75t_R 73565 81680 {A eco_w85 Y eco_w8}
eco_new eco_way_disable_74 BUFx12f_ASAP7_75t_L 67473 95985 {A spare_g18_flop_2_scan_q Y eco_w86}
eco_new eco_way_disable_75 BUFx12f_ASAP7_75t_L 61803 77355 {A spare_g13_flop_2_scan_q Y eco_w87}
eco_new eco_way_disable_76 BUFx12f_ASAP7_75t_L 100791 75735 {A spare_g14_flop_2_scan_q Y eco_w35}
eco_new eco_way_disable_77 BUFx12f_ASAP7_75t_L 101007 75465 {A spare_g14_flop_1_scan_q Y eco_w38}
eco_new eco_way_disable_78 BUFx12f_ASAP7_75t_L 97227 102465 {A spare_g20_flop_1_scan_q Y eco_w88}
eco_new eco_way_disable_79 BUFx12f_ASAP7_75t_L 67689 95715 {A spare_g18_flop_1_scan_q Y eco_w41}
eco_new eco_way_disable_8 AND4x1_ASAP7_75t_L 98651 93944 {A _10011_ B _10012_ C _10094_ D eco_w16 Y eco_w17}
eco_new eco_way_disable_80 BUFx12f_ASAP7_75t_L 96633 102735 {A spare_g20_flop_2_scan_q Y eco_w89}
eco_new eco_way_disable_81 BUFx12f_ASAP7_75t_L 61857 77085 {A spare_g13_flop_1_scan_q Y eco_w67}
eco_new eco_way_disable_82 BUFx4_ASAP7_75t_L 94738 102904 {A eco_w9 Y eco_w79}
eco_new eco_way_disable_83 BUFx4_ASAP7_75t_L 92929 98097 {A eco_w31 Y eco_w82}
eco_new eco_way_disable_84 BUFx4_ASAP7_75t_L 103399 97743 {A eco_w34 Y eco_w84}
eco_new eco_way_disable_85 BUFx4_ASAP7_75t_L 100750 94152 {A eco_w37 Y eco_w90}
eco_new eco_way_disable_86 BUFx4_ASAP7_75t_L 53242 55753 {A eco_w53 Y eco_w91}
eco_new eco_way_disable_87 BUFx4_ASAP7_75t_L 49802 66815 {A eco_w54 Y eco_w92}
eco_new eco_way_disable_88 BUFx4_ASAP7_75t_L 67671 55730 {A eco_w60 Y eco_w93}
eco_new eco_way_disable_89 BUFx4_ASAP7_75t_L 62308 61961 {A eco_w66 Y eco_w94}
eco_new eco_way_disable_9 INVx1_ASAP7_75t_R 80760 89931 {A _09899_ Y eco_w18}
eco_new eco_way_disable_90 BUFx4_ASAP7_75t_L 98160 101426 {A eco_w73 Y eco_w95}
eco_new eco_way_disable_91 BUFx4_ASAP7_75t_L 79981 89390 {A eco_w74 Y eco_w96}
eco_new eco_way_disable_92 BUFx4_ASAP7_75t_L 95045 100080 {A eco_w80 Y eco_w97}
eco_new eco_way_disable_93 BUFx4_ASAP7_75t_L 96486 102388 {A eco_w86 Y eco_w10}
eco_new eco_way_disable_94 BUFx4_ASAP7_75t_L 95544 99761 {A eco_w87 Y eco_w32}
eco_new eco_way_disable_95 BUFx4_ASAP7_75t_L 28326 41580 {A eco_w88 Y eco_w49}
eco_new eco_way_disable_96 BUFx4_ASAP7_75t_L 42584 29802 {A eco_w88 Y eco_w45}
eco_new eco_way_disable_97 BUFx4_ASAP7_75t_L 56253 50866 {A eco_w88 Y eco_w40}
eco_new eco_way_disable_98 BUFx4_ASAP7_75t_L 25498 41397 {A eco_w41 Y eco_w50}
eco_new eco_way_disable_99 BUFx4_ASAP7_75t_L 51172 59932 {A eco_w41 Y eco_w46}
eco_flop spare_g13_flop_1 {u_csr.g_way_disable.active_q\[3\]$_SDFFE_PP0P_} {D eco_w8 QN spare_g13_flop_1_scan_q}
eco_flop spare_g13_flop_2 {u_csr.g_way_disable.mask_q\[1\]$_SDFFE_PP0P_} {D eco_w2 QN spare_g13_flop_2_scan_q}
eco_flop spare_g14_flop_1 {u_csr.g_way_disable.mask_q\[3\]$_SDFFE_PP0P_} {D eco_w4 QN spare_g14_flop_1_scan_q}
eco_flop spare_g14_flop_2 {u_csr.g_way_disable.mask_q\[2\]$_SDFFE_PP0P_} {D eco_w3 QN spare_g14_flop_2_scan_q}
eco_flop spare_g18_flop_1 {u_csr.g_way_disable.active_q\[1\]$_SDFFE_PP0P_} {D eco_w6 QN spare_g18_flop_1_scan_q}
eco_flop spare_g18_flop_2 {u_csr.g_way_disable.mask_q\[0\]$_SDFFE_PP0P_} {D eco_w1 QN spare_g18_flop_2_scan_q}
eco_flop spare_g20_flop_1 {u_csr.g_way_disable.active_q\[0\]$_SDFFE_PP0P_} {D eco_w5 QN spare_g20_flop_1_scan_q}
eco_flop spare_g20_flop_2 {u_csr.g_way_disable.active_q\[2\]$_SDFFE_PP0P_} {D eco_w7 QN spare_g20_flop_2_scan_q}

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
eco_move _48748_ B _10578_ eco_tag_valid_on_0
eco_move {u_resolve.valid_q\[0\]$_DFF_P_} D _10578_ eco_tag_valid_on_0
eco_move remap3910 A _10578_ eco_tag_valid_on_0
eco_move _40131_ A _10612_ eco_tag_valid_on_1
eco_move {u_resolve.valid_q\[1\]$_DFF_P_} D _10612_ eco_tag_valid_on_1
eco_move _40397_ B _10646_ eco_tag_valid_on_2
eco_move _40100_ A _10646_ eco_tag_valid_on_2
eco_move {u_resolve.valid_q\[2\]$_DFF_P_} D _10646_ eco_tag_valid_on_2
eco_move _48891_ B _10680_ eco_tag_valid_on_3
eco_move _42325_ E _10680_ eco_tag_valid_on_3
eco_move {u_resolve.valid_q\[3\]$_DFF_P_} D _10680_ eco_tag_valid_on_3
eco_move _35505_ A _06183_ eco_taken_n_0
eco_move _35304_ B1 _06183_ eco_taken_n_0
eco_move _35298_ A _06183_ eco_taken_n_0
eco_move _35507_ B3 _06184_ eco_taken_n_1
eco_move _35298_ B _06184_ eco_taken_n_1
eco_move _35514_ B2 _06185_ eco_taken_n_2
eco_move _35299_ A _06185_ eco_taken_n_2
eco_move _35519_ A3 _06186_ eco_taken_n_3
eco_move _35519_ A2 _06186_ eco_taken_n_3
eco_move _35301_ A _06186_ eco_taken_n_3
eco_repin u_way0.u_tag_ram.u_macro we_in eco_tag_we_0
eco_repin u_way1.u_tag_ram.u_macro we_in eco_tag_we_1
eco_repin u_way2.u_tag_ram.u_macro we_in eco_tag_we_2
eco_repin u_way3.u_tag_ram.u_macro we_in eco_tag_we_3
eco_repin u_way0.u_data_ram.u_macro we_in eco_data_we_0
eco_repin u_way1.u_data_ram.u_macro we_in eco_data_we_1
eco_repin u_way2.u_data_ram.u_macro we_in eco_data_we_2
eco_repin u_way3.u_data_ram.u_macro we_in eco_data_we_3
