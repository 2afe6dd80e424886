// Set index from key and seed, with the active seed register
module eac_hash #(
  parameter int SETS = 256,
  localparam int SET_W = $clog2(SETS)
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             seed_load,
  input  logic [30:0]      seed_in,
  input  logic [35:0]      key,
  output logic [SET_W-1:0] set
);

  logic [30:0] seed;

  // active seed
  always_ff @(posedge clk) begin
    if (rst) begin
      seed <= '0;
    end else if (seed_load) begin
      seed <= seed_in;
    end
  end

  if (SETS == 512) begin : g_sets512
    logic [26:0] mixed;
    logic [8:0]  folded;
    logic [8:0]  rotated;

    // fold the 27-bit tag in three
    assign mixed = key[35:9] ^ seed[26:0];
    assign folded = mixed[8:0] ^ mixed[17:9] ^ mixed[26:18];

    // rotate left
    always_comb begin
      case (seed[30:28])
        3'd0: rotated = folded;
        3'd1: rotated = {folded[7:0], folded[8]};
        3'd2: rotated = {folded[6:0], folded[8:7]};
        3'd3: rotated = {folded[5:0], folded[8:6]};
        3'd4: rotated = {folded[4:0], folded[8:5]};
        3'd5: rotated = {folded[3:0], folded[8:4]};
        3'd6: rotated = {folded[2:0], folded[8:3]};
        default: rotated = {folded[1:0], folded[8:2]};
      endcase
    end

    assign set = key[8:0] ^ rotated;
  end else begin : g_sets256
    logic [27:0] mixed;
    logic [7:0]  folded;
    logic [7:0]  rotated;

    // fold the tag
    assign mixed = key[35:8] ^ seed[27:0];
    assign folded = mixed[7:0] ^ mixed[15:8] ^ mixed[23:16] ^ {4'b0, mixed[27:24]};

    // rotate left
    always_comb begin
      case (seed[30:28])
        3'd0: rotated = folded;
        3'd1: rotated = {folded[6:0], folded[7]};
        3'd2: rotated = {folded[5:0], folded[7:6]};
        3'd3: rotated = {folded[4:0], folded[7:5]};
        3'd4: rotated = {folded[3:0], folded[7:4]};
        3'd5: rotated = {folded[2:0], folded[7:3]};
        3'd6: rotated = {folded[1:0], folded[7:2]};
        default: rotated = {folded[0], folded[7:1]};
      endcase
    end

    assign set = key[7:0] ^ rotated;
  end

endmodule
