`timescale 1ns/1ps
`ifndef EAC_WAY_DISABLE_PRESENT
`define EAC_WAY_DISABLE_PRESENT 1
`endif
`ifdef EAC_TB_SETS
`define EAC_TB_DUT churn_eac_512
`else
`define EAC_TB_DUT churn_eac
`endif
// Self-checking testbench of churn_eac. Every port is driven and sampled at the falling edge of its clock, half
// a cycle away from the block's edges, so no result depends on the order of processes within a time step.
// Each run is chosen with +test=NAME (and +seed=N); eac_tb_tests.svh holds the runs.
module churn_eac_tb;
  import eac_ref_pkg::*;

  // ------------------------------------------------------------------ clocks, resets and ports
  real  core_period = 1.176;
  real  reg_period  = 5.0;
  real  reg_phase   = 0.0;  // first rising edge of reg_clk
  logic core_clk    = 0;
  logic reg_clk     = 0;
  logic core_rst_n  = 0;
  logic reg_rst_n   = 0;

  logic         lookup_valid = 0;
  logic [63:0]  lookup_data  = '0;
  wire          lookup_ready;
  wire          send_valid;
  logic         send_ready   = 0;
  wire  [111:0] send_data;
  wire          miss_valid;
  logic         miss_ready   = 0;
  wire  [47:0]  miss_data;
  logic         fill_valid   = 0;
  wire          fill_ready;
  logic [95:0]  fill_data    = '0;
  logic         inval_valid  = 0;
  wire          inval_ready;
  logic [47:0]  inval_data   = '0;
  logic         csr_req      = 0;
  logic         csr_write    = 0;
  logic [15:0]  csr_addr     = '0;
  logic [31:0]  csr_wdata    = '0;
  wire  [31:0]  csr_rdata;
  wire          csr_ack;
  logic         scan_en      = 0;
  logic         scan_mode    = 0;
  logic [8:0]   scan_in      = '0;
  wire  [8:0]   scan_out;

  `EAC_TB_DUT dut (
    .core_clk     (core_clk),
    .reg_clk      (reg_clk),
    .core_rst_n   (core_rst_n),
    .reg_rst_n    (reg_rst_n),
    .lookup_valid (lookup_valid),
    .lookup_ready (lookup_ready),
    .lookup_data  (lookup_data),
    .send_valid   (send_valid),
    .send_ready   (send_ready),
    .send_data    (send_data),
    .miss_valid   (miss_valid),
    .miss_ready   (miss_ready),
    .miss_data    (miss_data),
    .fill_valid   (fill_valid),
    .fill_ready   (fill_ready),
    .fill_data    (fill_data),
    .inval_valid  (inval_valid),
    .inval_ready  (inval_ready),
    .inval_data   (inval_data),
    .csr_req      (csr_req),
    .csr_write    (csr_write),
    .csr_addr     (csr_addr),
    .csr_wdata    (csr_wdata),
    .csr_rdata    (csr_rdata),
    .csr_ack      (csr_ack),
    .scan_en      (scan_en),
    .scan_mode    (scan_mode),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // register port timing and the PARITY_WAYS window
  eac_register_checks u_register_checks (
    .core_clk    (core_clk),
    .reg_clk     (reg_clk),
    .core_rst_n  (core_rst_n),
    .reg_rst_n   (reg_rst_n),
    .lookup_ready(lookup_ready),
    .fill_ready  (fill_ready),
    .inval_ready (inval_ready),
    .csr_req     (csr_req),
    .csr_write   (csr_write),
    .csr_addr    (csr_addr),
    .csr_wdata   (csr_wdata),
    .csr_rdata   (csr_rdata),
    .csr_ack     (csr_ack)
  );

  // ------------------------------------------------------------------ edge and reset bookkeeping
  longint core_edges = 0;          // core_clk rising edges so far
  longint reg_edges = 0;           // reg_clk rising edges so far
  longint core_reset_edges = 0;    // core_clk edges since core_rst_n fell, while it is low
  longint reg_reset_edges = 0;     // reg_clk edges since reg_rst_n fell, while it is low
  realtime last_core_edge = -1.0;
  realtime last_reg_edge = -1.0;
  realtime core_reset_fall_time = 0.0;
  realtime core_reset_rise_time = -1000.0;
  realtime reg_reset_fall_time = 0.0;
  longint core_release_cycle = 0;
  bit     ready_after_release = 1;
  bit     ready_check_exempt = 0;

  // ------------------------------------------------------------------ run state
  string    test_name   = "workload";
  string    then_name   = "";
  string    then_list   = "";
  int       seed        = 1;
  eac_model model;
  eac_rng   rng;
  int       error_count = 0;
  bit       finishing   = 0;
  bit       verbose     = 0;

  function automatic void fail(string text);
    error_count++;
    if (error_count <= 40) $display("ERROR at %0.3f ns, core cycle %0d: %s", $realtime, core_edges + 1, text);
  endfunction

  function automatic void note(string text);
    $display("NOTE at %0.3f ns: %s", $realtime, text);
  endfunction

  function automatic void take_model_errors();
    while (model.errors.size() > 0) fail(model.errors.pop_front());
  endfunction

  always @(posedge core_clk) begin
    core_edges++;
    last_core_edge = $realtime;
    if (!core_rst_n) core_reset_edges++;
  end

  always @(posedge reg_clk) begin
    reg_edges++;
    last_reg_edge = $realtime;
    if (!reg_rst_n) reg_reset_edges++;
  end

  always @(negedge core_rst_n) begin
    if (verbose) note("core_rst_n falls");
    core_reset_edges = 0;
    core_reset_fall_time = $realtime;
    eac_sram_fence_pkg::fenced = 4'b0000;
  end

  always @(posedge core_rst_n) begin
    if (verbose) note("core_rst_n rises");
    core_reset_edges = 0;
    core_reset_rise_time = $realtime;
    core_release_cycle = core_edges + 1;
    ready_after_release = 0;
  end

  always @(negedge reg_rst_n) begin
    if (verbose) note("reg_rst_n falls");
    reg_reset_edges = 0;
    reg_reset_fall_time = $realtime;
  end

  // Ready, valid and acknowledge outputs change only at their own clock's edges
  bit core_known = 0;
  bit reg_known = 0;

  always @(lookup_ready or fill_ready or inval_ready or send_valid or miss_valid)
    if (core_known && $realtime != last_core_edge)
      fail("a ready or valid output of the core_clk ports changed between core_clk edges");

  always @(csr_ack)
    if (reg_known && $realtime != last_reg_edge)
      fail("csr_ack changed between reg_clk edges");

  // ------------------------------------------------------------------ stimulus knobs (set by the runs)
  // lookups
  bit     lk_enable = 0;
  int     lk_pct = 100;           // chance of offering a lookup in a cycle
  int     lk_rekey_pct = 0;       // chance of replacing an offered lookup that waits
  int     lk_new_pct = 10;        // chance of a fresh key
  int     lk_hot_pct = 0;         // chance of the hot key
  key_t   lk_hot_key = '0;
  int     pool_limit = 64;
  int     set_base = 0;
  int     set_span = 256;
  key_t   pool[$];
  word_t  lk_script[$];
  bit     lk_script_only = 0;

  // send and miss ports
  int     send_ready_pct = 100;
  int     send_stall_permille = 0;
  int     send_stall_max = 0;
  int     miss_ready_pct = 100;
  int     miss_stall_permille = 0;
  int     miss_stall_max = 0;

  // host
  bit     host_hold = 0;
  int     fill_delay_min = 4;
  int     fill_delay_max = 40;
  int     fill_shuffle_pct = 0;
  int     dup_pct = 0;
  int     dup_delay_max = 200;
  int     bogus_pct = 0;
  int     drop_early_pct = 0;
  int     inval_permille = 0;
  int     inval_unknown_pct = 10;
  bit     forced_keys[key_t];

  typedef struct {
    key_t      key;
    bit [5:0]  id;
    bit [5:0]  gen;
    longint    due;
    bit        fixed;
    bit [95:0] data;
  } host_fill_t;

  typedef struct {
    key_t   key;
    longint due;
  } host_inval_t;

  host_fill_t  host_fills[$];
  host_inval_t inval_script[$];
  map_t        host_map[key_t];

  // lookups offered from the cycle after the fill or invalidation of a chosen key transfers
  key_t        fill_trigger_key = '0;
  word_t       lookups_after_fill[$];
  key_t        inval_trigger_key = '0;
  word_t       lookups_after_inval[$];
  longint      trigger_cycle = -1;
  int          trigger_gap = -1;    // cycles from that transfer to the first of those lookups

  // lookups offered from the edge at which the first send of a chosen key leaves
  key_t        send_trigger_key = '0;
  word_t       lookups_after_send[$];

  // scan_mode high over the array write of the next fill (its transfer edge plus 2 and 3)
  bit          test_mode_next_fill = 0;
  longint      test_mode_first = -1;
  longint      test_mode_last = -1;

  // workload measurements
  bit     window_open = 0;
  longint window_cycles = 0;
  longint window_lookups = 0;
  longint window_ready_low = 0;
  bit     watched[key_t];
  longint figure_first = -1;
  longint figure_last = -1;
  longint figure_sends = 0;
  longint lookup_total = 0;
  longint figure_lookups_first = 0;
  longint figure_lookups_last = 0;

  // mappings of the sends of one chosen key, in the order they leave
  bit     mapping_on = 0;
  key_t   mapping_key = '0;
  map_t   mappings_sent[$];

  // release pace of one watched list
  key_t   pace_key = '0;
  int     pace_left = 0;          // sends of the list still to leave
  bit     pace_started = 0;
  longint pace_ready_edges = 0;   // edges with send_ready high from the first send on
  longint pace_missed = 0;        // of those, edges without send_valid
  longint pace_disturbed = 0;     // edges with a lookup, fill or invalidation offered

  // admission at the lookup port, one row per edge while admission_on is set
  typedef struct {
    longint cycle;
    bit     offered;
    bit     taken;
    key_t   key;
    bit     fill_rise;
    bit     inval_rise;
    bit     host_offered;
    bit     host_fire;
    bit     sent;
    key_t   sent_key;
    bit     send_ready;
    int     entries_free;
    int     slots_free;
    bit     releasing;
  } admission_row_t;

  bit             admission_on = 0;
  admission_row_t admission[$];

  // coverage of offsets between fills and invalidations (cycles from a fill's transfer to an invalidation's)
  longint last_fill_cycle = -100;
  key_t   last_fill_key = '0;
  int     offset_seen[int];

  // ------------------------------------------------------------------ host helpers
  function automatic map_t host_mapping(key_t key);
    bit [63:0] draw;
    if (!host_map.exists(key)) begin
      draw = rng.next();
      host_map[key] = draw[47:0];
    end
    return host_map[key];
  endfunction

  function automatic key_t make_key();
    bit [27:0] tag = 28'(rng.next());
    int        set = set_base + rng.below(set_span);
    return key_for_set(tag, set, model.seed_active);
  endfunction

  function automatic void pool_add(key_t key);
    foreach (pool[index]) if (pool[index] == key) return;
    if (pool.size() >= pool_limit && pool.size() > 0) pool[rng.below(pool.size())] = key;
    else pool.push_back(key);
  endfunction

  function automatic key_t pick_key();
    key_t key;
    if (lk_hot_pct > 0 && rng.chance(lk_hot_pct)) return lk_hot_key;
    if (pool.size() == 0 || rng.chance(lk_new_pct)) begin
      key = make_key();
      pool_add(key);
      return key;
    end
    return pool[rng.below(pool.size())];
  endfunction

  function automatic word_t make_word(key_t key);
    bit [27:0] descriptor = 28'(rng.next());
    return {descriptor, key};
  endfunction

  // ------------------------------------------------------------------ core_clk side: drive, sample, score
  bit         prev_send_valid = 0;
  bit         prev_send_fire = 0;
  bit [111:0] prev_send_data = '0;
  bit         prev_miss_valid = 0;
  bit         prev_miss_fire = 0;
  bit [47:0]  prev_miss_data = '0;
  bit         prev_lookup_fire = 0;
  bit         prev_fill_fire = 0;
  bit         prev_inval_fire = 0;
  bit         prev_fill_ready = 0;
  bit         prev_inval_ready = 0;
  bit         fill_seen_since_transfer = 0;
  bit         inval_seen_since_transfer = 0;
  bit         lookup_from_script = 0;
  bit         fill_is_host = 0;
  host_fill_t fill_current;
  int         fill_wait = 0;
  int         send_stall_left = 0;
  int         miss_stall_left = 0;
  longint     last_send_ready_low = 0;
  bit         reset_dropped = 0;
  longint     no_lookup_until = -1;
  longint     last_sweep_cycle = 0;
  bit         ready_history[64] = '{default: 1'b1};
  longint     host_op_cycles[$];

  // figures and snapshots from before a core reset
  bit [31:0]  pre_reset_seed = 0;
  bit [1:0]   pre_reset_inject = 0;
  bit [3:0]   pre_reset_way_disable = 0;
  longint     pre_reset_high[COUNTERS] = '{default: 0};

  always @(negedge core_clk) core_cycle();

  function automatic void core_cycle();
    longint cycle = core_edges + 1;  // the edge that the values driven now meet
    bit     send_fire, miss_fire, lookup_fire, fill_fire, inval_fire;

    if (finishing) return;
    model.tick(cycle);

    if (!core_known) begin
      if (!core_rst_n && core_reset_edges >= 4) core_known = 1;
      else begin
        drive_idle_core();
        return;
      end
    end

    // reset: ports low from the fourth edge, and everything accepted and not sent is dropped
    if (!core_rst_n && core_reset_edges >= 4) begin
      if (lookup_ready !== 1'b0 || fill_ready !== 1'b0 || inval_ready !== 1'b0 || send_valid !== 1'b0 || miss_valid !== 1'b0)
        fail($sformatf("ready or valid outputs not low at the %0dth core_clk edge after core_rst_n fell (lookup_ready %b fill_ready %b inval_ready %b send_valid %b miss_valid %b)",
                       core_reset_edges, lookup_ready, fill_ready, inval_ready, send_valid, miss_valid));
      if (!reset_dropped) begin
        core_drop();
        reset_dropped = 1;
      end
    end
    if (core_rst_n) reset_dropped = 0;

    check_core_outputs(cycle);
    begin
      bit held = !core_rst_n || !ready_after_release || flush_may_hold();
      check_grant(0, fill_ready === 1'b1, prev_fill_ready, held, cycle);
      check_grant(1, inval_ready === 1'b1, prev_inval_ready, held, cycle);
    end

    // lookup_ready within 300 cycles of the release
    if (core_rst_n && !ready_after_release) begin
      if (lookup_ready === 1'b1) ready_after_release = 1;
      else if (cycle - core_release_cycle > 301 && !ready_check_exempt) begin
        fail($sformatf("lookup_ready still low %0d core_clk cycles after core_rst_n rose", cycle - core_release_cycle));
        ready_after_release = 1;
      end
    end
    ready_history[cycle % 64] = lookup_ready === 1'b1;

    if (send_valid === 1'b1) model.send_shown(send_data, last_send_ready_low);
    if (miss_valid === 1'b1) model.miss_shown(miss_data);

    scan_mode = cycle >= test_mode_first && cycle <= test_mode_last;
    drive_send_ready();
    drive_miss_ready();
    if (lookups_after_send.size() > 0 && send_valid === 1'b1 && send_ready && send_data[35:0] == send_trigger_key) begin
      foreach (lookups_after_send[index]) lk_script.push_back(lookups_after_send[index]);
      lookups_after_send.delete();
    end
    drive_lookup();
    drive_fill(cycle);
    drive_inval(cycle);
    if (send_ready !== 1'b1) last_send_ready_low = cycle;

    send_fire   = send_valid === 1'b1 && send_ready;
    miss_fire   = miss_valid === 1'b1 && miss_ready;
    lookup_fire = lookup_valid && lookup_ready === 1'b1;
    fill_fire   = fill_valid && fill_ready === 1'b1;
    inval_fire  = inval_valid && inval_ready === 1'b1;

    if (admission_on) note_admission(cycle, lookup_fire, fill_fire || inval_fire, send_fire);
    if (pace_left > 0 && (pace_started || send_fire && send_data[35:0] == pace_key)) begin
      pace_started = 1;
      if (send_ready) pace_ready_edges++;
      if (send_ready && send_valid !== 1'b1) pace_missed++;
      if (lookup_valid || fill_valid || inval_valid) pace_disturbed++;
      if (send_fire && send_data[35:0] == pace_key) pace_left--;
    end
    if (send_fire) begin
      model.send_taken(send_data);
      if (mapping_on && send_data[35:0] == mapping_key) mappings_sent.push_back(send_data[111:64]);
      if (watched.exists(send_data[35:0])) begin
        if (figure_first < 0) begin
          figure_first = cycle;
          figure_lookups_first = lookup_total;
        end
        figure_last = cycle;
        figure_lookups_last = lookup_total;
        figure_sends++;
      end
    end
    if (miss_fire) begin
      model.miss_taken(miss_data);
      host_take_request(miss_data, cycle);
    end
    if (lookup_fire) begin
      if (cycle <= no_lookup_until)
        fail($sformatf("lookup accepted %0d cycles after the acknowledge of a flush, while the sweep must still run",
                       cycle - (no_lookup_until - 64)));
      void'(model.lookup(lookup_data, last_send_ready_low));
      lookup_total++;
      if (trigger_cycle >= 0 && lookup_from_script && trigger_gap < 0) trigger_gap = int'(cycle - trigger_cycle);
      if (lookup_from_script && lk_script.size() > 0) void'(lk_script.pop_front());
    end
    if (window_open) begin
      window_cycles++;
      if (lookup_fire) window_lookups++;
      if (lookup_ready !== 1'b1) window_ready_low++;
    end
    if (fill_fire && inval_fire)
      fail("fill and invalidation transferred on the same edge; their order is not defined");
    if (fill_fire) begin
      // The array write of a fill is captured at its S3 edge, three edges after the transfer, and its tag read
      // at the first edge. scan_mode covers the two edges after the read.
      if (test_mode_next_fill) begin
        test_mode_first = cycle + 2;
        test_mode_last = cycle + 3;
        test_mode_next_fill = 0;
        model.arrays_frozen = 1;
      end
      model.fill_taken(fill_data);
      model.arrays_frozen = 0;
      if (lookups_after_fill.size() > 0 && fill_data[35:0] == fill_trigger_key) begin
        foreach (lookups_after_fill[index]) lk_script.push_back(lookups_after_fill[index]);
        lookups_after_fill.delete();
        trigger_cycle = cycle;
      end
      host_fill_done(cycle);
      host_op_cycles.push_back(cycle);
    end
    if (inval_fire) begin
      model.invalidate(inval_data[35:0]);
      if (lookups_after_inval.size() > 0 && inval_data[35:0] == inval_trigger_key) begin
        foreach (lookups_after_inval[index]) lk_script.push_back(lookups_after_inval[index]);
        lookups_after_inval.delete();
        trigger_cycle = cycle;
      end
      if (inval_data[35:0] == last_fill_key && cycle - last_fill_cycle < 12) offset_seen[int'(cycle - last_fill_cycle)] = 1;
      host_op_cycles.push_back(cycle);
    end
    check_host_slots(cycle);
    begin
      bit held = !core_rst_n || !ready_after_release || flush_may_hold();
      note_grant_offer(0, fill_valid, fill_fire, held, cycle);
      note_grant_offer(1, inval_valid, inval_fire, held, cycle);
    end
    model.end_of_cycle();

    prev_send_valid  = send_valid === 1'b1;
    prev_send_data   = send_data;
    prev_send_fire   = send_fire;
    prev_miss_valid  = miss_valid === 1'b1;
    prev_miss_data   = miss_data;
    prev_miss_fire   = miss_fire;
    prev_lookup_fire = lookup_fire;
    prev_fill_fire   = fill_fire;
    prev_inval_fire  = inval_fire;
    prev_fill_ready  = fill_ready === 1'b1;
    prev_inval_ready = inval_ready === 1'b1;
    if (fill_fire) fill_seen_since_transfer = 0;
    else if (fill_valid) fill_seen_since_transfer = 1;
    if (inval_fire) inval_seen_since_transfer = 0;
    else if (inval_valid) inval_seen_since_transfer = 1;
    take_model_errors();
  endfunction

  // Free counts as the model has them before this edge's transfers: an entry for every open fill and one more for
  // a continued list, and a park slot for every parked send still to leave
  function automatic void note_admission(longint cycle, bit lookup_fire, bit host_fire, bit send_fire);
    admission_row_t row;
    int             parked = 0;
    row.cycle = cycle;
    row.offered = lookup_valid;
    row.taken = lookup_fire;
    row.key = lookup_data[35:0];
    row.fill_rise = fill_ready === 1'b1 && !prev_fill_ready;
    row.inval_rise = inval_ready === 1'b1 && !prev_inval_ready;
    row.host_offered = fill_valid || inval_valid;
    row.host_fire = host_fire;
    row.sent = send_fire;
    row.sent_key = send_data[35:0];
    row.send_ready = send_ready;
    row.releasing = 0;
    foreach (model.open_fills[index]) begin
      parked += model.open_fills[index].parked;
      if (model.open_fills[index].state == USED && model.open_fills[index].outstanding > 0) row.releasing = 1;
    end
    row.entries_free = model.entries - model.entries_taken();
    row.slots_free = PARK_SLOTS - parked;
    admission.push_back(row);
  endfunction

  function automatic void drive_idle_core();
    lookup_valid = 0;
    fill_valid = 0;
    inval_valid = 0;
    send_ready = 0;
    miss_ready = 0;
  endfunction

  // Handshake rules that hold in every cycle
  function automatic void check_core_outputs(longint cycle);
    bit dropping = !core_rst_n && core_reset_edges >= 3;
    if (prev_send_valid && !prev_send_fire && !dropping) begin
      if (send_valid !== 1'b1) fail("send_valid fell without a transfer");
      else if (send_data !== prev_send_data) fail("send_data changed while send_valid waited for send_ready");
    end
    if (prev_miss_valid && !prev_miss_fire && !dropping) begin
      if (miss_valid !== 1'b1) fail("miss_valid fell without a transfer");
      else if (miss_data !== prev_miss_data) fail("miss_data changed while miss_valid waited for miss_ready");
    end
    if (fill_ready === 1'b1 && !prev_fill_ready && !fill_seen_since_transfer)
      fail("fill_ready rose before the block had seen fill_valid");
    if (inval_ready === 1'b1 && !prev_inval_ready && !inval_seen_since_transfer)
      fail("inval_ready rose before the block had seen inval_valid");
    if (core_rst_n && (lookup_ready === 1'bx || send_valid === 1'bx || miss_valid === 1'bx || fill_ready === 1'bx || inval_ready === 1'bx))
      fail("a ready or valid output is unknown");
  endfunction

  // Every fill and invalidation takes three lookup slots around it
  function automatic void check_host_slots(longint cycle);
    while (host_op_cycles.size() > 0 && cycle - host_op_cycles[0] >= 3) begin
      longint at = host_op_cycles.pop_front();
      int low = 0;
      for (longint edge_index = at - 3; edge_index <= at + 3; edge_index++)
        if (!ready_history[edge_index % 64]) low++;
      if (low < 3 && !(lookup_enable_gap(at)))
        fail($sformatf("lookup_ready was low in only %0d of the seven cycles around the host operation at cycle %0d", low, at));
    end
  endfunction

  function automatic bit lookup_enable_gap(longint at);
    return !core_rst_n || at <= core_release_cycle + 4;
  endfunction

  function automatic void core_drop();
    for (int index = 0; index < COUNTERS; index++) begin
      longint low, high;
      model.counter_bounds(index, core_edges, low, high);
      pre_reset_high[index] = high;
    end
    pre_reset_seed = model.seed_register;
    pre_reset_inject = model.inject;
    pre_reset_way_disable = model.way_disable;
    model.core_reset();
    grant_forget(0);
    grant_forget(1);
    host_fills.delete();
    inval_script.delete();
    fill_valid = 0;
    inval_valid = 0;
    fill_is_host = 0;
    prev_send_valid = 0;
    prev_miss_valid = 0;
    no_lookup_until = -1;
    last_sweep_cycle = core_edges;
  endfunction

  // ------------------------------------------------------------------ drivers
  function automatic void drive_send_ready();
    if (send_stall_left > 0) begin
      send_ready = 0;
      send_stall_left--;
    end else if (send_stall_permille > 0 && rng.below(1000) < send_stall_permille) begin
      send_ready = 0;
      send_stall_left = rng.range(1, send_stall_max);
    end else send_ready = rng.chance(send_ready_pct);
  endfunction

  function automatic void drive_miss_ready();
    if (miss_stall_left > 0) begin
      miss_ready = 0;
      miss_stall_left--;
    end else if (miss_stall_permille > 0 && rng.below(1000) < miss_stall_permille) begin
      miss_ready = 0;
      miss_stall_left = rng.range(1, miss_stall_max);
    end else miss_ready = rng.chance(miss_ready_pct);
  endfunction

  function automatic void drive_lookup();
    key_t key;
    bit   keep;
    keep = lookup_valid && !prev_lookup_fire && model.predictable(lookup_data[35:0]) &&
           (lookup_from_script || !rng.chance(lk_rekey_pct));
    if (keep && lk_enable) return;
    lookup_valid = 0;
    lookup_from_script = 0;
    if (!lk_enable) return;
    if (lk_script.size() > 0) begin
      if (model.predictable(lk_script[0][35:0])) begin
        lookup_valid = 1;
        lookup_data = lk_script[0];
        lookup_from_script = 1;
      end
      return;
    end
    if (lk_script_only || !rng.chance(lk_pct)) return;
    for (int attempt = 0; attempt < 4; attempt++) begin
      key = pick_key();
      if (model.predictable(key)) begin
        lookup_valid = 1;
        lookup_data = make_word(key);
        return;
      end
    end
  endfunction

  function automatic void host_take_request(bit [47:0] data, longint cycle);
    host_fill_t request;
    request.key = data[35:0];
    request.id = data[41:36];
    request.gen = data[47:42];
    request.due = cycle + rng.range(fill_delay_min, fill_delay_max);
    request.fixed = 0;
    request.data = '0;
    host_fills.push_back(request);
  endfunction

  function automatic bit [95:0] fill_word(host_fill_t request);
    map_t value;
    if (request.fixed) return request.data;
    value = host_mapping(request.key);
    return {request.gen, request.id, value[47:32], value[31:0], request.key};
  endfunction

  function automatic void drive_fill(longint cycle);
    int chosen = -1;
    if (fill_valid && !prev_fill_fire) begin
      fill_wait++;
      if (!model.fill_id_decidable(fill_data[89:84]) ||
          fill_wait >= 2 && drop_early_pct > 0 && rng.chance(drop_early_pct)) begin
        // withdraw it; a host fill goes back to be offered again later
        fill_valid = 0;
        if (fill_is_host) begin
          fill_current.due = cycle + rng.range(1, 20);
          fill_current.fixed = 1;
          fill_current.data = fill_data;
          host_fills.push_back(fill_current);
        end
        fill_is_host = 0;
      end
      return;
    end
    fill_valid = 0;
    fill_is_host = 0;
    fill_wait = 0;
    foreach (host_fills[index])
      if (forced_keys.exists(host_fills[index].key) && model.fill_id_decidable(host_fills[index].id)) begin
        chosen = index;
        break;
      end
    if (chosen < 0 && !host_hold) begin
      int ready_count = 0;
      foreach (host_fills[index])
        if (host_fills[index].due <= cycle && model.fill_id_decidable(host_fills[index].id)) begin
          if (chosen < 0) chosen = index;
          ready_count++;
        end
      if (ready_count > 1 && rng.chance(fill_shuffle_pct)) begin
        int pick = rng.below(ready_count);
        foreach (host_fills[index])
          if (host_fills[index].due <= cycle && model.fill_id_decidable(host_fills[index].id)) begin
            if (pick == 0) begin
              chosen = index;
              break;
            end
            pick--;
          end
      end
    end
    if (chosen >= 0) begin
      fill_current = host_fills[chosen];
      host_fills.delete(chosen);
      fill_data = fill_word(fill_current);
      fill_valid = 1;
      fill_is_host = 1;
      return;
    end
    if (bogus_pct > 0 && rng.chance(bogus_pct)) make_bogus_fill();
  endfunction

  // A fill that rule 4 must drop: unknown ID, free entry, wrong generation or wrong key
  function automatic void make_bogus_fill();
    eac_pending_fill waiting[$];
    int              kind = rng.below(4);
    bit [5:0]        id;
    bit [5:0]        gen = 6'(rng.next());
    key_t            key = make_key();
    map_t            value = 48'(rng.next());
    foreach (model.open_fills[index])
      if (model.open_fills[index].state == WAITING && model.open_fills[index].id >= 0) waiting.push_back(model.open_fills[index]);
    if ((kind == 1 || kind == 2) && waiting.size() == 0) kind = 0;
    case (kind)
      0: id = 6'(model.entries + rng.below(MAX_ENTRIES - model.entries));
      1: begin
        eac_pending_fill target = waiting[rng.below(waiting.size())];
        id = target.id;
        key = target.key;
        gen = target.gen + 6'(rng.range(1, 63));
      end
      2: begin
        eac_pending_fill target = waiting[rng.below(waiting.size())];
        id = target.id;
        gen = target.gen;
        key = target.key ^ (36'd1 << rng.below(36));
      end
      default: begin
        id = 6'(rng.below(model.entries));
        if (model.owner[id] != null || !model.fill_id_decidable(id)) id = 6'(model.entries + rng.below(MAX_ENTRIES - model.entries));
      end
    endcase
    fill_data = {gen, id, value[47:32], value[31:0], key};
    fill_valid = 1;
    fill_is_host = 0;
  endfunction

  function automatic void host_fill_done(longint cycle);
    last_fill_cycle = cycle;
    last_fill_key = fill_data[35:0];
    if (fill_is_host && dup_pct > 0 && rng.chance(dup_pct)) begin
      host_fill_t copy = fill_current;
      copy.fixed = 1;
      copy.data = fill_data;
      copy.due = cycle + rng.range(1, dup_delay_max);
      host_fills.push_back(copy);
    end
    fill_is_host = 0;
  endfunction

  function automatic void drive_inval(longint cycle);
    key_t        key;
    bit          chosen = 0;
    bit [63:0]   draw;
    host_inval_t next_inval;
    if (inval_valid && !prev_inval_fire) begin
      if (drop_early_pct > 0 && rng.chance(drop_early_pct / 2)) inval_valid = 0;
      return;
    end
    inval_valid = 0;
    if (inval_script.size() > 0 && inval_script[0].due <= cycle) begin
      next_inval = inval_script.pop_front();
      key = next_inval.key;
      chosen = 1;
    end else if (inval_permille > 0 && rng.below(1000) < inval_permille) begin
      key = (pool.size() == 0 || rng.chance(inval_unknown_pct)) ? make_key() : pool[rng.below(pool.size())];
      chosen = 1;
    end
    if (!chosen) return;
    // the host changes its mapping first, then tells the block
    draw = rng.next();
    host_map[key] = draw[47:0];
    inval_data = {12'(rng.next()), key};
    inval_valid = 1;
  endfunction

  // ------------------------------------------------------------------ reg_clk side: register master
  typedef struct {
    bit        write;
    bit [15:0] addr;
    bit [31:0] data;
    int        tag;
  } csr_op_t;

  csr_op_t   csr_queue[$];
  csr_op_t   csr_current;
  bit        csr_busy = 0;
  bit        csr_ending = 0;
  bit        prev_csr_ack = 0;
  longint    csr_start_edge = 0;
  longint    csr_start_core = 0;
  realtime   csr_start_time = 0.0;
  bit        csr_core_reset_at_start = 0;
  int        csr_next_tag = 0;
  int        csr_done_tag = 0;
  bit [31:0] csr_result[int];
  bit        csr_abandoned[int];
  // the access after a flush that a register port reset cut waits for that flush's sweep
  bit        csr_after_cut_flush = 0;
  // a flush may hold the host ports: after the acknowledge until its sweep ends, and after a cut one
  bit        flush_after_ack = 0;
  bit        flush_cut = 0;
  bit [31:0] unknown_value[bit [15:0]][$];
  int        csr_latency_min = 1000;
  int        csr_latency_max = 0;
  int        csr_flush_latency_max = 0;
  // The interface specification gives the wait at 1.176 ns, and a faster core_clk only shortens it.
  localparam int FLUSH_WAIT_MAX = 61;
  int        csr_slow_or_fast = 0;
  bit        config_learnt = 0;

  function automatic int csr_post(bit write, bit [15:0] addr, bit [31:0] data = 0);
    csr_op_t op;
    op.write = write;
    op.addr = addr;
    op.data = data;
    op.tag = ++csr_next_tag;
    csr_queue.push_back(op);
    return op.tag;
  endfunction

  always @(negedge reg_clk) reg_cycle();

  // An access that begins when reg_rst_n rises starts at the first edge after it
  always @(posedge reg_rst_n) if (reg_known && !csr_busy && csr_queue.size() > 0) csr_start();

  // The same for core_rst_n: the queued access waits for the rise and then starts at the first edge after it
  bit csr_wait_core_release = 0;

  always @(posedge core_rst_n)
    if (csr_wait_core_release && reg_known && reg_rst_n && !csr_busy && csr_queue.size() > 0) begin
      csr_wait_core_release = 0;
      csr_start();
    end

  function automatic void csr_start();
    csr_current = csr_queue.pop_front();
    csr_req = 1;
    csr_write = csr_current.write;
    csr_addr = csr_current.addr;
    csr_wdata = csr_current.data;
    csr_busy = 1;
    csr_ending = 0;
    if (verbose) note($sformatf("register access to 0x%04h starts (%s)", csr_current.addr, csr_current.write ? "write" : "read"));
    csr_start_edge = reg_edges + 1;
    csr_start_core = core_edges + 1;
    csr_start_time = $realtime;
    csr_core_reset_at_start = !core_rst_n;
    // the ways change at this write's flush, so only a way out before and after stays fenced
    if (csr_current.write && csr_current.addr == A_WAY_DISABLE && model.ways_present)
      eac_sram_fence_pkg::fenced &= csr_current.data[3:0];
  endfunction

  function automatic void reg_cycle();
    longint edge_index = reg_edges + 1;
    if (finishing) return;
    if (!reg_known) begin
      if (!reg_rst_n && reg_reset_edges >= 4) reg_known = 1;
      else begin
        csr_req = 0;
        return;
      end
    end

    if (csr_ack !== 1'b0 && csr_ack !== 1'b1) fail("csr_ack is unknown");
    if (csr_ack !== 1'b1 && csr_rdata !== 32'h0)
      fail($sformatf("csr_rdata is 0x%08h while csr_ack is low", csr_rdata));
    if (csr_ack === 1'b1 && prev_csr_ack) fail("csr_ack high for more than one reg_clk cycle");
    if (!reg_rst_n && reg_reset_edges >= 4 && csr_ack === 1'b1)
      fail($sformatf("csr_ack high at the %0dth reg_clk edge after reg_rst_n fell", reg_reset_edges));

    if (csr_ending) begin
      csr_ending = 0;
      csr_busy = 0;
    end
    if (csr_ack === 1'b1 && !(!reg_rst_n && reg_reset_edges >= 4)) begin
      if (!csr_busy) fail("csr_ack with no register access in progress");
      else begin
        csr_complete(csr_rdata, edge_index);
        csr_ending = 1;
      end
    end
    prev_csr_ack = csr_ack === 1'b1;

    if (!reg_rst_n && reg_reset_edges >= 4 && csr_busy && !csr_ending) begin
      if (verbose) note($sformatf("register access to 0x%04h abandoned at the reg reset", csr_current.addr));
      csr_abandoned[csr_current.tag] = 1;
      if (csr_current.write && model.is_flush(csr_current.addr, csr_current.data)) begin
        csr_after_cut_flush = 1;
        flush_cut = 1;
      end
      csr_done_tag = csr_current.tag;
      csr_busy = 0;
    end

    if (csr_ending) return;
    if (!csr_busy && reg_rst_n && csr_queue.size() > 0 && !csr_wait_core_release) begin
      csr_start();
      return;
    end
    if (!csr_busy) begin
      // fields are free while no access runs
      csr_req = 0;
      csr_write = rng.next();
      csr_addr = rng.next();
      csr_wdata = rng.next();
    end
  endfunction

  // An access that starts before the core has cleared its cache after a reset
  // (300 core_clk cycles at most) waits for it, so its time is not judged.
  function automatic bit core_reset_near_access();
    return csr_core_reset_at_start || core_reset_fall_time >= csr_start_time - reg_period ||
           core_reset_rise_time >= csr_start_time - 300.0 * core_period || !core_rst_n;
  endfunction

  function automatic void csr_complete(bit [31:0] data, longint edge_index);
    int      latency = int'(edge_index - csr_start_edge);
    bit      near_reset = core_reset_near_access();
    bit      flush_op = model.is_flush(csr_current.addr, csr_current.data) && csr_current.write;
    bit      waits_for_cut_flush = csr_after_cut_flush;
    string   kind = csr_current.write ? "write" : "read";
    string   what = $sformatf("%s of 0x%04h", kind, csr_current.addr);

    if (verbose)
      note($sformatf("register %s: data 0x%08h, %0d reg_clk cycles%s", what, csr_current.write ? csr_current.data : data,
                     latency, near_reset ? ", near a core reset" : ""));
    csr_after_cut_flush = 0;
    if (flush_cut) begin
      flush_cut = 0;
      flush_after_ack = 1;
    end
    if (!near_reset && !waits_for_cut_flush) begin
      bit sweep_may_run = core_edges - last_sweep_cycle < 420;
      if (latency < csr_latency_min) csr_latency_min = latency;
      if (latency > csr_latency_max && !flush_op) csr_latency_max = latency;
      if (latency > csr_flush_latency_max && flush_op) csr_flush_latency_max = latency;
      if (latency < 4 || latency > 16 && !(flush_op && sweep_may_run) || latency > 16 + FLUSH_WAIT_MAX) begin
        // reported once, and counted, so that one timing fault does not hide the others
        if (csr_slow_or_fast++ == 0)
          fail($sformatf("register %s took %0d reg_clk cycles; an access takes 4 to 16, and a flush write waits at most %0d more for a running sweep",
                         what, latency, FLUSH_WAIT_MAX));
      end
    end

    if (csr_current.write) begin
      if (near_reset && (csr_current.addr == A_SEED || csr_current.addr == A_ERROR_INJECT ||
                         model.ways_present && csr_current.addr == A_WAY_DISABLE)) begin
        // counted before the reset (then cleared by it) or once after it; a read-back decides
        unknown_value[csr_current.addr].delete();
        unknown_value[csr_current.addr].push_back(csr_current.addr == A_SEED ? csr_current.data :
                                                  csr_current.addr == A_WAY_DISABLE ? {28'b0, csr_current.data[3:0]} :
                                                  {30'b0, csr_current.data[1:0]});
        unknown_value[csr_current.addr].push_back(32'h0);
        ready_check_exempt = 1;
      end
      model.write(csr_current.addr, csr_current.data, near_reset ? model.reset_cycle - 1 : csr_start_core);
      // The acknowledge comes after the write's flush has started, so from here its ways are out of service.
      // A write near a core reset may have been lost with the reset, so it fences nothing.
      if (csr_current.addr == A_WAY_DISABLE && model.ways_present && !near_reset)
        eac_sram_fence_pkg::fenced = csr_current.data[3:0];
      if (flush_op) begin
        no_lookup_until = core_edges + 64;
        last_sweep_cycle = core_edges;
        flush_after_ack = 1;
      end
    end else begin
      csr_check_read(data, near_reset, what);
    end
    csr_result[csr_current.tag] = data;
    csr_done_tag = csr_current.tag;
    take_model_errors();
  endfunction

  function automatic void csr_check_read(bit [31:0] data, bit near_reset, string what);
    bit [15:0]      addr = csr_current.addr;
    eac_read_expect expected;
    int             index = counter_of(addr);

    // PENDING_ENTRIES is the design's parameter: the first read of CONFIG gives it, and the runs then hold
    // the block to it (every entry fills up, fill IDs stay below it). SET_BITS must match the bench's set count.
    if (addr == A_CONFIG && !config_learnt) begin
      if (data[31:12] != 0 || data[7:6] != 0 || data[5:0] == 0 || data[11:8] != SET_BITS)
        fail($sformatf("register %s returned 0x%08h; CONFIG holds SET_BITS %0d (%0d sets) in [11:8] and the number of pending-fill entries in [5:0]",
                       what, data, SET_BITS, SETS));
      else model.entries = data[5:0];
      config_learnt = 1;
      return;
    end

    if (unknown_value.exists(addr)) begin
      bit        matched = 0;
      bit [31:0] options[$] = unknown_value[addr];
      foreach (options[choice])
        if ((data & 32'h7FFF_FFFF) == (options[choice] & 32'h7FFF_FFFF)) matched = 1;
      if (!matched) fail($sformatf("register %s returned 0x%08h; after a write across a core reset it holds the written or the reset value", what, data));
      else if (addr == A_SEED) begin
        model.seed_register = data & 32'h7FFF_FFFF;
        model.seed_active = model.seed_register;
      end else if (addr == A_WAY_DISABLE) begin
        model.way_disable = data[3:0];
        model.cache.off = data[3:0];
      end else model.inject = data[1:0];
      unknown_value.delete(addr);
      return;
    end

    if (near_reset) begin
      // a read across a core reset returns a value from before or after it
      if (index >= 0) begin
        longint low, high;
        model.counter_bounds(index, csr_start_core, low, high);
        if (longint'(data) > (high > pre_reset_high[index] ? high : pre_reset_high[index]))
          fail($sformatf("register %s returned %0d, above its count before and after the core reset", what, data));
        return;
      end
      if (addr == A_SEED) begin
        if ((data & 32'h7FFF_FFFF) != (pre_reset_seed & 32'h7FFF_FFFF) && (data & 32'h7FFF_FFFF) != (model.seed_register & 32'h7FFF_FFFF))
          fail($sformatf("register %s returned 0x%08h across a core reset", what, data));
        return;
      end
      if (addr == A_ERROR_INJECT) begin
        if (data != {30'b0, pre_reset_inject} && data != {30'b0, model.inject})
          fail($sformatf("register %s returned 0x%08h across a core reset", what, data));
        return;
      end
      if (addr == A_WAY_DISABLE && model.ways_present) begin
        if (data != {28'b0, pre_reset_way_disable} && data != {28'b0, model.way_disable})
          fail($sformatf("register %s returned 0x%08h across a core reset", what, data));
        return;
      end
      if (addr == A_STATUS) begin
        expected = new();
        expected.loose_status = 1;
        if (!expected.accepts(data)) fail($sformatf("register %s returned 0x%08h", what, data));
        return;
      end
    end

    expected = model.read_expect(addr, csr_start_core);
    if (!expected.accepts(data))
      fail($sformatf("register %s returned 0x%08h (%0d), expected %s", what, data, data, expected.text()));
    else if (index >= 0) model.settle_counter(index, data);
    else if (addr == A_PARITY_WAYS) model.settle_parity_ways(data, csr_start_core);
  endfunction

  // Host grant bound, for the fill port (0) and the invalidation port (1). first_seen is the first edge at
  // which the block sampled valid since the port's last transfer, offer_first the first edge of the offer
  // still held. A flush or the clearing after a core reset within the window lifts the bound, and a
  // released list followed by lookups of its own key stretches it to 15 edges.
  longint grant_first_seen[2] = '{-1, -1};
  longint grant_offer_first[2] = '{-1, -1};
  bit     grant_seen_exempt[2] = '{0, 0};
  bit     grant_offer_exempt[2] = '{0, 0};
  bit     grant_offer_long[2] = '{0, 0};
  bit     grant_reported[2] = '{0, 0};
  int     grant_longest[2][2] = '{'{0, 0}, '{0, 0}};
  int     grant_offers[2][2] = '{'{0, 0}, '{0, 0}};

  // Whether a flush may hold the host ports: from the edge that starts a flush write until lookup_ready
  // shows that its sweep has ended
  function automatic bit flush_may_hold();
    bit writing = csr_busy && csr_current.write && model.is_flush(csr_current.addr, csr_current.data) &&
                  $realtime >= csr_start_time + reg_period / 2.0;
    if (flush_after_ack && !writing && !flush_cut && lookup_ready === 1'b1) flush_after_ack = 0;
    return writing || flush_after_ack || flush_cut;
  endfunction

  function automatic void grant_forget(int port);
    grant_first_seen[port] = -1;
    grant_offer_first[port] = -1;
    grant_seen_exempt[port] = 0;
    grant_offer_exempt[port] = 0;
    grant_offer_long[port] = 0;
    grant_reported[port] = 0;
  endfunction

  function automatic void check_grant(int port, bit ready, bit was_ready, bit held, longint cycle);
    string  name = port == 0 ? "fill" : "inval";
    longint edge_index = cycle - 1;
    int     limit;
    if (held && grant_first_seen[port] >= 0) grant_seen_exempt[port] = 1;
    if (held && grant_offer_first[port] >= 0) grant_offer_exempt[port] = 1;
    if (grant_offer_first[port] >= 0 && model.list_followed()) grant_offer_long[port] = 1;
    if (ready && !was_ready && grant_first_seen[port] >= 0 && !grant_seen_exempt[port] &&
        edge_index < grant_first_seen[port] + 1)
      fail($sformatf("%s_ready rose at edge %0d, and the block first sampled %s_valid at edge %0d; it rises one edge after at the earliest",
                     name, edge_index, name, grant_first_seen[port]));
    if (ready && !was_ready && grant_offer_first[port] >= 0 && !grant_offer_exempt[port]) begin
      int wait_edges = int'(edge_index - grant_offer_first[port]);
      grant_offers[port][grant_offer_long[port]]++;
      if (wait_edges > grant_longest[port][grant_offer_long[port]]) grant_longest[port][grant_offer_long[port]] = wait_edges;
    end
    limit = grant_offer_long[port] ? 15 : 6;
    if (grant_offer_first[port] >= 0 && !ready && !grant_offer_exempt[port] && !grant_reported[port] &&
        edge_index >= grant_offer_first[port] + limit) begin
      fail($sformatf("%s_ready still low at edge %0d, %0d edges after the block first sampled %s_valid high at edge %0d; the latest is %0d",
                     name, edge_index, edge_index - grant_offer_first[port], name, grant_offer_first[port], limit));
      grant_reported[port] = 1;
    end
  endfunction

  // After the drivers: the offers that the next edge samples
  function automatic void note_grant_offer(int port, bit valid, bit fire, bit held, longint cycle);
    if (fire) begin
      grant_forget(port);
      return;
    end
    if (!valid) begin
      grant_offer_first[port] = -1;
      grant_offer_exempt[port] = 0;
      grant_offer_long[port] = 0;
      grant_reported[port] = 0;
      return;
    end
    if (grant_first_seen[port] < 0) begin
      grant_first_seen[port] = cycle;
      grant_seen_exempt[port] = held;
    end
    if (grant_offer_first[port] < 0) begin
      grant_offer_first[port] = cycle;
      grant_offer_exempt[port] = held;
    end
  endfunction

  // ------------------------------------------------------------------ tasks for the runs
  task automatic core_wait(int cycles);
    repeat (cycles) @(posedge core_clk);
  endtask

  task automatic reg_wait(int cycles);
    repeat (cycles) @(posedge reg_clk);
  endtask

  task automatic csr_wait(int tag);
    while (csr_done_tag < tag) @(posedge reg_clk);
  endtask

  task automatic csr_read(bit [15:0] addr, output bit [31:0] data);
    int tag = csr_post(0, addr, 0);
    csr_wait(tag);
    data = csr_result.exists(tag) ? csr_result[tag] : 32'hDEAD_BEEF;
  endtask

  task automatic csr_write_wait(bit [15:0] addr, bit [31:0] data);
    int tag = csr_post(1, addr, data);
    csr_wait(tag);
  endtask

  task automatic read_quietly(bit [15:0] addr);
    bit [31:0] data;
    csr_read(addr, data);
  endtask

  task automatic wait_until_ready(int limit = 400);
    int waited = 0;
    while (lookup_ready !== 1'b1 && waited < limit) begin
      @(posedge core_clk);
      waited++;
    end
  endtask

  // Stop new work, let the host answer everything and wait until every send and request has left
  task automatic drain(int limit = 30000);
    int waited = 0;
    lk_enable = 0;
    lk_script.delete();
    inval_permille = 0;
    bogus_pct = 0;
    dup_pct = 0;
    drop_early_pct = 0;
    host_hold = 0;
    fill_delay_min = 1;
    fill_delay_max = 8;
    send_ready_pct = 100;
    send_stall_permille = 0;
    miss_ready_pct = 100;
    miss_stall_permille = 0;
    while (waited < limit && !(model.idle() && host_fills.size() == 0 && !fill_valid && !inval_valid &&
                                inval_script.size() == 0 && model.open_fills.size() == 0)) begin
      @(posedge core_clk);
      waited++;
    end
    if (waited >= limit) begin
      fail($sformatf("not drained after %0d cycles: %0d sends and %0d miss requests outstanding, %0d pending fills open, %0d host fills queued",
                     limit, model.sends_outstanding, model.requests.size(), model.open_fills.size(), host_fills.size()));
      foreach (model.open_fills[index]) note(model.open_fills[index].text());
      foreach (model.requests[index]) note($sformatf("owed request: %s", model.requests[index].fill.text()));
    end
    core_wait(24);
  endtask

  // Every register, read when the block is idle, against the model
  task automatic check_registers();
    read_quietly(A_ID);
    read_quietly(A_CONTROL);
    read_quietly(A_SEED);
    read_quietly(A_STATUS);
    read_quietly(A_ERROR_INJECT);
    read_quietly(A_CONFIG);
    for (int index = 0; index < COUNTERS; index++) read_quietly(A_COUNTERS + 16'(4 * index));
  endtask

  // A reset pin that changes in the same time step as a clock edge would be taken at that edge or the next
  // depending on the order of processes, so every change is kept 3 ps clear of both clocks' rising edges.
  function automatic real edge_distance(real period, real first_edge);
    real since = $realtime - first_edge;
    real into = since - period * $floor(since / period);
    return into < period - into ? into : period - into;
  endfunction

  task automatic clear_of_edges();
    repeat (4)
      if (edge_distance(core_period, core_period / 2.0) < 0.003 || edge_distance(reg_period, reg_phase) < 0.003)
        #0.004;
  endtask

  task automatic set_core_reset(bit value);
    clear_of_edges();
    core_rst_n = value;
  endtask

  task automatic set_reg_reset(bit value);
    clear_of_edges();
    reg_rst_n = value;
  endtask

  task automatic pulse_core_reset(real low_ns);
    set_core_reset(0);
    #(low_ns);
    set_core_reset(1);
  endtask

  // A random point within the current core_clk or reg_clk cycle
  task automatic random_phase(real period);
    #(rng.below(int'(period * 1000.0)) / 1000.0);
  endtask

  task automatic finish_run();
    finishing = 1;
    note($sformatf("register accesses took %0d to %0d reg_clk cycles, flush writes up to %0d", csr_latency_min,
                   csr_latency_max, csr_flush_latency_max));
    for (int port = 0; port < 2; port++)
      note($sformatf("%s grants outside flushes and resets: %0d within 6 edges, the latest after %0d; %0d beside a followed list, the latest after %0d",
                     port == 0 ? "fill" : "invalidation", grant_offers[port][0], grant_longest[port][0],
                     grant_offers[port][1], grant_longest[port][1]));
    if (eac_sram_fence_pkg::faults > 0)
      fail($sformatf("%0d SRAM writes landed in a way out of service", eac_sram_fence_pkg::faults));
    if (csr_slow_or_fast > 0)
      $display("ERROR: %0d register accesses outside 4 to 16 reg_clk cycles (seen %0d to %0d away from resets)",
               csr_slow_or_fast, csr_latency_min, csr_latency_max);
    if (error_count == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d errors in run %s", error_count, test_name);
    $finish;
  endtask

  real watchdog_us = 200.0;

  `include "eac_tb_tests.svh"

  // ------------------------------------------------------------------ start
  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", core_period));
    verbose = $test$plusargs("verbose");
    rng = new(64'(seed) * 64'h1000_0000_01B3 + 64'(test_name.len()));
    for (int index = 0; index < test_name.len(); index++) rng.state ^= 64'(test_name[index]) << (8 * (index % 8));
    model = new(`EAC_WAY_DISABLE_PRESENT);
    reg_phase = 0.1 + rng.below(4800) / 1000.0;
    $display("run %s, seed %0d, %0d sets, core_clk %0.3f ns, reg_clk %0.3f ns", test_name, seed, SETS, core_period, reg_period);
    if (SETS != 256 && SETS != 512) fail($sformatf("EAC_TB_SETS is %0d; the products have 256 or 512 sets", SETS));

    fork
      forever #(core_period / 2.0) core_clk = ~core_clk;
      begin
        #(reg_phase);
        forever #(reg_period / 2.0) reg_clk = ~reg_clk;
      end
      forever begin
        #1000.0;
        if ($realtime > watchdog_us * 1000.0) begin
          fail($sformatf("watchdog: run %s still going after %0.1f us", test_name, watchdog_us));
          finish_run();
        end
        if (error_count >= 40) begin
          note("stopping after 40 errors");
          finish_run();
        end
      end
    join_none

    run_selected();
    finish_run();
  end

endmodule
