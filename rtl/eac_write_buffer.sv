// Write buffer of the park buffer and link SRAMs. Each place holds one park
// write and, for a join, the link write that points the previous tail at the
// parked slot. Places drain in order when the SRAM ports are free, and a read
// of a buffered address takes the buffered value.
module eac_write_buffer
  import eac_pkg::*;
(
  input  logic              clk,
  input  logic              rst,
  input  logic              scan_en,

  input  logic              insert,
  input  logic              insert_link,
  input  logic [7:0]        insert_slot,
  input  logic [WORD_W-1:0] insert_word,
  input  logic [7:0]        insert_link_address,
  output logic [3:0]        places_free,

  output logic              head_valid,
  output logic              head_park,
  output logic              head_link,
  output logic [7:0]        head_slot,
  output logic [WORD_W-1:0] head_word,
  output logic [7:0]        head_link_address,
  input  logic              drain,

  input  logic              splice,
  input  logic [7:0]        splice_address,

  input  logic [7:0]        read_address,
  output logic              park_hit,
  output logic [WORD_W-1:0] park_word,
  output logic              link_hit,
  output logic [7:0]        link_slot
);

  localparam int PLACES = 8;

  logic [7:0]        slot         [PLACES];
  logic [WORD_W-1:0] word         [PLACES];
  logic [7:0]        link_address [PLACES];
  logic [PLACES-1:0] park_valid;
  logic [PLACES-1:0] link_valid;

  logic [2:0] read_pointer;
  logic [2:0] write_pointer;
  logic [3:0] count;

  assign places_free = 4'(PLACES) - count;

  // oldest place
  assign head_valid        = count != '0;
  assign head_park         = park_valid[read_pointer];
  assign head_link         = link_valid[read_pointer];
  assign head_slot         = slot[read_pointer];
  assign head_word         = word[read_pointer];
  assign head_link_address = link_address[read_pointer];

  // last insert, compared one cycle later
  logic       last_valid;
  logic [2:0] last_place;
  logic [7:0] last_slot;
  logic       last_link;
  logic [7:0] last_link_address;

  always_ff @(posedge clk) begin
    if (rst) begin
      last_valid <= 1'b0;
    end else begin
      last_valid <= insert;
    end
  end

  always_ff @(posedge clk) begin
    if (insert) begin
      last_place        <= write_pointer;
      last_slot         <= insert_slot;
      last_link         <= insert_link;
      last_link_address <= insert_link_address;
    end
  end

  // A slot can come round again while a write of its previous use is still
  // buffered. The older write is dead, so it is dropped here, which leaves at
  // most one live write per address for the forwarding below, one cycle after
  // the newer one came in. A splice writes the link SRAM directly, so an older
  // buffered write to the same link is dropped at once.
  logic [PLACES-1:0] park_superseded;
  logic [PLACES-1:0] link_superseded;
  logic [PLACES-1:0] link_spliced;

  for (genvar k = 0; k < PLACES; k++) begin : g_supersede
    assign park_superseded[k] = last_valid && last_place != 3'(k) && slot[k] == last_slot;
    assign link_superseded[k] = last_valid && last_link && last_place != 3'(k)
                                && link_address[k] == last_link_address;
    assign link_spliced[k]    = splice && link_address[k] == splice_address;
  end

  // places
  for (genvar k = 0; k < PLACES; k++) begin : g_place
    logic place_clock;
    logic write_here;
    logic drain_here;

    assign write_here = insert && write_pointer == 3'(k);
    assign drain_here = drain && read_pointer == 3'(k);

    eac_clock_gate u_gate (
      .clk        (clk),
      .enable     (write_here),
      .test_enable(scan_en),
      .gclk       (place_clock)
    );

    logic [7:0]        slot_q;
    logic [WORD_W-1:0] word_q;
    logic [7:0]        link_address_q;

    always_ff @(posedge place_clock) begin
      slot_q         <= insert_slot;
      word_q         <= insert_word;
      link_address_q <= insert_link_address;
    end

    assign slot[k]         = slot_q;
    assign word[k]         = word_q;
    assign link_address[k] = link_address_q;

    always_ff @(posedge clk) begin
      if (rst) begin
        park_valid[k] <= 1'b0;
        link_valid[k] <= 1'b0;
      end else if (write_here) begin
        park_valid[k] <= 1'b1;
        link_valid[k] <= insert_link;
      end else begin
        if (drain_here || park_superseded[k]) begin
          park_valid[k] <= 1'b0;
        end
        if (drain_here || link_superseded[k] || link_spliced[k]) begin
          link_valid[k] <= 1'b0;
        end
      end
    end
  end

  // pointers
  always_ff @(posedge clk) begin
    if (rst) begin
      read_pointer  <= '0;
      write_pointer <= '0;
      count         <= '0;
    end else begin
      if (insert) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (drain) begin
        read_pointer <= read_pointer + 1'b1;
      end
      count <= count + 4'(insert) - 4'(drain);
    end
  end

  // forwarding
  logic [PLACES-1:0] park_match;
  logic [PLACES-1:0] link_match;

  for (genvar k = 0; k < PLACES; k++) begin : g_forward
    assign park_match[k] = park_valid[k] && slot[k] == read_address;
    assign link_match[k] = link_valid[k] && link_address[k] == read_address;
  end

  assign park_hit = |park_match;
  assign link_hit = |link_match;

  // A join of the replaying key can link the list tail in the very cycle in
  // which the replay reads that tail, before an older write to the same link
  // has been dropped, so the last insert wins.
  logic       last_link_match;
  logic [7:0] older_link_slot;

  assign last_link_match = last_valid && last_link && last_link_address == read_address;

  always_comb begin
    park_word       = '0;
    older_link_slot = '0;
    for (int k = 0; k < PLACES; k++) begin
      park_word       |= word[k] & {WORD_W{park_match[k]}};
      older_link_slot |= slot[k] & {8{link_match[k]}};
    end
  end

  assign link_slot = last_link_match ? last_slot : older_link_slot;

  // buffer bounds
  assert property (@(posedge clk) disable iff (rst !== 1'b0) !(insert && !drain && count == 4'(PLACES)));
  assert property (@(posedge clk) disable iff (rst !== 1'b0) !(drain && count == '0));

endmodule
