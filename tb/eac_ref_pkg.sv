// Reference model of churn_eac at transaction level, after the interface specification
package eac_ref_pkg;

  typedef bit [35:0] key_t;
  typedef bit [63:0] word_t;
  typedef bit [47:0] map_t;  // {process identifier, fabric address}

  // The set count comes from the design description (churn_eac_512's bench defines EAC_TB_SETS as 512)
`ifdef EAC_TB_SETS
  localparam int SETS        = `EAC_TB_SETS;
`else
  localparam int SETS        = 256;
`endif
  localparam int SET_BITS    = $clog2(SETS) - 8;  // CONFIG[11:8]
  localparam int WAYS        = 4;
  localparam int MAX_ENTRIES = 64;  // fill IDs are six bits
  localparam int PARK_SLOTS  = 256;
  localparam int COUNTERS    = 10;
  localparam int HISTORY     = 1024;
  localparam int COUNTER_LAG = 16;
  localparam int FREE_QUIET  = 16;
  // Entries whose lists still hold this many sends to leave cannot all have been freed by the S3 of a lookup
  // accepted now: the egress queue and the send register hold nine sends already read, and three more edges
  // pass before S3.
  localparam int HELD_SENDS  = 16;

  // Counters, in register order from 0x0100
  localparam int C_LOOKUPS       = 0;
  localparam int C_HITS          = 1;
  localparam int C_MISSES        = 2;
  localparam int C_JOINS         = 3;
  localparam int C_FILLS_USED    = 4;
  localparam int C_FILLS_DROPPED = 5;
  localparam int C_INVALIDATIONS = 6;
  localparam int C_PARITY_ERRORS = 7;
  localparam int C_REPLAYS       = 8;
  localparam int C_REREQUESTS    = 9;

  // Register map
  localparam bit [15:0] A_ID           = 16'h0000;
  localparam bit [15:0] A_CONTROL      = 16'h0004;
  localparam bit [15:0] A_SEED         = 16'h0008;
  localparam bit [15:0] A_STATUS       = 16'h000C;
  localparam bit [15:0] A_ERROR_INJECT = 16'h0010;
  localparam bit [15:0] A_CONFIG       = 16'h0014;
  localparam bit [15:0] A_WAY_DISABLE  = 16'h0018;
  localparam bit [15:0] A_PARITY_WAYS  = 16'h001C;
  localparam bit [15:0] A_COUNTERS     = 16'h0100;
  localparam bit [15:0] A_LOOKUPS      = 16'h0100;
  localparam bit [15:0] A_HITS         = 16'h0104;
  localparam bit [15:0] A_MISSES       = 16'h0108;
  localparam bit [15:0] A_JOINS        = 16'h010C;
  localparam bit [15:0] A_INVALIDATIONS = 16'h0118;
  localparam bit [15:0] A_PARITY_ERRORS = 16'h011C;
  localparam bit [31:0] ID_VALUE       = SETS == 512 ? 32'h0EAC_0102 : 32'h0EAC_0002;

  typedef bit [8:0] set_t;

  function automatic string counter_name(int index);
    case (index)
      C_LOOKUPS:       return "LOOKUPS";
      C_HITS:          return "HITS";
      C_MISSES:        return "MISSES";
      C_JOINS:         return "JOINS";
      C_FILLS_USED:    return "FILLS_USED";
      C_FILLS_DROPPED: return "FILLS_DROPPED";
      C_INVALIDATIONS: return "INVALIDATIONS";
      C_PARITY_ERRORS: return "PARITY_ERRORS";
      C_REPLAYS:       return "REPLAYS";
      default:         return "REREQUESTS";
    endcase
  endfunction

  function automatic int counter_of(bit [15:0] addr);
    if (addr >= A_COUNTERS && addr < A_COUNTERS + 4 * COUNTERS && addr[1:0] == 2'b00)
      return (addr - A_COUNTERS) / 4;
    return -1;
  endfunction

  // Set index of a key under a seed (section "Cache organization")
  function automatic set_t set_index_256(key_t key, bit [31:0] seed);
    bit [27:0] x;
    bit [7:0]  f;
    bit [15:0] doubled;
    x = key[35:8] ^ seed[27:0];
    f = x[7:0] ^ x[15:8] ^ x[23:16] ^ {4'b0, x[27:24]};
    doubled = {f, f} << seed[30:28];
    return {1'b0, key[7:0] ^ doubled[15:8]};
  endfunction

  // 512 sets: the tag is key[35:9], folded in three
  function automatic set_t set_index_512(key_t key, bit [31:0] seed);
    bit [26:0] x;
    bit [8:0]  f;
    bit [17:0] doubled;
    x = key[35:9] ^ seed[26:0];
    f = x[8:0] ^ x[17:9] ^ x[26:18];
    doubled = {f, f} << seed[30:28];
    return key[8:0] ^ doubled[17:9];
  endfunction

  function automatic set_t set_index(key_t key, bit [31:0] seed);
    return SETS == 512 ? set_index_512(key, seed) : set_index_256(key, seed);
  endfunction

  // A key that lies in a chosen set. The tag takes the low 28 or 27 of the given bits, and the low key
  // bits are those that put it into the set. The hash may be the other product's.
  function automatic key_t key_for_set(bit [27:0] bits, int set, bit [31:0] seed, int sets = SETS);
    set_t low;
    if (sets == 512) begin
      low = 9'(set) ^ set_index_512({bits[26:0], 9'h000}, seed);
      return {bits[26:0], low};
    end
    low = 9'(set) ^ set_index_256({bits, 8'h00}, seed);
    return {bits, low[7:0]};
  endfunction

  // Pseudo-LRU bits as read, steered away from ways out of service
  function automatic bit [2:0] steer(bit [2:0] bits, bit [3:0] off);
    bit [2:0] steered;
    steered[0] = ~(off[2] & off[3]) & (bits[0] | (off[0] & off[1]));
    steered[1] = ~off[1] & (bits[1] | off[0]);
    steered[2] = ~off[3] & (bits[2] | off[2]);
    return steered;
  endfunction

  function automatic string key_text(key_t key);
    return $sformatf("%09h", key);
  endfunction

  // Small generator of our own, so that every simulator draws the same stimulus
  class eac_rng;
    bit [63:0] state;

    function new(bit [63:0] seed);
      state = seed ^ 64'h9E37_79B9_7F4A_7C15;
      if (state == 0) state = 1;
      void'(next());
      void'(next());
    endfunction

    function bit [63:0] next();
      state ^= state << 13;
      state ^= state >> 7;
      state ^= state << 17;
      return state;
    endfunction

    function int below(int n);
      bit [63:0] value;
      if (n <= 1) return 0;
      value = next();
      return int'(value % 64'(n));
    endfunction

    function int range(int low, int high);
      return low + below(high - low + 1);
    endfunction

    function bit chance(int percent);
      return below(100) < percent;
    endfunction
  endclass

  // Four-way set-associative array with tree pseudo-LRU. A way out of service keeps what it holds, but it
  // is never read, written or swept.
  class eac_cache;
    bit       valid[SETS][WAYS];
    key_t     holder[SETS][WAYS];
    map_t     mapping[SETS][WAYS];
    bit       bad_parity[SETS][WAYS];
    bit [2:0] plru[SETS];
    bit [3:0] off;

    function new();
      reset();
    endfunction

    function void reset();
      off = 0;
      clear();
    endfunction

    // Sweep of the ways in service
    function void clear();
      foreach (valid[set, way]) begin
        if (off[way]) continue;
        valid[set][way] = 0;
        bad_parity[set][way] = 0;
        holder[set][way] = '0;
        mapping[set][way] = '0;
      end
      foreach (plru[set]) plru[set] = 3'b000;
    endfunction

    function bit all_off();
      return off == 4'hF;
    endfunction

    function int find(key_t key, bit [31:0] seed);
      set_t set = set_index(key, seed);
      for (int way = 0; way < WAYS; way++)
        if (!off[way] && valid[set][way] && holder[set][way] == key) return way;
      return -1;
    endfunction

    function void touch(set_t set, int way);
      bit [2:0] bits = steer(plru[set], off);
      bits[0] = ~way[1];
      if (way < 2) bits[1] = ~way[0];
      else bits[2] = ~way[0];
      plru[set] = bits;
    endfunction

    function int victim(set_t set);
      bit [2:0] bits = steer(plru[set], off);
      if (bits[0]) return bits[2] ? 3 : 2;
      return bits[1] ? 1 : 0;
    endfunction

    // Way choice of a used fill: the way holding the key, else the lowest invalid way in service, else the
    // victim. With every way out of service nothing is written and -1 is returned.
    function int write(key_t key, map_t value, bit [31:0] seed, bit corrupt, output key_t evicted, output bit did_evict);
      set_t set = set_index(key, seed);
      int way = find(key, seed);
      did_evict = 0;
      evicted = '0;
      if (all_off()) return -1;
      if (way < 0)
        for (int candidate = 0; candidate < WAYS && way < 0; candidate++)
          if (!off[candidate] && !valid[set][candidate]) way = candidate;
      if (way < 0) begin
        way = victim(set);
        did_evict = 1;
        evicted = holder[set][way];
      end
      valid[set][way] = 1;
      holder[set][way] = key;
      mapping[set][way] = value;
      bad_parity[set][way] = corrupt;
      touch(set, way);
      return way;
    endfunction

    function void remove(key_t key, bit [31:0] seed);
      int way = find(key, seed);
      if (way >= 0) valid[set_index(key, seed)][way] = 0;
    endfunction

    // Line planted by an SRAM model
    function void plant(set_t set, int way, key_t key, map_t value, bit good);
      valid[set][way] = 1;
      holder[set][way] = key;
      mapping[set][way] = value;
      bad_parity[set][way] = !good;
    endfunction

    function void unplant(set_t set, int way);
      valid[set][way] = 0;
    endfunction

    function bit hits(key_t key, bit [31:0] seed);
      int way = find(key, seed);
      return way >= 0 && !bad_parity[set_index(key, seed)][way];
    endfunction
  endclass

  typedef enum {WAITING, USED} fill_state_e;

  // A pending fill as the rules see it; its fill ID may be learnt only from its request
  class eac_pending_fill;
    int          serial;
    key_t        key;
    int          id;
    bit [5:0]    gen;
    fill_state_e state;
    bit          stale;
    bit          closed;
    bit          retired;
    map_t        mapping;
    int          parked;       // sends parked before the fill was used, not yet delivered
    int          outstanding;  // every send that may be on it, not yet delivered
    longint      last_activity;
    longint      use_order;
    bit [63:0]   may_take;     // entries it may have been given, while id is -1
    longint      opened;
    bit          followed;     // a lookup of its key came while it was used and open

    // entries in the replay queue
    eac_pending_fill continues;     // for an entry that continues a released list, the used fill it continues
    bit              possible;      // such an entry that may not have been opened
    eac_pending_fill parts[$];      // the entries opened to continue this fill's list
    int              listed;        // undelivered sends certainly on this entry's own list or tail FIFO
    bit              started;       // one of those has left
    bit              entry_freed;   // its own entry is known to be free again

    function new(int serial, key_t key, longint now);
      this.serial = serial;
      this.key = key;
      id = -1;
      gen = 0;
      state = WAITING;
      stale = 0;
      closed = 0;
      retired = 0;
      mapping = '0;
      parked = 0;
      outstanding = 0;
      last_activity = now;
      use_order = 0;
      may_take = 0;
      opened = now;
      followed = 0;
      continues = null;
      possible = 0;
      listed = 0;
      started = 0;
      entry_freed = 0;
    endfunction

    function string text();
      if (continues != null)
        return $sformatf("%sentry #%0d continuing the list of key %s (fill ID %0d)", possible ? "possible " : "", serial,
                         key_text(key), id);
      return $sformatf("pending fill #%0d of key %s (fill ID %0d, generation %0d%s%s)", serial, key_text(key), id, gen,
                       stale ? ", stale" : "", closed ? ", closed" : "");
    endfunction
  endclass

  typedef enum {HIT, JOIN, MISS, HIT_OR_JOIN} send_kind_e;

  // One accepted lookup on its way to the send port
  class eac_send;
    word_t           word;
    send_kind_e      kind;
    eac_pending_fill fill;
    map_t            mapping;
    longint          accepted;
    bit              exact_latency;
    longint          first_shown;
    eac_pending_fill entry;  // the entry whose list it is certainly on, or null

    function new(word_t word, send_kind_e kind, eac_pending_fill fill, map_t mapping, longint accepted);
      this.word = word;
      this.kind = kind;
      this.fill = fill;
      this.mapping = mapping;
      this.accepted = accepted;
      exact_latency = 0;
      first_shown = -1;
      entry = fill;
    endfunction

    function bit mapping_known();
      return kind == HIT || kind == HIT_OR_JOIN || fill.state == USED;
    endfunction

    function map_t expected_mapping();
      return (kind == HIT || kind == HIT_OR_JOIN) ? mapping : fill.mapping;
    endfunction
  endclass

  class eac_key_queue;
    eac_send sends[$];
  endclass

  // A miss request that the block owes
  class eac_request;
    eac_pending_fill fill;
    bit              again;
    longint          created;
    longint          due;
    bit              shown;

    function new(eac_pending_fill fill, bit again, longint created, longint due);
      this.fill = fill;
      this.again = again;
      this.created = created;
      this.due = due;
      shown = 0;
    endfunction
  endclass

  // What a register read may return
  class eac_read_expect;
    bit [31:0] mask;
    bit [31:0] value;
    bit        ranged;
    longint    low;
    longint    high;
    bit        loose_status;
    int        counter;

    function new();
      mask = '1;
      value = '0;
      ranged = 0;
      low = 0;
      high = 0;
      loose_status = 0;
      counter = -1;
    endfunction

    function bit accepts(bit [31:0] data);
      if (loose_status)
        return data[7:6] == 0 && data[31:17] == 0 && data[16:8] <= PARK_SLOTS;
      if (ranged) return longint'(data) >= low && longint'(data) <= high;
      return (data & mask) == (value & mask);
    endfunction

    function string text();
      if (loose_status) return "park slots <= 256, reserved bits 0";
      if (ranged) return low == high ? $sformatf("%0d", low) : $sformatf("%0d to %0d", low, high);
      if (mask == '1) return $sformatf("0x%08h", value);
      return $sformatf("0x%08h under mask 0x%08h", value, mask);
    endfunction
  endclass

  class eac_model;
    // cache and hash
    eac_cache         cache;
    bit [31:0]        seed_register;
    bit [31:0]        seed_active;
    bit [1:0]         inject;
    bit               ways_present;   // whether the design has WAY_DISABLE, or leaves 0x0018 unlisted
    bit [3:0]         way_disable;    // the register; the ways out of service are cache.off

    // PARITY_WAYS: the bits as the last events and clears leave them, the bits that a clear racing with
    // an event leaves open, and the cycle of each bit's last event
    bit [3:0]         parity_ways;
    bit [3:0]         parity_ways_open;
    longint           parity_way_event[WAYS];

    // pending-fill table
    eac_pending_fill  open_fills[$];
    eac_pending_fill  replay_order[$];  // used fills and continuing entries, in the order they entered the replay queue
    eac_pending_fill  owner[MAX_ENTRIES];
    bit [5:0]         generation[MAX_ENTRIES];
    int               entries;  // PENDING_ENTRIES, as CONFIG gives it
    int               fill_serial;
    longint           use_count;
    longint           evictions;
    bit               arrays_frozen;  // scan_mode high at the array write of the fill being taken

    // per-key send order and owed requests
    eac_key_queue     queues[key_t];
    eac_request       requests[$];
    int               sends_outstanding;
    int               hits_waiting[longint];  // undelivered rule-2 sends, by acceptance cycle

    // counters: totals since the last core reset, clear points, a short history
    longint           total[COUNTERS];
    longint           replays_taken;
    longint           rerequests_taken;
    longint           base_low[COUNTERS];
    longint           base_high[COUNTERS];
    longint           history[HISTORY][COUNTERS + 2];
    longint           either_count;

    // timing and results
    longint           now;
    longint           last_event;
    longint           last_replay_taken;
    longint           reset_cycle;
    int               max_latency;
    int               latency_samples;
    string            errors[$];
    string            notes[$];

    function new(bit ways_present = 1);
      cache = new();
      now = 0;
      entries = 48;
      this.ways_present = ways_present;
      core_reset();
    endfunction

    function void error(string text);
      errors.push_back(text);
    endfunction

    // ---------------------------------------------------------------- core reset
    function void core_reset();
      cache.reset();
      seed_register = 0;
      seed_active = 0;
      inject = 0;
      way_disable = 0;
      parity_ways = 0;
      parity_ways_open = 0;
      foreach (parity_way_event[way]) parity_way_event[way] = -1000;
      open_fills.delete();
      replay_order.delete();
      foreach (owner[index]) begin
        owner[index] = null;
        generation[index] = 0;
      end
      fill_serial = 0;
      use_count = 0;
      evictions = 0;
      arrays_frozen = 0;
      queues.delete();
      requests.delete();
      hits_waiting.delete();
      sends_outstanding = 0;
      foreach (total[index]) begin
        total[index] = 0;
        base_low[index] = 0;
        base_high[index] = 0;
      end
      foreach (history[row, column]) history[row][column] = 0;
      replays_taken = 0;
      rerequests_taken = 0;
      either_count = 0;
      last_event = now;
      last_replay_taken = -1000;
      reset_cycle = now;
    endfunction

    // ---------------------------------------------------------------- queries
    function eac_pending_fill open_fill_of(key_t key);
      foreach (open_fills[index])
        if (open_fills[index].key == key && !open_fills[index].closed) return open_fills[index];
      return null;
    endfunction

    function int waiting_count();
      int count = 0;
      foreach (open_fills[index]) if (open_fills[index].state == WAITING) count++;
      return count;
    endfunction

    function int parked_count();
      int count = 0;
      foreach (open_fills[index]) if (open_fills[index].state == WAITING) count += open_fills[index].parked;
      return count;
    endfunction

    // Whether a lookup of the key accepted now has one outcome. It has two when a used fill of the key may
    // or may not have been freed and the key does not hit, since it then either joins or misses.
    function bit predictable(key_t key);
      eac_pending_fill fill = open_fill_of(key);
      return fill == null || fill.state == WAITING || cache.hits(key, seed_active);
    endfunction

    function bit cached(key_t key);
      return cache.hits(key, seed_active);
    endfunction

    // Whether a fill naming this ID can be judged now
    function bit fill_id_decidable(int id);
      if (id >= entries) return 1;
      if (owner[id] != null) return 1;
      foreach (open_fills[index])
        if (open_fills[index].id < 0 && open_fills[index].may_take[id]) return 0;
      return 1;
    endfunction

    // Entries that may be in use: one for each open fill, and one more for a fill whose list is continued
    function int entries_taken();
      int count = 0;
      foreach (open_fills[index]) begin
        count++;
        foreach (open_fills[index].parts[step])
          if (!open_fills[index].parts[step].entry_freed) begin
            count++;
            break;
          end
      end
      return count;
    endfunction

    function bit idle();
      return sends_outstanding == 0 && requests.size() == 0;
    endfunction

    // No replay under way, every undelivered send parked on a waiting fill, and quiet for a while
    function bit status_settled();
      foreach (open_fills[index])
        if (open_fills[index].state == USED || open_fills[index].id < 0) return 0;
      return sends_outstanding == parked_count() && now - last_event >= COUNTER_LAG;
    endfunction

    // A released list followed by lookups of its own key, with sends still to leave
    function bit list_followed();
      foreach (open_fills[index])
        if (open_fills[index].followed && open_fills[index].outstanding > 0) return 1;
      return 0;
    endfunction

    function int replaying_count();
      int count = 0;
      foreach (open_fills[index]) if (open_fills[index].state == USED) count++;
      return count;
    endfunction

    // ---------------------------------------------------------------- time
    function void count(int index, longint amount = 1);
      total[index] += amount;
    endfunction

    function void tick(longint cycle);
      now = cycle;
      // a used fill whose sends have all left is freed within a few cycles
      for (int index = open_fills.size() - 1; index >= 0; index--) begin
        eac_pending_fill fill = open_fills[index];
        if (fill.state == USED && fill.outstanding == 0 && now - fill.last_activity >= FREE_QUIET) retire(fill);
      end
      foreach (requests[index])
        if (requests[index].due > 0 && !requests[index].shown && now > requests[index].due) begin
          error($sformatf("miss request for key %s not offered within 8 cycles of the lookup accepted at cycle %0d",
                          key_text(requests[index].fill.key), requests[index].created));
          requests[index].due = 0;
        end
    endfunction

    function void end_of_cycle();
      for (int index = 0; index < COUNTERS; index++) history[now % HISTORY][index] = total[index];
      history[now % HISTORY][COUNTERS] = replays_taken;
      history[now % HISTORY][COUNTERS + 1] = rerequests_taken;
    endfunction

    function void retire(eac_pending_fill fill);
      fill.retired = 1;
      free_entry(fill);
      foreach (fill.parts[index]) free_entry(fill.parts[index]);
      fill.parts.delete();
      foreach (open_fills[index])
        if (open_fills[index] == fill) begin
          open_fills.delete(index);
          break;
        end
    endfunction

    // An entry seen free again, while the fill it belongs to may still release sends from others
    function void free_entry(eac_pending_fill entry);
      entry.entry_freed = 1;
      if (entry.id >= 0 && owner[entry.id] == entry) owner[entry.id] = null;
      foreach (replay_order[index])
        if (replay_order[index] == entry) begin
          replay_order.delete(index);
          break;
        end
    endfunction

    // ---------------------------------------------------------------- replay queue
    // Entries are freed in queue order, each once its list has been read. An entry cannot have been freed
    // by the S3 of a lookup accepted now while it and the entries ahead of it still have many sends to
    // leave, and it cannot be replaying while those ahead of it alone have as many.
    function bit held(eac_pending_fill entry);
      int waiting = 0;
      foreach (replay_order[index]) begin
        waiting += replay_order[index].listed;
        if (replay_order[index] == entry) return waiting >= HELD_SENDS;
      end
      return 0;
    endfunction

    function bit blocked(eac_pending_fill entry);
      int ahead = 0;
      foreach (replay_order[index]) begin
        if (replay_order[index] == entry) return ahead >= HELD_SENDS;
        ahead += replay_order[index].listed;
      end
      return 0;
    endfunction

    function bit same_list(eac_pending_fill entry, eac_pending_fill fill);
      return entry == fill || entry.continues == fill;
    endfunction

    // Whether an entry of another list waits behind this one: any that may be there, or only those
    // certainly there
    function bit waits_behind(eac_pending_fill entry, eac_pending_fill fill, bit certain);
      bit after = 0;
      foreach (replay_order[index]) begin
        if (after && !same_list(replay_order[index], fill) && !(certain && replay_order[index].possible)) return 1;
        if (replay_order[index] == entry) after = 1;
      end
      return 0;
    endfunction

    // Entries taken with a number the model does not know: those certainly in use, and at most as many
    // again that may be. A continued list holds at most two entries at a time, the one that replays and
    // the one that continues it, since an entry continues only the replaying one.
    function void unknown_entries(output int sure_unknown, output int maybe_unknown);
      sure_unknown = 0;
      maybe_unknown = 0;
      foreach (open_fills[index]) begin
        eac_pending_fill fill = open_fills[index];
        int unknown = 0;
        int sure = 0;
        int room = 2;
        if (fill.id < 0) sure_unknown++;
        else if (owner[fill.id] == fill && held(fill)) room--;
        foreach (fill.parts[step]) begin
          eac_pending_fill part = fill.parts[step];
          if (part.entry_freed) continue;
          if (part.id >= 0) begin
            if (owner[part.id] == part && held(part)) room--;
          end else begin
            unknown++;
            if (!part.possible && held(part)) sure++;
          end
        end
        if (unknown > room) unknown = room;
        sure_unknown += sure;
        if (unknown > sure) maybe_unknown += unknown - sure;
      end
    endfunction

    // The lowest free entry at the S3 of a lookup accepted now, for a miss or a continuing entry: 1 and its
    // number where the model knows it, else 0 and every entry it may be. Where a used fill may or may not
    // have been freed yet, or an entry of unknown number may be in use, the number is left open.
    function bit lowest_free(output int id, output bit [63:0] may_take, output bit none_free);
      int sure_unknown, maybe_unknown;
      int lowest = entries;
      int lowest_sure = entries;
      int free_seen = 0;
      bit [63:0] maybe = 0;
      bit [63:0] free_ids = 0;

      unknown_entries(sure_unknown, maybe_unknown);
      for (int index = 0; index < entries; index++) begin
        if (owner[index] == null) begin
          free_ids[index] = 1;
          if (free_seen == sure_unknown) lowest_sure = index;
          if (free_seen == sure_unknown + maybe_unknown) lowest = index;
          free_seen++;
        end
      end
      for (int index = 0; index < lowest && index < entries; index++)
        if (owner[index] != null && owner[index].state == USED && !held(owner[index])) maybe[index] = 1;
      none_free = lowest_sure == entries && maybe == 0;
      id = lowest;
      may_take = 0;
      if (sure_unknown + maybe_unknown == 0 && maybe == 0 && lowest < entries) return 1;
      for (int index = 0; index <= lowest && index < entries; index++) if (free_ids[index]) may_take[index] = 1;
      may_take |= maybe;
      return 0;
    endfunction

    // A lookup of a key whose used fill is open (rule 1). While the entry that takes the key's lookups
    // replays and another entry waits in the replay queue, the lookup opens an entry of its own with the
    // same mapping at the back of the queue, and that entry takes the key's later lookups. The model
    // knows this only where the replaying entry has certainly started and not ended, with another entry
    // certainly behind it. Elsewhere it keeps a possible entry, which only widens the fill IDs allowed to
    // later misses. Returns the entry that the lookup is certainly on, or null.
    function eac_pending_fill follow(eac_pending_fill fill);
      eac_pending_fill tip = fill.entry_freed ? null : fill;
      eac_pending_fill candidates[$];
      eac_pending_fill part;
      bit may_open = 0;
      bit doubtful = 0;
      bit none_free;
      int id;

      foreach (fill.parts[index]) begin
        if (fill.parts[index].entry_freed) continue;
        if (fill.parts[index].possible) doubtful = 1;
        else if (!doubtful) tip = fill.parts[index];
      end
      if (tip != null) candidates.push_back(tip);
      foreach (fill.parts[index]) if (fill.parts[index].possible && !fill.parts[index].entry_freed) candidates.push_back(fill.parts[index]);
      foreach (candidates[index])
        if (!blocked(candidates[index]) && waits_behind(candidates[index], fill, 0)) may_open = 1;

      if (!may_open) begin
        if (doubtful || tip == null || !held(tip)) return null;
        tip.listed++;
        return tip;
      end

      part = new(++fill_serial, fill.key, now);
      part.continues = fill;
      part.state = USED;
      part.mapping = fill.mapping;
      part.possible = !(!doubtful && tip != null && tip.started && held(tip) && waits_behind(tip, fill, 1));
      if (!part.possible) begin
        if (lowest_free(id, part.may_take, none_free)) begin
          part.id = id;
          part.gen = generation[id];
          owner[id] = part;
        end
        if (none_free) error($sformatf("lookup of key %s continued its released list with no pending-fill entry free", key_text(fill.key)));
      end
      fill.parts.push_back(part);
      replay_order.push_back(part);
      if (part.possible) return null;
      part.listed = 1;
      return part;
    endfunction

    // ---------------------------------------------------------------- send queues
    function void enqueue(key_t key, eac_send send);
      if (!queues.exists(key)) queues[key] = new();
      queues[key].sends.push_back(send);
      sends_outstanding++;
    endfunction

    function eac_send head_of(key_t key);
      if (!queues.exists(key) || queues[key].sends.size() == 0) return null;
      return queues[key].sends[0];
    endfunction

    // ---------------------------------------------------------------- lookup (rules 1 to 3)
    function send_kind_e lookup(word_t word, longint last_ready_low);
      key_t            key = word[35:0];
      set_t            set = set_index(key, seed_active);
      int              way = cache.find(key, seed_active);
      bit              hit = way >= 0 && !cache.bad_parity[set][way];
      eac_pending_fill fill = open_fill_of(key);
      eac_send         send;

      last_event = now;
      count(C_LOOKUPS);
      if (waiting_count() >= entries)
        error($sformatf("lookup of key %s accepted while every pending-fill entry waits", key_text(key)));
      if (parked_count() >= PARK_SLOTS)
        error($sformatf("lookup of key %s accepted while every park slot is in use", key_text(key)));
      if (way >= 0 && cache.bad_parity[set][way]) begin
        count(C_PARITY_ERRORS);
        for (int other = 0; other < WAYS; other++)
          if (!cache.off[other] && cache.valid[set][other] && cache.holder[set][other] == key && cache.bad_parity[set][other]) begin
            parity_ways[other] = 1;
            parity_ways_open[other] = 0;
            parity_way_event[other] = now;
          end
      end
      if (hit) cache.touch(set, way);

      if (fill != null && fill.state == WAITING) begin
        count(C_JOINS);
        count(C_REPLAYS);
        fill.parked++;
        fill.outstanding++;
        fill.listed++;
        send = new(word, JOIN, fill, '0, now);
      end else if (fill != null) begin
        if (!hit) begin
          error($sformatf("bench: lookup of key %s accepted while its used fill may or may not be open", key_text(key)));
          return MISS;
        end
        // rule 1 or rule 2, which give the same mapping and order; only the counters tell
        either_count++;
        fill.followed = 1;
        fill.outstanding++;
        fill.last_activity = now;
        if (cache.mapping[set][way] != fill.mapping)
          error($sformatf("model: cached mapping of key %s differs from its open fill", key_text(key)));
        send = new(word, HIT_OR_JOIN, fill, cache.mapping[set][way], now);
        send.entry = follow(fill);
      end else if (hit) begin
        longint oldest = now;
        count(C_HITS);
        send = new(word, HIT, null, cache.mapping[set][way], now);
        // the send port is free for it when no send is queued ahead, only hits still in the pipeline
        if (hits_waiting.size() > 0) void'(hits_waiting.first(oldest));
        send.exact_latency = now - last_ready_low > 8 && now - last_replay_taken > 8 && replaying_count() == 0 &&
                             oldest >= now - 4;
        if (hits_waiting.exists(now)) hits_waiting[now]++;
        else hits_waiting[now] = 1;
      end else begin
        count(C_MISSES);
        count(C_REPLAYS);
        fill = open_new(key);
        fill.parked = 1;
        fill.outstanding = 1;
        fill.listed = 1;
        send = new(word, MISS, fill, '0, now);
      end
      enqueue(key, send);
      return send.kind;
    endfunction

    // Rule 3: the lowest free entry
    function eac_pending_fill open_new(key_t key);
      eac_pending_fill fill = new(++fill_serial, key, now);
      bit queue_empty = requests.size() == 0;
      bit none_free;
      int id;

      if (lowest_free(id, fill.may_take, none_free)) assign_entry(fill, id);
      if (none_free) error($sformatf("lookup of key %s missed with no pending-fill entry free", key_text(key)));
      open_fills.push_back(fill);
      begin
        eac_request request = new(fill, 0, now, queue_empty ? now + 9 : 0);
        requests.push_back(request);
      end
      return fill;
    endfunction

    function void assign_entry(eac_pending_fill fill, int id);
      fill.id = id;
      owner[id] = fill;
      generation[id] = generation[id] + 1;
      fill.gen = generation[id];
    endfunction

    // ---------------------------------------------------------------- miss port
    function eac_request request_of(key_t key);
      foreach (requests[index]) if (requests[index].fill.key == key) return requests[index];
      return null;
    endfunction

    function void miss_shown(bit [47:0] data);
      key_t key = data[35:0];
      int id = data[41:36];
      eac_request request = request_of(key);
      eac_pending_fill fill;
      if (request == null || request.shown) return;
      request.shown = 1;
      fill = request.fill;
      if (fill.id < 0) begin
        if (id >= entries || !fill.may_take[id]) begin
          error($sformatf("miss request for key %s names fill ID %0d; the lowest free entry allows IDs %064b (bit n for ID n)",
                          key_text(key), id, fill.may_take));
          return;
        end
        if (owner[id] != null && owner[id].state == WAITING) begin
          error($sformatf("miss request for key %s names fill ID %0d, which still waits for %s", key_text(key), id, owner[id].text()));
          return;
        end
        if (owner[id] != null) reused(owner[id]);
        assign_entry(fill, id);
      end
    endfunction

    // A miss took the entry of a used fill or of a continuing entry, which has therefore been freed. The
    // fill stays open while entries that continue its list may still release its sends.
    function void reused(eac_pending_fill entry);
      eac_pending_fill fill = entry.continues == null ? entry : entry.continues;
      bit others = 0;
      free_entry(entry);
      if (!fill.entry_freed) others = 1;
      foreach (fill.parts[index]) if (!fill.parts[index].entry_freed) others = 1;
      if (!others) retire(fill);
    endfunction

    function void miss_taken(bit [47:0] data);
      key_t key = data[35:0];
      eac_request request;
      eac_pending_fill fill;
      last_event = now;
      miss_shown(data);
      request = request_of(key);
      if (request == null) begin
        error($sformatf("unexpected miss request: key %s, fill ID %0d, generation %0d", key_text(key), data[41:36], data[47:42]));
        return;
      end
      fill = request.fill;
      if (fill.id >= 0 && (data[41:36] != fill.id || data[47:42] != fill.gen))
        error($sformatf("miss request for key %s carries fill ID %0d generation %0d; expected fill ID %0d generation %0d%s",
                        key_text(key), data[41:36], data[47:42], fill.id, fill.gen, request.again ? " (request made again)" : ""));
      if (request.again) rerequests_taken++;
      foreach (requests[index])
        if (requests[index] == request) begin
          requests.delete(index);
          break;
        end
    endfunction

    // ---------------------------------------------------------------- send port
    function void send_shown(bit [111:0] data, longint last_ready_low);
      eac_send send = head_of(data[35:0]);
      int latency;
      if (send == null || send.word != data[63:0] || send.first_shown >= 0) return;
      send.first_shown = now;
      if (send.kind != HIT) return;
      latency = int'(now - 1 - send.accepted);
      if (last_ready_low <= send.accepted) begin
        latency_samples++;
        if (latency > max_latency) max_latency = latency;
      end
      if (send.exact_latency && last_ready_low <= send.accepted && latency != 4)
        error($sformatf("hit of key %s accepted at cycle %0d reached the send register after %0d cycles; the hit latency is 4",
                        key_text(send.word[35:0]), send.accepted, latency));
    endfunction

    function void send_taken(bit [111:0] data);
      key_t key = data[35:0];
      eac_send send = head_of(key);
      map_t seen = data[111:64];
      last_event = now;
      if (send == null) begin
        error($sformatf("send of key %s (word %016h) with no lookup of that key outstanding", key_text(key), data[63:0]));
        return;
      end
      if (send.word != data[63:0]) begin
        error($sformatf("send of key %s out of order or altered: word %016h, expected %016h (%s accepted at cycle %0d)",
                        key_text(key), data[63:0], send.word, send.kind.name(), send.accepted));
      end else if (!send.mapping_known()) begin
        error($sformatf("send of key %s (accepted at cycle %0d) left before its fill was used: %s",
                        key_text(key), send.accepted, send.fill.text()));
      end else if (seen != send.expected_mapping()) begin
        error($sformatf("send of key %s (%s, accepted at cycle %0d) has mapping %012h, expected %012h",
                        key_text(key), send.kind.name(), send.accepted, seen, send.expected_mapping()));
      end
      if (send.kind == JOIN || send.kind == MISS) begin
        foreach (open_fills[index]) begin
          eac_pending_fill other = open_fills[index];
          if (other != send.fill && other.state == USED && other.use_order < send.fill.use_order && other.parked > 0)
            error($sformatf("send of key %s released while key %s, whose fill was used earlier, still has %0d parked sends",
                            key_text(key), key_text(other.key), other.parked));
        end
        send.fill.parked--;
        replays_taken++;
        last_replay_taken = now;
      end
      if (send.entry != null) begin
        if (send.entry.continues != null) check_queued_ahead(send);
        send.entry.listed--;
        send.entry.started = 1;
      end
      if (send.kind == HIT && hits_waiting.exists(send.accepted)) begin
        hits_waiting[send.accepted]--;
        if (hits_waiting[send.accepted] == 0) hits_waiting.delete(send.accepted);
      end
      if (send.fill != null) begin
        send.fill.outstanding--;
        send.fill.last_activity = now;
      end
      void'(queues[key].sends.pop_front());
      if (queues[key].sends.size() == 0) queues.delete(key);
      sends_outstanding--;
    endfunction

    // The sends of a continuing entry leave after those of every entry queued ahead of it. An entry that a
    // miss has been seen to take again has left the queue and is not judged.
    function void check_queued_ahead(eac_send send);
      int position = -1;
      foreach (replay_order[index])
        if (replay_order[index] == send.entry) begin
          position = index;
          break;
        end
      for (int index = 0; index < position; index++)
        if (replay_order[index].listed > 0)
          error($sformatf("send of key %s (accepted at cycle %0d) left from the entry that continues its list while key %s, whose entry was queued ahead of it, still has %0d sends to leave",
                          key_text(send.fill.key), send.accepted, key_text(replay_order[index].key), replay_order[index].listed));
    endfunction

    // ---------------------------------------------------------------- fill (rule 4)
    function void fill_taken(bit [95:0] data);
      key_t key = data[35:0];
      map_t value = {data[83:68], data[67:36]};
      int id = data[89:84];
      bit [5:0] gen = data[95:90];
      eac_pending_fill entry;
      last_event = now;
      if (!fill_id_decidable(id)) error($sformatf("bench: fill with ID %0d sent while that entry may be in use", id));
      entry = id < entries ? owner[id] : null;
      if (entry == null || entry.state != WAITING || entry.gen != gen || entry.key != key) begin
        count(C_FILLS_DROPPED);
        return;
      end
      count(C_FILLS_USED);
      if (entry.stale) begin
        entry.stale = 0;
        count(C_REREQUESTS);
        generation[id] = generation[id] + 1;
        entry.gen = generation[id];
        begin
          eac_request request = new(entry, 1, now, 0);
          requests.push_back(request);
        end
        return;
      end
      if (!cache.all_off()) begin
        if (!arrays_frozen) begin
          key_t evicted;
          bit did_evict;
          void'(cache.write(key, value, seed_active, inject != 0, evicted, did_evict));
          evictions += did_evict;
        end
        inject = 0;
      end
      entry.state = USED;
      entry.mapping = value;
      entry.use_order = ++use_count;
      entry.last_activity = now;
      replay_order.push_back(entry);
    endfunction

    // ---------------------------------------------------------------- invalidation (rule 5) and flush (rule 6)
    function void invalidate(key_t key);
      eac_pending_fill fill = open_fill_of(key);
      last_event = now;
      count(C_INVALIDATIONS);
      cache.remove(key, seed_active);
      if (fill == null) return;
      if (fill.state == WAITING) fill.stale = 1;
      else fill.closed = 1;
    endfunction

    function void flush();
      last_event = now;
      cache.off = way_disable;
      cache.clear();
      seed_active = seed_register;
      foreach (open_fills[index]) begin
        if (open_fills[index].state == WAITING) open_fills[index].stale = 1;
        else open_fills[index].closed = 1;
      end
    endfunction

    // ---------------------------------------------------------------- registers
    function longint past(int column, longint cycle);
      if (cycle <= reset_cycle || cycle < 0 || now - cycle >= HISTORY - 1) return 0;
      return history[cycle % HISTORY][column];
    endfunction

    // Bounds of a counter's value as read between cycle start and now
    function void counter_bounds(int index, longint start, output longint low, output longint high);
      longint lower_total;
      longint upper_total = total[index];
      if (index == C_REPLAYS) lower_total = past(COUNTERS, start - COUNTER_LAG);
      else if (index == C_REREQUESTS) lower_total = past(COUNTERS + 1, start - COUNTER_LAG);
      else lower_total = past(index, start - COUNTER_LAG);
      if (index == C_HITS || index == C_JOINS || index == C_REPLAYS) upper_total += either_count;
      if (start - COUNTER_LAG <= reset_cycle) lower_total = 0;
      low = lower_total - base_high[index];
      high = upper_total - base_low[index];
      if (low < 0) low = 0;
    endfunction

    function eac_read_expect read_expect(bit [15:0] addr, longint start);
      eac_read_expect expect_value = new();
      int index = counter_of(addr);
      if (index >= 0) begin
        expect_value.ranged = 1;
        expect_value.counter = index;
        counter_bounds(index, start, expect_value.low, expect_value.high);
        return expect_value;
      end
      case (addr)
        A_ID:           expect_value.value = ID_VALUE;
        A_CONTROL:      expect_value.value = 0;
        A_SEED: begin
          // seed[31] is unused by the hash; whether the register keeps it is left open
          expect_value.value = seed_register;
          expect_value.mask = 32'h7FFF_FFFF;
        end
        A_STATUS: begin
          if (status_settled()) expect_value.value = {15'b0, 9'(parked_count()), 2'b0, 6'(waiting_count())};
          else expect_value.loose_status = 1;
        end
        A_ERROR_INJECT: expect_value.value = {30'b0, inject};
        A_CONFIG:       expect_value.value = {20'b0, 4'(SET_BITS), 2'b0, 6'(entries)};
        A_WAY_DISABLE:  expect_value.value = ways_present ? {28'b0, way_disable} : 0;
        A_PARITY_WAYS: begin
          // a bit may miss the events of the last few cycles, and a clear that raced an event leaves it open
          expect_value.value = {28'b0, parity_ways};
          expect_value.mask = ~{28'b0, parity_ways_open | parity_ways_recent(start)};
        end
        default:        expect_value.value = 0;
      endcase
      return expect_value;
    endfunction

    function bit [3:0] parity_ways_recent(longint start);
      bit [3:0] recent = 0;
      foreach (parity_way_event[way]) recent[way] = parity_way_event[way] >= start - COUNTER_LAG;
      return recent;
    endfunction

    // A read of PARITY_WAYS with no event near it settles the bits that a racing clear left open
    function void settle_parity_ways(bit [31:0] data, longint start);
      bit [3:0] settled = parity_ways_open & ~parity_ways_recent(start);
      parity_ways = parity_ways & ~settled | data[3:0] & settled;
      parity_ways_open &= ~settled;
    endfunction

    // A read of an exact counter when quiet fixes what was open: where it was cleared, and how lookups
    // that may have been hits or joins went.
    function void settle_counter(int index, bit [31:0] data);
      longint low, high;
      if (now - last_event < COUNTER_LAG || sends_outstanding != 0) return;
      if (index == C_HITS && base_low[index] == base_high[index] && either_count > 0) begin
        longint hits = longint'(data) + base_low[index] - total[C_HITS];
        if (hits >= 0 && hits <= either_count) begin
          total[C_HITS] += hits;
          total[C_JOINS] += either_count - hits;
          total[C_REPLAYS] += either_count - hits;
          replays_taken += either_count - hits;
          either_count = 0;
        end
        return;
      end
      counter_bounds(index, now, low, high);
      if (low != high && (index != C_HITS && index != C_JOINS && index != C_REPLAYS || either_count == 0)) begin
        base_low[index] = total[index] - longint'(data);
        base_high[index] = base_low[index];
      end
    endfunction

    // A register write; start is the core cycle at which the access began
    function void write(bit [15:0] addr, bit [31:0] data, longint start);
      int index = counter_of(addr);
      if (index >= 0) begin
        longint lower_total;
        if (index == C_REPLAYS) lower_total = past(COUNTERS, start - COUNTER_LAG);
        else if (index == C_REREQUESTS) lower_total = past(COUNTERS + 1, start - COUNTER_LAG);
        else lower_total = past(index, start - COUNTER_LAG);
        base_low[index] = lower_total;
        base_high[index] = total[index] + ((index == C_HITS || index == C_JOINS || index == C_REPLAYS) ? either_count : 0);
        return;
      end
      case (addr)
        A_CONTROL:      if (data[0]) flush();
        A_SEED: begin
          seed_register = data;
          flush();
        end
        A_ERROR_INJECT: inject = data[1:0];
        A_PARITY_WAYS: begin
          // The clear lands somewhere in the access. An event that the block registers at the same edge or
          // later leaves the bit set, and one from shortly before the access may be registered either side.
          for (int way = 0; way < WAYS; way++)
            if (data[way]) begin
              parity_ways[way] = 0;
              parity_ways_open[way] = parity_way_event[way] >= start - COUNTER_LAG;
            end
        end
        A_WAY_DISABLE: begin
          if (ways_present) begin
            way_disable = data[3:0];
            flush();
          end
        end
        default: ;
      endcase
    endfunction

    function bit is_flush(bit [15:0] addr, bit [31:0] data);
      return addr == A_SEED || addr == A_CONTROL && data[0] || ways_present && addr == A_WAY_DISABLE;
    endfunction
  endclass

endpackage
