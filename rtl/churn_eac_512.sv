// churn_eac_512: the 512-set derivative, with churn_eac's ports
module churn_eac_512 (
  // clocks and resets
  input  logic         core_clk,
  input  logic         reg_clk,
  input  logic         core_rst_n,
  input  logic         reg_rst_n,

  // lookup and send
  input  logic         lookup_valid,
  output logic         lookup_ready,
  input  logic [63:0]  lookup_data,
  output logic         send_valid,
  input  logic         send_ready,
  output logic [111:0] send_data,

  // host
  output logic         miss_valid,
  input  logic         miss_ready,
  output logic [47:0]  miss_data,
  input  logic         fill_valid,
  output logic         fill_ready,
  input  logic [95:0]  fill_data,
  input  logic         inval_valid,
  output logic         inval_ready,
  input  logic [47:0]  inval_data,

  // register port
  input  logic         csr_req,
  input  logic         csr_write,
  input  logic [15:0]  csr_addr,
  input  logic [31:0]  csr_wdata,
  output logic [31:0]  csr_rdata,
  output logic         csr_ack,

  // scan
  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [8:0]   scan_in,
  output logic [8:0]   scan_out
);

  churn_eac #(
    .SETS (512)
  ) u_eac (
    .core_clk     (core_clk),
    .reg_clk      (reg_clk),
    .core_rst_n   (core_rst_n),
    .reg_rst_n    (reg_rst_n),
    .lookup_valid (lookup_valid),
    .lookup_ready (lookup_ready),
    .lookup_data  (lookup_data),
    .send_valid   (send_valid),
    .send_ready   (send_ready),
    .send_data    (send_data),
    .miss_valid   (miss_valid),
    .miss_ready   (miss_ready),
    .miss_data    (miss_data),
    .fill_valid   (fill_valid),
    .fill_ready   (fill_ready),
    .fill_data    (fill_data),
    .inval_valid  (inval_valid),
    .inval_ready  (inval_ready),
    .inval_data   (inval_data),
    .csr_req      (csr_req),
    .csr_write    (csr_write),
    .csr_addr     (csr_addr),
    .csr_wdata    (csr_wdata),
    .csr_rdata    (csr_rdata),
    .csr_ack      (csr_ack),
    .scan_en      (scan_en),
    .scan_mode    (scan_mode),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

endmodule
