// Register block and the reg_clk side of its port. An access is captured on
// reg_clk and handed to the core with a four-phase request and acknowledge,
// each through a two-flop synchronizer, while address, data and read data are
// held stable by their owners. The core side also shows whether it is busy and
// whether it is up, so that a reset of either side alone cannot pair a request
// with the wrong acknowledge.
module eac_csr
  import eac_pkg::*;
#(
  parameter int PENDING_ENTRIES = 32,
  parameter bit WAY_DISABLE_PRESENT = 1'b1,
  parameter int SETS = 256
) (
  input  logic                  reg_clk,
  input  logic                  reg_rst,
  input  logic                  reg_rst_early,
  input  logic                  csr_req,
  input  logic                  csr_write,
  input  logic [15:0]           csr_addr,
  input  logic [31:0]           csr_wdata,
  output logic [31:0]           csr_rdata,
  output logic                  csr_ack,

  input  logic                  clk,
  input  logic                  rst,
  input  logic                  scan_en,
  input  logic                  core_up,
  output logic                  flush_req,
  input  logic                  flush_start,
  output logic [31:0]           seed,
  output logic [3:0]            way_off,
  output logic                  inject_tag,
  output logic                  inject_data,
  input  logic                  inject_tag_used,
  input  logic                  inject_data_used,
  input  logic [NUM_EVENTS-1:0] events,
  input  logic [3:0]            parity_events,
  input  logic [5:0]            entries_used,
  input  logic [8:0]            park_used
);

  localparam logic [15:0] ADDR_ID       = 16'h0000;
  localparam logic [15:0] ADDR_CONTROL  = 16'h0004;
  localparam logic [15:0] ADDR_SEED     = 16'h0008;
  localparam logic [15:0] ADDR_STATUS   = 16'h000C;
  localparam logic [15:0] ADDR_INJECT   = 16'h0010;
  localparam logic [15:0] ADDR_CONFIG   = 16'h0014;
  localparam logic [15:0] ADDR_WAY_DISABLE = 16'h0018;
  localparam logic [15:0] ADDR_PARITY_WAYS = 16'h001C;
  localparam logic [15:0] ADDR_COUNTERS = 16'h0100;

  // Set-index bits beyond eight: 0 in the 256-set grades, 1 in the derivative
  localparam int SET_BITS = $clog2(SETS) - 8;

  localparam logic [31:0] ID_VALUE     = 32'h0EAC_0002 | {20'd0, 4'(SET_BITS), 8'd0};
  localparam logic [31:0] CONFIG_VALUE = {20'd0, 4'(SET_BITS), 2'd0, 6'(PENDING_ENTRIES)};

  // Held access, reg_clk side
  logic        pending_q;
  logic        request_q;
  logic        write_q;
  logic [15:0] address_q;
  logic [31:0] write_data_q;
  logic        acknowledge_seen;
  logic        busy_seen;
  logic        up_seen;
  logic        access_open;
  logic        request_raise;
  logic        request_drop;
  logic        access_done;

  // Core side
  logic        request_seen;
  logic        acknowledge_q;
  logic        busy_q;
  logic [31:0] read_data_q;

  // The request is raised only when the core side is idle and up. It is
  // lowered again if the core goes down before acknowledging, and raised
  // once more for the same access when the core is back.
  assign access_open   = csr_req & ~pending_q & ~csr_ack;
  assign request_raise = pending_q & ~request_q & ~acknowledge_seen & ~busy_seen & up_seen;
  assign request_drop  = request_q & ~acknowledge_seen & ~up_seen;
  assign access_done   = request_q & acknowledge_seen;

  always_ff @(posedge reg_clk) begin
    if (reg_rst) begin
      pending_q <= 1'b0;
      request_q <= 1'b0;
    end else begin
      if (access_open) begin
        pending_q <= 1'b1;
      end else if (access_done) begin
        pending_q <= 1'b0;
      end
      if (request_raise) begin
        request_q <= 1'b1;
      end else if (access_done || request_drop) begin
        request_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge reg_clk) begin
    if (access_open) begin
      write_q      <= csr_write;
      address_q    <= csr_addr;
      write_data_q <= csr_wdata;
    end
  end

  eac_sync u_acknowledge_sync (
    .clk(reg_clk),
    .rst(reg_rst),
    .d  (acknowledge_q),
    .q  (acknowledge_seen)
  );

  eac_sync u_busy_sync (
    .clk(reg_clk),
    .rst(reg_rst),
    .d  (busy_q),
    .q  (busy_seen)
  );

  eac_sync u_up_sync (
    .clk(reg_clk),
    .rst(reg_rst),
    .d  (core_up),
    .q  (up_seen)
  );

  // Register port outputs
  always_ff @(posedge reg_clk) begin
    if (reg_rst_early) begin
      csr_ack   <= 1'b0;
      csr_rdata <= '0;
    end else begin
      csr_ack   <= access_done;
      csr_rdata <= (access_done && !write_q) ? read_data_q : '0;
    end
  end

  // Request into the core
  eac_sync u_request_sync (
    .clk(clk),
    .rst(rst),
    .d  (request_q),
    .q  (request_seen)
  );

  // Address decode
  logic access_start;
  logic write_start;
  logic flush_write;
  logic select_control;
  logic select_seed;
  logic select_inject;
  logic select_way_disable;
  logic select_parity_ways;
  logic [NUM_EVENTS-1:0] select_counter;

  assign access_start   = request_seen & ~busy_q & core_up;
  assign write_start    = access_start & write_q;
  assign select_control = address_q == ADDR_CONTROL;
  assign select_seed    = address_q == ADDR_SEED;
  assign select_inject  = address_q == ADDR_INJECT;
  assign select_way_disable = WAY_DISABLE_PRESENT && address_q == ADDR_WAY_DISABLE;
  assign select_parity_ways = address_q == ADDR_PARITY_WAYS;
  assign flush_write    = write_start & (select_seed | select_way_disable | (select_control & write_data_q[0]));

  // Handshake and flush
  // A flush waits for ingress with busy high. If the register port was reset
  // meanwhile, the request is gone when the flush starts, and busy falls with
  // no acknowledge.
  always_ff @(posedge clk) begin
    if (rst) begin
      flush_req     <= 1'b0;
      busy_q        <= 1'b0;
      acknowledge_q <= 1'b0;
    end else begin
      if (flush_write) begin
        flush_req <= 1'b1;
      end else if (flush_start) begin
        flush_req <= 1'b0;
      end
      if (access_start) begin
        busy_q <= 1'b1;
      end else if (flush_req && flush_start && !request_seen) begin
        busy_q <= 1'b0;
      end else if (acknowledge_q && !request_seen) begin
        busy_q <= 1'b0;
      end
      if (access_start && !flush_write) begin
        acknowledge_q <= 1'b1;
      end else if (flush_req && flush_start && request_seen) begin
        acknowledge_q <= 1'b1;
      end else if (!request_seen) begin
        acknowledge_q <= 1'b0;
      end
    end
  end

  // Control registers
  always_ff @(posedge clk) begin
    if (rst) begin
      seed <= '0;
    end else if (write_start && select_seed) begin
      seed <= write_data_q;
    end
  end

  // Way disable
  // The ways in service change only at the start of a flush, as the seed
  // does, so a way comes back empty. Without WAY_DISABLE_PRESENT the address
  // is unlisted and every way stays in service.
  logic [3:0] way_disable;

  if (WAY_DISABLE_PRESENT) begin : g_way_disable
    logic [3:0] mask_q;
    logic [3:0] active_q;

    always_ff @(posedge clk) begin
      if (rst) begin
        mask_q <= '0;
      end else if (write_start && select_way_disable) begin
        mask_q <= write_data_q[3:0];
      end
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        active_q <= '0;
      end else if (flush_start) begin
        active_q <= mask_q;
      end
    end

    assign way_disable = mask_q;
    assign way_off = active_q;
  end else begin : g_no_way_disable
    assign way_disable = '0;
    assign way_off = '0;
  end

  // A write of ERROR_INJECT takes precedence over a use in the same cycle,
  // so a bit armed again right after its use stays armed.
  always_ff @(posedge clk) begin
    if (rst) begin
      inject_tag  <= 1'b0;
      inject_data <= 1'b0;
    end else if (write_start && select_inject) begin
      inject_tag  <= write_data_q[0];
      inject_data <= write_data_q[1];
    end else begin
      if (inject_tag_used) begin
        inject_tag <= 1'b0;
      end
      if (inject_data_used) begin
        inject_data <= 1'b0;
      end
    end
  end

  // Parity way log
  // A bit is set by each parity event of its way and cleared by a write of 1,
  // and a set wins over a clear at the same edge, so no event is lost. The
  // log clears while the core is down (from its reset until the tags are
  // swept), as release 1.4's did. A clear by the reset alone would look the
  // same at the ports but change the next state while the core is down, and
  // the proof against release 1.4 pairs registers.
  logic [3:0] parity_ways;
  logic [3:0] parity_ways_clear;

  assign parity_ways_clear = {4{write_start & select_parity_ways}} & write_data_q[3:0];

  always_ff @(posedge clk) begin
    if (!core_up) begin
      parity_ways <= '0;
    end else begin
      parity_ways <= parity_events | (parity_ways & ~parity_ways_clear);
    end
  end

  // Event counters
  logic [NUM_EVENTS-1:0] event_q;
  logic [NUM_EVENTS-1:0] counter_clear;
  logic [NUM_EVENTS-1:0] counter_clk;
  logic [31:0]           counter [NUM_EVENTS];

  always_ff @(posedge clk) begin
    if (rst) begin
      event_q <= '0;
    end else begin
      event_q <= events;
    end
  end

  // The gate also opens for rst, since the counters reset synchronously.
  for (genvar i = 0; i < NUM_EVENTS; i++) begin : g_counter
    assign select_counter[i] = address_q == ADDR_COUNTERS + 16'(4 * i);
    assign counter_clear[i]  = write_start & select_counter[i];

    eac_clock_gate u_gate (
      .clk        (clk),
      .enable     (event_q[i] | counter_clear[i] | rst),
      .test_enable(scan_en),
      .gclk       (counter_clk[i])
    );

    logic [31:0] count;

    always_ff @(posedge counter_clk[i]) begin
      if (rst || counter_clear[i]) begin
        count <= '0;
      end else begin
        count <= count + 32'd1;
      end
    end

    assign counter[i] = count;
  end

  // Read data
  logic [31:0] read_value;

  always_comb begin
    read_value = ({32{address_q == ADDR_ID}} & ID_VALUE)
               | ({32{select_seed}} & seed)
               | ({32{address_q == ADDR_STATUS}} & {15'd0, park_used, 2'd0, entries_used})
               | ({32{select_inject}} & {30'd0, inject_data, inject_tag})
               | ({32{address_q == ADDR_CONFIG}} & CONFIG_VALUE)
               | ({32{select_way_disable}} & {28'd0, way_disable})
               | ({32{select_parity_ways}} & {28'd0, parity_ways});
    for (int i = 0; i < NUM_EVENTS; i++) begin
      read_value = read_value | ({32{select_counter[i]}} & counter[i]);
    end
  end

  always_ff @(posedge clk) begin
    if (access_start) begin
      read_data_q <= read_value;
    end
  end

endmodule
