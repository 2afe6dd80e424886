// Integrated clock gate of the kit, test enable on scan_en. STRONG picks the
// x4 cell, which the SRAM wrappers need to drive a macro clock pin.
module eac_clock_gate #(
  parameter bit STRONG = 1'b0
) (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gclk
);

  if (STRONG) begin : g_x4
    ICGx4_ASAP7_75t_R u_icg (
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
