// Scan shift through every chain of a churn_eac netlist
`timescale 1ps/1ps

// The netlist set-up names the top module, churn_eac unless it says otherwise
`ifndef EAC_DUT
`define EAC_DUT churn_eac
`endif

module scan_shift_tb;
  localparam int CHAINS = 9;
  localparam int WALK = 24;
  localparam int PATTERN = 96;
  localparam int HALF_PERIOD = 5000;

  logic core_clk = 0, reg_clk = 0;
  logic core_rst_n = 1, reg_rst_n = 1;
  logic scan_en = 1, scan_mode = 1;
  logic [8:0] scan_in = '0;
  wire [8:0] scan_out;
  logic lookup_valid = 0, send_ready = 1, miss_ready = 1, fill_valid = 0, inval_valid = 0;
  logic csr_req = 0, csr_write = 0;
  logic [63:0] lookup_data = '0;
  logic [95:0] fill_data = '0;
  logic [47:0] inval_data = '0;
  logic [15:0] csr_addr = '0;
  logic [31:0] csr_wdata = '0;
  wire lookup_ready, send_valid, miss_valid, fill_ready, inval_ready, csr_ack;
  wire [111:0] send_data;
  wire [47:0] miss_data;
  wire [31:0] csr_rdata;

  `EAC_DUT dut (.*);

  // Both clocks run together, as on the tester
  always #HALF_PERIOD core_clk = ~core_clk;
  always #HALF_PERIOD reg_clk = ~reg_clk;

  int lengths[CHAINS];
  bit patterns[CHAINS][PATTERN];
  int mismatches[CHAINS];
  int longest;
  bit failed;

  // A walking one, a different bit for each chain, then random bits
  initial begin
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), lengths[chain]) || lengths[chain] < 1) begin
        $display("scan_shift     error: no length for chain %0d", chain);
        $fatal(1);
      end
      if (lengths[chain] > longest) longest = lengths[chain];
      for (int bit_index = 0; bit_index < PATTERN; bit_index++)
        patterns[chain][bit_index] = bit_index < WALK ? bit_index == chain + 1 : 1'($urandom);
    end
  end

  // Bit n enters at rising edge n + 1. After edge n the last stage holds the
  // bit that entered L edges earlier, inverted once per stage.
  initial begin
    #1;
    for (int chain = 0; chain < CHAINS; chain++) scan_in[chain] = patterns[chain][0];
    for (int edge_count = 1; edge_count <= longest + PATTERN; edge_count++) begin
      @(negedge core_clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        automatic int bit_index = edge_count - lengths[chain];
        scan_in[chain] = edge_count < PATTERN ? patterns[chain][edge_count] : 1'b0;
        if (bit_index >= 0 && bit_index < PATTERN) begin
          if (scan_out[chain] !== (patterns[chain][bit_index] ^ lengths[chain][0])) begin
            if (mismatches[chain] == 0)
              $display("scan_shift     chain %0d: first mismatch at edge %0d, scan_out %b, expected %b",
                       chain, edge_count, scan_out[chain], patterns[chain][bit_index] ^ lengths[chain][0]);
            mismatches[chain]++;
          end
        end
      end
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("scan_shift     chain%0d_mismatched_bits %0d <=0 %s", chain, mismatches[chain],
               mismatches[chain] == 0 ? "pass" : "FAIL");
      if (mismatches[chain] != 0) failed = 1;
    end
    if (failed) begin
      $display("scan_shift     verdict FAIL");
      $error("scan shift failed");
    end else begin
      $display("scan_shift     verdict pass");
    end
    $finish;
  end
endmodule
