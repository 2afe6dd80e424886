// Fill, invalidation and miss request ports. A fill or invalidation valid is
// sampled and reported to ingress, which grants the port once it has reserved
// the slot. The ready is then high for exactly one cycle, and an op transferred
// on that edge is handed on as hop_* in the next cycle. Miss requests leave
// through a two-place buffer, so the pop from the request queue never waits
// on miss_ready.
module eac_host
  import eac_pkg::*;
(
  input  logic              clk,
  input  logic              rst,
  input  logic              rst_early,

  input  logic              fill_valid,
  output logic              fill_ready,
  input  logic [FILL_W-1:0] fill_data,
  input  logic              inval_valid,
  output logic              inval_ready,
  input  logic [47:0]       inval_data,
  output logic              miss_valid,
  input  logic              miss_ready,
  output logic [MISS_W-1:0] miss_data,

  output logic              fill_seen,
  output logic              inval_seen,
  input  logic              fill_grant,
  input  logic              inval_grant,
  output logic              hop_valid,
  output logic [2:0]        hop_kind,
  output logic [FILL_W-1:0] hop_data,

  input  logic              req_valid,
  input  logic [MISS_W-1:0] req_data,
  output logic              req_pop,
  output logic              ev_inval
);

  logic fill_open;
  logic inval_open;
  logic fill_taken;
  logic inval_taken;
  logic hop_inval;

  assign fill_taken  = fill_valid & fill_open;
  assign inval_taken = inval_valid & inval_open;

  // Valid sampling
  // A valid sampled while the port is granted or ready belongs to the op
  // being transferred, so it is not reported again.
  always_ff @(posedge clk) begin
    if (rst) begin
      fill_seen  <= 1'b0;
      inval_seen <= 1'b0;
    end else begin
      fill_seen  <= fill_valid & ~fill_open & ~fill_grant;
      inval_seen <= inval_valid & ~inval_open & ~inval_grant;
    end
  end

  // Port readies
  // The port registers drive only their pins, so that the path to each pin stays short at 1.0 GHz.
  always_ff @(posedge clk) begin
    if (rst_early) begin
      fill_ready  <= 1'b0;
      inval_ready <= 1'b0;
      fill_open   <= 1'b0;
      inval_open  <= 1'b0;
    end else begin
      fill_ready  <= fill_grant;
      inval_ready <= inval_grant;
      fill_open   <= fill_grant;
      inval_open  <= inval_grant;
    end
  end

  // Transferred op
  always_ff @(posedge clk) begin
    if (rst) begin
      hop_valid <= 1'b0;
      hop_inval <= 1'b0;
    end else begin
      hop_valid <= fill_taken | inval_taken;
      hop_inval <= inval_taken;
    end
  end

  always_ff @(posedge clk) begin
    hop_data <= inval_open ? {{(FILL_W - KEY_W){1'b0}}, inval_data[KEY_W-1:0]} : fill_data;
  end

  assign hop_kind = !hop_valid ? OP_NONE : hop_inval ? OP_INVAL : OP_FILL;
  assign ev_inval = hop_inval;

  // Miss request buffer
  logic              miss_free;
  logic              spare_valid;
  logic [MISS_W-1:0] spare_data;

  assign miss_free = ~miss_valid | miss_ready;
  assign req_pop   = req_valid & ~spare_valid;

  always_ff @(posedge clk) begin
    if (rst_early) begin
      miss_valid <= 1'b0;
    end else if (miss_free) begin
      miss_valid <= spare_valid | req_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (miss_free) begin
      miss_data <= spare_valid ? spare_data : req_data;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      spare_valid <= 1'b0;
    end else begin
      spare_valid <= ~miss_free & (spare_valid | req_valid);
    end
  end

  always_ff @(posedge clk) begin
    if (req_pop) begin
      spare_data <= req_data;
    end
  end

  // hop_* carries one op per edge, so ingress grants one port at a time
  a_one_grant : assert property (@(posedge clk) disable iff (rst !== 1'b0) !(fill_grant && inval_grant));

endmodule
