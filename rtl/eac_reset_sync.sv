// Reset synchronizer for one clock domain.
// The pin is synchronized on assertion as well as release, so both outputs
// change only on clk. rst_early clears the port registers and rst, one flop
// later, the rest of the domain. In scan mode both follow the pin directly.
module eac_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_mode,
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

  // Scan bypass
  assign rst_early = scan_mode ? ~rst_n : stage2_q;
  assign rst       = scan_mode ? ~rst_n : stage3_q;

endmodule
