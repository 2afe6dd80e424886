// churn_eac: endpoint address resolution cache, top level

// The product carries WAY_DISABLE. The base that spare cells are laid out
// with leaves it out, and its design description sets this to 0.
`ifndef EAC_WAY_DISABLE_PRESENT
`define EAC_WAY_DISABLE_PRESENT 1
`endif

module churn_eac
  import eac_pkg::*;
#(
  parameter int PENDING_ENTRIES = 48,
  parameter bit WAY_DISABLE_PRESENT = `EAC_WAY_DISABLE_PRESENT,
  parameter int SETS = 256,
  localparam int SET_W = $clog2(SETS),
  localparam int BANKS = SETS / 256
) (
  // clocks and resets
  input  logic         core_clk,
  input  logic         reg_clk,
  input  logic         core_rst_n,
  input  logic         reg_rst_n,

  // lookup and send
  input  logic         lookup_valid,
  output logic         lookup_ready,
  input  logic [63:0]  lookup_data,
  output logic         send_valid,
  input  logic         send_ready,
  output logic [111:0] send_data,

  // host
  output logic         miss_valid,
  input  logic         miss_ready,
  output logic [47:0]  miss_data,
  input  logic         fill_valid,
  output logic         fill_ready,
  input  logic [95:0]  fill_data,
  input  logic         inval_valid,
  output logic         inval_ready,
  input  logic [47:0]  inval_data,

  // register port
  input  logic         csr_req,
  input  logic         csr_write,
  input  logic [15:0]  csr_addr,
  input  logic [31:0]  csr_wdata,
  output logic [31:0]  csr_rdata,
  output logic         csr_ack,

  // scan
  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [8:0]   scan_in,
  output logic [8:0]   scan_out
);

  // resets
  logic rst_early;
  logic rst;
  logic reg_rst_early;
  logic reg_rst;

  // ingress
  logic [2:0]  inflight;
  logic        egress_credit_ok;
  logic        mt_credit_ok;
  logic        mt_init_done;
  logic        fill_seen;
  logic        inval_seen;
  logic        fill_grant;
  logic        inval_grant;
  logic        hop_valid;
  logic [2:0]  hop_kind;
  logic [95:0] hop_data;
  logic        core_up;
  logic        flush_req;
  logic        flush_start;
  logic [31:0] seed;
  logic [3:0]  way_off;
  logic [35:0] slot_key;
  logic [SET_W-1:0] slot_hash;
  logic        tag_read;
  logic        data_read;
  logic [2:0]  s2_kind;
  logic        s2_parks;
  logic [SET_W-1:0] s2_set;
  logic [27:0] s2_tag;
  logic [2:0]  s3_kind;
  logic [SET_W-1:0] s3_set;
  logic [95:0] s3_data;

  // ways and compare channels, with each channel's results by bank
  logic        bank_read [BANKS];
  logic        bank_write [BANKS];
  logic [33:0] tag_word [4];
  logic [63:0] data_word [4];
  logic [1:0]  bank_valid01 [BANKS];
  logic [1:0]  bank_hold01 [BANKS];
  logic [1:0]  bank_hit01 [BANKS];
  logic [47:0] bank_mapping01 [BANKS];
  logic [1:0]  bank_valid23 [BANKS];
  logic [1:0]  bank_hold23 [BANKS];
  logic [1:0]  bank_hit23 [BANKS];
  logic [47:0] bank_mapping23 [BANKS];
  logic [1:0]  valid01;
  logic [1:0]  hold01;
  logic [1:0]  hit01;
  logic [47:0] mapping01;
  logic [1:0]  valid23;
  logic [1:0]  hold23;
  logic [1:0]  hit23;
  logic [47:0] mapping23;

  // resolve
  logic        s3_hit;
  logic [47:0] s3_mapping;
  logic        s3_match;
  logic        s3_send_hit;
  logic        s3_fill_write;
  logic        write_slot;
  logic        fill_slot;
  logic [3:0]  tag_write;
  logic [3:0]  data_write;
  logic [33:0] tag_wdata;
  logic [63:0] data_wdata;
  logic [2:0]  plru_read_state;
  logic        plru_write_slot;
  logic        plru_write;
  logic [2:0]  plru_write_state;
  logic        inject_tag;
  logic        inject_data;
  logic        inject_tag_used;
  logic        inject_data_used;

  // miss tracker
  logic              req_valid;
  logic [47:0]       req_data;
  logic              req_pop;
  logic              pk_credit_ok;
  logic              pk_alloc;
  logic              pk_join;
  logic [7:0]        pk_join_tail;
  logic              pk_tail_push;
  logic              pk_join_replay;
  logic              lookup_held;
  logic              rp_list_open;
  logic [63:0]       pk_word;
  logic [7:0]        pk_slot;
  logic              rq_valid;
  logic [7:0]        rq_head_slot;
  logic [7:0]        rq_tail_slot;
  logic [47:0]       rq_mapping;
  logic [35:0]       rq_key;
  logic              rp_start;
  logic              rp_free;
  logic              rp_busy;
  logic              rp_drain;
  logic              rp_slot_next;
  logic              rp_slot_now;
  logic              rp_read;
  logic              rp_send_valid;
  logic [111:0]      rp_send_data;
  logic [5:0]        entries_used;
  logic [8:0]        park_used;

  // events
  logic [NUM_EVENTS-1:0] events;
  logic [3:0]            parity_ways_events;

  assign scan_out = '0;

  // resets
  eac_reset_sync u_core_reset (
    .clk       (core_clk),
    .rst_n     (core_rst_n),
    .rst_early (rst_early),
    .rst       (rst)
  );

  eac_reset_sync u_reg_reset (
    .clk       (reg_clk),
    .rst_n     (reg_rst_n),
    .rst_early (reg_rst_early),
    .rst       (reg_rst)
  );

  // S0 to S2
  eac_ingress #(
    .SETS (SETS)
  ) u_ingress (
    .clk              (core_clk),
    .rst              (rst),
    .rst_early        (rst_early),
    .lookup_valid     (lookup_valid),
    .lookup_ready     (lookup_ready),
    .lookup_data      (lookup_data),
    .inflight         (inflight),
    .mt_credit_ok     (mt_credit_ok),
    .egress_credit_ok (egress_credit_ok),
    .mt_init_done     (mt_init_done),
    .core_up          (core_up),
    .rp_busy          (rp_busy),
    .rp_drain         (rp_drain),
    .rq_key           (rq_key),
    .lookup_held      (lookup_held),
    .fill_seen        (fill_seen),
    .inval_seen       (inval_seen),
    .fill_grant       (fill_grant),
    .inval_grant      (inval_grant),
    .hop_valid        (hop_valid),
    .hop_kind         (hop_kind),
    .hop_data         (hop_data),
    .flush_req        (flush_req),
    .flush_start      (flush_start),
    .slot_key         (slot_key),
    .slot_hash        (slot_hash),
    .tag_read         (tag_read),
    .data_read        (data_read),
    .s2_kind          (s2_kind),
    .s2_parks         (s2_parks),
    .s2_set           (s2_set),
    .s2_tag           (s2_tag),
    .s3_kind          (s3_kind),
    .s3_set           (s3_set),
    .s3_data          (s3_data),
    .ev_lookup        (events[EV_LOOKUP])
  );

  eac_hash #(
    .SETS (SETS)
  ) u_hash (
    .clk       (core_clk),
    .rst       (rst),
    .seed_load (flush_start),
    .seed_in   (seed[30:0]),
    .key       (slot_key),
    .set       (slot_hash)
  );

  // cache ways
  eac_way u_way0 (
    .clk        (core_clk),
    .scan_en    (scan_en),
    .scan_mode  (scan_mode),
    .tag_read   (tag_read),
    .data_read  (data_read),
    .read_set   (slot_hash[7:0]),
    .write_slot (write_slot),
    .fill_slot  (fill_slot),
    .tag_write  (tag_write[0]),
    .data_write (data_write[0]),
    .in_service (~way_off[0]),
    .read_bank  (bank_read[0]),
    .write_bank (bank_write[0]),
    .write_set  (s3_set[7:0]),
    .tag_wdata  (tag_wdata),
    .data_wdata (data_wdata),
    .tag_rdata  (tag_word[0]),
    .data_rdata (data_word[0])
  );

  eac_way u_way1 (
    .clk        (core_clk),
    .scan_en    (scan_en),
    .scan_mode  (scan_mode),
    .tag_read   (tag_read),
    .data_read  (data_read),
    .read_set   (slot_hash[7:0]),
    .write_slot (write_slot),
    .fill_slot  (fill_slot),
    .tag_write  (tag_write[1]),
    .data_write (data_write[1]),
    .in_service (~way_off[1]),
    .read_bank  (bank_read[0]),
    .write_bank (bank_write[0]),
    .write_set  (s3_set[7:0]),
    .tag_wdata  (tag_wdata),
    .data_wdata (data_wdata),
    .tag_rdata  (tag_word[1]),
    .data_rdata (data_word[1])
  );

  eac_way u_way2 (
    .clk        (core_clk),
    .scan_en    (scan_en),
    .scan_mode  (scan_mode),
    .tag_read   (tag_read),
    .data_read  (data_read),
    .read_set   (slot_hash[7:0]),
    .write_slot (write_slot),
    .fill_slot  (fill_slot),
    .tag_write  (tag_write[2]),
    .data_write (data_write[2]),
    .in_service (~way_off[2]),
    .read_bank  (bank_read[0]),
    .write_bank (bank_write[0]),
    .write_set  (s3_set[7:0]),
    .tag_wdata  (tag_wdata),
    .data_wdata (data_wdata),
    .tag_rdata  (tag_word[2]),
    .data_rdata (data_word[2])
  );

  eac_way u_way3 (
    .clk        (core_clk),
    .scan_en    (scan_en),
    .scan_mode  (scan_mode),
    .tag_read   (tag_read),
    .data_read  (data_read),
    .read_set   (slot_hash[7:0]),
    .write_slot (write_slot),
    .fill_slot  (fill_slot),
    .tag_write  (tag_write[3]),
    .data_write (data_write[3]),
    .in_service (~way_off[3]),
    .read_bank  (bank_read[0]),
    .write_bank (bank_write[0]),
    .write_set  (s3_set[7:0]),
    .tag_wdata  (tag_wdata),
    .data_wdata (data_wdata),
    .tag_rdata  (tag_word[3]),
    .data_rdata (data_word[3])
  );

  // compare channels
  eac_compare u_compare01 (
    .tag        (s2_tag),
    .way_off    (way_off[1:0]),
    .tag_word0  (tag_word[0]),
    .tag_word1  (tag_word[1]),
    .data_word0 (data_word[0]),
    .data_word1 (data_word[1]),
    .valid      (bank_valid01[0]),
    .hold       (bank_hold01[0]),
    .hit        (bank_hit01[0]),
    .mapping    (bank_mapping01[0])
  );

  eac_compare u_compare23 (
    .tag        (s2_tag),
    .way_off    (way_off[3:2]),
    .tag_word0  (tag_word[2]),
    .tag_word1  (tag_word[3]),
    .data_word0 (data_word[2]),
    .data_word1 (data_word[3]),
    .valid      (bank_valid23[0]),
    .hold       (bank_hold23[0]),
    .hit        (bank_hit23[0]),
    .mapping    (bank_mapping23[0])
  );

  // Second bank
  // With 512 sets, set[8] picks the bank. Only the addressed bank's SRAMs
  // are clocked and enabled, and the merge takes that bank's channel
  // results by the S2 set, since the other bank's SRAMs were not read. The
  // sweep writes both banks of a set index in one step.
  if (SETS == 512) begin : g_high
    logic        s3_sweep;
    logic [33:0] high_tag_word [4];
    logic [63:0] high_data_word [4];

    assign s3_sweep = s3_kind == OP_SWEEP || s3_kind == OP_FLUSH;
    assign bank_read[0] = ~slot_hash[8];
    assign bank_read[1] = slot_hash[8];
    assign bank_write[0] = s3_sweep | ~s3_set[8];
    assign bank_write[1] = s3_sweep | s3_set[8];

    eac_way u_way0 (
      .clk        (core_clk),
      .scan_en    (scan_en),
      .scan_mode  (scan_mode),
      .tag_read   (tag_read),
      .data_read  (data_read),
      .read_set   (slot_hash[7:0]),
      .write_slot (write_slot),
      .fill_slot  (fill_slot),
      .tag_write  (tag_write[0]),
      .data_write (data_write[0]),
      .in_service (~way_off[0]),
      .read_bank  (bank_read[1]),
      .write_bank (bank_write[1]),
      .write_set  (s3_set[7:0]),
      .tag_wdata  (tag_wdata),
      .data_wdata (data_wdata),
      .tag_rdata  (high_tag_word[0]),
      .data_rdata (high_data_word[0])
    );

    eac_way u_way1 (
      .clk        (core_clk),
      .scan_en    (scan_en),
      .scan_mode  (scan_mode),
      .tag_read   (tag_read),
      .data_read  (data_read),
      .read_set   (slot_hash[7:0]),
      .write_slot (write_slot),
      .fill_slot  (fill_slot),
      .tag_write  (tag_write[1]),
      .data_write (data_write[1]),
      .in_service (~way_off[1]),
      .read_bank  (bank_read[1]),
      .write_bank (bank_write[1]),
      .write_set  (s3_set[7:0]),
      .tag_wdata  (tag_wdata),
      .data_wdata (data_wdata),
      .tag_rdata  (high_tag_word[1]),
      .data_rdata (high_data_word[1])
    );

    eac_way u_way2 (
      .clk        (core_clk),
      .scan_en    (scan_en),
      .scan_mode  (scan_mode),
      .tag_read   (tag_read),
      .data_read  (data_read),
      .read_set   (slot_hash[7:0]),
      .write_slot (write_slot),
      .fill_slot  (fill_slot),
      .tag_write  (tag_write[2]),
      .data_write (data_write[2]),
      .in_service (~way_off[2]),
      .read_bank  (bank_read[1]),
      .write_bank (bank_write[1]),
      .write_set  (s3_set[7:0]),
      .tag_wdata  (tag_wdata),
      .data_wdata (data_wdata),
      .tag_rdata  (high_tag_word[2]),
      .data_rdata (high_data_word[2])
    );

    eac_way u_way3 (
      .clk        (core_clk),
      .scan_en    (scan_en),
      .scan_mode  (scan_mode),
      .tag_read   (tag_read),
      .data_read  (data_read),
      .read_set   (slot_hash[7:0]),
      .write_slot (write_slot),
      .fill_slot  (fill_slot),
      .tag_write  (tag_write[3]),
      .data_write (data_write[3]),
      .in_service (~way_off[3]),
      .read_bank  (bank_read[1]),
      .write_bank (bank_write[1]),
      .write_set  (s3_set[7:0]),
      .tag_wdata  (tag_wdata),
      .data_wdata (data_wdata),
      .tag_rdata  (high_tag_word[3]),
      .data_rdata (high_data_word[3])
    );

    eac_compare u_compare01 (
      .tag        (s2_tag),
      .way_off    (way_off[1:0]),
      .tag_word0  (high_tag_word[0]),
      .tag_word1  (high_tag_word[1]),
      .data_word0 (high_data_word[0]),
      .data_word1 (high_data_word[1]),
      .valid      (bank_valid01[1]),
      .hold       (bank_hold01[1]),
      .hit        (bank_hit01[1]),
      .mapping    (bank_mapping01[1])
    );

    eac_compare u_compare23 (
      .tag        (s2_tag),
      .way_off    (way_off[3:2]),
      .tag_word0  (high_tag_word[2]),
      .tag_word1  (high_tag_word[3]),
      .data_word0 (high_data_word[2]),
      .data_word1 (high_data_word[3]),
      .valid      (bank_valid23[1]),
      .hold       (bank_hold23[1]),
      .hit        (bank_hit23[1]),
      .mapping    (bank_mapping23[1])
    );

    // bank merge
    assign valid01 = s2_set[8] ? bank_valid01[1] : bank_valid01[0];
    assign hold01 = s2_set[8] ? bank_hold01[1] : bank_hold01[0];
    assign hit01 = s2_set[8] ? bank_hit01[1] : bank_hit01[0];
    assign mapping01 = s2_set[8] ? bank_mapping01[1] : bank_mapping01[0];
    assign valid23 = s2_set[8] ? bank_valid23[1] : bank_valid23[0];
    assign hold23 = s2_set[8] ? bank_hold23[1] : bank_hold23[0];
    assign hit23 = s2_set[8] ? bank_hit23[1] : bank_hit23[0];
    assign mapping23 = s2_set[8] ? bank_mapping23[1] : bank_mapping23[0];
  end else begin : g_one_bank
    assign bank_read[0] = 1'b1;
    assign bank_write[0] = 1'b1;
    assign valid01 = bank_valid01[0];
    assign hold01 = bank_hold01[0];
    assign hit01 = bank_hit01[0];
    assign mapping01 = bank_mapping01[0];
    assign valid23 = bank_valid23[0];
    assign hold23 = bank_hold23[0];
    assign hit23 = bank_hit23[0];
    assign mapping23 = bank_mapping23[0];
  end

  // S3
  eac_plru #(
    .SETS (SETS)
  ) u_plru (
    .clk          (core_clk),
    .scan_en      (scan_en),
    .read_set     (s2_set),
    .read_state   (plru_read_state),
    .write_slot   (plru_write_slot),
    .write_enable (plru_write),
    .write_set    (s3_set),
    .write_state  (plru_write_state)
  );

  eac_resolve #(
    .SETS (SETS)
  ) u_resolve (
    .clk              (core_clk),
    .s2_kind          (s2_kind),
    .valid01          (valid01),
    .hold01           (hold01),
    .hit01            (hit01),
    .mapping01        (mapping01),
    .valid23          (valid23),
    .hold23           (hold23),
    .hit23            (hit23),
    .mapping23        (mapping23),
    .plru_read_state  (plru_read_state),
    .way_off          (way_off),
    .s3_kind          (s3_kind),
    .s3_data          (s3_data[83:8]),
    .s3_hit           (s3_hit),
    .s3_mapping       (s3_mapping),
    .s3_send_hit      (s3_send_hit),
    .s3_fill_write    (s3_fill_write),
    .write_slot       (write_slot),
    .fill_slot        (fill_slot),
    .tag_write        (tag_write),
    .data_write       (data_write),
    .tag_wdata        (tag_wdata),
    .data_wdata       (data_wdata),
    .plru_write_slot  (plru_write_slot),
    .plru_write       (plru_write),
    .plru_write_state (plru_write_state),
    .inject_tag       (inject_tag),
    .inject_data      (inject_data),
    .inject_tag_used  (inject_tag_used),
    .inject_data_used (inject_data_used),
    .ev_hit           (events[EV_HIT]),
    .ev_parity        (events[EV_PARITY]),
    .ev_parity_ways   (parity_ways_events)
  );

  // miss tracker
  eac_pending #(
    .PENDING_ENTRIES (PENDING_ENTRIES)
  ) u_pending (
    .clk             (core_clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .s3_kind         (s3_kind),
    .s3_key          (s3_data[35:0]),
    .s3_data         (s3_data),
    .s3_hit          (s3_hit),
    .s3_match        (s3_match),
    .s3_send_hit     (s3_send_hit),
    .s3_fill_write   (s3_fill_write),
    .req_valid       (req_valid),
    .req_data        (req_data),
    .req_pop         (req_pop),
    .inflight        (inflight),
    .pk_credit_ok    (pk_credit_ok),
    .mt_credit_ok    (mt_credit_ok),
    .pk_alloc        (pk_alloc),
    .pk_join         (pk_join),
    .pk_join_tail    (pk_join_tail),
    .pk_tail_push    (pk_tail_push),
    .pk_join_replay  (pk_join_replay),
    .pk_word         (pk_word),
    .pk_slot         (pk_slot),
    .rq_valid        (rq_valid),
    .rq_head_slot    (rq_head_slot),
    .rq_tail_slot    (rq_tail_slot),
    .rq_mapping      (rq_mapping),
    .rq_key          (rq_key),
    .rp_start        (rp_start),
    .rp_free         (rp_free),
    .rp_list_open    (rp_list_open),
    .entries_used    (entries_used),
    .ev_miss         (events[EV_MISS]),
    .ev_join         (events[EV_JOIN]),
    .ev_fill_used    (events[EV_FILL_USED]),
    .ev_fill_dropped (events[EV_FILL_DROPPED]),
    .ev_rerequest    (events[EV_REREQUEST])
  );

  eac_park u_park (
    .clk           (core_clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .pk_alloc      (pk_alloc),
    .pk_join       (pk_join),
    .pk_join_tail  (pk_join_tail),
    .pk_tail_push  (pk_tail_push),
    .pk_join_replay(pk_join_replay),
    .pk_word       (pk_word),
    .pk_slot       (pk_slot),
    .inflight      (inflight),
    .lookup_held   (lookup_held),
    .pk_credit_ok  (pk_credit_ok),
    .rq_valid      (rq_valid),
    .rq_head_slot  (rq_head_slot),
    .rq_tail_slot  (rq_tail_slot),
    .rq_mapping    (rq_mapping),
    .rp_start      (rp_start),
    .rp_free       (rp_free),
    .rp_busy       (rp_busy),
    .rp_drain      (rp_drain),
    .rp_list_open  (rp_list_open),
    .rp_slot_next  (rp_slot_next),
    .rp_slot_now   (rp_slot_now),
    .s2_parks      (s2_parks),
    .s1_lookup     (data_read),
    .rp_read       (rp_read),
    .rp_send_valid (rp_send_valid),
    .rp_send_data  (rp_send_data),
    .park_used     (park_used),
    .ev_replay     (events[EV_REPLAY]),
    .mt_init_done  (mt_init_done)
  );

  // S4
  eac_egress u_egress (
    .clk           (core_clk),
    .rst           (rst),
    .rst_early     (rst_early),
    .scan_en       (scan_en),
    .inflight      (inflight),
    .s2_lookup     (s2_kind == OP_LOOKUP),
    .s2_parks      (s2_parks),
    .s3_lookup     (s3_kind == OP_LOOKUP),
    .credit_ok     (egress_credit_ok),
    .hit_valid     (s3_send_hit),
    .hit_data      ({s3_mapping, s3_data[63:0]}),
    .rp_read       (rp_read),
    .rp_slot_next  (rp_slot_next),
    .rp_slot_now   (rp_slot_now),
    .rp_send_valid (rp_send_valid),
    .rp_send_data  (rp_send_data),
    .send_valid    (send_valid),
    .send_ready    (send_ready),
    .send_data     (send_data)
  );

  // host ports
  eac_host u_host (
    .clk         (core_clk),
    .rst         (rst),
    .rst_early   (rst_early),
    .fill_valid  (fill_valid),
    .fill_ready  (fill_ready),
    .fill_data   (fill_data),
    .inval_valid (inval_valid),
    .inval_ready (inval_ready),
    .inval_data  (inval_data),
    .miss_valid  (miss_valid),
    .miss_ready  (miss_ready),
    .miss_data   (miss_data),
    .fill_seen   (fill_seen),
    .inval_seen  (inval_seen),
    .fill_grant  (fill_grant),
    .inval_grant (inval_grant),
    .hop_valid   (hop_valid),
    .hop_kind    (hop_kind),
    .hop_data    (hop_data),
    .req_valid   (req_valid),
    .req_data    (req_data),
    .req_pop     (req_pop),
    .ev_inval    (events[EV_INVAL])
  );

  // registers
  eac_csr #(
    .PENDING_ENTRIES     (PENDING_ENTRIES),
    .WAY_DISABLE_PRESENT (WAY_DISABLE_PRESENT),
    .SETS                (SETS)
  ) u_csr (
    .reg_clk          (reg_clk),
    .reg_rst          (reg_rst),
    .reg_rst_early    (reg_rst_early),
    .csr_req          (csr_req),
    .csr_write        (csr_write),
    .csr_addr         (csr_addr),
    .csr_wdata        (csr_wdata),
    .csr_rdata        (csr_rdata),
    .csr_ack          (csr_ack),
    .clk              (core_clk),
    .rst              (rst),
    .scan_en          (scan_en),
    .core_up          (core_up),
    .flush_req        (flush_req),
    .flush_start      (flush_start),
    .seed             (seed),
    .way_off          (way_off),
    .inject_tag       (inject_tag),
    .inject_data      (inject_data),
    .inject_tag_used  (inject_tag_used),
    .inject_data_used (inject_data_used),
    .events           (events),
    .parity_events    (parity_ways_events),
    .entries_used     (entries_used),
    .park_used        (park_used)
  );

endmodule
