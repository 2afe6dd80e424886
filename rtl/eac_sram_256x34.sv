// Single-port 256x34 SRAM: read or write when ce is high, read data valid in the
// cycle after the read only. In test mode the macro is never enabled, so
// shifting and capture leave its contents alone.
module eac_sram_256x34 (
  input  logic        clk,
  input  logic        ce,
  input  logic        test_mode,
  input  logic        we,
  input  logic [7:0]  addr,
  input  logic [33:0] wdata,
  output logic [33:0] rdata
);

  fakeram7_256x34 u_macro (
    .clk    (clk),
    .ce_in  (ce & ~test_mode),
    .we_in  (we),
    .addr_in(addr),
    .wd_in  (wdata),
    .rd_out (rdata)
  );

endmodule
