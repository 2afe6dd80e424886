// FIFO of pending-fill entry numbers, sized so that it never overflows
module eac_id_queue #(
  parameter int DEPTH = 32,
  parameter int WIDTH = 5
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             push,
  input  logic [WIDTH-1:0] push_id,
  input  logic             pop,
  output logic             valid,
  output logic             more,
  output logic [WIDTH-1:0] head_id
);

  localparam int POINTER_W = (DEPTH > 1) ? $clog2(DEPTH) : 1;
  localparam int COUNT_W   = $clog2(DEPTH + 1);
  localparam logic [POINTER_W-1:0] LAST = POINTER_W'(DEPTH - 1);

  logic [WIDTH-1:0]     ids [DEPTH];
  logic [POINTER_W-1:0] read_pointer;
  logic [POINTER_W-1:0] write_pointer;
  logic [COUNT_W-1:0]   count;

  assign valid = count != '0;
  assign more  = count > COUNT_W'(1);

  always_ff @(posedge clk) begin
    if (push) begin
      ids[write_pointer] <= push_id;
    end
  end

  // The head is kept in its own register to keep the read multiplexer off
  // the paths that start at the head.
  logic [POINTER_W-1:0] next_pointer;

  assign next_pointer = (read_pointer == LAST) ? '0 : read_pointer + 1'b1;

  always_ff @(posedge clk) begin
    if (pop && count > COUNT_W'(1)) begin
      head_id <= ids[next_pointer];
    end else if (push && (count == '0 || pop)) begin
      head_id <= push_id;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      read_pointer  <= '0;
      write_pointer <= '0;
      count         <= '0;
    end else begin
      if (push) begin
        write_pointer <= (write_pointer == LAST) ? '0 : write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= next_pointer;
      end
      count <= count + COUNT_W'(push) - COUNT_W'(pop);
    end
  end

  // queue bounds
  assert property (@(posedge clk) disable iff (rst !== 1'b0) !(pop && !valid));
  assert property (@(posedge clk) disable iff (rst !== 1'b0) !(push && !pop && count == COUNT_W'(DEPTH)));

endmodule
