// Integrated clock gate of the kit, test enable on scan_en. STRONG picks the
// x5 cell for an SRAM clock pin (25 fF), where the x4 reached about 60 ps of
// slew at the typical corner, the limit for a clock pin.
module eac_clock_gate #(
  parameter bit STRONG = 1'b0
) (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gclk
);

  if (STRONG) begin : g_x5
    ICGx5_ASAP7_75t_R u_icg (
      .CLK (clk),
      .ENA (enable),
      .SE  (test_enable),
      .GCLK(gclk)
    );
  end else begin : g_x1
    ICGx1_ASAP7_75t_R u_icg (
      .CLK (clk),
      .ENA (enable),
      .SE  (test_enable),
      .GCLK(gclk)
    );
  end

endmodule
