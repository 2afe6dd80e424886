// Single-port 256x32 SRAM: read or write when ce is high, read data valid in the
// cycle after the read only. In test mode the macro is never enabled, so
// shifting and capture leave its contents alone.
//
// The macro draws its clock power on every edge, enabled or not, so its clock
// passes an ICG that opens only in cycles in which ce may be high. The caller
// must hold clock_enable high whenever ce is, and may hold it high more often.
// The read data then stays as it was after a cycle without a read.
module eac_sram_256x32 (
  input  logic        clk,
  input  logic        clock_enable,
  input  logic        test_enable,
  input  logic        ce,
  input  logic        test_mode,
  input  logic        we,
  input  logic [7:0]  addr,
  input  logic [31:0] wdata,
  output logic [31:0] rdata
);

  logic macro_clk;

  eac_clock_gate #(.STRONG(1'b1)) u_clock_gate (
    .clk        (clk),
    .enable     (clock_enable),
    .test_enable(test_enable),
    .gclk       (macro_clk)
  );

  fakeram7_256x32 u_macro (
    .clk    (macro_clk),
    .ce_in  (ce & ~test_mode),
    .we_in  (we),
    .addr_in(addr),
    .wd_in  (wdata),
    .rd_out (rdata)
  );

  // An access in a cycle with the clock stopped would be lost
  a_clocked_access : assert property (@(posedge clk)
    (ce === 1'b1 && test_mode === 1'b0) |-> clock_enable === 1'b1);

endmodule
