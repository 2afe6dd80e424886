// Four-state reset of a churn_eac netlist: no control output may stay unknown
`timescale 1ps/1ps

// The netlist set-up names the top module, churn_eac unless it says otherwise
`ifndef EAC_DUT
`define EAC_DUT churn_eac
`endif

module reset_x_tb;
  localparam int CORE_HALF_PERIOD = 588;
  localparam int REG_HALF_PERIOD = 2500;
  localparam int CORE_RESET_CYCLES = 8;
  localparam int REG_RESET_CYCLES = 4;
  // Outputs are cleared at the third or fourth edge of a reset
  localparam int KNOWN_FROM_EDGE = 4;
  // The post-reset sweep keeps the ports closed for about 270 cycles
  localparam int CYCLES_AFTER_RESET = 600;

  logic core_clk = 0, reg_clk = 0;
  logic core_rst_n = 0, reg_rst_n = 0;
  logic scan_en = 0, scan_mode = 0;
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

  always #CORE_HALF_PERIOD core_clk = ~core_clk;
  always #REG_HALF_PERIOD reg_clk = ~reg_clk;

  int core_edges, reg_edges;
  always @(posedge core_clk) core_edges++;
  always @(posedge reg_clk) reg_edges++;

  // Resets for their minimum lengths, both clocks running
  initial begin
    repeat (CORE_RESET_CYCLES) @(posedge core_clk);
    @(negedge core_clk) core_rst_n = 1;
  end
  initial begin
    repeat (REG_RESET_CYCLES) @(posedge reg_clk);
    @(negedge reg_clk) reg_rst_n = 1;
  end

  string control_names[6] = '{"lookup_ready", "send_valid", "miss_valid", "fill_ready", "inval_ready", "csr_ack"};
  int control_unknown[6];
  int control_first[6];
  int send_data_unknown, miss_data_unknown, csr_rdata_unknown;
  int ready_cycle = -1;

  function automatic void note_control(int index, logic value, int edge_count);
    if ($isunknown(value)) begin
      if (control_unknown[index] == 0) control_first[index] = edge_count;
      control_unknown[index]++;
    end
  endfunction

  // Samples at the falling edge of each output's own clock
  always @(negedge core_clk) if (core_edges >= KNOWN_FROM_EDGE) begin
    note_control(0, lookup_ready, core_edges);
    note_control(1, send_valid, core_edges);
    note_control(2, miss_valid, core_edges);
    note_control(3, fill_ready, core_edges);
    note_control(4, inval_ready, core_edges);
    if ($isunknown(send_data)) send_data_unknown++;
    if ($isunknown(miss_data)) miss_data_unknown++;
    if (ready_cycle < 0 && core_rst_n && lookup_ready === 1'b1) ready_cycle = core_edges - CORE_RESET_CYCLES;
  end
  always @(negedge reg_clk) if (reg_edges >= KNOWN_FROM_EDGE) begin
    note_control(5, csr_ack, reg_edges);
    if ($isunknown(csr_rdata)) csr_rdata_unknown++;
  end

  initial begin
    bit failed;
    wait (core_edges == CORE_RESET_CYCLES + CYCLES_AFTER_RESET);
    @(negedge core_clk);
    foreach (control_names[index]) begin
      $display("reset_x        %s_unknown_samples %0d <=0 %s", control_names[index], control_unknown[index],
               control_unknown[index] == 0 ? "pass" : "FAIL");
      if (control_unknown[index] != 0) begin
        $display("reset_x        %s first unknown at edge %0d of its clock", control_names[index], control_first[index]);
        failed = 1;
      end
    end
    $display("reset_x        send_data_unknown_samples %0d - info", send_data_unknown);
    $display("reset_x        miss_data_unknown_samples %0d - info", miss_data_unknown);
    $display("reset_x        csr_rdata_unknown_samples %0d - info", csr_rdata_unknown);
    if (ready_cycle < 0) $display("reset_x        lookup_ready_rise_cycle never - info");
    else $display("reset_x        lookup_ready_rise_cycle %0d - info", ready_cycle);
    if (failed) begin
      $display("reset_x        verdict FAIL");
      $error("control outputs unknown after reset");
    end else begin
      $display("reset_x        verdict pass");
    end
    $finish;
  end
endmodule
