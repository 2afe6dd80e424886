// Tag match, parity checks and mapping select for one pair of ways.
// It works on the SRAM outputs in the read cycle, so everything here is
// combinational and the results are registered after the channel merge.
// A way out of service shows as invalid, whatever its SRAMs return, so it
// never holds the key, never hits and never selects the mapping.
module eac_compare (
  input  logic [27:0] tag,
  input  logic [1:0]  way_off,
  input  logic [33:0] tag_word0,
  input  logic [33:0] tag_word1,
  input  logic [63:0] data_word0,
  input  logic [63:0] data_word1,
  output logic [1:0]  valid,
  output logic [1:0]  hold,
  output logic [1:0]  hit,
  output logic [47:0] mapping
);

  logic [1:0] tag_ok;
  logic [1:0] data_ok;

  // line state
  assign valid[0] = tag_word0[28] & ~way_off[0];
  assign valid[1] = tag_word1[28] & ~way_off[1];
  assign hold[0] = valid[0] & (tag_word0[27:0] == tag);
  assign hold[1] = valid[1] & (tag_word1[27:0] == tag);

  // tag parity
  assign tag_ok[0] = ~(^{tag_word0[30], tag_word0[6:0]})
                   & ~(^{tag_word0[31], tag_word0[13:7]})
                   & ~(^{tag_word0[32], tag_word0[20:14]})
                   & ~(^{tag_word0[33], tag_word0[28:21]});
  assign tag_ok[1] = ~(^{tag_word1[30], tag_word1[6:0]})
                   & ~(^{tag_word1[31], tag_word1[13:7]})
                   & ~(^{tag_word1[32], tag_word1[20:14]})
                   & ~(^{tag_word1[33], tag_word1[28:21]});

  // data parity
  assign data_ok[0] = ~(^{data_word0[48], data_word0[7:0]})
                    & ~(^{data_word0[49], data_word0[15:8]})
                    & ~(^{data_word0[50], data_word0[23:16]})
                    & ~(^{data_word0[51], data_word0[31:24]})
                    & ~(^{data_word0[52], data_word0[39:32]})
                    & ~(^{data_word0[53], data_word0[47:40]});
  assign data_ok[1] = ~(^{data_word1[48], data_word1[7:0]})
                    & ~(^{data_word1[49], data_word1[15:8]})
                    & ~(^{data_word1[50], data_word1[23:16]})
                    & ~(^{data_word1[51], data_word1[31:24]})
                    & ~(^{data_word1[52], data_word1[39:32]})
                    & ~(^{data_word1[53], data_word1[47:40]});

  assign hit = hold & tag_ok & data_ok;

  // Select on the tag match, which settles before the parity trees. At most
  // one way of a set holds a key.
  assign mapping = hold[0] ? data_word0[47:0] : data_word1[47:0];

endmodule
