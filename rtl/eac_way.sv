// One bank of one cache way: tag and data SRAMs with their address, enable
// and clock enable multiplexing. A 256-set cache ties both bank selects
// high. With two banks, read_bank and write_bank say whether the slot's read
// or S3's write addresses this bank, and the other bank's SRAMs stay idle.
module eac_way (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic        tag_read,
  input  logic        data_read,
  input  logic [7:0]  read_set,
  input  logic        write_slot,
  input  logic        fill_slot,
  input  logic        tag_write,
  input  logic        data_write,
  input  logic        in_service,
  input  logic        read_bank,
  input  logic        write_bank,
  input  logic [7:0]  write_set,
  input  logic [33:0] tag_wdata,
  input  logic [63:0] data_wdata,
  output logic [33:0] tag_rdata,
  output logic [63:0] data_rdata
);

  logic [7:0] set;
  logic       tag_ce;
  logic       data_ce;
  logic       tag_we;
  logic       data_we;
  logic       tag_clock_enable;
  logic       data_clock_enable;

  // Select the address from the S3 op kind rather than the write enables,
  // which arrive late from the pending-fill search. Ingress never issues a
  // read in a write slot.
  assign set = write_slot ? write_set : read_set;

  // A way out of service is never read or written, not even by the sweep.
  // Compare ignores its words.
  assign tag_ce = (tag_read & read_bank | tag_write & write_bank) & in_service;
  assign data_ce = (data_read & read_bank | data_write & write_bank) & in_service;
  assign tag_we = tag_write;
  assign data_we = data_write;

  // SRAM clock enables
  // Built from the S1 read requests and the S3 op kind, which come straight
  // from flops, because the write enables settle too late for an ICG. With
  // two banks the read term also takes the hash's bank bit, the one input
  // that is not a flop. A fill that turns out stale or dropped still clocks
  // the SRAMs once, with ce low.
  assign tag_clock_enable = in_service & (tag_read & read_bank | write_slot & write_bank);
  assign data_clock_enable = in_service & (data_read & read_bank | fill_slot & write_bank);

  eac_sram_256x34 u_tag_ram (
    .clk         (clk),
    .clock_enable(tag_clock_enable),
    .test_enable (scan_en),
    .ce          (tag_ce),
    .test_mode   (scan_mode),
    .we          (tag_we),
    .addr        (set),
    .wdata       (tag_wdata),
    .rdata       (tag_rdata)
  );

  eac_sram_256x64 u_data_ram (
    .clk         (clk),
    .clock_enable(data_clock_enable),
    .test_enable (scan_en),
    .ce          (data_ce),
    .test_mode   (scan_mode),
    .we          (data_we),
    .addr        (set),
    .wdata       (data_wdata),
    .rdata       (data_rdata)
  );

endmodule
