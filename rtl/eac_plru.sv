// Tree pseudo-LRU state of every set, read at S2 and written at S3.
// The sets are kept in clock-gated groups of 16. The gate of a group opens
// on the early S3 op kind, and the late write enable only steers the flops,
// which keeps the fill decision off the gate enables. An S3 write of the set
// being read is forwarded.
module eac_plru #(
  parameter int SETS = 256,
  localparam int SET_W = $clog2(SETS)
) (
  input  logic             clk,
  input  logic             scan_en,
  input  logic [SET_W-1:0] read_set,
  output logic [2:0]       read_state,
  input  logic             write_slot,
  input  logic             write_enable,
  input  logic [SET_W-1:0] write_set,
  input  logic [2:0]       write_state
);

  logic [3*SETS-1:0] states;

  for (genvar group = 0; group < SETS / 16; group++) begin : g_group
    logic        group_clk;
    logic [47:0] group_states;

    eac_clock_gate u_gate (
      .clk         (clk),
      .enable      (write_slot & (write_set[SET_W-1:4] == (SET_W-4)'(group))),
      .test_enable (scan_en),
      .gclk        (group_clk)
    );

    always_ff @(posedge group_clk) begin
      for (int index = 0; index < 16; index++) begin
        if (write_enable && write_set[3:0] == 4'(index)) begin
          group_states[3*index +: 3] <= write_state;
        end
      end
    end

    assign states[48*group +: 48] = group_states;
  end

  // read with forwarding
  assign read_state = (write_enable && write_set == read_set) ? write_state : states[3*read_set +: 3];

endmodule
