`timescale 1ns/1ps
// Register port checks of the churn_eac bench: acknowledge times and the PARITY_WAYS window
module eac_register_checks (
  input logic        core_clk,
  input logic        reg_clk,
  input logic        core_rst_n,
  input logic        reg_rst_n,
  input logic        lookup_ready,
  input logic        fill_ready,
  input logic        inval_ready,
  input logic        csr_req,
  input logic        csr_write,
  input logic [15:0] csr_addr,
  input logic [31:0] csr_wdata,
  input logic [31:0] csr_rdata,
  input logic        csr_ack
);

  localparam bit [15:0] PARITY_WAYS = 16'h001C;
  localparam longint    NEVER = -(64'sd1 << 60);
  localparam longint    REG_CYCLE_PS = 5000;

  // core_clk side
  longint core_edge = 0;
  longint core_edge_ps = NEVER;
  longint core_previous_ps = NEVER;
  longint core_fall_ps = NEVER;
  bit     clearing = 1;
  longint up_ps = NEVER;
  longint up_request_edge = 0;
  bit     up_same_time = 0;

  // reg_clk side and the access in progress
  longint    reg_edge = 0;
  longint    reg_edge_ps = NEVER;
  int        reg_low_edges = 0;
  int        reg_high_edges = 0;
  bit        reg_known = 0;
  longint    reset_request_edge = 0;
  bit        access_open = 0;
  longint    access_start = 0;
  longint    access_start_ps = 0;
  bit        access_write = 0;
  bit [15:0] access_addr = 0;
  bit [31:0] access_data = 0;
  longint    last_ack_edge = 0;
  bit        after_cut_flush = 0;

  // PARITY_WAYS: the model's last event of each way, the events since the last clear began, the last clear
  longint model_event[4] = '{default: NEVER};
  longint events_ps[4][$];
  longint clear_start_ps[4] = '{default: NEVER};
  longint clear_end_ps[4] = '{default: NEVER};
  bit     bit_unknown[4] = '{default: 1'b0};

  // $realtime goes through a variable, because inside a cast the Verilator build takes it in whole units
  function automatic longint now_ps();
    realtime now = $realtime;
    return longint'(now * 1000.0);
  endfunction

  function automatic real ns(longint ps);
    return ps / 1000.0;
  endfunction

  function automatic void fail(string text);
    churn_eac_tb.fail(text);
  endfunction

  function automatic void note(string text);
    if (churn_eac_tb.verbose) churn_eac_tb.note(text);
  endfunction

  function automatic bit flush_write(bit write, bit [15:0] addr, bit [31:0] data);
    return write && (addr == 16'h0008 || addr == 16'h0018 || addr == 16'h0004 && data[0]);
  endfunction

  function automatic string access_text();
    string kind = "read";
    if (access_write) kind = "write";
    return $sformatf("register %s of 0x%04h started at reg_clk edge %0d", kind, access_addr, access_start);
  endfunction

  // ------------------------------------------------------------------ clocks and resets
  always @(posedge core_clk) begin
    core_edge++;
    core_previous_ps = core_edge_ps;
    core_edge_ps = now_ps();
    take_parity_events();
  end

  always @(negedge core_rst_n) begin
    core_fall_ps = now_ps();
    clearing = 1;
  end

  // The core is up from the edge before the one at which lookup_ready, or a host ready that took that slot,
  // first rises after a core reset. A reg_clk edge at the same time as that edge may still see it down.
  always @(negedge core_clk) begin
    if (clearing && core_rst_n === 1'b1 && (lookup_ready === 1'b1 || fill_ready === 1'b1 || inval_ready === 1'b1)) begin
      clearing = 0;
      up_ps = core_previous_ps;
      up_request_edge = (reg_edge_ps > up_ps ? reg_edge : reg_edge + 1) + 2;
      up_same_time = reg_edge_ps == up_ps;
      log_cleared(up_ps);
    end
  end

  always @(posedge reg_clk) begin
    reg_edge++;
    reg_edge_ps = now_ps();
    if (reg_rst_n !== 1'b1) begin
      reg_high_edges = 0;
      reg_low_edges++;
      if (reg_low_edges >= 4) reg_known = 1;
      if (reg_low_edges == 4 && access_open) access_abandoned();
    end else begin
      reg_low_edges = 0;
      reg_high_edges++;
      if (reg_high_edges == 1) reset_request_edge = reg_edge + 5;
      if (reg_known && !access_open && csr_req === 1'b1 && reg_edge > last_ack_edge) begin
        access_open = 1;
        access_start = reg_edge;
        access_start_ps = reg_edge_ps;
        access_write = csr_write;
        access_addr = csr_addr;
        access_data = csr_wdata;
      end
    end
  end

  // csr_ack and csr_rdata change at rising edges, so they are read at the falling edge
  always @(negedge reg_clk) begin
    if (reg_known && access_open && csr_ack === 1'b1) begin
      access_open = 0;
      last_ack_edge = reg_edge + 1;
      check_acknowledge(reg_edge + 1);
      if (access_addr == PARITY_WAYS) parity_ways_access(csr_rdata);
    end
  end

  function automatic void access_abandoned();
    access_open = 0;
    if (flush_write(access_write, access_addr, access_data)) after_cut_flush = 1;
    if (access_write && access_addr == PARITY_WAYS)
      for (int way = 0; way < 4; way++) if (access_data[way]) bit_unknown[way] = 1;
  endfunction

  // ------------------------------------------------------------------ acknowledge time
  // The request is raised at the edge after the start, or at the end of a wait if that is later, and
  // csr_ack is high four edges after the request. A flush, seed or WAY_DISABLE write also waits for its own
  // flush to start. The access after such a write that a register port reset cut waits for that flush,
  // which the ports do not show. Neither is judged.
  function automatic void check_acknowledge(longint ack_edge);
    longint request = access_start + 1;
    string  cause = "no wait";
    string  earlier = "";
    bit     either = 0;
    bit     cut = after_cut_flush;

    after_cut_flush = 0;
    if (flush_write(access_write, access_addr, access_data) || cut) return;

    if (reset_request_edge > request) begin
      request = reset_request_edge;
      cause = $sformatf("the register port reset, request at the sixth edge after reg_rst_n rose (%0d)", request);
    end
    if (up_request_edge > request || up_request_edge == request && up_same_time) begin
      request = up_request_edge;
      either = up_same_time;
      cause = $sformatf("the core, up at %0.3f ns, request at the third edge after it (%0d)", ns(up_ps), request);
    end
    if (either) earlier = " or one earlier";

    if (ack_edge == request + 4 || either && ack_edge == request + 3)
      note($sformatf("%s: csr_ack high at edge %0d, %0d cycles, after %s", access_text(), ack_edge,
                     ack_edge - access_start, cause));
    else
      fail($sformatf("%s: csr_ack high at edge %0d, %0d cycles; expected at edge %0d%s, after %s",
                     access_text(), ack_edge, ack_edge - access_start, request + 4, earlier, cause));
  endfunction

  // ------------------------------------------------------------------ PARITY_WAYS window
  // A read or clear takes effect between the edge that starts it and the edge at which csr_ack rises. A
  // parity event of a lookup accepted before the start must be seen or cleared, one accepted after the
  // acknowledge must not be, and one in between may go either way. The model gives the acceptance edge of
  // each way's last event.
  function automatic void take_parity_events();
    if (churn_eac_tb.model == null) return;
    for (int way = 0; way < 4; way++) begin
      longint cycle = churn_eac_tb.model.parity_way_event[way];
      if (cycle == model_event[way]) continue;
      model_event[way] = cycle;
      if (cycle == core_edge) events_ps[way].push_back(core_edge_ps);
      else if (cycle >= 0)
        fail($sformatf("PARITY_WAYS check: the model's event of way %0d is at core_clk edge %0d, seen at edge %0d",
                       way, cycle, core_edge));
    end
  endfunction

  // The core reset holds the log at 0 until the core is up
  function automatic void log_cleared(longint at_ps);
    for (int way = 0; way < 4; way++) begin
      clear_start_ps[way] = at_ps;
      clear_end_ps[way] = at_ps;
      bit_unknown[way] = 0;
      events_ps[way].delete();
    end
  endfunction

  function automatic void parity_ways_access(bit [31:0] data);
    longint start_ps = access_start_ps;
    longint end_ps = reg_edge_ps;

    if (access_write) begin
      for (int way = 0; way < 4; way++)
        if (access_data[way]) begin
          clear_start_ps[way] = start_ps;
          clear_end_ps[way] = end_ps;
          bit_unknown[way] = 0;
          while (events_ps[way].size() > 0 && events_ps[way][0] < start_ps) void'(events_ps[way].pop_front());
        end
      return;
    end

    // a read in progress at a core reset returns a value from before or after it
    if (core_fall_ps > start_ps - REG_CYCLE_PS || clearing) return;

    for (int way = 0; way < 4; way++) begin
      longint seen_ps = NEVER;
      longint may_ps = NEVER;
      if (bit_unknown[way]) continue;
      foreach (events_ps[way][index]) begin
        longint at = events_ps[way][index];
        if (at < start_ps && at > clear_end_ps[way]) seen_ps = at;
        if (at <= end_ps && at >= clear_start_ps[way]) may_ps = at;
      end
      if (data[way] == 1'b0 && seen_ps != NEVER)
        fail($sformatf("PARITY_WAYS read from %0.3f ns to %0.3f ns has bit %0d low, but a lookup accepted at %0.3f ns, after the last clear, failed parity in way %0d",
                       ns(start_ps), ns(end_ps), way, ns(seen_ps), way));
      if (data[way] == 1'b1 && may_ps == NEVER)
        fail($sformatf("PARITY_WAYS read from %0.3f ns to %0.3f ns has bit %0d high, but no lookup accepted from %0.3f ns to the acknowledge failed parity in way %0d",
                       ns(start_ps), ns(end_ps), way, ns(clear_start_ps[way]), way));
    end
    note($sformatf("PARITY_WAYS read from %0.3f ns to %0.3f ns gave 0x%0h", ns(start_ps), ns(end_ps), data[3:0]));
  endfunction

endmodule
