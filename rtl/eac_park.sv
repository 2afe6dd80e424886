// Park buffer and link SRAMs of the miss tracker, with the write buffer, the
// free list and its prefetch, the replay engine and the tail FIFO. The replay
// engine walks the list of the replay queue head one slot per read, using the
// link just read as the next address, while lookups of its key still join the
// list, then drains the tail FIFO. A released slot goes straight back to the
// prefetch when there is room, and the others go back to the free list as one
// run with one link write.
module eac_park
  import eac_pkg::*;
(
  input  logic              clk,
  input  logic              rst,
  input  logic              scan_en,
  input  logic              scan_mode,

  input  logic              pk_alloc,
  input  logic              pk_join,
  input  logic [7:0]        pk_join_tail,
  input  logic              pk_tail_push,
  input  logic              pk_join_replay,
  input  logic [WORD_W-1:0] pk_word,
  output logic [7:0]        pk_slot,

  input  logic [2:0]        inflight,
  input  logic              lookup_held,
  output logic              pk_credit_ok,

  input  logic              rq_valid,
  input  logic [7:0]        rq_head_slot,
  input  logic [7:0]        rq_tail_slot,
  input  logic [MAP_W-1:0]  rq_mapping,
  output logic              rp_start,
  output logic              rp_free,

  output logic              rp_busy,
  output logic              rp_drain,
  output logic              rp_list_open,
  input  logic              rp_slot_next,
  input  logic              s2_parks,
  input  logic              s1_lookup,
  input  logic              rp_slot_now,
  output logic              rp_read,
  output logic              rp_send_valid,
  output logic [SEND_W-1:0] rp_send_data,

  output logic [8:0]        park_used,
  output logic              ev_replay,
  output logic              mt_init_done
);

  localparam int PREFETCH_PLACES = 8;
  localparam int TAIL_PLACES     = 8;

  // link sweep after reset
  logic       sweeping;
  logic [7:0] sweep_slot;

  always_ff @(posedge clk) begin
    if (rst) begin
      sweeping   <= 1'b1;
      sweep_slot <= '0;
    end else if (sweeping) begin
      sweep_slot <= sweep_slot + 1'b1;
      if (sweep_slot == 8'd255) begin
        sweeping <= 1'b0;
      end
    end
  end

  assign mt_init_done = !sweeping;

  // write buffer
  logic              wb_insert;
  logic [3:0]        wb_places_free;
  logic              wb_head_valid;
  logic              wb_head_park;
  logic              wb_head_link;
  logic [7:0]        wb_head_slot;
  logic [WORD_W-1:0] wb_head_word;
  logic [7:0]        wb_head_link_address;
  logic              wb_drain;
  logic              splice_write;
  logic [7:0]        free_tail;
  logic [7:0]        read_address_q;
  logic              forward_park;
  logic [WORD_W-1:0] forward_word;
  logic              forward_link;
  logic [7:0]        forward_slot;

  assign wb_insert = pk_alloc || pk_join;

  eac_write_buffer u_write_buffer (
    .clk                (clk),
    .rst                (rst),
    .scan_en            (scan_en),
    .insert             (wb_insert),
    .insert_link        (pk_join),
    .insert_slot        (pk_slot),
    .insert_word        (pk_word),
    .insert_link_address(pk_join_tail),
    .places_free        (wb_places_free),
    .head_valid         (wb_head_valid),
    .head_park          (wb_head_park),
    .head_link          (wb_head_link),
    .head_slot          (wb_head_slot),
    .head_word          (wb_head_word),
    .head_link_address  (wb_head_link_address),
    .drain              (wb_drain),
    .splice             (splice_write),
    .splice_address     (free_tail),
    .read_address       (read_address_q),
    .park_hit           (forward_park),
    .park_word          (forward_word),
    .link_hit           (forward_link),
    .link_slot          (forward_slot)
  );

  // SRAMs
  logic              park_ce;
  logic              park_we;
  logic [7:0]        park_address;
  logic [WORD_W-1:0] park_rdata;
  logic              link_ce;
  logic              link_we;
  logic [7:0]        link_address;
  logic [7:0]        link_value;
  logic [31:0]       link_wdata;
  logic [31:0]       link_rdata;

  // The port decisions below come from flops a few gates back, so each
  // SRAM's clock opens exactly in the cycles that access it.
  eac_sram_256x64 u_park_ram (
    .clk  (clk),
    .clock_enable(park_ce),
    .test_enable(scan_en),
    .ce   (park_ce),
    .test_mode(scan_mode),
    .we   (park_we),
    .addr (park_address),
    .wdata(wb_head_word),
    .rdata(park_rdata)
  );

  eac_sram_256x32 u_link_ram (
    .clk  (clk),
    .clock_enable(link_ce),
    .test_enable(scan_en),
    .ce   (link_ce),
    .test_mode(scan_mode),
    .we   (link_we),
    .addr (link_address),
    .wdata(link_wdata),
    .rdata(link_rdata)
  );

  // read data of the last cycle's read
  logic       replay_read_q;
  logic       prefetch_read_q;
  logic [7:0] link_next;

  assign link_next = forward_link ? forward_slot : link_rdata[7:0];

  // replay engine
  typedef enum logic [1:0] {
    REPLAY_IDLE = 2'd0,
    REPLAY_LOAD = 2'd1,
    REPLAY_RUN  = 2'd2
  } replay_state_t;

  replay_state_t    replay_state;
  logic [7:0]       replay_tail;
  logic [MAP_W-1:0] replay_mapping;
  logic [7:0]       replay_address;
  logic             replay_more;
  logic             running;
  logic             list_pending;
  logic [7:0]       list_address;
  logic             tail_release;
  logic [3:0]       tail_count;
  logic             tail_read_q;
  logic             credit_short_q;
  logic             replay_yield;

  assign running      = replay_state == REPLAY_RUN;
  assign list_pending = replay_read_q ? !tail_read_q : replay_more;
  assign list_address = replay_read_q ? link_next : replay_address;

  // A lookup of the replaying key may join the list until the list's tail has
  // been read, and waits in the tail FIFO after that. Once one waits there,
  // the list takes no more joins, to keep the key's order.
  assign rp_list_open = (replay_state == REPLAY_LOAD || (running && list_pending)) && tail_count == '0;

  // While a lookup waits for prefetched slots or write-buffer places, the
  // replay leaves every other cycle to the write buffer and the prefetch, or
  // those credits would only come back once the whole list had been read. A
  // short tail FIFO is not counted, since it drains only after the list.
  assign replay_yield = replay_read_q && lookup_held && credit_short_q;

  // A read in the place of a lookup that parks leaves the next free slot to
  // the write buffer once it holds two writes and another lookup follows,
  // so that a stream of joins is written back while the list is read and no
  // edge at the ports goes empty. A few joins just ahead of a release wait
  // in the buffer instead, so that the list keeps its pace.
  localparam int TURN_WRITES = 2;

  logic parked_read_q;
  logic buffer_turn;

  assign buffer_turn  = parked_read_q && !s2_parks && s1_lookup
                        && wb_places_free <= 4'(8 - TURN_WRITES);

  assign rp_start     = replay_state == REPLAY_IDLE && rq_valid && !sweeping;
  assign rp_read      = running && list_pending && rp_slot_next && !replay_yield && !buffer_turn;
  assign tail_release = running && !list_pending && !replay_read_q && rp_slot_now && tail_count != '0;
  assign rp_free      = running && !list_pending && tail_count == '0 && !pk_tail_push;
  // Lookups that reach S3 after the last list read fill the tail FIFO, so
  // ingress closes lookup_ready while it drains.
  assign rp_drain     = running && !list_pending && tail_count != '0;
  assign rp_busy      = (replay_state == REPLAY_IDLE && rq_valid) || replay_state == REPLAY_LOAD
                        || (running && (list_pending || tail_count != '0));

  always_ff @(posedge clk) begin
    if (rst) begin
      replay_state <= REPLAY_IDLE;
    end else begin
      case (replay_state)
        REPLAY_IDLE: if (rp_start) replay_state <= REPLAY_LOAD;
        REPLAY_LOAD: replay_state <= REPLAY_RUN;
        REPLAY_RUN:  if (rp_free) replay_state <= REPLAY_IDLE;
        default:     replay_state <= REPLAY_IDLE;
      endcase
    end
  end

  // The tail is taken one cycle after the start, once the entry is replaying,
  // because a lookup at S3 may still join it at the start edge. From then on
  // every join of the replaying key moves it.
  always_ff @(posedge clk) begin
    if (replay_state == REPLAY_LOAD) begin
      replay_tail    <= pk_join_replay ? pk_slot : rq_tail_slot;
      replay_mapping <= rq_mapping;
    end else if (pk_join_replay) begin
      replay_tail <= pk_slot;
    end
  end

  always_ff @(posedge clk) begin
    if (replay_state == REPLAY_LOAD) begin
      replay_address <= rq_head_slot;
      replay_more    <= 1'b1;
    end else if (!rp_read) begin
      replay_address <= list_address;
      replay_more    <= list_pending;
    end
  end

  // tail FIFO
  logic [WORD_W-1:0] tail_word [TAIL_PLACES];
  logic [2:0]        tail_read_pointer;
  logic [2:0]        tail_write_pointer;

  for (genvar k = 0; k < TAIL_PLACES; k++) begin : g_tail
    logic place_clock;

    eac_clock_gate u_gate (
      .clk        (clk),
      .enable     (pk_tail_push && tail_write_pointer == 3'(k)),
      .test_enable(scan_en),
      .gclk       (place_clock)
    );

    logic [WORD_W-1:0] word_q;

    always_ff @(posedge place_clock) begin
      word_q <= pk_word;
    end

    assign tail_word[k] = word_q;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      tail_read_pointer  <= '0;
      tail_write_pointer <= '0;
      tail_count         <= '0;
    end else begin
      if (pk_tail_push) begin
        tail_write_pointer <= tail_write_pointer + 1'b1;
      end
      if (tail_release) begin
        tail_read_pointer <= tail_read_pointer + 1'b1;
      end
      tail_count <= tail_count + 4'(pk_tail_push) - 4'(tail_release);
    end
  end

  // released sends
  logic [WORD_W-1:0] park_word;

  assign park_word     = forward_park ? forward_word : park_rdata;
  assign rp_send_valid = replay_read_q || tail_release;
  assign rp_send_data  = {replay_mapping, replay_read_q ? park_word : tail_word[tail_read_pointer]};

  // released slots
  // A slot that the replay has read goes straight into the prefetch while no
  // older released slot waits, so joins during a release need no free-list
  // read. The others form a run in list order, which goes back to the free
  // list with one link write: at the end of the list, or as soon as the
  // prefetch has room again, so that recycling can resume.
  logic [3:0] prefetch_count;
  logic       recycle;
  logic       append;
  logic       run_valid;
  logic [7:0] run_head;
  logic [7:0] run_tail;
  logic [8:0] run_count;
  logic       splice_pending;
  logic       splice;
  logic [7:0] spliced_tail;
  logic [8:0] spliced_count;
  logic [8:0] free_count;
  logic       free_empty;
  logic       free_last;
  logic [7:0] free_head;
  logic [7:0] head_now;

  assign recycle = replay_read_q && !run_valid && prefetch_count != 4'(PREFETCH_PLACES);
  assign append  = replay_read_q && !recycle;

  always_ff @(posedge clk) begin
    if (rst) begin
      run_valid <= 1'b0;
      run_count <= '0;
    end else if (splice) begin
      run_valid <= 1'b0;
      run_count <= '0;
    end else if (append) begin
      run_valid <= 1'b1;
      run_count <= run_count + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (append && !run_valid) begin
      run_head <= read_address_q;
    end
    if (append) begin
      run_tail <= read_address_q;
    end
  end

  // The end of a list is spliced one cycle after the entry is freed, so the
  // free decision, which waits for the S3 search, stays off the link SRAM pins.
  always_ff @(posedge clk) begin
    if (rst) begin
      splice_pending <= 1'b0;
    end else begin
      splice_pending <= rp_free;
    end
  end

  // A slot read in the splice cycle joins the run, since it follows the run's
  // tail in the list.
  assign splice        = run_valid && (splice_pending
                         || (prefetch_count != 4'(PREFETCH_PLACES) && (free_empty || (!sweeping && !rp_read))));
  assign spliced_tail  = append ? read_address_q : run_tail;
  assign spliced_count = run_count + 9'(append);

  // free list
  // The free list is walked like a replayed list: a read addressed by the
  // link that has just come back, so a prefetch can follow a prefetch. Its
  // length says when the head is the last slot, whose link is never read.
  assign free_empty = free_count == '0;
  assign free_last  = free_count == 9'd1;
  assign head_now   = prefetch_read_q ? link_next : free_head;
  assign splice_write = splice && !free_empty;

  // SRAM port use, in priority order
  logic park_idle;
  logic link_idle;
  logic wb_drain_park;
  logic wb_drain_link;
  logic prefetch_take;
  logic prefetch_read;

  assign park_idle     = !sweeping && !rp_read;
  assign link_idle     = park_idle && !splice_write;
  assign wb_drain      = wb_head_valid && (!wb_head_park || park_idle) && (!wb_head_link || (link_idle && !prefetch_read));
  assign wb_drain_park = wb_drain && wb_head_park;
  assign wb_drain_link = wb_drain && wb_head_link;
  // When a link write and a prefetch read both wait, they take turns, so that
  // a stream of joins gets its slots back at the rate it uses them.
  logic link_drained_q;

  assign prefetch_take = !sweeping && !free_empty && !splice && !recycle
                         && prefetch_count != 4'(PREFETCH_PLACES)
                         && (free_last || (link_idle && !(wb_head_valid && wb_head_link && !link_drained_q)));
  assign prefetch_read = prefetch_take && !free_last;

  always_ff @(posedge clk) begin
    if (rst) begin
      free_head  <= '0;
      free_tail  <= 8'd255;
      free_count <= 9'd256;
    end else begin
      free_head <= head_now;
      if (splice) begin
        free_tail <= spliced_tail;
        if (free_empty) begin
          free_head <= run_head;
        end
      end
      free_count <= free_count - 9'(prefetch_take) + (splice ? spliced_count : 9'd0);
    end
  end

  // prefetched free slots
  logic [7:0] prefetch_slot [PREFETCH_PLACES];
  logic [2:0] prefetch_read_pointer;
  logic [2:0] prefetch_write_pointer;
  logic       prefetch_fill;

  assign pk_slot       = prefetch_slot[prefetch_read_pointer];
  assign prefetch_fill = prefetch_take || recycle;

  always_ff @(posedge clk) begin
    if (prefetch_fill) begin
      prefetch_slot[prefetch_write_pointer] <= recycle ? read_address_q : head_now;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      prefetch_read_pointer  <= '0;
      prefetch_write_pointer <= '0;
      prefetch_count         <= '0;
    end else begin
      if (prefetch_fill) begin
        prefetch_write_pointer <= prefetch_write_pointer + 1'b1;
      end
      if (wb_insert) begin
        prefetch_read_pointer <= prefetch_read_pointer + 1'b1;
      end
      prefetch_count <= prefetch_count + 4'(prefetch_fill) - 4'(wb_insert);
    end
  end

  // park buffer port
  assign park_ce      = rp_read || wb_drain_park;
  assign park_we      = !rp_read;
  assign park_address = rp_read ? list_address : wb_head_slot;

  // link port
  logic [7:0] link_other_address;

  always_comb begin
    if (sweeping) begin
      link_other_address = sweep_slot;
      link_value         = sweep_slot + 1'b1;
    end else if (splice_write) begin
      link_other_address = free_tail;
      link_value         = run_head;
    end else if (wb_drain_link) begin
      link_other_address = wb_head_link_address;
      link_value         = wb_head_slot;
    end else begin
      link_other_address = head_now;
      link_value         = wb_head_slot;
    end
  end

  assign link_ce      = sweeping || rp_read || splice_write || wb_drain_link || prefetch_read;
  assign link_we      = sweeping || splice_write || wb_drain_link;
  assign link_address = rp_read ? list_address : link_other_address;
  assign link_wdata   = {23'd0, ^link_value, link_value};

  // reads in flight
  always_ff @(posedge clk) begin
    if (rst) begin
      replay_read_q   <= 1'b0;
      prefetch_read_q <= 1'b0;
      parked_read_q   <= 1'b0;
    end else begin
      replay_read_q   <= rp_read;
      prefetch_read_q <= prefetch_read;
      parked_read_q   <= rp_read && s2_parks;
    end
  end

  always_ff @(posedge clk) begin
    if (rp_read || prefetch_read) begin
      read_address_q <= link_address;
    end
    if (rp_read) begin
      tail_read_q <= list_address == replay_tail && !pk_join_replay;
    end
  end

  // admission
  logic [3:0] needed;
  logic       park_credit_ok;

  assign needed         = 4'(inflight) + 4'd1;
  assign park_credit_ok = prefetch_count >= needed && wb_places_free >= needed;
  assign pk_credit_ok   = park_credit_ok && 4'(TAIL_PLACES) - tail_count >= needed;

  always_ff @(posedge clk) begin
    if (rst) begin
      link_drained_q <= 1'b0;
    end else begin
      link_drained_q <= wb_drain_link;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      credit_short_q <= 1'b0;
    end else begin
      credit_short_q <= !park_credit_ok;
    end
  end

  // occupancy and events
  always_ff @(posedge clk) begin
    if (rst) begin
      park_used <= '0;
      ev_replay <= 1'b0;
    end else begin
      park_used <= park_used + 9'(wb_insert) - 9'(replay_read_q);
      ev_replay <= rp_send_valid;
    end
  end

  // resource checks
  assert property (@(posedge clk) disable iff (rst !== 1'b0) !(wb_insert && prefetch_count == '0));
  assert property (@(posedge clk) disable iff (rst !== 1'b0) !(pk_tail_push && !tail_release && tail_count == 4'(TAIL_PLACES)));
  assert property (@(posedge clk) disable iff (rst !== 1'b0) !(splice && free_empty && prefetch_read_q));
  assert property (@(posedge clk) disable iff (rst !== 1'b0) !(pk_join_replay && !rp_list_open));
  assert property (@(posedge clk) disable iff (rst !== 1'b0)
                   !(((replay_read_q && list_pending) || prefetch_read_q) && !forward_link && ^link_rdata[8:0]));

endmodule
