// WAY_DISABLE as a patch on the base netlist. Its ports are nets of the base
// layout (anchors.tcl names each one), so the logic here is what the spare
// cells must add for the base to behave as the product's RTL. Most register
// outputs of the base are the inverting scan flops' QN, hence the _n names.
module eac_eco_way_disable (
  input  logic        clk,

  // register port state of the base
  input  logic        rst_n,
  input  logic        request_n,
  input  logic        busy_n,
  input  logic        up_n,
  input  logic        write_n,
  input  logic [15:0] address_n,
  input  logic [3:0]  write_data_n,
  input  logic        flush_req_n,
  input  logic        sweep_active_n,
  input  logic        lookup_open_n,
  input  logic        port_valid_n,
  input  logic [1:0]  host_wait_n,
  input  logic [2:0]  s2_kind_n,
  input  logic [2:0]  s3_kind_n,
  input  logic        acknowledge_n,
  input  logic        inject_tag_n,
  input  logic        inject_data_n,

  // old next states, from the nets that the D pins leave
  input  logic        flush_req_d_old,
  input  logic        acknowledge_d_old,
  input  logic        inject_tag_d_old,
  input  logic        inject_data_d_old,
  input  logic [3:0]  read_data_d_old,
  input  logic [2:0]  plru_d_old,

  // array side
  input  logic [3:0]  tag_valid,
  input  logic [3:0]  valid_n,
  input  logic [3:0]  tag_we_old,
  input  logic [3:0]  data_we_old,

  // new next states
  output logic        flush_req_d,
  output logic        acknowledge_d,
  output logic        inject_tag_d,
  output logic        inject_data_d,
  output logic [3:0]  read_data_d,
  output logic [2:0]  plru_d,

  // array side, gated
  output logic [3:0]  tag_valid_on,
  output logic [3:0]  taken_n,
  output logic [3:0]  tag_we,
  output logic [3:0]  data_we
);

  logic       flush_start;
  logic       access_start;
  logic       write_start;
  logic       low_clear;
  logic       select_way_disable;
  logic       select_inject;
  logic       way_disable_write;
  logic [3:0] mask_q;
  logic [3:0] active_q;
  logic       all_off;

  // flush start, as ingress decides it: a flush waits for the port and the
  // host ops, and for fills and invalidations in S2 and S3 (kinds 2 and 3)
  assign flush_start = ~flush_req_n & ~up_n & sweep_active_n & lookup_open_n & port_valid_n
                     & &host_wait_n
                     & ~(s2_kind_n[2] & ~s2_kind_n[1])
                     & ~(s3_kind_n[2] & ~s3_kind_n[1]);

  // address decode
  assign access_start = ~request_n & busy_n & ~up_n;
  assign write_start = access_start & ~write_n;
  assign low_clear = &address_n[15:5] & &address_n[2:0] & ~address_n[4];
  assign select_way_disable = low_clear & ~address_n[3];
  assign select_inject = low_clear & address_n[3];
  assign way_disable_write = write_start & select_way_disable;

  // register and its active copy
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mask_q <= '0;
    end else if (way_disable_write) begin
      mask_q <= ~write_data_n;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active_q <= '0;
    end else if (flush_start) begin
      active_q <= mask_q;
    end
  end

  // flush request and handshake
  // A WAY_DISABLE write flushes like a seed write, so its acknowledge waits
  // for the flush to start.
  assign flush_req_d = flush_req_d_old | (way_disable_write & rst_n);
  assign acknowledge_d = way_disable_write
                       ? rst_n & ((~flush_req_n & flush_start) | ~acknowledge_n)
                       : acknowledge_d_old;

  // read data
  assign read_data_d = read_data_d_old | ({4{access_start & select_way_disable}} & mask_q);

  // injection stays armed while every way is out of service
  assign all_off = &active_q;
  assign inject_tag_d = inject_tag_d_old | (all_off & ~inject_tag_n & rst_n & ~(write_start & select_inject));
  assign inject_data_d = inject_data_d_old | (all_off & ~inject_data_n & rst_n & ~(write_start & select_inject));

  // ways out of service
  assign tag_valid_on = tag_valid & ~active_q;
  assign taken_n = valid_n & ~active_q;
  assign tag_we = tag_we_old & ~active_q;
  assign data_we = data_we_old & ~active_q;

  // PLRU steering
  assign plru_d[0] = ~(active_q[2] & active_q[3]) & (plru_d_old[0] | (active_q[0] & active_q[1]));
  assign plru_d[1] = ~active_q[1] & (plru_d_old[1] | active_q[0]);
  assign plru_d[2] = ~active_q[3] & (plru_d_old[2] | active_q[2]);

endmodule
