`timescale 1ns/1ps
// Lockstep of churn_eac against release 1.5, with a check of the SRAM clock enables

// xorshift64 stream, one per driving process, so the draws never depend on process order
class lockstep_rng;
  bit [63:0] state;

  function new(bit [63:0] seed_value);
    state = seed_value * 64'h9E3779B97F4A7C15 + 64'h2545F4914F6CDD1D;
    if (state == 0) state = 1;
  endfunction

  function bit [63:0] next();
    state ^= state << 13;
    state ^= state >> 7;
    state ^= state << 17;
    return state;
  endfunction

  function int below(int limit);
    return int'(next() % 64'(limit));
  endfunction

  function bit chance(int percent);
    return below(100) < percent;
  endfunction

  function bit chance_permille(int permille);
    return below(1000) < permille;
  endfunction

  function int between(int low, int high);
    return low + below(high - low + 1);
  endfunction
endclass

module ports_lockstep_tb;

  // Run settings
  real    core_period = 1.176;
  real    reg_period = 5.0;
  longint cycle_limit = 30000;
  int     seed = 1;
  bit     verbose = 0;

  lockstep_rng core_rng;
  lockstep_rng reg_rng;
  lockstep_rng reset_rng;

  // Inputs, shared by both copies
  logic         core_clk = 0;
  logic         reg_clk = 0;
  logic         core_rst_n = 0;
  logic         reg_rst_n = 0;
  logic         lookup_valid = 0;
  logic [63:0]  lookup_data = '0;
  logic         send_ready = 0;
  logic         miss_ready = 0;
  logic         fill_valid = 0;
  logic [95:0]  fill_data = '0;
  logic         inval_valid = 0;
  logic [47:0]  inval_data = '0;
  logic         csr_req = 0;
  logic         csr_write = 0;
  logic [15:0]  csr_addr = '0;
  logic [31:0]  csr_wdata = '0;
  logic         scan_en = 0;
  logic         scan_mode = 0;
  logic [8:0]   scan_in = '0;

  // Outputs of the current RTL
  wire          dut_lookup_ready;
  wire          dut_send_valid;
  wire  [111:0] dut_send_data;
  wire          dut_miss_valid;
  wire  [47:0]  dut_miss_data;
  wire          dut_fill_ready;
  wire          dut_inval_ready;
  wire  [31:0]  dut_csr_rdata;
  wire          dut_csr_ack;
  wire  [8:0]   dut_scan_out;

  // Outputs of release 1.5
  wire          release_lookup_ready;
  wire          release_send_valid;
  wire  [111:0] release_send_data;
  wire          release_miss_valid;
  wire  [47:0]  release_miss_data;
  wire          release_fill_ready;
  wire          release_inval_ready;
  wire  [31:0]  release_csr_rdata;
  wire          release_csr_ack;
  wire  [8:0]   release_scan_out;

  churn_eac dut (
    .core_clk     (core_clk),
    .reg_clk      (reg_clk),
    .core_rst_n   (core_rst_n),
    .reg_rst_n    (reg_rst_n),
    .lookup_valid (lookup_valid),
    .lookup_ready (dut_lookup_ready),
    .lookup_data  (lookup_data),
    .send_valid   (dut_send_valid),
    .send_ready   (send_ready),
    .send_data    (dut_send_data),
    .miss_valid   (dut_miss_valid),
    .miss_ready   (miss_ready),
    .miss_data    (dut_miss_data),
    .fill_valid   (fill_valid),
    .fill_ready   (dut_fill_ready),
    .fill_data    (fill_data),
    .inval_valid  (inval_valid),
    .inval_ready  (dut_inval_ready),
    .inval_data   (inval_data),
    .csr_req      (csr_req),
    .csr_write    (csr_write),
    .csr_addr     (csr_addr),
    .csr_wdata    (csr_wdata),
    .csr_rdata    (dut_csr_rdata),
    .csr_ack      (dut_csr_ack),
    .scan_en      (scan_en),
    .scan_mode    (scan_mode),
    .scan_in      (scan_in),
    .scan_out     (dut_scan_out)
  );

  release15_churn_eac release_dut (
    .core_clk     (core_clk),
    .reg_clk      (reg_clk),
    .core_rst_n   (core_rst_n),
    .reg_rst_n    (reg_rst_n),
    .lookup_valid (lookup_valid),
    .lookup_ready (release_lookup_ready),
    .lookup_data  (lookup_data),
    .send_valid   (release_send_valid),
    .send_ready   (send_ready),
    .send_data    (release_send_data),
    .miss_valid   (release_miss_valid),
    .miss_ready   (miss_ready),
    .miss_data    (release_miss_data),
    .fill_valid   (fill_valid),
    .fill_ready   (release_fill_ready),
    .fill_data    (fill_data),
    .inval_valid  (inval_valid),
    .inval_ready  (release_inval_ready),
    .inval_data   (inval_data),
    .csr_req      (csr_req),
    .csr_write    (csr_write),
    .csr_addr     (csr_addr),
    .csr_wdata    (csr_wdata),
    .csr_rdata    (release_csr_rdata),
    .csr_ack      (release_csr_ack),
    .scan_en      (scan_en),
    .scan_mode    (scan_mode),
    .scan_in      (scan_in),
    .scan_out     (release_scan_out)
  );

  // SRAM wrappers of the current RTL
  localparam int SRAMS = 10;
  string sram_names[SRAMS] = '{"u_way0.u_tag_ram", "u_way1.u_tag_ram", "u_way2.u_tag_ram", "u_way3.u_tag_ram",
                               "u_way0.u_data_ram", "u_way1.u_data_ram", "u_way2.u_data_ram", "u_way3.u_data_ram",
                               "u_park.u_park_ram", "u_park.u_link_ram"};
  wire [SRAMS-1:0] sram_clock_enable = {
    dut.u_park.u_link_ram.clock_enable, dut.u_park.u_park_ram.clock_enable,
    dut.u_way3.u_data_ram.clock_enable, dut.u_way2.u_data_ram.clock_enable,
    dut.u_way1.u_data_ram.clock_enable, dut.u_way0.u_data_ram.clock_enable,
    dut.u_way3.u_tag_ram.clock_enable, dut.u_way2.u_tag_ram.clock_enable,
    dut.u_way1.u_tag_ram.clock_enable, dut.u_way0.u_tag_ram.clock_enable};
  wire [SRAMS-1:0] sram_ce = {
    dut.u_park.u_link_ram.ce, dut.u_park.u_park_ram.ce,
    dut.u_way3.u_data_ram.ce, dut.u_way2.u_data_ram.ce,
    dut.u_way1.u_data_ram.ce, dut.u_way0.u_data_ram.ce,
    dut.u_way3.u_tag_ram.ce, dut.u_way2.u_tag_ram.ce,
    dut.u_way1.u_tag_ram.ce, dut.u_way0.u_tag_ram.ce};
  wire [SRAMS-1:0] sram_test_mode = {
    dut.u_park.u_link_ram.test_mode, dut.u_park.u_park_ram.test_mode,
    dut.u_way3.u_data_ram.test_mode, dut.u_way2.u_data_ram.test_mode,
    dut.u_way1.u_data_ram.test_mode, dut.u_way0.u_data_ram.test_mode,
    dut.u_way3.u_tag_ram.test_mode, dut.u_way2.u_tag_ram.test_mode,
    dut.u_way1.u_tag_ram.test_mode, dut.u_way0.u_tag_ram.test_mode};
  wire [3:0] way_in_service = {dut.u_way3.in_service, dut.u_way2.in_service, dut.u_way1.in_service,
                               dut.u_way0.in_service};

  // Clocks
  longint  core_edges = 0;
  longint  reg_edges = 0;
  realtime last_core_edge = -100.0;
  realtime last_reg_edge = -100.0;
  bit      clocks_running = 0;

  initial begin
    wait (clocks_running);
    forever #(core_period / 2.0) core_clk = ~core_clk;
  end

  initial begin
    wait (clocks_running);
    #(reg_period * reset_rng.below(1000) / 1000.0);
    forever #(reg_period / 2.0) reg_clk = ~reg_clk;
  end

  // Reset pins never change within 20 ps of a rising edge, where the order of processes would pick the edge
  function automatic bit near_rising_edge();
    realtime now = $realtime;
    realtime margin = 0.02;
    return now - last_core_edge < margin || last_core_edge + core_period - now < margin ||
           now - last_reg_edge < margin || last_reg_edge + reg_period - now < margin;
  endfunction

  task automatic wait_clear_of_edges();
    while (near_rising_edge()) #0.013;
  endtask

  // ------------------------------------------------------------------ key pool and hash
  localparam int POOL = 16;
  bit [35:0] pool[POOL];
  bit [31:0] seed_written = 0;
  bit        pool_stale = 0;
  bit [47:0] host_map[bit [35:0]];

  function automatic bit [7:0] hash_of(bit [27:0] tag, bit [31:0] seed_value);
    bit [27:0] mixed = tag ^ seed_value[27:0];
    bit [7:0]  folded = mixed[7:0] ^ mixed[15:8] ^ mixed[23:16] ^ {4'b0, mixed[27:24]};
    bit [15:0] doubled = {folded, folded} << seed_value[30:28];
    return doubled[15:8];
  endfunction

  function automatic bit [35:0] key_in_set(bit [27:0] tag, bit [7:0] set);
    return {tag, set ^ hash_of(tag, seed_written)};
  endfunction

  // Seven keys share one set and five share another, so lines are evicted. The other four scatter.
  function automatic void fill_pool();
    bit [7:0] crowded = 8'(core_rng.next());
    bit [7:0] second = 8'(core_rng.next());
    foreach (pool[index]) begin
      bit [27:0] tag = 28'(core_rng.next());
      if (index < 7) pool[index] = key_in_set(tag, crowded);
      else if (index < 12) pool[index] = key_in_set(tag, second);
      else pool[index] = 36'(core_rng.next());
    end
  endfunction

  function automatic bit [47:0] host_mapping(bit [35:0] key);
    if (!host_map.exists(key)) host_map[key] = 48'(core_rng.next());
    return host_map[key];
  endfunction

  // ------------------------------------------------------------------ traffic knobs, redrawn each phase
  int     lookup_pct = 80;
  int     hot_pct = 0;
  bit [35:0] hot_key = '0;
  int     send_ready_pct = 100;
  int     send_stall_permille = 0;
  int     send_stall_max = 0;
  int     miss_ready_pct = 100;
  int     miss_stall_permille = 0;
  int     miss_stall_max = 0;
  int     fill_delay_max = 30;
  int     late_pct = 5;
  int     duplicate_pct = 5;
  int     unknown_permille = 2;
  int     inval_permille = 5;
  longint phase_end = 0;

  function automatic void draw_phase(longint cycle);
    int lookup_choices[4] = '{25, 60, 90, 100};
    int delay_choices[4] = '{6, 20, 60, 200};
    int inval_choices[5] = '{0, 3, 10, 30, 80};
    phase_end = cycle + core_rng.between(800, 3000);
    lookup_pct = lookup_choices[core_rng.below(4)];
    hot_pct = core_rng.chance(30) ? core_rng.between(20, 70) : 0;
    hot_key = pool[core_rng.below(POOL)];
    send_ready_pct = core_rng.chance(50) ? 100 : core_rng.between(20, 95);
    send_stall_permille = core_rng.chance(30) ? core_rng.between(2, 20) : 0;
    send_stall_max = core_rng.between(4, 80);
    miss_ready_pct = core_rng.chance(50) ? 100 : core_rng.between(10, 95);
    miss_stall_permille = core_rng.chance(30) ? core_rng.between(2, 20) : 0;
    miss_stall_max = core_rng.between(4, 150);
    fill_delay_max = delay_choices[core_rng.below(4)];
    late_pct = core_rng.between(0, 15);
    duplicate_pct = core_rng.between(0, 15);
    unknown_permille = core_rng.between(0, 6);
    inval_permille = inval_choices[core_rng.below(5)];
    if (verbose)
      $display("phase at core cycle %0d: lookups %0d%%, hot %0d%%, send_ready %0d%%, miss_ready %0d%%, fill delay %0d, invalidations %0d permille",
               cycle, lookup_pct, hot_pct, send_ready_pct, miss_ready_pct, fill_delay_max, inval_permille);
  endfunction

  // ------------------------------------------------------------------ host
  longint lookup_transfers = 0;
  longint send_transfers = 0;
  longint miss_transfers = 0;
  longint fill_transfers = 0;
  longint inval_transfers = 0;
  longint duplicate_fills = 0;
  longint unknown_fills = 0;
  longint late_fills = 0;
  longint inval_offers_in_pool = 0;

  typedef struct {
    bit [95:0] data;
    longint    due;
  } host_fill_t;

  host_fill_t host_fills[$];
  host_fill_t fill_offered;
  bit         core_reset_seen = 0;

  function automatic bit [95:0] fill_word(bit [35:0] key, bit [5:0] id, bit [5:0] generation);
    bit [47:0] mapping = host_mapping(key);
    return {generation, id, mapping[47:32], mapping[31:0], key};
  endfunction

  function automatic longint fill_delay();
    if (core_rng.chance(late_pct)) begin
      late_fills++;
      return core_rng.between(150, 700);
    end
    return core_rng.between(1, fill_delay_max);
  endfunction

  function automatic void host_request(bit [47:0] request, longint cycle);
    host_fill_t answer;
    answer.data = fill_word(request[35:0], request[41:36], request[47:42]);
    answer.due = cycle + fill_delay();
    host_fills.push_back(answer);
  endfunction

  // A fill for no request of the host, with a random ID and generation and mostly a key in use
  function automatic void host_unknown_fill(longint cycle);
    host_fill_t answer;
    bit [35:0] key = core_rng.chance(70) ? pool[core_rng.below(POOL)] : 36'(core_rng.next());
    answer.data = fill_word(key, 6'(core_rng.below(64)), 6'(core_rng.next()));
    answer.due = cycle + core_rng.between(0, 20);
    host_fills.push_back(answer);
    unknown_fills++;
  endfunction

  // ------------------------------------------------------------------ core_clk side
  bit lookup_fire = 0;
  bit send_fire = 0;
  bit miss_fire = 0;
  bit fill_fire = 0;
  bit inval_fire = 0;
  int send_stall_left = 0;
  int miss_stall_left = 0;
  bit [47:0] miss_taken = '0;

  always @(negedge core_clk) core_step();

  function automatic void core_step();
    longint cycle = core_edges;

    if (pool_stale) begin
      fill_pool();
      pool_stale = 0;
    end
    if (cycle >= phase_end) draw_phase(cycle);

    // Transfers at the edge just past
    if (lookup_fire) lookup_transfers++;
    if (send_fire) send_transfers++;
    if (inval_fire) inval_transfers++;
    if (miss_fire) begin
      miss_transfers++;
      // Requests made before a core reset are never answered
      if (core_rst_n && !core_reset_seen) host_request(miss_taken, cycle);
    end
    if (fill_fire) begin
      fill_transfers++;
      if (core_rng.chance(duplicate_pct)) begin
        host_fill_t copy = fill_offered;
        copy.due = cycle + core_rng.between(1, 300);
        host_fills.push_back(copy);
        duplicate_fills++;
      end
    end

    if (core_reset_seen || !core_rst_n) begin
      host_fills.delete();
      core_reset_seen = 0;
    end

    // Lookups, held until accepted
    if (!lookup_valid || lookup_fire) begin
      lookup_valid = core_rng.chance(lookup_pct);
      if (lookup_valid) begin
        bit [35:0] key = core_rng.chance(hot_pct) ? hot_key : pool[core_rng.below(POOL)];
        lookup_data = {28'(core_rng.next()), key};
      end else begin
        lookup_data = core_rng.next();
      end
    end

    // Send and miss backpressure
    if (send_stall_left > 0) begin
      send_stall_left--;
      send_ready = 0;
    end else if (core_rng.chance_permille(send_stall_permille)) begin
      send_stall_left = core_rng.between(1, send_stall_max);
      send_ready = 0;
    end else begin
      send_ready = core_rng.chance(send_ready_pct);
    end
    if (miss_stall_left > 0) begin
      miss_stall_left--;
      miss_ready = 0;
    end else if (core_rng.chance_permille(miss_stall_permille)) begin
      miss_stall_left = core_rng.between(1, miss_stall_max);
      miss_ready = 0;
    end else begin
      miss_ready = core_rng.chance(miss_ready_pct);
    end

    // Fills, in any order once due, held until taken. No fill is offered during a core reset.
    if (core_rng.chance_permille(unknown_permille)) host_unknown_fill(cycle);
    if (fill_fire) fill_valid = 0;
    if (!core_rst_n) fill_valid = 0;
    if (!fill_valid && core_rst_n) begin
      int due[$];
      foreach (host_fills[index]) if (host_fills[index].due <= cycle) due.push_back(index);
      if (due.size() > 0) begin
        int pick = due[core_rng.below(due.size())];
        fill_offered = host_fills[pick];
        host_fills.delete(pick);
        fill_valid = 1;
        fill_data = fill_offered.data;
      end
    end
    if (!fill_valid) fill_data = {core_rng.next(), core_rng.next()};

    // Invalidations of keys in use, held until taken. Each gives its key a new mapping.
    if (inval_fire) begin
      host_map.delete(inval_data[35:0]);
      inval_valid = 0;
    end
    if (!inval_valid && core_rng.chance_permille(inval_permille)) begin
      bit in_pool = core_rng.chance(90);
      inval_valid = 1;
      inval_data = {12'(core_rng.next()), in_pool ? pool[core_rng.below(POOL)] : 36'(core_rng.next())};
      inval_offers_in_pool += in_pool;
    end else if (!inval_valid) begin
      inval_data = core_rng.next();
    end

    // Transfers at the coming edge
    lookup_fire = lookup_valid && dut_lookup_ready === 1'b1;
    send_fire = send_ready && dut_send_valid === 1'b1;
    miss_fire = miss_ready && dut_miss_valid === 1'b1;
    fill_fire = fill_valid && dut_fill_ready === 1'b1;
    inval_fire = inval_valid && dut_inval_ready === 1'b1;
    miss_taken = dut_miss_data;
  endfunction

  // SEED returns to 0 with the core
  always @(negedge core_rst_n) begin
    core_reset_seen = 1;
    seed_written = 0;
    pool_stale = 1;
  end

  // ------------------------------------------------------------------ register master
  localparam bit [15:0] ADDR_ID = 16'h0000;
  localparam bit [15:0] ADDR_CONTROL = 16'h0004;
  localparam bit [15:0] ADDR_SEED = 16'h0008;
  localparam bit [15:0] ADDR_ERROR_INJECT = 16'h0010;
  localparam bit [15:0] ADDR_CONFIG = 16'h0014;
  localparam bit [15:0] ADDR_WAY_DISABLE = 16'h0018;
  localparam bit [15:0] ADDR_PARITY_WAYS = 16'h001C;
  localparam bit [15:0] ADDR_COUNTERS = 16'h0100;
  localparam int COUNTERS = 10;
  string counter_names[COUNTERS] = '{"LOOKUPS", "HITS", "MISSES", "JOINS", "FILLS_USED", "FILLS_DROPPED",
                                     "INVALIDATIONS", "PARITY_ERRORS", "REPLAYS", "REREQUESTS"};

  bit        csr_busy = 0;
  bit        csr_ending = 0;
  int        csr_gap = 0;
  longint    reg_reset_edges = 0;
  longint    csr_reads = 0;
  longint    csr_writes = 0;
  longint    csr_abandoned = 0;
  longint    seed_writes = 0;
  longint    flush_writes = 0;
  longint    way_disable_writes = 0;
  longint    ways_out_writes = 0;
  longint    inject_writes = 0;
  longint    counter_clears = 0;
  longint    parity_ways_writes = 0;
  bit [31:0] counter_last[COUNTERS] = '{default: 0};
  longint    counter_total[COUNTERS] = '{default: 0};

  // Counters are cleared by a write and by a core reset, so the sum of the last reads before each is a lower bound
  function automatic void bank_counter(int index);
    counter_total[index] += counter_last[index];
    counter_last[index] = 0;
  endfunction

  always @(negedge core_rst_n) for (int index = 0; index < COUNTERS; index++) bank_counter(index);

  always @(posedge reg_clk) if (!reg_rst_n) reg_reset_edges++;
  always @(negedge reg_rst_n) reg_reset_edges = 0;

  always @(negedge reg_clk) reg_step();

  function automatic void reg_start();
    // Flushes in all forms take about one access in 18, since each sweep holds the core for 256 cycles
    int kind = reg_rng.below(1000);
    csr_write = 0;
    csr_wdata = reg_rng.next();
    if (kind < 420) begin
      csr_addr = ADDR_COUNTERS + 16'(4 * reg_rng.below(COUNTERS));
    end else if (kind < 560) begin
      csr_addr = 16'(4 * reg_rng.below(8));
    end else if (kind < 590) begin
      csr_addr = ADDR_ID;
    end else if (kind < 640) begin
      csr_addr = ADDR_PARITY_WAYS;
    end else if (kind < 660) begin
      csr_addr = 16'(reg_rng.next()) & 16'h0ffc;
    end else if (kind < 675) begin
      csr_write = 1;
      csr_addr = ADDR_SEED;
      seed_writes++;
    end else if (kind < 690) begin
      csr_write = 1;
      csr_addr = ADDR_CONTROL;
      csr_wdata[0] = 1;
      flush_writes++;
    end else if (kind < 715) begin
      // Almost half of the masks bring every way back into service
      csr_write = 1;
      csr_addr = ADDR_WAY_DISABLE;
      if (reg_rng.chance(45)) csr_wdata[3:0] = 0;
      else if (reg_rng.chance(15)) csr_wdata[3:0] = 4'hf;
      if (!reg_rng.chance(20)) csr_wdata[31:4] = 0;
      way_disable_writes++;
      ways_out_writes += csr_wdata[3:0] != 0;
    end else if (kind < 765) begin
      csr_write = 1;
      csr_addr = ADDR_ERROR_INJECT;
      csr_wdata = 32'(reg_rng.below(4));
      inject_writes++;
    end else if (kind < 795) begin
      csr_write = 1;
      csr_addr = ADDR_PARITY_WAYS;
      if (reg_rng.chance(25)) csr_wdata[3:0] = 4'hf;
      if (!reg_rng.chance(20)) csr_wdata[31:4] = 0;
      parity_ways_writes++;
    end else if (kind < 875) begin
      csr_write = 1;
      csr_addr = ADDR_COUNTERS + 16'(4 * reg_rng.below(COUNTERS));
      counter_clears++;
    end else begin
      csr_write = 1;
      csr_addr = 16'(reg_rng.next()) & 16'h0ffc;
    end
    csr_req = 1;
    csr_busy = 1;
    if (csr_write) csr_writes++;
    else csr_reads++;
  endfunction

  function automatic void reg_complete();
    int index = (int'(csr_addr) - int'(ADDR_COUNTERS)) / 4;
    bit counter = csr_addr >= ADDR_COUNTERS && index < COUNTERS && csr_addr[1:0] == 0;
    if (verbose)
      $display("register %s of 0x%04h: 0x%08h at reg cycle %0d", csr_write ? "write" : "read", csr_addr,
               csr_write ? csr_wdata : dut_csr_rdata, reg_edges);
    if (counter && !csr_write && !$isunknown(dut_csr_rdata)) counter_last[index] = dut_csr_rdata;
    if (counter && csr_write) bank_counter(index);
    if (csr_write && csr_addr == ADDR_SEED) begin
      seed_written = csr_wdata;
      pool_stale = 1;
    end
  endfunction

  function automatic void reg_step();
    if (csr_ending) begin
      csr_ending = 0;
      csr_busy = 0;
      csr_gap = reg_rng.chance(50) ? 0 : reg_rng.between(1, 20);
    end

    // An access is held through the edge that samples csr_ack
    if (csr_busy && dut_csr_ack === 1'b1) begin
      reg_complete();
      csr_ending = 1;
      return;
    end

    // A register port reset abandons the access once csr_ack is certainly low
    if (csr_busy && !reg_rst_n && reg_reset_edges >= 4) begin
      csr_busy = 0;
      csr_abandoned++;
    end

    if (!csr_busy && reg_rst_n && csr_gap == 0) begin
      reg_start();
    end else if (!csr_busy) begin
      if (csr_gap > 0) csr_gap--;
      csr_req = 0;
      csr_write = reg_rng.next();
      csr_addr = reg_rng.next();
      csr_wdata = reg_rng.next();
    end
  endfunction

  // ------------------------------------------------------------------ resets
  localparam int CORE_RESET_MIN = 8;
  localparam int REG_RESET_MIN = 4;
  longint core_resets = 0;
  longint reg_resets = 0;
  longint both_resets = 0;

  task automatic pulse_core_reset(int cycles);
    wait_clear_of_edges();
    core_rst_n = 0;
    #(core_period * (cycles + 1));
    wait_clear_of_edges();
    core_rst_n = 1;
  endtask

  task automatic pulse_reg_reset(int cycles);
    wait_clear_of_edges();
    reg_rst_n = 0;
    #(reg_period * (cycles + 1));
    wait_clear_of_edges();
    reg_rst_n = 1;
  endtask

  // Both resets low from time zero, then random ones in mid-traffic
  initial begin
    #(core_period * 20);
    wait_clear_of_edges();
    core_rst_n = 1;
  end

  initial begin
    #(reg_period * 6 + 0.25);
    wait_clear_of_edges();
    reg_rst_n = 1;
  end

  initial begin
    #(core_period * 600);
    forever begin
      int kind;
      #(core_period * reset_rng.between(1500, 5000) + reset_rng.below(1000) / 1000.0);
      kind = reset_rng.below(3);
      if (kind == 0) begin
        core_resets++;
        pulse_core_reset(reset_rng.between(CORE_RESET_MIN, 40));
      end else if (kind == 1) begin
        reg_resets++;
        pulse_reg_reset(reset_rng.between(REG_RESET_MIN, 12));
      end else begin
        // Together, from the same instant or overlapping
        automatic int core_cycles = reset_rng.between(CORE_RESET_MIN, 40);
        automatic int reg_cycles = reset_rng.between(REG_RESET_MIN, 12);
        automatic real lag = reset_rng.chance(50) ? 0.0 : reset_rng.below(8000) / 1000.0;
        both_resets++;
        fork
          pulse_core_reset(core_cycles);
          begin
            #(lag);
            pulse_reg_reset(reg_cycles);
          end
        join
      end
      if (verbose) $display("reset done at %0.3f ns", $realtime);
    end
  end

  // ------------------------------------------------------------------ comparison, sampled before the design's updates at each edge
  longint send_idle_differences = 0;
  longint miss_idle_differences = 0;
  longint csr_idle_differences = 0;
  longint id_reads = 0;
  longint config_reads = 0;
  longint parity_ways_reads = 0;
  longint parity_ways_reads_set = 0;
  bit     stopped = 0;

  function automatic void differs(string clock, longint cycle, string port, string current, string previous);
    if (stopped) return;
    stopped = 1;
    $display("lockstep       port_differences 1 <=0 FAIL");
    $display("lockstep       first difference at %s cycle %0d (%0.3f ns), %s: current 'h%s, release 1.5 'h%s",
             clock, cycle, $realtime, port, current, previous);
    report();
    $display("lockstep       verdict FAIL (seed %0d): %s differs at %s cycle %0d", seed, port, clock, cycle);
    $error("%s differs at %s cycle %0d: current 'h%s, release 1.5 'h%s", port, clock, cycle, current, previous);
    $finish;
  endfunction

  always @(posedge core_clk) begin
    core_edges++;
    last_core_edge = $realtime;
    compare_core(core_edges);
    check_enables(core_edges);
    if (core_edges >= cycle_limit) finish_run();
  end

  always @(posedge reg_clk) begin
    reg_edges++;
    last_reg_edge = $realtime;
    compare_reg(reg_edges);
  end

  function automatic void compare_core(longint cycle);
    if (dut_lookup_ready !== release_lookup_ready)
      differs("core", cycle, "lookup_ready", $sformatf("%h", dut_lookup_ready), $sformatf("%h", release_lookup_ready));
    if (dut_send_valid !== release_send_valid)
      differs("core", cycle, "send_valid", $sformatf("%h", dut_send_valid), $sformatf("%h", release_send_valid));
    if (dut_miss_valid !== release_miss_valid)
      differs("core", cycle, "miss_valid", $sformatf("%h", dut_miss_valid), $sformatf("%h", release_miss_valid));
    if (dut_fill_ready !== release_fill_ready)
      differs("core", cycle, "fill_ready", $sformatf("%h", dut_fill_ready), $sformatf("%h", release_fill_ready));
    if (dut_inval_ready !== release_inval_ready)
      differs("core", cycle, "inval_ready", $sformatf("%h", dut_inval_ready), $sformatf("%h", release_inval_ready));
    if (dut_scan_out !== release_scan_out)
      differs("core", cycle, "scan_out", $sformatf("%h", dut_scan_out), $sformatf("%h", release_scan_out));

    if (dut_send_data !== release_send_data) begin
      if (dut_send_valid === 1'b1)
        differs("core", cycle, "send_data", $sformatf("%h", dut_send_data), $sformatf("%h", release_send_data));
      else send_idle_differences++;
    end
    if (dut_miss_data !== release_miss_data) begin
      if (dut_miss_valid === 1'b1)
        differs("core", cycle, "miss_data", $sformatf("%h", dut_miss_data), $sformatf("%h", release_miss_data));
      else miss_idle_differences++;
    end

  endfunction

  // Every acknowledge is compared, ID, CONFIG and PARITY_WAYS included. The bench holds csr_addr until after the
  // acknowledge, so the failure line can name the access.
  function automatic void compare_reg(longint cycle);
    bit    read_ack = dut_csr_ack === 1'b1 && csr_busy && !csr_write;
    string port = csr_busy ? $sformatf("csr_rdata of a %s of 0x%04h", csr_write ? "write" : "read", csr_addr) : "csr_rdata";

    if (dut_csr_ack !== release_csr_ack)
      differs("reg", cycle, "csr_ack", $sformatf("%h", dut_csr_ack), $sformatf("%h", release_csr_ack));

    id_reads += read_ack && csr_addr == ADDR_ID;
    config_reads += read_ack && csr_addr == ADDR_CONFIG;
    if (read_ack && csr_addr == ADDR_PARITY_WAYS) begin
      parity_ways_reads++;
      parity_ways_reads_set += |dut_csr_rdata[3:0] === 1'b1;
    end

    if (dut_csr_rdata !== release_csr_rdata) begin
      if (dut_csr_ack !== 1'b1) csr_idle_differences++;
      else differs("reg", cycle, port, $sformatf("%h", dut_csr_rdata), $sformatf("%h", release_csr_rdata));
    end
  endfunction

  // ------------------------------------------------------------------ SRAM clock enables of the current RTL
  longint enable_cycles[SRAMS] = '{default: 0};
  longint access_cycles[SRAMS] = '{default: 0};
  longint enable_misses[2][SRAMS];
  string  service_names[2] = '{"in_service", "out_of_service"};

  // The ICG takes clock_enable while core_clk is low, and the macro takes ce at the edge. Misses are kept apart
  // by whether the way is in service, and both kinds fail.
  function automatic void check_enables(longint cycle);
    for (int index = 0; index < SRAMS; index++) begin
      bit enabled = sram_clock_enable[index] === 1'b1;
      bit access = sram_ce[index] === 1'b1 && sram_test_mode[index] === 1'b0;
      int out = index < 8 && way_in_service[index % 4] !== 1'b1;
      enable_cycles[index] += enabled;
      access_cycles[index] += sram_ce[index] === 1'b1;
      if (access && !enabled) begin
        if (enable_misses[out][index] == 0)
          $display("lockstep       first enable miss at core cycle %0d (%0.3f ns): %s has ce 1 and clock_enable %b, way %s",
                   cycle, $realtime, sram_names[index], sram_clock_enable[index], out ? "out of service" : "in service");
        enable_misses[out][index]++;
      end
    end
  endfunction

  // ------------------------------------------------------------------ results
  function automatic void report();
    longint cycles = core_edges > 0 ? core_edges : 1;
    $display("lockstep       core_cycles %0d - info", core_edges);
    $display("lockstep       reg_cycles %0d - info", reg_edges);
    $display("lockstep       core_period_ns %0.3f - info", core_period);
    $display("lockstep       lookup_transfers %0d - info", lookup_transfers);
    $display("lockstep       send_transfers %0d - info", send_transfers);
    $display("lockstep       miss_transfers %0d - info", miss_transfers);
    $display("lockstep       fill_transfers %0d - info", fill_transfers);
    $display("lockstep       fills_duplicated %0d - info", duplicate_fills);
    $display("lockstep       fills_unknown %0d - info", unknown_fills);
    $display("lockstep       fills_late_drawn %0d - info", late_fills);
    $display("lockstep       inval_transfers %0d - info", inval_transfers);
    $display("lockstep       inval_offers_of_keys_in_use %0d - info", inval_offers_in_pool);
    $display("lockstep       csr_reads %0d - info", csr_reads);
    $display("lockstep       csr_writes %0d - info", csr_writes);
    $display("lockstep       csr_abandoned %0d - info", csr_abandoned);
    $display("lockstep       seed_writes %0d - info", seed_writes);
    $display("lockstep       flush_writes %0d - info", flush_writes);
    $display("lockstep       way_disable_writes %0d - info", way_disable_writes);
    $display("lockstep       way_disable_writes_with_ways_out %0d - info", ways_out_writes);
    $display("lockstep       error_inject_writes %0d - info", inject_writes);
    $display("lockstep       counter_clears %0d - info", counter_clears);
    $display("lockstep       parity_ways_writes %0d - info", parity_ways_writes);
    $display("lockstep       id_reads %0d - info", id_reads);
    $display("lockstep       config_reads %0d - info", config_reads);
    $display("lockstep       parity_ways_reads %0d - info", parity_ways_reads);
    $display("lockstep       parity_ways_reads_set %0d - info", parity_ways_reads_set);
    $display("lockstep       core_resets_alone %0d - info", core_resets);
    $display("lockstep       reg_resets_alone %0d - info", reg_resets);
    $display("lockstep       resets_together %0d - info", both_resets);
    for (int index = 0; index < COUNTERS; index++)
      $display("lockstep       %s_at_least %0d - info", counter_names[index], counter_total[index] + counter_last[index]);
    $display("lockstep       send_data_differences_while_invalid %0d - info", send_idle_differences);
    $display("lockstep       miss_data_differences_while_invalid %0d - info", miss_idle_differences);
    $display("lockstep       csr_rdata_differences_without_ack %0d - info", csr_idle_differences);
    for (int index = 0; index < SRAMS; index++) begin
      $display("lockstep       %s_clock_enable_pct %0.1f - info", sram_names[index], 100.0 * enable_cycles[index] / cycles);
      $display("lockstep       %s_ce_pct %0.1f - info", sram_names[index], 100.0 * access_cycles[index] / cycles);
    end
    for (int out = 0; out < 2; out++)
      for (int index = 0; index < SRAMS; index++)
        if (out == 0 || index < 8)
          $display("lockstep       %s_enable_misses_%s %0d <=0 %s", sram_names[index], service_names[out],
                   enable_misses[out][index], enable_misses[out][index] == 0 ? "pass" : "FAIL");
  endfunction

  // A run whose register traffic never read ID or CONFIG, never wrote PARITY_WAYS or never read it with a bit
  // set would show nothing of those registers, so it fails.
  function automatic bit traffic_short();
    longint counts[5] = '{id_reads, config_reads, parity_ways_reads, parity_ways_reads_set, parity_ways_writes};
    string  names[5] = '{"id_reads", "config_reads", "parity_ways_reads", "parity_ways_reads_set", "parity_ways_writes"};
    bit     short = 0;
    foreach (counts[index]) begin
      $display("lockstep       %s %0d >=1 %s", names[index], counts[index], counts[index] > 0 ? "pass" : "FAIL");
      short |= counts[index] == 0;
    end
    return short;
  endfunction

  function automatic void finish_run();
    longint misses[2] = '{0, 0};
    bit     short;
    if (stopped) return;
    stopped = 1;
    foreach (enable_misses[out, index]) misses[out] += enable_misses[out][index];
    $display("lockstep       port_differences 0 <=0 pass");
    report();
    short = traffic_short();
    if (misses[0] + misses[1] > 0) begin
      $display("lockstep       verdict FAIL (seed %0d): no port difference in %0d core cycles, but an SRAM was accessed with its clock gated (%0d times in service, %0d out of service)",
               seed, core_edges, misses[0], misses[1]);
      $error("SRAM clock enable low in %0d accessed cycles", misses[0] + misses[1]);
    end else if (short) begin
      $display("lockstep       verdict FAIL (seed %0d): no port difference in %0d core cycles, but the register traffic missed ID, CONFIG or PARITY_WAYS",
               seed, core_edges);
      $error("register traffic without ID, CONFIG or PARITY_WAYS");
    end else begin
      $display("lockstep       verdict pass (seed %0d, %0d core cycles)", seed, core_edges);
    end
    $finish;
  endfunction

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("core_period_ns=%f", core_period));
    void'($value$plusargs("reg_period_ns=%f", reg_period));
    void'($value$plusargs("cycles=%d", cycle_limit));
    verbose = $test$plusargs("verbose");
    core_rng = new(64'(seed) * 3 + 1);
    reg_rng = new(64'(seed) * 3 + 2);
    reset_rng = new(64'(seed) * 3 + 3);
    fill_pool();
    draw_phase(0);
    $display("lockstep       seed %0d, core_clk %0.3f ns, reg_clk %0.3f ns, %0d core cycles", seed, core_period,
             reg_period, cycle_limit);
    clocks_running = 1;
  end

endmodule
