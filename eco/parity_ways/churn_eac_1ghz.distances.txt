# churn_eac_1ghz_base, routed eco.def of release 1.3, Manhattan between cell centres, um
# 460 free spares in 23 groups

u_resolve.hold_q[0] at (48.9, 9.6)
  nearest groups: g06 3.4, g13 15.9, g08 18.2
  AND2x2_ASAP7_75t_L     spare_g06_and2_1            3.4
  AOI21x1_ASAP7_75t_L    spare_g06_aoi21_1           4.5
  AOI22x1_ASAP7_75t_L    spare_g06_aoi22_1           3.6
  BUFx4f_ASAP7_75t_L     spare_g06_buf_1             3.3
  HB1xp67_ASAP7_75t_R    spare_g06_delay_1           2.3
  INVx1_ASAP7_75t_L      spare_g06_inv_1             2.2
  NAND2x1_ASAP7_75t_L    spare_g06_nand2_2           2.7
  NAND3x1_ASAP7_75t_L    spare_g06_nand3_1           4.2
  NOR2x1_ASAP7_75t_L     spare_g06_nor2_1            2.9
  NOR3x1_ASAP7_75t_L     spare_g06_nor3_1            5.1
  OAI21x1_ASAP7_75t_L    spare_g06_oai21_1           2.7
  OR2x2_ASAP7_75t_L      spare_g06_or2_1             1.7
  SDFHx1_ASAP7_75t_R     spare_g06_flop_1            3.6
  XNOR2x1_ASAP7_75t_L    spare_g06_xnor2_1           5.4
  XOR2x1_ASAP7_75t_L     spare_g06_xor2_1            4.8

u_resolve.hold_q[1] at (50.2, 39.6)
  nearest groups: g02 1.8, g11 11.6, g07 12.2
  AND2x2_ASAP7_75t_L     spare_g02_and2_1            2.9
  AOI21x1_ASAP7_75t_L    spare_g02_aoi21_1           2.1
  AOI22x1_ASAP7_75t_L    spare_g02_aoi22_1           2.0
  BUFx4f_ASAP7_75t_L     spare_g02_buf_1             1.4
  HB1xp67_ASAP7_75t_R    spare_g02_delay_2           2.5
  INVx1_ASAP7_75t_L      spare_g02_inv_2             2.6
  NAND2x1_ASAP7_75t_L    spare_g02_nand2_2           2.1
  NAND3x1_ASAP7_75t_L    spare_g02_nand3_1           1.5
  NOR2x1_ASAP7_75t_L     spare_g02_nor2_1            2.3
  NOR3x1_ASAP7_75t_L     spare_g02_nor3_1            1.5
  OAI21x1_ASAP7_75t_L    spare_g02_oai21_1           1.7
  OR2x2_ASAP7_75t_L      spare_g02_or2_1             2.7
  SDFHx1_ASAP7_75t_R     spare_g02_flop_2            0.4
  XNOR2x1_ASAP7_75t_L    spare_g02_xnor2_1           0.8
  XOR2x1_ASAP7_75t_L     spare_g02_xor2_1            0.8

u_resolve.hold_q[2] at (95.0, 2.8)
  nearest groups: g10 12.8, g08 34.7, g13 37.0
  AND2x2_ASAP7_75t_L     spare_g10_and2_1           14.2
  AOI21x1_ASAP7_75t_L    spare_g10_aoi21_1          13.4
  AOI22x1_ASAP7_75t_L    spare_g10_aoi22_1          13.4
  BUFx4f_ASAP7_75t_L     spare_g10_buf_1            12.4
  HB1xp67_ASAP7_75t_R    spare_g10_delay_1          13.2
  INVx1_ASAP7_75t_L      spare_g10_inv_2            13.6
  NAND2x1_ASAP7_75t_L    spare_g10_nand2_2          12.1
  NAND3x1_ASAP7_75t_L    spare_g10_nand3_1          12.7
  NOR2x1_ASAP7_75t_L     spare_g10_nor2_1           12.8
  NOR3x1_ASAP7_75t_L     spare_g10_nor3_1           13.0
  OAI21x1_ASAP7_75t_L    spare_g10_oai21_1          12.0
  OR2x2_ASAP7_75t_L      spare_g10_or2_1            13.0
  SDFHx1_ASAP7_75t_R     spare_g10_flop_1           11.1
  XNOR2x1_ASAP7_75t_L    spare_g10_xnor2_1          11.4
  XOR2x1_ASAP7_75t_L     spare_g10_xor2_1           11.3

u_resolve.hold_q[3] at (94.7, 51.7)
  nearest groups: g12 7.2, g09 33.5, g11 45.1
  AND2x2_ASAP7_75t_L     spare_g12_and2_1            7.2
  AOI21x1_ASAP7_75t_L    spare_g12_aoi21_1           6.4
  AOI22x1_ASAP7_75t_L    spare_g12_aoi22_1           7.0
  BUFx4f_ASAP7_75t_L     spare_g12_buf_1             7.4
  HB1xp67_ASAP7_75t_R    spare_g12_delay_2           7.7
  INVx1_ASAP7_75t_L      spare_g12_inv_1             8.3
  NAND2x1_ASAP7_75t_L    spare_g12_nand2_1           6.8
  NAND3x1_ASAP7_75t_L    spare_g12_nand3_1           6.5
  NOR2x1_ASAP7_75t_L     spare_g12_nor2_2            7.5
  NOR3x1_ASAP7_75t_L     spare_g12_nor3_1            6.3
  OAI21x1_ASAP7_75t_L    spare_g12_oai21_1           8.0
  OR2x2_ASAP7_75t_L      spare_g12_or2_1             8.7
  SDFHx1_ASAP7_75t_R     spare_g12_flop_2            6.5
  XNOR2x1_ASAP7_75t_L    spare_g12_xnor2_1           5.5
  XOR2x1_ASAP7_75t_L     spare_g12_xor2_1            5.8

u_resolve.hit_q[0] at (49.4, 39.3)
  nearest groups: g02 2.9, g07 11.6, g11 12.7
  AND2x2_ASAP7_75t_L     spare_g02_and2_1            4.0
  AOI21x1_ASAP7_75t_L    spare_g02_aoi21_1           3.2
  AOI22x1_ASAP7_75t_L    spare_g02_aoi22_1           3.1
  BUFx4f_ASAP7_75t_L     spare_g02_buf_1             2.5
  HB1xp67_ASAP7_75t_R    spare_g02_delay_2           3.5
  INVx1_ASAP7_75t_L      spare_g02_inv_2             3.7
  NAND2x1_ASAP7_75t_L    spare_g02_nand2_2           2.6
  NAND3x1_ASAP7_75t_L    spare_g02_nand3_1           2.5
  NOR2x1_ASAP7_75t_L     spare_g02_nor2_1            3.4
  NOR3x1_ASAP7_75t_L     spare_g02_nor3_1            2.6
  OAI21x1_ASAP7_75t_L    spare_g02_oai21_1           2.2
  OR2x2_ASAP7_75t_L      spare_g02_or2_1             3.3
  SDFHx1_ASAP7_75t_R     spare_g02_flop_2            1.2
  XNOR2x1_ASAP7_75t_L    spare_g02_xnor2_1           1.9
  XOR2x1_ASAP7_75t_L     spare_g02_xor2_1            1.9

u_resolve.hit_q[1] at (49.5, 40.1)
  nearest groups: g02 2.3, g07 10.9, g11 11.7
  AND2x2_ASAP7_75t_L     spare_g02_and2_1            3.1
  AOI21x1_ASAP7_75t_L    spare_g02_aoi21_1           2.2
  AOI22x1_ASAP7_75t_L    spare_g02_aoi22_1           2.2
  BUFx4f_ASAP7_75t_L     spare_g02_buf_1             2.7
  HB1xp67_ASAP7_75t_R    spare_g02_delay_2           2.6
  INVx1_ASAP7_75t_L      spare_g02_inv_2             2.8
  NAND2x1_ASAP7_75t_L    spare_g02_nand2_1           3.1
  NAND3x1_ASAP7_75t_L    spare_g02_nand3_1           1.6
  NOR2x1_ASAP7_75t_L     spare_g02_nor2_2            2.8
  NOR3x1_ASAP7_75t_L     spare_g02_nor3_1            1.7
  OAI21x1_ASAP7_75t_L    spare_g02_oai21_1           2.9
  OR2x2_ASAP7_75t_L      spare_g02_or2_1             4.0
  SDFHx1_ASAP7_75t_R     spare_g02_flop_2            0.8
  XNOR2x1_ASAP7_75t_L    spare_g02_xnor2_1           1.0
  XOR2x1_ASAP7_75t_L     spare_g02_xor2_1            1.0

u_resolve.hit_q[2] at (51.2, 40.6)
  nearest groups: g02 1.2, g11 9.5, g07 12.1
  AND2x2_ASAP7_75t_L     spare_g02_and2_1            1.4
  AOI21x1_ASAP7_75t_L    spare_g02_aoi21_1           0.6
  AOI22x1_ASAP7_75t_L    spare_g02_aoi22_1           1.1
  BUFx4f_ASAP7_75t_L     spare_g02_buf_1             1.5
  HB1xp67_ASAP7_75t_R    spare_g02_delay_2           1.5
  INVx1_ASAP7_75t_L      spare_g02_inv_2             1.7
  NAND2x1_ASAP7_75t_L    spare_g02_nand2_1           0.8
  NAND3x1_ASAP7_75t_L    spare_g02_nand3_1           0.6
  NOR2x1_ASAP7_75t_L     spare_g02_nor2_2            1.1
  NOR3x1_ASAP7_75t_L     spare_g02_nor3_1            0.5
  OAI21x1_ASAP7_75t_L    spare_g02_oai21_1           1.8
  OR2x2_ASAP7_75t_L      spare_g02_or2_1             2.8
  SDFHx1_ASAP7_75t_R     spare_g02_flop_1            1.8
  XNOR2x1_ASAP7_75t_L    spare_g02_xnor2_1           1.2
  XOR2x1_ASAP7_75t_L     spare_g02_xor2_1            1.2

u_resolve.hit_q[3] at (52.0, 40.9)
  nearest groups: g02 1.4, g11 8.4, g07 12.7
  AND2x2_ASAP7_75t_L     spare_g02_and2_1            0.8
  AOI21x1_ASAP7_75t_L    spare_g02_aoi21_1           1.1
  AOI22x1_ASAP7_75t_L    spare_g02_aoi22_1           1.2
  BUFx4f_ASAP7_75t_L     spare_g02_buf_1             1.8
  HB1xp67_ASAP7_75t_R    spare_g02_delay_2           0.9
  INVx1_ASAP7_75t_L      spare_g02_inv_2             1.1
  NAND2x1_ASAP7_75t_L    spare_g02_nand2_1           0.3
  NAND3x1_ASAP7_75t_L    spare_g02_nand3_1           1.7
  NOR2x1_ASAP7_75t_L     spare_g02_nor2_2            0.6
  NOR3x1_ASAP7_75t_L     spare_g02_nor3_1            1.7
  OAI21x1_ASAP7_75t_L    spare_g02_oai21_1           2.0
  OR2x2_ASAP7_75t_L      spare_g02_or2_1             2.2
  SDFHx1_ASAP7_75t_R     spare_g02_flop_1            2.9
  XNOR2x1_ASAP7_75t_L    spare_g02_xnor2_1           2.3
  XOR2x1_ASAP7_75t_L     spare_g02_xor2_1            2.3

ev_parity driver (AND3x1_ASAP7_75t_R) at (99.5, 81.7)
  nearest groups: g03 14.9, g21 23.6, g12 32.4
  AND2x2_ASAP7_75t_L     spare_g03_and2_1           16.0
  AOI21x1_ASAP7_75t_L    spare_g03_aoi21_1          15.3
  AOI22x1_ASAP7_75t_L    spare_g03_aoi22_1          15.1
  BUFx4f_ASAP7_75t_L     spare_g03_buf_1            14.5
  HB1xp67_ASAP7_75t_R    spare_g03_delay_1          15.2
  INVx1_ASAP7_75t_L      spare_g03_inv_1            15.7
  NAND2x1_ASAP7_75t_L    spare_g03_nand2_2          14.9
  NAND3x1_ASAP7_75t_L    spare_g03_nand3_1          14.2
  NOR2x1_ASAP7_75t_L     spare_g03_nor2_1           15.6
  NOR3x1_ASAP7_75t_L     spare_g03_nor3_1           14.6
  OAI21x1_ASAP7_75t_L    spare_g03_oai21_1          14.1
  OR2x2_ASAP7_75t_L      spare_g03_or2_1            15.4
  SDFHx1_ASAP7_75t_R     spare_g03_flop_1           13.1
  XNOR2x1_ASAP7_75t_L    spare_g03_xnor2_1          13.9
  XOR2x1_ASAP7_75t_L     spare_g03_xor2_1           13.6

lookup decode (_10943_, INVx5_ASAP7_75t_L) at (100.3, 86.0)
  nearest groups: g03 9.8, g21 20.1, g12 36.7
  AND2x2_ASAP7_75t_L     spare_g03_and2_1           10.9
  AOI21x1_ASAP7_75t_L    spare_g03_aoi21_1          10.2
  AOI22x1_ASAP7_75t_L    spare_g03_aoi22_1          10.0
  BUFx4f_ASAP7_75t_L     spare_g03_buf_1             9.4
  HB1xp67_ASAP7_75t_R    spare_g03_delay_1          10.1
  INVx1_ASAP7_75t_L      spare_g03_inv_1            10.6
  NAND2x1_ASAP7_75t_L    spare_g03_nand2_2           9.8
  NAND3x1_ASAP7_75t_L    spare_g03_nand3_1           9.1
  NOR2x1_ASAP7_75t_L     spare_g03_nor2_1           10.4
  NOR3x1_ASAP7_75t_L     spare_g03_nor3_1            9.5
  OAI21x1_ASAP7_75t_L    spare_g03_oai21_1           9.0
  OR2x2_ASAP7_75t_L      spare_g03_or2_1            10.3
  SDFHx1_ASAP7_75t_R     spare_g03_flop_1            8.0
  XNOR2x1_ASAP7_75t_L    spare_g03_xnor2_1           8.8
  XOR2x1_ASAP7_75t_L     spare_g03_xor2_1            8.5

u_csr register block, mean of 509 cells at (138.7, 111.3)
  nearest groups: g01 2.5, g05 15.2, g23 19.5
  AND2x2_ASAP7_75t_L     spare_g01_and2_1            2.5
  AOI21x1_ASAP7_75t_L    spare_g01_aoi21_1           3.2
  AOI22x1_ASAP7_75t_L    spare_g01_aoi22_1           2.8
  BUFx4f_ASAP7_75t_L     spare_g01_buf_1             2.8
  HB1xp67_ASAP7_75t_R    spare_g01_delay_2           2.0
  INVx1_ASAP7_75t_L      spare_g01_inv_1             1.3
  NAND2x1_ASAP7_75t_L    spare_g01_nand2_2           2.8
  NAND3x1_ASAP7_75t_L    spare_g01_nand3_1           3.4
  NOR2x1_ASAP7_75t_L     spare_g01_nor2_2            2.4
  NOR3x1_ASAP7_75t_L     spare_g01_nor3_1            3.7
  OAI21x1_ASAP7_75t_L    spare_g01_oai21_1           3.2
  OR2x2_ASAP7_75t_L      spare_g01_or2_1             2.6
  SDFHx1_ASAP7_75t_R     spare_g01_flop_1            3.7
  XNOR2x1_ASAP7_75t_L    spare_g01_xnor2_1           4.4
  XOR2x1_ASAP7_75t_L     spare_g01_xor2_1            4.1

u_csr.read_data_q[0] at (129.2, 114.6)
  nearest groups: g01 10.5, g04 12.0, g22 17.1
  AND2x2_ASAP7_75t_L     spare_g01_and2_1           10.4
  AOI21x1_ASAP7_75t_L    spare_g01_aoi21_1           9.7
  AOI22x1_ASAP7_75t_L    spare_g01_aoi22_1          10.1
  BUFx4f_ASAP7_75t_L     spare_g01_buf_1            11.0
  HB1xp67_ASAP7_75t_R    spare_g01_delay_2          10.9
  INVx1_ASAP7_75t_L      spare_g04_inv_2            10.6
  NAND2x1_ASAP7_75t_L    spare_g01_nand2_1          10.1
  NAND3x1_ASAP7_75t_L    spare_g01_nand3_1           9.5
  NOR2x1_ASAP7_75t_L     spare_g01_nor2_2           10.6
  NOR3x1_ASAP7_75t_L     spare_g01_nor3_1            9.2
  OAI21x1_ASAP7_75t_L    spare_g01_oai21_1          10.6
  OR2x2_ASAP7_75t_L      spare_g04_or2_1            12.1
  SDFHx1_ASAP7_75t_R     spare_g01_flop_2            9.3
  XNOR2x1_ASAP7_75t_L    spare_g01_xnor2_1           8.6
  XOR2x1_ASAP7_75t_L     spare_g01_xor2_1            8.8

u_csr.read_data_q[1] at (129.9, 115.2)
  nearest groups: g01 10.3, g04 13.2, g22 18.3
  AND2x2_ASAP7_75t_L     spare_g01_and2_1           10.3
  AOI21x1_ASAP7_75t_L    spare_g01_aoi21_1           9.6
  AOI22x1_ASAP7_75t_L    spare_g01_aoi22_1           9.9
  BUFx4f_ASAP7_75t_L     spare_g01_buf_1            10.8
  HB1xp67_ASAP7_75t_R    spare_g01_delay_2          10.8
  INVx1_ASAP7_75t_L      spare_g01_inv_2            11.1
  NAND2x1_ASAP7_75t_L    spare_g01_nand2_1          10.0
  NAND3x1_ASAP7_75t_L    spare_g01_nand3_1           9.3
  NOR2x1_ASAP7_75t_L     spare_g01_nor2_2           10.4
  NOR3x1_ASAP7_75t_L     spare_g01_nor3_1            9.1
  OAI21x1_ASAP7_75t_L    spare_g01_oai21_1          10.4
  OR2x2_ASAP7_75t_L      spare_g01_or2_1            12.1
  SDFHx1_ASAP7_75t_R     spare_g01_flop_2            9.1
  XNOR2x1_ASAP7_75t_L    spare_g01_xnor2_1           8.4
  XOR2x1_ASAP7_75t_L     spare_g01_xor2_1            8.7

u_csr.read_data_q[2] at (131.2, 115.2)
  nearest groups: g01 8.9, g04 14.6, g22 19.7
  AND2x2_ASAP7_75t_L     spare_g01_and2_1            8.9
  AOI21x1_ASAP7_75t_L    spare_g01_aoi21_1           8.2
  AOI22x1_ASAP7_75t_L    spare_g01_aoi22_1           8.6
  BUFx4f_ASAP7_75t_L     spare_g01_buf_1             9.5
  HB1xp67_ASAP7_75t_R    spare_g01_delay_2           9.4
  INVx1_ASAP7_75t_L      spare_g01_inv_2             9.8
  NAND2x1_ASAP7_75t_L    spare_g01_nand2_1           8.6
  NAND3x1_ASAP7_75t_L    spare_g01_nand3_1           8.0
  NOR2x1_ASAP7_75t_L     spare_g01_nor2_2            9.0
  NOR3x1_ASAP7_75t_L     spare_g01_nor3_1            7.7
  OAI21x1_ASAP7_75t_L    spare_g01_oai21_1           9.0
  OR2x2_ASAP7_75t_L      spare_g01_or2_1            10.7
  SDFHx1_ASAP7_75t_R     spare_g01_flop_2            7.8
  XNOR2x1_ASAP7_75t_L    spare_g01_xnor2_1           7.0
  XOR2x1_ASAP7_75t_L     spare_g01_xor2_1            7.3

u_csr.read_data_q[3] at (132.5, 117.0)
  nearest groups: g01 9.5, g04 17.7, g22 22.9
  AND2x2_ASAP7_75t_L     spare_g01_and2_1            9.5
  AOI21x1_ASAP7_75t_L    spare_g01_aoi21_1           8.8
  AOI22x1_ASAP7_75t_L    spare_g01_aoi22_1           9.2
  BUFx4f_ASAP7_75t_L     spare_g01_buf_1            10.1
  HB1xp67_ASAP7_75t_R    spare_g01_delay_2          10.0
  INVx1_ASAP7_75t_L      spare_g01_inv_2            10.4
  NAND2x1_ASAP7_75t_L    spare_g01_nand2_1           9.2
  NAND3x1_ASAP7_75t_L    spare_g01_nand3_1           8.6
  NOR2x1_ASAP7_75t_L     spare_g01_nor2_2            9.6
  NOR3x1_ASAP7_75t_L     spare_g01_nor3_1            8.3
  OAI21x1_ASAP7_75t_L    spare_g01_oai21_1           9.6
  OR2x2_ASAP7_75t_L      spare_g01_or2_1            11.3
  SDFHx1_ASAP7_75t_R     spare_g01_flop_2            8.4
  XNOR2x1_ASAP7_75t_L    spare_g01_xnor2_1           7.6
  XOR2x1_ASAP7_75t_L     spare_g01_xor2_1            7.9

group centres
  g01 (136.4, 111.3)
  g02 (51.6, 39.9)
  g03 (104.8, 91.3)
  g04 (119.2, 112.7)
  g05 (153.7, 111.0)
  g06 (47.3, 11.4)
  g07 (49.3, 50.8)
  g08 (62.9, 5.4)
  g09 (62.8, 50.1)
  g10 (103.3, 7.3)
  g11 (56.5, 44.9)
  g12 (99.9, 49.7)
  g13 (62.4, 7.2)
  g14 (17.8, 17.8)
  g15 (16.0, 45.1)
  g16 (16.7, 74.8)
  g17 (47.3, 76.2)
  g18 (17.0, 103.4)
  g19 (44.8, 103.1)
  g20 (70.1, 103.4)
  g21 (97.7, 103.5)
  g22 (124.3, 102.5)
  g23 (150.9, 103.9)
