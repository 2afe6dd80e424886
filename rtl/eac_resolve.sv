// Array side of S3: hit and mapping, fill way choice, array writes and the
// PLRU update. The two compare channels are merged into registers at the S2
// edge. At S3 a fill writes the way that holds its tag, else the lowest
// invalid way in service, else the PLRU victim, and an invalidation clears
// every way that held its key when it was read. The PLRU bits are steered
// away from ways out of service as they are captured, so the victim is
// always in service while any way is.
module eac_resolve
  import eac_pkg::*;
#(
  parameter int SETS = 256,
  localparam int SET_W = $clog2(SETS)
) (
  input  logic        clk,

  // S2 stage
  input  logic [2:0]  s2_kind,
  input  logic [1:0]  valid01,
  input  logic [1:0]  hold01,
  input  logic [1:0]  hit01,
  input  logic [47:0] mapping01,
  input  logic [1:0]  valid23,
  input  logic [1:0]  hold23,
  input  logic [1:0]  hit23,
  input  logic [47:0] mapping23,
  input  logic [2:0]  plru_read_state,
  input  logic [3:0]  way_off,

  // S3 stage
  input  logic [2:0]  s3_kind,
  input  logic [83:8] s3_data,
  output logic        s3_hit,
  output logic [47:0] s3_mapping,
  input  logic        s3_send_hit,
  input  logic        s3_fill_write,

  // array writes
  output logic        write_slot,
  output logic        fill_slot,
  output logic [3:0]  tag_write,
  output logic [3:0]  data_write,
  output logic [33:0] tag_wdata,
  output logic [63:0] data_wdata,

  // PLRU update
  output logic        plru_write_slot,
  output logic        plru_write,
  output logic [2:0]  plru_write_state,

  // error injection
  input  logic        inject_tag,
  input  logic        inject_data,
  output logic        inject_tag_used,
  output logic        inject_data_used,

  output logic        ev_hit,
  output logic        ev_parity,
  output logic [3:0]  ev_parity_ways
);

  logic [3:0]  valid_q;
  logic [3:0]  hold_q;
  logic [3:0]  hit_q;
  logic [2:0]  plru_q;
  logic [2:0]  plru_steered;
  logic [3:0]  taken;
  logic        any_on;
  logic        fill;
  logic        inval;
  logic        sweep;
  logic [3:0]  victim;
  logic [3:0]  lowest_invalid;
  logic [3:0]  fill_way;
  logic [3:0]  touch;
  logic [27:0] tag;
  logic [47:0] mapping;

  // channel merge
  always_ff @(posedge clk) begin
    valid_q <= {valid23, valid01};
    hold_q <= {hold23, hold01};
    hit_q <= {hit23, hit01} & {4{s2_kind == OP_LOOKUP}};
    s3_hit <= (|hit01 | |hit23) & (s2_kind == OP_LOOKUP);
    s3_mapping <= (|hold01) ? mapping01 : mapping23;
    plru_q <= plru_steered;
  end

  // PLRU steering
  // Each node turns to its other side when the side it points at has no
  // way in service.
  assign plru_steered[0] = ~(way_off[2] & way_off[3]) & (plru_read_state[0] | (way_off[0] & way_off[1]));
  assign plru_steered[1] = ~way_off[1] & (plru_read_state[1] | way_off[0]);
  assign plru_steered[2] = ~way_off[3] & (plru_read_state[2] | way_off[2]);

  assign fill = s3_kind == OP_FILL;
  assign inval = s3_kind == OP_INVAL;
  assign sweep = s3_kind == OP_SWEEP || s3_kind == OP_FLUSH;

  // fill way choice
  assign victim = plru_q[0] ? (plru_q[2] ? 4'b1000 : 4'b0100)
                            : (plru_q[1] ? 4'b0010 : 4'b0001);
  assign taken = valid_q | way_off;
  assign lowest_invalid = ~taken & (taken + 4'd1);
  assign fill_way = (|hold_q) ? hold_q : (&taken) ? victim : lowest_invalid;

  // array writes
  assign write_slot = fill | inval | sweep;
  assign fill_slot = fill;
  assign tag_write = ({4{s3_fill_write}} & fill_way) | ({4{inval}} & hold_q) | {4{sweep}};
  assign data_write = {4{s3_fill_write}} & fill_way;

  assign tag = 28'(s3_data[35:SET_W]);
  assign tag_wdata = {34{fill}} & {~^tag[27:21], ^tag[20:14], ^tag[13:7], ^tag[6:0] ^ inject_tag, 1'b0, 1'b1, tag};

  assign mapping = s3_data[83:36];
  assign data_wdata = {10'b0,
                       ^mapping[47:40], ^mapping[39:32], ^mapping[31:24],
                       ^mapping[23:16], ^mapping[15:8], ^mapping[7:0] ^ inject_data,
                       mapping};

  // With every way out of service a fill writes nothing, so an armed
  // injection stays armed.
  assign any_on = ~&way_off;
  assign inject_tag_used = s3_fill_write & inject_tag & any_on;
  assign inject_data_used = s3_fill_write & inject_data & any_on;

  // PLRU update
  assign touch = s3_fill_write ? fill_way : hit_q;
  assign plru_write_slot = s3_kind == OP_LOOKUP || fill || sweep;
  assign plru_write = s3_hit | s3_fill_write | sweep;
  assign plru_write_state = {3{~sweep}} & {touch[2] | (plru_q[2] & ~touch[3]),
                                           touch[0] | (plru_q[1] & ~touch[1]),
                                           touch[0] | touch[1]};

  // events
  assign ev_hit = s3_send_hit;
  assign ev_parity = (s3_kind == OP_LOOKUP) & |(hold_q & ~hit_q);
  assign ev_parity_ways = {4{s3_kind == OP_LOOKUP}} & hold_q & ~hit_q;

endmodule
