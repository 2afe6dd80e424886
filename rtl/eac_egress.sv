// Egress queue of eight sends and the send register. A place is held for
// every lookup from its admission to its S3 edge and for every park read
// until its send arrives, so a write is never refused. From the places left
// over we give the replay engine its slots and ingress its lookup credit.
module eac_egress (
  input  logic         clk,
  input  logic         rst,
  input  logic         rst_early,
  input  logic         scan_en,

  // reservations
  input  logic [2:0]   inflight,
  input  logic         s2_lookup,
  input  logic         s2_parks,
  input  logic         s3_lookup,
  output logic         credit_ok,

  // writes
  input  logic         hit_valid,
  input  logic [111:0] hit_data,
  input  logic         rp_read,
  output logic         rp_slot_next,
  output logic         rp_slot_now,
  input  logic         rp_send_valid,
  input  logic [111:0] rp_send_data,

  // send port
  output logic         send_valid,
  input  logic         send_ready,
  output logic [111:0] send_data
);

  logic [895:0] entries;
  logic [2:0]   write_pointer;
  logic [2:0]   read_pointer;
  logic [3:0]   count;
  logic [3:0]   free;
  logic         read_pending;
  logic         now_write;
  logic         push;
  logic         pop;
  logic [111:0] write_data;

  // reservations
  assign free = 4'd8 - count;
  assign now_write = rp_send_valid & ~read_pending;
  assign rp_slot_now = ~s3_lookup & ~read_pending & (free > {1'b0, inflight});
  assign rp_slot_next = (~s2_lookup | s2_parks)
                      & (free > {1'b0, inflight} + {3'b0, read_pending} + {3'b0, rp_slot_now});
  assign credit_ok = free > {1'b0, inflight} + {3'b0, read_pending} + {3'b0, now_write} + {3'b0, rp_read};

  always_ff @(posedge clk) begin
    if (rst) begin
      read_pending <= 1'b0;
    end else begin
      read_pending <= rp_read;
    end
  end

  // queue storage
  // The tail place is written on every cycle that may bring a send, ahead of
  // the late hit decision, because the place is free either way.
  assign write_data = rp_send_valid ? rp_send_data : hit_data;

  for (genvar index = 0; index < 8; index++) begin : g_entry
    logic         entry_clk;
    logic [111:0] entry;

    eac_clock_gate u_gate (
      .clk         (clk),
      .enable      ((write_pointer == 3'(index)) & (s3_lookup | rp_send_valid)),
      .test_enable (scan_en),
      .gclk        (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= write_data;
    end

    assign entries[112*index +: 112] = entry;
  end

  // queue pointers
  assign push = hit_valid | rp_send_valid;
  assign pop = (count != 4'd0) & (~send_valid | send_ready);

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= 3'd0;
      read_pointer <= 3'd0;
      count <= 4'd0;
    end else begin
      write_pointer <= write_pointer + {2'b0, push};
      read_pointer <= read_pointer + {2'b0, pop};
      count <= count + {3'b0, push} - {3'b0, pop};
    end
  end

  // queue checks
  a_one_write : assert property (@(posedge clk) disable iff (rst !== 1'b0)
    !(hit_valid && rp_send_valid));
  a_no_overflow : assert property (@(posedge clk) disable iff (rst !== 1'b0)
    !(push && !pop && count == 4'd8));

  // send register
  always_ff @(posedge clk) begin
    if (rst_early) begin
      send_valid <= 1'b0;
    end else if (pop) begin
      send_valid <= 1'b1;
    end else if (send_ready) begin
      send_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      send_data <= entries[112*read_pointer +: 112];
    end
  end

endmodule
