// PARITY_WAYS as a patch on the base netlist. Its ports are nets of the base
// layout (anchors.txt names each one), so the logic here is what the spare
// cells add for the base to behave as the patched RTL. Register outputs of
// the base are the scan flops' QN, hence the _n names.
module eac_eco_parity_ways (
  input  logic       clk,

  // ingress and resolve state
  input  logic       core_up_n,
  input  logic       lookup_n,
  input  logic [3:0] hold,
  input  logic [3:0] hit_n,

  // register port decodes that the base already has
  input  logic       access,
  input  logic       write_start,
  input  logic [3:0] write_data_n,
  input  logic       high_zero,
  input  logic       middle_one,
  input  logic       low_c,
  input  logic       id_select_n,

  // old next states, from the nets that the D pins leave
  input  logic [3:0] read_data_d_old,

  output logic [3:0] read_data_d
);

  logic       select_parity_ways;
  logic       read_id;
  logic       read_log;
  logic [3:0] parity_events;
  logic [3:0] clear;
  logic [3:0] parity_ways;

  assign select_parity_ways = high_zero & middle_one & low_c;
  assign clear = {4{write_start & select_parity_ways}} & ~write_data_n;
  // Each way's hold and miss meet beside the S3 flops, where both nets run,
  // and only then travel to the lookup decode, which lies far from them
  logic [3:0] way_miss_n;

  for (genvar i = 0; i < 4; i++) begin : g_way
    NAND2x1_ASAP7_75t_L u_way_miss (.A(hold[i]), .B(hit_n[i]), .Y(way_miss_n[i]));
  end

  assign parity_events = ~{4{lookup_n}} & ~way_miss_n;

  always_ff @(posedge clk) begin
    parity_ways <= {4{~core_up_n}} & (parity_events | (parity_ways & ~clear));
  end

  // The ID reads 0x0EAC0002 now, so bit 0 leaves it and bit 1 joins it
  assign read_id = access & ~id_select_n;
  assign read_log = access & select_parity_ways;
  assign read_data_d[0] = (read_data_d_old[0] & ~read_id) | (read_log & parity_ways[0]);
  assign read_data_d[1] = read_data_d_old[1] | read_id | (read_log & parity_ways[1]);
  assign read_data_d[3:2] = read_data_d_old[3:2] | ({2{read_log}} & parity_ways[3:2]);

endmodule
