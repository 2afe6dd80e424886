// Reset synchronizer for one clock domain.
// The pin is synchronized on assertion as well as release, so both outputs
// change only on clk. rst_early clears the port registers and rst, one flop
// later, the rest of the domain. Every reset of the block is synchronous, so
// scan controls it through these flops, and no bypass is needed.
module eac_reset_sync (
  input  logic clk,
  input  logic rst_n,
  output logic rst_early,
  output logic rst
);

  logic stage1_q;
  logic stage2_q;
  logic stage3_q;

  // No reset here, since the pin is the data
  always_ff @(posedge clk) begin
    stage1_q <= ~rst_n;
    stage2_q <= stage1_q;
    stage3_q <= stage2_q;
  end

  assign rst_early = stage2_q;
  assign rst       = stage3_q;

endmodule
