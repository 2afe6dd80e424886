// Pending-fill table of the miss tracker. Every op at S3 is searched against
// all entries in one cycle. A lookup joins the open entry of its key or takes
// the lowest free entry, a fill is checked against the entry its ID names, and
// invalidations and flushes mark entries stale or closed. A lookup of the
// replaying key that comes while another used fill waits opens a filled entry
// of its own behind that fill. The request and replay queues hold entry
// numbers, and eac_park replays the replay queue head.
module eac_pending
  import eac_pkg::*;
#(
  parameter int PENDING_ENTRIES = 32
) (
  input  logic              clk,
  input  logic              rst,
  input  logic              scan_en,

  input  logic [2:0]        s3_kind,
  input  logic [KEY_W-1:0]  s3_key,
  input  logic [FILL_W-1:0] s3_data,
  input  logic              s3_hit,
  output logic              s3_match,
  output logic              s3_send_hit,
  output logic              s3_fill_write,

  output logic              req_valid,
  output logic [MISS_W-1:0] req_data,
  input  logic              req_pop,

  input  logic [2:0]        inflight,
  input  logic              pk_credit_ok,
  output logic              mt_credit_ok,

  output logic              pk_alloc,
  output logic              pk_join,
  output logic [7:0]        pk_join_tail,
  output logic              pk_tail_push,
  output logic              pk_join_replay,
  output logic [WORD_W-1:0] pk_word,
  input  logic [7:0]        pk_slot,

  output logic              rq_valid,
  output logic [7:0]        rq_head_slot,
  output logic [7:0]        rq_tail_slot,
  output logic [MAP_W-1:0]  rq_mapping,
  output logic [KEY_W-1:0]  rq_key,
  input  logic              rp_start,
  input  logic              rp_free,
  input  logic              rp_list_open,

  output logic [5:0]        entries_used,
  output logic              ev_miss,
  output logic              ev_join,
  output logic              ev_fill_used,
  output logic              ev_fill_dropped,
  output logic              ev_rerequest
);

  localparam int N       = PENDING_ENTRIES;
  localparam int INDEX_W = (N > 1) ? $clog2(N) : 1;

  typedef enum logic [1:0] {
    FREE      = 2'd0,
    WAITING   = 2'd1,
    FILLED    = 2'd2,
    REPLAYING = 2'd3
  } entry_state_t;

  // entry registers
  entry_state_t       state   [N];
  logic               stale   [N];
  logic               closed  [N];
  logic [GEN_W-1:0]   gen     [N];
  logic [7:0]         tail    [N];
  logic [KEY_W-1:0]   key     [N];
  logic [7:0]         head    [N];
  logic [MAP_W-1:0]   mapping [N];

  // op decode
  logic              is_lookup;
  logic              is_fill;
  logic              is_inval;
  logic              is_flush;
  logic [ID_W-1:0]   fill_id;
  logic [GEN_W-1:0]  fill_gen;

  assign is_lookup = s3_kind == OP_LOOKUP;
  assign is_fill   = s3_kind == OP_FILL;
  assign is_inval  = s3_kind == OP_INVAL;
  assign is_flush  = s3_kind == OP_FLUSH;
  assign fill_id   = s3_data[89:84];
  assign fill_gen  = s3_data[95:90];
  assign pk_word   = s3_data[WORD_W-1:0];

  // S3 search
  logic [N-1:0] free_vector;
  logic [N-1:0] replaying_vector;
  logic [N-1:0] stale_vector;
  logic [N-1:0] open_match;
  logic [N-1:0] fill_use;
  logic [N-1:0] fill_named;

  for (genvar i = 0; i < N; i++) begin : g_search
    assign free_vector[i]      = state[i] == FREE;
    assign replaying_vector[i] = state[i] == REPLAYING;
    assign stale_vector[i]     = stale[i];
    assign open_match[i]       = !free_vector[i] && !closed[i] && key[i] == s3_key;
    assign fill_named[i]       = is_fill && fill_id == ID_W'(i) && state[i] == WAITING;
    assign fill_use[i]         = fill_named[i] && key[i] == s3_key && gen[i] == fill_gen;
  end

  logic any_match;
  logic replay_match;

  assign any_match    = |open_match;
  assign replay_match = |(open_match & replaying_vector);

  // lookup outcome
  // A lookup of the replaying key joins its list while the list is still
  // being read, and waits in the tail FIFO after the last read. While another
  // used fill waits behind, it opens a filled entry of its own with the same
  // mapping at the back of the replay queue, and the replaying entry closes.
  // A stream of the key then cannot hold the fills behind it, and its lookups
  // still park at the rate of any join.
  logic rq_more;
  logic miss_alloc;
  logic replay_split;
  logic replay_joinable;

  assign s3_match        = is_lookup && any_match;
  assign s3_send_hit     = is_lookup && !any_match && s3_hit;
  assign miss_alloc      = is_lookup && !any_match && !s3_hit;
  assign replay_split    = is_lookup && replay_match && rq_more;
  assign replay_joinable = rp_list_open && !rq_more;
  assign pk_alloc        = miss_alloc || replay_split;
  assign pk_join         = is_lookup && any_match && !replay_split && (!replay_match || rp_list_open);
  assign pk_join_replay  = is_lookup && replay_match && replay_joinable;
  assign pk_tail_push    = is_lookup && replay_match && !rq_more && !rp_list_open;

  always_comb begin
    pk_join_tail = '0;
    for (int i = 0; i < N; i++) begin
      pk_join_tail |= tail[i] & {8{open_match[i]}};
    end
  end

  // lowest free entry
  logic [N-1:0]       lowest_free;
  logic [INDEX_W-1:0] alloc_index;
  logic [N-1:0]       alloc_ahead;
  logic [N-1:0]       alloc_entry;

  for (genvar i = 0; i < N; i++) begin : g_lowest_free
    localparam logic [N-1:0] BELOW = (N'(1) << i) - N'(1);
    assign lowest_free[i] = free_vector[i] && (free_vector & BELOW) == '0;
  end

  assign alloc_ahead = lowest_free & {N{is_lookup && (!s3_hit || rq_more)}};
  assign alloc_entry = lowest_free & {N{pk_alloc}};

  always_comb begin
    alloc_index = '0;
    for (int i = 0; i < N; i++) begin
      alloc_index |= INDEX_W'(i) & {INDEX_W{lowest_free[i]}};
    end
  end

  // fill outcome
  logic fill_used;
  logic fill_reissue;

  assign fill_used     = |fill_use;
  assign fill_reissue  = |(fill_use & stale_vector);
  assign s3_fill_write = |(fill_use & ~stale_vector);

  // invalidation and flush marking
  logic [N-1:0] remove;

  assign remove = (open_match & {N{is_inval}}) | (~free_vector & {N{is_flush}})
                  | (open_match & replaying_vector & {N{replay_split}});

  // replay queue head
  logic [INDEX_W-1:0] replay_id;
  logic [N-1:0]       replay_head;

  for (genvar i = 0; i < N; i++) begin : g_replay_head
    assign replay_head[i] = replay_id == INDEX_W'(i);
  end

  assign rq_head_slot = head[replay_id];
  assign rq_tail_slot = tail[replay_id];
  assign rq_mapping   = mapping[replay_id];
  assign rq_key       = key[replay_id];

  // A continuation takes the replaying entry's mapping
  logic [MAP_W-1:0] mapping_in;

  assign mapping_in = is_fill ? s3_data[83:36] : rq_mapping;

  // entries
  for (genvar i = 0; i < N; i++) begin : g_entry
    logic alloc_clock;
    logic fill_clock;

    // Key, head, tail and mapping are unused until the state says otherwise, so
    // they are captured before the search has decided. The lowest free entry
    // takes the key and head of every miss, and of every lookup while another
    // used fill waits, with the replaying mapping. A waiting entry takes the
    // mapping of every fill that names it. This keeps the gate enables and the
    // tail enable off the S3 search.
    eac_clock_gate u_alloc_gate (
      .clk        (clk),
      .enable     (alloc_ahead[i]),
      .test_enable(scan_en),
      .gclk       (alloc_clock)
    );

    eac_clock_gate u_fill_gate (
      .clk        (clk),
      .enable     (fill_named[i] || (alloc_ahead[i] && rq_more)),
      .test_enable(scan_en),
      .gclk       (fill_clock)
    );

    logic [KEY_W-1:0] key_q;
    logic [7:0]       head_q;
    logic [MAP_W-1:0] mapping_q;

    always_ff @(posedge alloc_clock) begin
      key_q  <= s3_key;
      head_q <= pk_slot;
    end

    always_ff @(posedge fill_clock) begin
      mapping_q <= mapping_in;
    end

    assign key[i]     = key_q;
    assign head[i]    = head_q;
    assign mapping[i] = mapping_q;

    always_ff @(posedge clk) begin
      if (alloc_ahead[i] || (is_lookup && open_match[i] && (!replaying_vector[i] || replay_joinable))) begin
        tail[i] <= pk_slot;
      end
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        state[i] <= FREE;
      end else if (rp_free && replay_head[i]) begin
        state[i] <= FREE;
      end else if (alloc_entry[i]) begin
        state[i] <= replay_split ? FILLED : WAITING;
      end else if (fill_use[i] && !stale[i]) begin
        state[i] <= FILLED;
      end else if (rp_start && replay_head[i]) begin
        state[i] <= REPLAYING;
      end
    end

    always_ff @(posedge clk) begin
      if (rst || (rp_free && replay_head[i]) || alloc_entry[i] || fill_use[i]) begin
        stale[i] <= 1'b0;
      end else if (remove[i] && state[i] == WAITING) begin
        stale[i] <= 1'b1;
      end
    end

    always_ff @(posedge clk) begin
      if (rst || (rp_free && replay_head[i]) || alloc_entry[i]) begin
        closed[i] <= 1'b0;
      end else if (remove[i] && state[i] != WAITING) begin
        closed[i] <= 1'b1;
      end
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        gen[i] <= '0;
      end else if ((alloc_entry[i] && miss_alloc) || (fill_use[i] && stale[i])) begin
        gen[i] <= gen[i] + 1'b1;
      end
    end
  end

  // request queue
  logic [INDEX_W-1:0] request_id;
  logic [INDEX_W-1:0] request_push_id;

  assign request_push_id = is_lookup ? alloc_index : fill_id[INDEX_W-1:0];

  eac_id_queue #(
    .DEPTH(N),
    .WIDTH(INDEX_W)
  ) u_request_queue (
    .clk    (clk),
    .rst    (rst),
    .push   (miss_alloc || fill_reissue),
    .push_id(request_push_id),
    .pop    (req_pop),
    .valid  (req_valid),
    .more   (),
    .head_id(request_id)
  );

  assign req_data = {gen[request_id], ID_W'(request_id), key[request_id]};

  // replay queue
  eac_id_queue #(
    .DEPTH(N),
    .WIDTH(INDEX_W)
  ) u_replay_queue (
    .clk    (clk),
    .rst    (rst),
    .push   (s3_fill_write || replay_split),
    .push_id(replay_split ? alloc_index : fill_id[INDEX_W-1:0]),
    .pop    (rp_free),
    .valid  (rq_valid),
    .more   (rq_more),
    .head_id(replay_id)
  );

  // occupancy and admission
  always_ff @(posedge clk) begin
    if (rst) begin
      entries_used <= '0;
    end else begin
      entries_used <= entries_used + 6'(pk_alloc) - 6'(rp_free);
    end
  end

  assign mt_credit_ok = pk_credit_ok && 7'(entries_used) + 7'(inflight) + 7'd1 <= 7'(N);

  // events
  always_ff @(posedge clk) begin
    if (rst) begin
      ev_miss         <= 1'b0;
      ev_join         <= 1'b0;
      ev_fill_used    <= 1'b0;
      ev_fill_dropped <= 1'b0;
      ev_rerequest    <= 1'b0;
    end else begin
      ev_miss         <= miss_alloc;
      ev_join         <= is_lookup && any_match;
      ev_fill_used    <= fill_used;
      ev_fill_dropped <= is_fill && !fill_used;
      ev_rerequest    <= fill_reissue;
    end
  end

  // resource checks
  assert property (@(posedge clk) disable iff (rst !== 1'b0) !(pk_alloc && free_vector == '0));
  assert property (@(posedge clk) disable iff (rst !== 1'b0) !(rp_start && !rq_valid));
  assert property (@(posedge clk) disable iff (rst !== 1'b0) !(rp_free && !rq_valid));

endmodule
