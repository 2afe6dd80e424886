# churn_eac_base, routed eco.def of release 1.3, Manhattan between cell centres, um
# 460 free spares in 23 groups

u_resolve.hold_q[0] at (49.2, 41.2)
  nearest groups: g09 10.1, g06 11.8, g08 20.1
  AND2x2_ASAP7_75t_L     spare_g09_and2_1            9.7
  AOI21x1_ASAP7_75t_L    spare_g09_aoi21_1          10.9
  AOI22x1_ASAP7_75t_L    spare_g09_aoi22_1          10.3
  BUFx4f_ASAP7_75t_L     spare_g09_buf_1             9.2
  HB1xp67_ASAP7_75t_R    spare_g09_delay_1           8.8
  INVx1_ASAP7_75t_L      spare_g09_inv_1             9.0
  NAND2x1_ASAP7_75t_L    spare_g09_nand2_2           9.0
  NAND3x1_ASAP7_75t_L    spare_g09_nand3_1          10.9
  NOR2x1_ASAP7_75t_L     spare_g09_nor2_2            9.9
  NOR3x1_ASAP7_75t_L     spare_g09_nor3_1           11.8
  OAI21x1_ASAP7_75t_L    spare_g09_oai21_1           9.4
  OR2x2_ASAP7_75t_L      spare_g09_or2_1             8.5
  SDFHx1_ASAP7_75t_R     spare_g09_flop_1           10.4
  XNOR2x1_ASAP7_75t_L    spare_g09_xnor2_1          11.9
  XOR2x1_ASAP7_75t_L     spare_g09_xor2_1           11.5

u_resolve.hold_q[1] at (50.4, 44.7)
  nearest groups: g09 7.8, g08 15.4, g06 16.5
  AND2x2_ASAP7_75t_L     spare_g09_and2_1            7.4
  AOI21x1_ASAP7_75t_L    spare_g09_aoi21_1           8.6
  AOI22x1_ASAP7_75t_L    spare_g09_aoi22_1           8.0
  BUFx4f_ASAP7_75t_L     spare_g09_buf_1             6.8
  HB1xp67_ASAP7_75t_R    spare_g09_delay_1           6.5
  INVx1_ASAP7_75t_L      spare_g09_inv_1             5.9
  NAND2x1_ASAP7_75t_L    spare_g09_nand2_2           6.7
  NAND3x1_ASAP7_75t_L    spare_g09_nand3_1           8.5
  NOR2x1_ASAP7_75t_L     spare_g09_nor2_2            7.5
  NOR3x1_ASAP7_75t_L     spare_g09_nor3_1            9.5
  OAI21x1_ASAP7_75t_L    spare_g09_oai21_1           7.1
  OR2x2_ASAP7_75t_L      spare_g09_or2_1             6.2
  SDFHx1_ASAP7_75t_R     spare_g09_flop_1            8.0
  XNOR2x1_ASAP7_75t_L    spare_g09_xnor2_1           9.5
  XOR2x1_ASAP7_75t_L     spare_g09_xor2_1            9.2

u_resolve.hold_q[2] at (62.9, 43.6)
  nearest groups: g08 4.0, g09 21.4, g06 28.0
  AND2x2_ASAP7_75t_L     spare_g08_and2_1            4.9
  AOI21x1_ASAP7_75t_L    spare_g08_aoi21_1           4.6
  AOI22x1_ASAP7_75t_L    spare_g08_aoi22_1           4.1
  BUFx4f_ASAP7_75t_L     spare_g08_buf_1             3.3
  HB1xp67_ASAP7_75t_R    spare_g08_delay_1           4.1
  INVx1_ASAP7_75t_L      spare_g08_inv_1             4.3
  NAND2x1_ASAP7_75t_L    spare_g08_nand2_2           3.9
  NAND3x1_ASAP7_75t_L    spare_g08_nand3_1           4.7
  NOR2x1_ASAP7_75t_L     spare_g08_nor2_2            4.4
  NOR3x1_ASAP7_75t_L     spare_g08_nor3_1            5.2
  OAI21x1_ASAP7_75t_L    spare_g08_oai21_1           3.5
  OR2x2_ASAP7_75t_L      spare_g08_or2_1             4.0
  SDFHx1_ASAP7_75t_R     spare_g08_flop_1            4.4
  XNOR2x1_ASAP7_75t_L    spare_g08_xnor2_1           5.9
  XOR2x1_ASAP7_75t_L     spare_g08_xor2_1            5.7

u_resolve.hold_q[3] at (94.9, 41.2)
  nearest groups: g13 8.5, g10 10.3, g12 22.5
  AND2x2_ASAP7_75t_L     spare_g13_and2_1            9.4
  AOI21x1_ASAP7_75t_L    spare_g13_aoi21_1           8.9
  AOI22x1_ASAP7_75t_L    spare_g13_aoi22_1           8.5
  BUFx4f_ASAP7_75t_L     spare_g13_buf_1             8.7
  HB1xp67_ASAP7_75t_R    spare_g13_delay_2           8.8
  INVx1_ASAP7_75t_L      spare_g13_inv_2             9.0
  NAND2x1_ASAP7_75t_L    spare_g13_nand2_2           7.8
  NAND3x1_ASAP7_75t_L    spare_g13_nand3_1           8.9
  NOR2x1_ASAP7_75t_L     spare_g13_nor2_1            9.0
  NOR3x1_ASAP7_75t_L     spare_g13_nor3_1            8.4
  OAI21x1_ASAP7_75t_L    spare_g13_oai21_1           7.4
  OR2x2_ASAP7_75t_L      spare_g13_or2_1             8.1
  SDFHx1_ASAP7_75t_R     spare_g13_flop_1            8.0
  XNOR2x1_ASAP7_75t_L    spare_g13_xnor2_1          10.0
  XOR2x1_ASAP7_75t_L     spare_g13_xor2_1            9.5

u_resolve.hit_q[0] at (46.5, 39.8)
  nearest groups: g06 9.1, g09 12.0, g08 24.1
  AND2x2_ASAP7_75t_L     spare_g06_and2_1            9.1
  AOI21x1_ASAP7_75t_L    spare_g06_aoi21_1           8.7
  AOI22x1_ASAP7_75t_L    spare_g06_aoi22_1           9.0
  BUFx4f_ASAP7_75t_L     spare_g06_buf_1             9.3
  HB1xp67_ASAP7_75t_R    spare_g06_delay_2           9.7
  INVx1_ASAP7_75t_L      spare_g06_inv_2             9.9
  NAND2x1_ASAP7_75t_L    spare_g06_nand2_1           9.0
  NAND3x1_ASAP7_75t_L    spare_g06_nand3_1           8.0
  NOR2x1_ASAP7_75t_L     spare_g06_nor2_2            9.4
  NOR3x1_ASAP7_75t_L     spare_g06_nor3_1            8.2
  OAI21x1_ASAP7_75t_L    spare_g06_oai21_1           9.6
  OR2x2_ASAP7_75t_L      spare_g06_or2_1            10.6
  SDFHx1_ASAP7_75t_R     spare_g06_flop_2            8.9
  XNOR2x1_ASAP7_75t_L    spare_g06_xnor2_1           8.7
  XOR2x1_ASAP7_75t_L     spare_g06_xor2_1            8.4

u_resolve.hit_q[1] at (46.3, 41.2)
  nearest groups: g06 10.7, g09 10.9, g08 23.0
  AND2x2_ASAP7_75t_L     spare_g06_and2_1           10.7
  AOI21x1_ASAP7_75t_L    spare_g06_aoi21_1          10.2
  AOI22x1_ASAP7_75t_L    spare_g06_aoi22_1          10.6
  BUFx4f_ASAP7_75t_L     spare_g09_buf_1             9.9
  HB1xp67_ASAP7_75t_R    spare_g09_delay_1          10.8
  INVx1_ASAP7_75t_L      spare_g06_inv_2            11.4
  NAND2x1_ASAP7_75t_L    spare_g09_nand2_2          10.6
  NAND3x1_ASAP7_75t_L    spare_g06_nand3_1           9.6
  NOR2x1_ASAP7_75t_L     spare_g06_nor2_2           11.0
  NOR3x1_ASAP7_75t_L     spare_g06_nor3_1            9.7
  OAI21x1_ASAP7_75t_L    spare_g09_oai21_1          10.2
  OR2x2_ASAP7_75t_L      spare_g09_or2_1            11.1
  SDFHx1_ASAP7_75t_R     spare_g09_flop_2            9.0
  XNOR2x1_ASAP7_75t_L    spare_g06_xnor2_1           9.8
  XOR2x1_ASAP7_75t_L     spare_g06_xor2_1            9.5

u_resolve.hit_q[2] at (57.6, 42.0)
  nearest groups: g08 10.9, g09 17.7, g06 21.0
  AND2x2_ASAP7_75t_L     spare_g08_and2_1           11.9
  AOI21x1_ASAP7_75t_L    spare_g08_aoi21_1          11.5
  AOI22x1_ASAP7_75t_L    spare_g08_aoi22_1          10.9
  BUFx4f_ASAP7_75t_L     spare_g08_buf_1            10.2
  HB1xp67_ASAP7_75t_R    spare_g08_delay_1          11.1
  INVx1_ASAP7_75t_L      spare_g08_inv_1            11.3
  NAND2x1_ASAP7_75t_L    spare_g08_nand2_2          10.8
  NAND3x1_ASAP7_75t_L    spare_g08_nand3_1          10.4
  NOR2x1_ASAP7_75t_L     spare_g08_nor2_2           11.4
  NOR3x1_ASAP7_75t_L     spare_g08_nor3_1           10.9
  OAI21x1_ASAP7_75t_L    spare_g08_oai21_1          10.4
  OR2x2_ASAP7_75t_L      spare_g08_or2_1            10.9
  SDFHx1_ASAP7_75t_R     spare_g08_flop_1            9.6
  XNOR2x1_ASAP7_75t_L    spare_g08_xnor2_1          10.3
  XOR2x1_ASAP7_75t_L     spare_g08_xor2_1            9.9

u_resolve.hit_q[3] at (57.4, 40.4)
  nearest groups: g08 12.7, g09 19.2, g06 19.2
  AND2x2_ASAP7_75t_L     spare_g08_and2_1           13.7
  AOI21x1_ASAP7_75t_L    spare_g08_aoi21_1          13.3
  AOI22x1_ASAP7_75t_L    spare_g08_aoi22_1          12.7
  BUFx4f_ASAP7_75t_L     spare_g08_buf_1            12.0
  HB1xp67_ASAP7_75t_R    spare_g08_delay_1          12.9
  INVx1_ASAP7_75t_L      spare_g08_inv_1            13.1
  NAND2x1_ASAP7_75t_L    spare_g08_nand2_2          12.6
  NAND3x1_ASAP7_75t_L    spare_g08_nand3_1          12.2
  NOR2x1_ASAP7_75t_L     spare_g08_nor2_2           13.1
  NOR3x1_ASAP7_75t_L     spare_g08_nor3_1           12.7
  OAI21x1_ASAP7_75t_L    spare_g08_oai21_1          12.2
  OR2x2_ASAP7_75t_L      spare_g08_or2_1            12.7
  SDFHx1_ASAP7_75t_R     spare_g08_flop_1           11.3
  XNOR2x1_ASAP7_75t_L    spare_g08_xnor2_1          12.1
  XOR2x1_ASAP7_75t_L     spare_g08_xor2_1           11.7

ev_parity driver (AND3x1_ASAP7_75t_R) at (82.8, 93.8)
  nearest groups: g20 22.7, g21 24.8, g02 48.6
  AND2x2_ASAP7_75t_L     spare_g20_and2_1           22.6
  AOI21x1_ASAP7_75t_L    spare_g20_aoi21_1          23.2
  AOI22x1_ASAP7_75t_L    spare_g20_aoi22_1          23.0
  BUFx4f_ASAP7_75t_L     spare_g20_buf_1            22.5
  HB1xp67_ASAP7_75t_R    spare_g20_delay_1          21.7
  INVx1_ASAP7_75t_L      spare_g20_inv_2            21.6
  NAND2x1_ASAP7_75t_L    spare_g20_nand2_2          21.7
  NAND3x1_ASAP7_75t_L    spare_g20_nand3_1          23.6
  NOR2x1_ASAP7_75t_L     spare_g20_nor2_1           22.1
  NOR3x1_ASAP7_75t_L     spare_g20_nor3_1           23.7
  OAI21x1_ASAP7_75t_L    spare_g20_oai21_1          22.3
  OR2x2_ASAP7_75t_L      spare_g20_or2_1            21.4
  SDFHx1_ASAP7_75t_R     spare_g21_flop_2           23.1
  XNOR2x1_ASAP7_75t_L    spare_g21_xnor2_1          24.1
  XOR2x1_ASAP7_75t_L     spare_g21_xor2_1           23.4

lookup decode (_15555_, INVx2_ASAP7_75t_R) at (118.3, 94.4)
  nearest groups: g22 15.0, g02 23.5, g04 25.6
  AND2x2_ASAP7_75t_L     spare_g22_and2_1           16.3
  AOI21x1_ASAP7_75t_L    spare_g22_aoi21_1          15.4
  AOI22x1_ASAP7_75t_L    spare_g22_aoi22_1          14.9
  BUFx4f_ASAP7_75t_L     spare_g22_buf_1            14.0
  HB1xp67_ASAP7_75t_R    spare_g22_delay_1          15.2
  INVx1_ASAP7_75t_L      spare_g22_inv_1            15.6
  NAND2x1_ASAP7_75t_L    spare_g22_nand2_2          14.4
  NAND3x1_ASAP7_75t_L    spare_g22_nand3_1          14.3
  NOR2x1_ASAP7_75t_L     spare_g22_nor2_1           14.9
  NOR3x1_ASAP7_75t_L     spare_g22_nor3_1           15.0
  OAI21x1_ASAP7_75t_L    spare_g22_oai21_1          14.5
  OR2x2_ASAP7_75t_L      spare_g22_or2_1            15.4
  SDFHx1_ASAP7_75t_R     spare_g22_flop_1           13.6
  XNOR2x1_ASAP7_75t_L    spare_g22_xnor2_1          14.6
  XOR2x1_ASAP7_75t_L     spare_g22_xor2_1           14.4

u_csr register block, mean of 509 cells at (137.5, 111.8)
  nearest groups: g01 0.9, g05 11.1, g04 12.1
  AND2x2_ASAP7_75t_L     spare_g01_and2_1            0.6
  AOI21x1_ASAP7_75t_L    spare_g01_aoi21_1           0.4
  AOI22x1_ASAP7_75t_L    spare_g01_aoi22_1           0.9
  BUFx4f_ASAP7_75t_L     spare_g01_buf_1             1.1
  HB1xp67_ASAP7_75t_R    spare_g01_delay_2           1.2
  INVx1_ASAP7_75t_L      spare_g01_inv_2             1.3
  NAND2x1_ASAP7_75t_L    spare_g01_nand2_1           0.2
  NAND3x1_ASAP7_75t_L    spare_g01_nand3_1           1.5
  NOR2x1_ASAP7_75t_L     spare_g01_nor2_2            0.9
  NOR3x1_ASAP7_75t_L     spare_g01_nor3_1            0.9
  OAI21x1_ASAP7_75t_L    spare_g01_oai21_1           1.4
  OR2x2_ASAP7_75t_L      spare_g01_or2_1             1.8
  SDFHx1_ASAP7_75t_R     spare_g01_flop_2            2.0
  XNOR2x1_ASAP7_75t_L    spare_g01_xnor2_1           1.9
  XOR2x1_ASAP7_75t_L     spare_g01_xor2_1            2.1

u_csr.read_data_q[0] at (125.9, 115.4)
  nearest groups: g04 3.2, g22 13.6, g01 15.8
  AND2x2_ASAP7_75t_L     spare_g04_and2_1            3.2
  AOI21x1_ASAP7_75t_L    spare_g04_aoi21_1           2.8
  AOI22x1_ASAP7_75t_L    spare_g04_aoi22_1           3.0
  BUFx4f_ASAP7_75t_L     spare_g04_buf_1             3.3
  HB1xp67_ASAP7_75t_R    spare_g04_delay_1           4.0
  INVx1_ASAP7_75t_L      spare_g04_inv_2             4.2
  NAND2x1_ASAP7_75t_L    spare_g04_nand2_1           3.4
  NAND3x1_ASAP7_75t_L    spare_g04_nand3_1           3.5
  NOR2x1_ASAP7_75t_L     spare_g04_nor2_1            3.7
  NOR3x1_ASAP7_75t_L     spare_g04_nor3_1            3.1
  OAI21x1_ASAP7_75t_L    spare_g04_oai21_1           3.6
  OR2x2_ASAP7_75t_L      spare_g04_or2_1             4.3
  SDFHx1_ASAP7_75t_R     spare_g04_flop_2            4.1
  XNOR2x1_ASAP7_75t_L    spare_g04_xnor2_1           4.0
  XOR2x1_ASAP7_75t_L     spare_g04_xor2_1            4.7

u_csr.read_data_q[1] at (125.1, 115.2)
  nearest groups: g04 3.7, g22 12.6, g02 15.1
  AND2x2_ASAP7_75t_L     spare_g04_and2_1            3.7
  AOI21x1_ASAP7_75t_L    spare_g04_aoi21_1           3.3
  AOI22x1_ASAP7_75t_L    spare_g04_aoi22_1           3.5
  BUFx4f_ASAP7_75t_L     spare_g04_buf_1             3.8
  HB1xp67_ASAP7_75t_R    spare_g04_delay_1           4.5
  INVx1_ASAP7_75t_L      spare_g04_inv_2             4.6
  NAND2x1_ASAP7_75t_L    spare_g04_nand2_1           3.9
  NAND3x1_ASAP7_75t_L    spare_g04_nand3_1           2.9
  NOR2x1_ASAP7_75t_L     spare_g04_nor2_1            4.2
  NOR3x1_ASAP7_75t_L     spare_g04_nor3_1            2.8
  OAI21x1_ASAP7_75t_L    spare_g04_oai21_1           4.1
  OR2x2_ASAP7_75t_L      spare_g04_or2_1             4.8
  SDFHx1_ASAP7_75t_R     spare_g04_flop_2            3.0
  XNOR2x1_ASAP7_75t_L    spare_g04_xnor2_1           3.0
  XOR2x1_ASAP7_75t_L     spare_g04_xor2_1            3.6

u_csr.read_data_q[2] at (127.7, 115.4)
  nearest groups: g04 4.9, g01 14.0, g22 15.5
  AND2x2_ASAP7_75t_L     spare_g04_and2_1            4.0
  AOI21x1_ASAP7_75t_L    spare_g04_aoi21_1           4.4
  AOI22x1_ASAP7_75t_L    spare_g04_aoi22_1           4.8
  BUFx4f_ASAP7_75t_L     spare_g04_buf_1             5.0
  HB1xp67_ASAP7_75t_R    spare_g04_delay_2           4.1
  INVx1_ASAP7_75t_L      spare_g04_inv_2             3.6
  NAND2x1_ASAP7_75t_L    spare_g04_nand2_1           4.3
  NAND3x1_ASAP7_75t_L    spare_g04_nand3_1           5.3
  NOR2x1_ASAP7_75t_L     spare_g04_nor2_2            4.0
  NOR3x1_ASAP7_75t_L     spare_g04_nor3_1            4.9
  OAI21x1_ASAP7_75t_L    spare_g04_oai21_1           5.3
  OR2x2_ASAP7_75t_L      spare_g04_or2_1             4.6
  SDFHx1_ASAP7_75t_R     spare_g04_flop_2            5.9
  XNOR2x1_ASAP7_75t_L    spare_g04_xnor2_1           5.9
  XOR2x1_ASAP7_75t_L     spare_g04_xor2_1            6.5

u_csr.read_data_q[3] at (130.5, 116.0)
  nearest groups: g04 8.2, g01 11.7, g22 18.8
  AND2x2_ASAP7_75t_L     spare_g04_and2_1            7.4
  AOI21x1_ASAP7_75t_L    spare_g04_aoi21_1           7.7
  AOI22x1_ASAP7_75t_L    spare_g04_aoi22_1           8.1
  BUFx4f_ASAP7_75t_L     spare_g04_buf_1             8.3
  HB1xp67_ASAP7_75t_R    spare_g04_delay_2           7.5
  INVx1_ASAP7_75t_L      spare_g04_inv_2             7.0
  NAND2x1_ASAP7_75t_L    spare_g04_nand2_1           7.7
  NAND3x1_ASAP7_75t_L    spare_g04_nand3_1           8.7
  NOR2x1_ASAP7_75t_L     spare_g04_nor2_2            7.4
  NOR3x1_ASAP7_75t_L     spare_g04_nor3_1            8.3
  OAI21x1_ASAP7_75t_L    spare_g04_oai21_1           8.6
  OR2x2_ASAP7_75t_L      spare_g04_or2_1             7.9
  SDFHx1_ASAP7_75t_R     spare_g04_flop_2            9.2
  XNOR2x1_ASAP7_75t_L    spare_g04_xnor2_1           9.2
  XOR2x1_ASAP7_75t_L     spare_g04_xor2_1            9.9

group centres
  g01 (137.4, 111.1)
  g02 (112.8, 112.4)
  g03 (157.7, 110.8)
  g04 (126.0, 112.3)
  g05 (147.9, 112.6)
  g06 (47.2, 31.4)
  g07 (62.9, 6.0)
  g08 (62.9, 47.5)
  g09 (48.1, 50.2)
  g10 (95.4, 31.4)
  g11 (110.7, 6.0)
  g12 (110.9, 47.7)
  g13 (95.3, 49.2)
  g14 (17.4, 18.1)
  g15 (17.1, 46.2)
  g16 (16.2, 75.1)
  g17 (153.4, 75.5)
  g18 (17.0, 103.7)
  g19 (43.6, 103.7)
  g20 (69.5, 103.2)
  g21 (98.5, 103.0)
  g22 (125.1, 102.6)
  g23 (149.9, 102.2)
