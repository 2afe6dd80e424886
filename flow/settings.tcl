# Layout settings for churn_eac, by stage of the flow

proc setting_from_env {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

# Files
# The product (churn_eac, churn_eac_1ghz or churn_eac_512) picks the build
# folder. The constraints take its clock periods from its design
# description. Every setting up to the derivative's block at the end serves
# both grades, since the 1.0 GHz grade closed without one of its own.
set grade [setting_from_env FLOW_GRADE churn_eac]
set design_top churn_eac
set platform_dir [setting_from_env FLOW_PLATFORM build/platform]
set flow_dir [setting_from_env FLOW_DIR build/$grade/flow]
set netlist [setting_from_env FLOW_NETLIST build/$grade/synth/$design_top.v]
# Prefix of churn_eac's instances in the flat netlist
set instance_prefix ""
set sdc_file [setting_from_env FLOW_SDC constraints/func.sdc]
set thread_count [setting_from_env FLOW_THREADS 4]

# Inputs that the design reserves and leaves unread are named once, in the
# sign-off configuration's allowance
set unread_inputs_config [setting_from_env FLOW_UNREAD_INPUTS_CONFIG signoff/churn_eac_common.toml]

# Platform
set kit_tech_lef_name asap7_tech_1x_201209.lef
set derived_tech_lef_name asap7_tech_7lm.lef
set top_routing_layer M7
set vt_flavors {R L SL}
# Cell Liberty of each corner, by group and release. SS is the corner of
# placement and setup, FF of hold, TT of the clock slew limit.
set liberty_corners {SS FF TT}
set liberty_releases {
  AO     211120.lib.gz
  INVBUF 220122.lib.gz
  OA     211120.lib.gz
  SEQ    220123.lib
  SIMPLE 211120.lib.gz
}
set sram_masters {fakeram7_256x34 fakeram_256x64 fakeram7_256x32}
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

# Routing layers
set signal_layers M2-M7
set signal_bottom_layer [lindex [split $signal_layers -] 0]
set clock_layers M4-M7
set supply_top_layer M7

# Floorplan
set site asap7sc7p5t
set row_height 0.27
set site_width 0.054
# Outline of release 1.5, one for both grades (doc/plan.rst, "Area
# recovery"): 398 rows (107.460 um) by 2921 sites (157.734 um), so a die of
# 162.054 by 111.780 um (18,114 um2, 1.45:1). The rows hold the SRAM stack
# (85.27 um with its halo) and a north band of 22.19 um.
set core_rows 398
set core_sites 2921
# Cells and SRAMs of the synthesized netlist took 61.9% of that core in
# release 1.5 and take 63.0% at 1.0 GHz from release 1.8, after the miss
# tracker's admission logic. The regions' density limits below guard the
# routing, and the window's top leaves 1% of further growth.
set utilization_window {0.58 0.64}
# Highest standard-cell density of any floorplan region, in percent, once
# placed and on the routed layout
set region_density_placed 65
set region_density_routed 70
# Die to core margin: a multiple of the row height and of the M4 pitch, so
# that rows and SRAM pins share one grid with the south core edge.
set core_margin 2.16
# Die aspect, width to height, with the wide edges north and south
set aspect_window {1.35 1.45}

# SRAM columns, west to east, as tag, name pattern, master, orientation,
# column and row. Row 0 is flush with the south core edge, and each column
# is as wide as its widest SRAM.
set macro_plan {
  T0 {*u_way0*u_tag_ram*}   fakeram7_256x34 MY 0 0
  T1 {*u_way1*u_tag_ram*}   fakeram7_256x34 MY 0 1
  D0 {*u_way0*u_data_ram*}  fakeram_256x64  R0 1 0
  D1 {*u_way1*u_data_ram*}  fakeram_256x64  R0 1 1
  T2 {*u_way2*u_tag_ram*}   fakeram7_256x34 MY 2 0
  T3 {*u_way3*u_tag_ram*}   fakeram7_256x34 MY 2 1
  D2 {*u_way2*u_data_ram*}  fakeram_256x64  R0 3 0
  D3 {*u_way3*u_data_ram*}  fakeram_256x64  R0 3 1
  P  {*u_park*u_park_ram*}  fakeram_256x64  MY 4 0
  K  {*u_park*u_link_ram*}  fakeram7_256x32 MY 4 1
}
# Pitch of the two SRAM rows: the SRAM height of 42 um and two M4 pitches.
# Flush rows leave the lowest pin of an upper SRAM, 0.048 um above its
# edge, unroutable, and M4 wants 0.072 um between wide shapes, such as the
# SRAMs' obstructions and supply pins.
set macro_height 42.096
# Logic gaps around the macro columns, west to east: the west column, the
# two compare channels, the back-to-back gaps and the east column. Fixed
# gaps keep their widths, and the flexible one takes what the SRAMs and the
# fixed gaps leave.
# The channels keep their release 1.4 widths, the east column sits at its
# floor (14 um of rows, the row-cutting margin and the halo, with 0.3 um for
# snapping the SRAMs to their tracks), and the west column takes the rest.
set column_gaps {
  west     28.6 flexible
  channel0 20.41 fixed
  pair0     2.0 fixed
  channel1 20.41 fixed
  pair1     2.0 fixed
  east     16.3 fixed
}
# Row cut-out around each SRAM (x, y). The east column must keep at least
# min_row_segment of rows, because shorter rows beside a macro get no taps.
set macro_halo {1.0 1.08}
set min_row_segment 14.0
# Row cutting snaps to sites and counts the end caps, so a gap is planned
# with this much more than min_row_segment
set row_segment_margin 1.0
# SRAM pin centres on the M5 tracks (x) and the M4 tracks (y), as offset and pitch
set macro_grid_x {0.012 0.048}
set macro_grid_y {0.012 0.048}

# Pins as edge, share of the edge and ports in order, west to east on the
# north and south edges and south to north on the others. A product with a
# pin table takes every signal pin's place and shape from it instead.
set pin_layers {north M5 south M5 east M4 west M4}
set pin_depth 0.4
set pin_table ""
set pin_plan {
  west  {{0.05 0.95} {lookup_valid lookup_ready lookup_data*}}
  east  {{0.05 0.95} {send_valid send_ready send_data*}}
  north {{0.03 0.46} {miss_valid miss_ready miss_data* fill_valid fill_ready fill_data* inval_valid inval_ready inval_data*}}
  north {{0.48 0.52} {core_clk reg_clk core_rst_n reg_rst_n}}
  north {{0.55 0.97} {csr_req csr_write csr_addr* csr_wdata* csr_rdata* csr_ack}}
  south {{0.30 0.70} {scan_en scan_mode scan_in* scan_out*}}
}

# Taps
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25

# Power grid
set rail_width 0.018
# Layer, width, spacing, pitch and offset from the core's lower left
set stripe_m5 {M5 0.12 0.072 5.4 0.3}
set strap_m6 {M6 0.288 0.096 5.4 2.7}
set strap_m7 {M7 0.544 0.096 8.64 2.7}
set strap_track_share_max 0.20
# V6 cut pitch for the M6 to M7 arrays
set via_m6_m7_cut_pitch {0.078 0.078}
# Supply feed points on the M7 straps
set feed_row_pitch 50.0
set feed_row_count 3
set feed_edge_max 10.0
set feed_pin_length 2.0

# Placement
# The rows outside the SRAMs' halos hold about 59% of cells at global
# placement in this outline, and the target keeps release 1.4's ratio of
# 1.2 between the target and that average (0.60 over 50%)
set place_density 0.72
set place_padding 1

# Spare cells
# One group as kind, master and count. Gates are LVT, since an ECO path may
# land on the SRAM read path. The flops are the design's own scan flop, and
# the delay cells are those of hold repair. The x4 buffer gives an ECO the
# drive to fan a signal out over a channel, which the x1 gates cannot.
set spare_group {
  flop  SDFHx1_ASAP7_75t_R   2
  inv   INVx1_ASAP7_75t_L    2
  nand2 NAND2x1_ASAP7_75t_L  2
  nor2  NOR2x1_ASAP7_75t_L   2
  nand3 NAND3x1_ASAP7_75t_L  1
  nor3  NOR3x1_ASAP7_75t_L   1
  and2  AND2x2_ASAP7_75t_L   1
  or2   OR2x2_ASAP7_75t_L    1
  aoi21 AOI21x1_ASAP7_75t_L  1
  oai21 OAI21x1_ASAP7_75t_L  1
  aoi22 AOI22x1_ASAP7_75t_L  1
  xor2  XOR2x1_ASAP7_75t_L   1
  xnor2 XNOR2x1_ASAP7_75t_L  1
  buf   BUFx4f_ASAP7_75t_L   1
  delay HB1xp67_ASAP7_75t_R  2
}
# Each spare has a tie cell of its own, which ties all its inputs, flop D
# pins included
set spare_tie_low TIELOx1_ASAP7_75t_L
set spare_clock core_clk
# Anchors, where later changes are expected to land, as name, groups, kind
# and instance patterns. Their groups are placed first, spread over the
# anchor's cells. The kind cells takes the matching cells themselves, and
# sram_loads the cells that load the outputs of the matching SRAMs, because
# synthesis flattens the compare channels and leaves their logic no
# instance names.
set spare_anchors {
  csr       5 cells      {u_csr.*}
  compare01 4 sram_loads {*u_way0*u_tag_ram* *u_way1*u_tag_ram* *u_way0*u_data_ram* *u_way1*u_data_ram*}
  compare23 4 sram_loads {*u_way2*u_tag_ram* *u_way3*u_tag_ram* *u_way2*u_data_ram* *u_way3*u_data_ram*}
}
# Every placed cell must have a group centre within spare_reach (um,
# Manhattan). Further groups are placed until every cell lies within
# spare_cover_reach, which keeps 2 um for the cells that later stages add
# or move.
set spare_reach 20.0
set spare_cover_reach 18.0
set spare_cover_row_step 0
# Rows of one group
set spare_group_rows 4

# Clock tree
# Corners of the stages after the tree, as name and Liberty corner. Setup is
# repaired at the slow corner and hold at the fast one.
set analysis_corners {ss SS ff FF}
set clock_wire_layer M5
set clock_gate_masters [setting_from_env FLOW_CLOCK_GATE_MASTERS {ICG*}]
# Longest distance from an SRAM clock gate's centre to its macro pin after
# legalization, in microns
set sram_gate_distance_max [setting_from_env FLOW_SRAM_GATE_DISTANCE_MAX 5.0]
# Limits of the clock checks: registers on port paths within the smaller of
# a share of the period and a fixed window of the mean arrival, and the
# clock pin slew at the typical corner (0 is no limit)
set port_skew_share 0.05
set port_skew_floor_ps 30
set clock_slew_limit_ps {SS 0 FF 0 TT 60}
# SRAM clock pins within this share of the period of the registers' mean
# arrival. Each SRAM sits behind its own clock gate, whose delay the tree
# must make up.
set sram_skew_share [setting_from_env FLOW_SRAM_SKEW_SHARE 0.05]
# Tree cells: LVT buffers, BUFx12 class, with a stronger root
set clock_buffers {BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set clock_root_buffer BUFx16f_ASAP7_75t_L
# An SRAM clock pin that the tree leaves more than this many ps ahead of the
# registers' mean arrival at SS gets a buffer behind its gate (0 is off)
set sram_clock_early_ps 0

# Port buffers. Clock ports drive the root of their tree.
set port_buffer BUFx4_ASAP7_75t_R
set port_buffer_masters {BUF*_ASAP7_75t_* HB*_ASAP7_75t_*}

# Timing repair
# SLVT cells stay barred until setup repair needs them, and must stay under
# this share of the cells.
set slvt_cells *_ASAP7_75t_SL
set slvt_share_max 0.25
# Hold delay cells, which the general list bars
set hold_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
set hold_margin 5
# The ECO repairs only ends that miss hold. At a margin of 0 or more the
# repair also pads every end that meets hold narrowly, some 1,200 buffers a
# round here, and just under 0 it leaves them alone.
set eco_hold_margin -0.01
set setup_margin 0
# The ECO repairs slew to this share (percent) under each limit, since
# sign-off read 320.8 ps at scan enable pins of clock gates that the flow
# had at the 320 ps limit
set eco_slew_margin 3

# Routing
# Filler and decap cells of every flavour, since a gap beside a cell takes
# a filler of the same implant. They go in before the detailed route,
# because decaps added after it can break spacing to the wires.
set filler_cells {}
foreach flavor $vt_flavors {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend filler_cells ${cell}_ASAP7_75t_$flavor
  }
}

# Extraction rules of the kit
set extraction_rules $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules

# Scan
set scan_chain_count 9
# Chains of each clock, numbered in this order
set scan_domains {core_clk 8 reg_clk 1}
set scan_sync_pattern {*.stage[0-9]_q*}
set scan_enable_port scan_en
set scan_buffer BUFx4_ASAP7_75t_R
set scan_output_buffer BUFx2_ASAP7_75t_R
set scan_enable_fanout 24
# Scan twin of each plain flip-flop, in the same threshold voltage
set scan_swap {
  DFFHQNx1 SDFHx1
  DFFHQNx2 SDFHx2
  DFFHQNx3 SDFHx3
  DFFLQNx1 SDFLx1
  DFFLQNx2 SDFLx2
  DFFLQNx3 SDFLx3
}

# Derivative churn_eac_512
# The same block with 512 sets in eighteen SRAMs. Only what its size
# changes is set again here, stage by stage, and the grades never reach
# this block.
if {$grade eq "churn_eac_512"} {
  set design_top churn_eac_512
  set netlist [setting_from_env FLOW_NETLIST build/$grade/synth/$design_top.v]
  set instance_prefix u_eac.

  # Outline
  # The SRAMs stand three high: three pitches of 42.096 um and the halo over
  # the top row take 127.368 um, and release 1.5's band of 22.19 um goes on
  # top, so 554 rows (149.580 um). The aspect, not the cells, sets the
  # width. At 1.35:1 with the margins the core needs 3,768 sites
  # (203.472 um), a die of 207.792 by 153.900 um (31,979 um2).
  set macro_rows 3
  set band_depth 22.19
  set core_rows [expr {int(ceil(($macro_rows * $macro_height + [lindex $macro_halo 1] + $band_depth) / $row_height - 1e-6))}]
  set die_height [expr {$core_rows * $row_height + 2 * $core_margin}]
  set core_width_min [expr {[lindex $aspect_window 0] * $die_height - 2 * $core_margin}]
  set core_sites [expr {int(ceil($core_width_min / $site_width - 1e-6))}]
  unset die_height core_width_min
  # Cells and SRAMs of the synthesized netlist take 50.3% of that core. The
  # outline does not follow from them, so the window only guards the
  # netlist, 3 points either way.
  set utilization_window {0.47 0.53}

  # SRAM columns, west to east: tags of ways 0 to 2 of the low bank facing
  # the data SRAMs across the first channel, then way 3 low with ways 0 and
  # 1 high across the second, and ways 2 and 3 high with the link SRAM over
  # them against the park buffer across the third. Rows are south to north.
  set macro_plan {
    T0L {u_eac.u_way0.u_tag_ram*}          fakeram7_256x34 MY 0 0
    T1L {u_eac.u_way1.u_tag_ram*}          fakeram7_256x34 MY 0 1
    T2L {u_eac.u_way2.u_tag_ram*}          fakeram7_256x34 MY 0 2
    D0L {u_eac.u_way0.u_data_ram*}         fakeram_256x64  R0 1 0
    D1L {u_eac.u_way1.u_data_ram*}         fakeram_256x64  R0 1 1
    D2L {u_eac.u_way2.u_data_ram*}         fakeram_256x64  R0 1 2
    T3L {u_eac.u_way3.u_tag_ram*}          fakeram7_256x34 MY 2 0
    T0H {u_eac.g_high.u_way0.u_tag_ram*}   fakeram7_256x34 MY 2 1
    T1H {u_eac.g_high.u_way1.u_tag_ram*}   fakeram7_256x34 MY 2 2
    D3L {u_eac.u_way3.u_data_ram*}         fakeram_256x64  R0 3 0
    D0H {u_eac.g_high.u_way0.u_data_ram*}  fakeram_256x64  R0 3 1
    D1H {u_eac.g_high.u_way1.u_data_ram*}  fakeram_256x64  R0 3 2
    T2H {u_eac.g_high.u_way2.u_tag_ram*}   fakeram7_256x34 MY 4 0
    T3H {u_eac.g_high.u_way3.u_tag_ram*}   fakeram7_256x34 MY 4 1
    K   {u_eac.u_park.u_link_ram*}         fakeram7_256x32 MY 4 2
    D2H {u_eac.g_high.u_way2.u_data_ram*}  fakeram_256x64  R0 5 0
    D3H {u_eac.g_high.u_way3.u_data_ram*}  fakeram_256x64  R0 5 1
    P   {u_eac.u_park.u_park_ram*}         fakeram_256x64  R0 5 2
  }
  # At release 1.5's widths the gaps and the columns take 187.08 um. The
  # channels, each with 294 read bits on its walls, share the 16.39 um that
  # the aspect leaves (25.874 um each), and the west column and the back-to-
  # back gaps keep their widths and the east column its floor.
  set column_gaps {
    west     28.6 fixed
    channel0 20.41 flexible
    pair0     2.0 fixed
    channel1 20.41 flexible
    pair1     2.0 fixed
    channel2 20.41 flexible
    east     16.3 fixed
  }

  # Pins: release 1.5's edges and order, at the places of the pin table,
  # which scripts/pin_table.tcl writes from the pin plan and this outline
  set pin_table checks/pins_churn_eac_512.csv

  # Power grid
  # The outer rows must lie within 10 um of the core edges, at least
  # 129.6 um apart, which two pitches of at most 50 um cannot span, so four
  # rows are needed. At 45 um they lie 8.29 um above the south and 6.29 um
  # below the north core edge, centred on the span of the M7 straps.
  set feed_row_count 4
  set feed_row_pitch 45.0

  # Clock tree
  # Four data SRAMs came out 24 to 40 ps early in run release-1.7, and a late
  # register then launched into one with 61.5 ps of setup skew (limit 58.8)
  set sram_clock_early_ps 20.0

  # Spare cells
  # The tree's buffers and the scan enable tree landed where the spares
  # stage saw no cell, up to 3.2 um beyond its reach in run release-1.7, so
  # the rows themselves are covered here
  set spare_cover_row_step 4.0

  # The register block, and each channel by the read outputs of its six SRAMs
  set spare_anchors {
    csr      5 cells      {u_eac.u_csr.*}
    channel0 4 sram_loads {u_eac.u_way0.u_*_ram* u_eac.u_way1.u_*_ram* u_eac.u_way2.u_*_ram*}
    channel1 4 sram_loads {u_eac.u_way3.u_*_ram* u_eac.g_high.u_way0.u_*_ram* u_eac.g_high.u_way1.u_*_ram*}
    channel2 4 sram_loads {u_eac.g_high.u_way2.u_*_ram* u_eac.g_high.u_way3.u_*_ram* u_eac.u_park.u_*_ram*}
  }
}
