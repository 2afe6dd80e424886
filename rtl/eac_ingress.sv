// Lookup port, admission, host grants, slot choice, sweep sequencer and the
// S1 and S2 pipeline registers. Every cycle exactly one source fills the S1
// slot: the lookup in the port register, the host op transferred at the last
// edge, a sweep op or a bubble. We open lookup_ready and grant host ops only
// when the slot they will reach is free, so nothing after the port register
// ever waits.
module eac_ingress
  import eac_pkg::*;
#(
  parameter int SETS = 256,
  localparam int SET_W = $clog2(SETS)
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        rst_early,

  // lookup port
  input  logic        lookup_valid,
  output logic        lookup_ready,
  input  logic [63:0] lookup_data,

  // admission
  output logic [2:0]  inflight,
  input  logic        mt_credit_ok,
  input  logic        egress_credit_ok,
  input  logic        mt_init_done,
  input  logic        rp_busy,
  input  logic        rp_drain,
  input  logic [35:0] rq_key,
  output logic        lookup_held,
  output logic        core_up,

  // host ops
  input  logic        fill_seen,
  input  logic        inval_seen,
  output logic        fill_grant,
  output logic        inval_grant,
  input  logic        hop_valid,
  input  logic [2:0]  hop_kind,
  input  logic [95:0] hop_data,

  // flush
  input  logic        flush_req,
  output logic        flush_start,

  // S1 slot
  output logic [35:0] slot_key,
  input  logic [SET_W-1:0] slot_hash,
  output logic        tag_read,
  output logic        data_read,

  // S2 stage
  output logic [2:0]  s2_kind,
  output logic        s2_parks,
  output logic [SET_W-1:0] s2_set,
  output logic [27:0] s2_tag,

  // S3 stage
  output logic [2:0]  s3_kind,
  output logic [SET_W-1:0] s3_set,
  output logic [95:0] s3_data,

  output logic        ev_lookup
);

  logic        lookup_open;
  logic        port_valid;
  logic [63:0] port_data;
  logic [1:0]  host_wait;
  logic        last_fill;
  logic        init_done;
  logic        sweep_active;
  logic [7:0]  sweep_set;
  logic        open;
  logic        credit_ok;
  logic        lookup_owed;
  logic        grant;
  logic        grant_fill;
  logic        ready_next;
  logic        slot_sweep;
  logic        write_ahead;
  logic [2:0]  slot_kind;
  logic [95:0] s2_data;

  // lookup port register
  always_ff @(posedge clk) begin
    if (rst) begin
      port_valid <= 1'b0;
    end else begin
      port_valid <= lookup_valid & lookup_open;
    end
  end

  always_ff @(posedge clk) begin
    port_data <= lookup_data;
  end

  // lookup offered and refused at the last edge
  always_ff @(posedge clk) begin
    if (rst) begin
      lookup_held <= 1'b0;
    end else begin
      lookup_held <= lookup_valid & ~lookup_open;
    end
  end

  assign ev_lookup = port_valid;

  // admission credits
  assign inflight = {2'b0, lookup_open} + {2'b0, port_valid}
                  + {2'b0, s2_kind == OP_LOOKUP} + {2'b0, s3_kind == OP_LOOKUP};
  assign credit_ok = mt_credit_ok & egress_credit_ok;
  assign core_up = init_done;
  assign open = init_done & ~sweep_active & ~flush_req & (host_wait == 2'd0);

  // host grants
  // A lookup that found the port closed gets one slot before the next grant,
  // so that a stream of host ops cannot starve the lookups.
  assign lookup_owed = lookup_valid & ~lookup_open & credit_ok;
  assign grant = open & (fill_seen | inval_seen) & ~lookup_owed;
  assign grant_fill = fill_seen & (~inval_seen | ~last_fill);
  assign fill_grant = grant & grant_fill;
  assign inval_grant = grant & ~grant_fill;

  // The host op reaches S1 two edges after its grant and is followed by two
  // bubbles, so the port stays closed for three cycles.
  always_ff @(posedge clk) begin
    if (rst) begin
      host_wait <= 2'd0;
      last_fill <= 1'b0;
    end else if (grant) begin
      host_wait <= 2'd2;
      last_fill <= grant_fill;
    end else if (host_wait != 2'd0) begin
      host_wait <= host_wait - 2'd1;
    end
  end

  // lookup_ready
  // While the replay engine has sends, a lookup accepted now closes the next
  // cycle, which leaves S2 free for a park read every other cycle.
  assign ready_next = open & ~grant & credit_ok & ~rp_drain & ~(rp_busy & lookup_valid & lookup_open);

  // The port register drives only the pin, so that its path to the pin stays short at 1.0 GHz.
  always_ff @(posedge clk) begin
    if (rst_early) begin
      lookup_ready <= 1'b0;
      lookup_open  <= 1'b0;
    end else begin
      lookup_ready <= ready_next;
      lookup_open  <= ready_next;
    end
  end

  // sweep sequencer
  // A flush starts once no lookup can be accepted or is waiting in the port
  // register, no host op is granted, and no fill or invalidation ahead still
  // has its bubbles to come.
  assign write_ahead = s2_kind == OP_FILL || s2_kind == OP_INVAL
                    || s3_kind == OP_FILL || s3_kind == OP_INVAL;
  assign flush_start = flush_req & init_done & ~sweep_active & ~lookup_open & ~port_valid
                     & (host_wait == 2'd0) & ~write_ahead;
  assign slot_sweep = sweep_active | flush_start;

  always_ff @(posedge clk) begin
    if (rst) begin
      sweep_active <= 1'b1;
      sweep_set <= 8'd0;
      init_done <= 1'b0;
    end else begin
      if (slot_sweep) begin
        sweep_active <= sweep_set != 8'd255;
        sweep_set <= sweep_set + 8'd1;
      end
      if (~sweep_active & mt_init_done) begin
        init_done <= 1'b1;
      end
    end
  end

  // slot choice
  always_comb begin
    if (slot_sweep) begin
      slot_kind = flush_start ? OP_FLUSH : OP_SWEEP;
    end else if (port_valid) begin
      slot_kind = OP_LOOKUP;
    end else if (hop_valid) begin
      slot_kind = hop_kind;
    end else begin
      slot_kind = OP_NONE;
    end
  end

  assign slot_key = port_valid ? port_data[35:0] : hop_data[35:0];
  assign tag_read = port_valid | hop_valid;
  assign data_read = port_valid;

  // S1 and S2 registers
  always_ff @(posedge clk) begin
    if (rst) begin
      s2_kind <= OP_NONE;
      s3_kind <= OP_NONE;
    end else begin
      s2_kind <= slot_kind;
      s3_kind <= s2_kind;
    end
  end

  // While a list is read, a lookup of its key always parks at S3: it joins
  // the list or its continuation, or misses after an invalidation closed the
  // list. Its egress place then stays empty, so the replay may take it.
  always_ff @(posedge clk) begin
    if (rst) begin
      s2_parks <= 1'b0;
    end else begin
      s2_parks <= slot_kind == OP_LOOKUP && slot_key == rq_key;
    end
  end

  always_ff @(posedge clk) begin
    s2_set <= slot_sweep ? sweep_set : slot_hash;
    s2_data <= {hop_data[95:64], port_valid ? port_data : hop_data[63:0]};
    s3_set <= s2_set;
    s3_data <= s2_data;
  end

  // With 512 sets the tag is key[35:9], and the word's bit 27 stays 0
  assign s2_tag = 28'(s2_data[35:SET_W]);

  // slot checks
  a_one_source : assert property (@(posedge clk) disable iff (rst !== 1'b0)
    !(port_valid && hop_valid) && !(slot_sweep && (port_valid || hop_valid)));
  a_no_read_in_write_slot : assert property (@(posedge clk) disable iff (rst !== 1'b0)
    !(tag_read && (s3_kind == OP_FILL || s3_kind == OP_INVAL || s3_kind == OP_SWEEP || s3_kind == OP_FLUSH)));

endmodule
