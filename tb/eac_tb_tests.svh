// Runs of the churn_eac testbench, included into churn_eac_tb

  // ------------------------------------------------------------------ common steps
  // Both resets low from time zero, well past their minimum lengths, then released at unrelated times
  task automatic start_run();
    fork
      begin
        #(30.0 + rng.below(3000) / 1000.0);
        set_core_reset(1);
      end
      begin
        #(30.0 + rng.below(5000) / 1000.0);
        set_reg_reset(1);
      end
    join
    wait_until_ready(400);
    read_quietly(A_CONFIG);
  endtask

  task automatic quiet_host();
    host_hold = 0;
    fill_delay_min = 2;
    fill_delay_max = 10;
    fill_shuffle_pct = 0;
    dup_pct = 0;
    bogus_pct = 0;
    drop_early_pct = 0;
    inval_permille = 0;
    send_ready_pct = 100;
    send_stall_permille = 0;
    miss_ready_pct = 100;
    miss_stall_permille = 0;
  endtask

  task automatic traffic_defaults();
    lk_enable = 1;
    lk_script_only = 0;
    lk_pct = 80;
    lk_rekey_pct = 5;
    lk_new_pct = 15;
    lk_hot_pct = 0;
    pool_limit = 96;
    set_base = 0;
    set_span = 32;
    send_ready_pct = 90;
    send_stall_permille = 5;
    send_stall_max = 20;
    miss_ready_pct = 90;
    miss_stall_permille = 5;
    miss_stall_max = 30;
    host_hold = 0;
    fill_delay_min = 4;
    fill_delay_max = 120;
    fill_shuffle_pct = 30;
    dup_pct = 0;
    bogus_pct = 0;
    drop_early_pct = 0;
    inval_permille = 5;
    inval_unknown_pct = 10;
  endtask

  function automatic key_t key_in_set(int set);
    bit [27:0] tag = 28'(rng.next());
    return key_for_set(tag, set, model.seed_active);
  endfunction

  task automatic script_key(key_t key, int count);
    repeat (count) lk_script.push_back(make_word(key));
  endtask

  task automatic wait_script(int limit = 6000);
    int waited = 0;
    while (lk_script.size() > 0 && waited < limit) begin
      @(posedge core_clk);
      waited++;
    end
    if (lk_script.size() > 0) begin
      fail($sformatf("%0d scripted lookups not accepted within %0d cycles (lookup_ready %b)", lk_script.size(), limit, lookup_ready));
      lk_script.delete();
    end
  endtask

  // Wait until everything accepted has left and every used fill is freed, with the knobs as they are
  task automatic settle(int limit = 8000);
    int waited = 0;
    while (waited < limit && !(model.idle() && model.open_fills.size() == 0 && host_fills.size() == 0 &&
                                !fill_valid && !inval_valid && inval_script.size() == 0)) begin
      @(posedge core_clk);
      waited++;
    end
    if (waited >= limit)
      fail($sformatf("not settled after %0d cycles: %0d sends and %0d requests outstanding, %0d pending fills open",
                     limit, model.sends_outstanding, model.requests.size(), model.open_fills.size()));
  endtask

  // Look the keys up once each with a quick host, so that they are cached
  task automatic cache_keys(key_t keys[$]);
    bit was_enabled = lk_enable;
    bit was_only = lk_script_only;
    lk_enable = 1;
    lk_script_only = 1;
    foreach (keys[index]) script_key(keys[index], 1);
    wait_script();
    settle();
    lk_script_only = was_only;
    lk_enable = was_enabled;
  endtask

  task automatic wait_request_for(key_t key, int limit = 400);
    int waited = 0;
    bit found = 0;
    while (!found && waited < limit) begin
      foreach (host_fills[index]) if (host_fills[index].key == key) found = 1;
      if (!found) begin
        @(posedge core_clk);
        waited++;
      end
    end
    if (!found) fail($sformatf("no miss request for key %s within %0d cycles", key_text(key), limit));
  endtask

  task automatic wait_key_sent(key_t key, int limit = 6000);
    int waited = 0;
    while (model.queues.exists(key) && waited < limit) begin
      @(posedge core_clk);
      waited++;
    end
    if (model.queues.exists(key))
      fail($sformatf("%0d sends of key %s still outstanding after %0d cycles", model.queues[key].sends.size(), key_text(key), limit));
  endtask

  task automatic wait_first_send(key_t key, int limit = 3000);
    int start_count = model.queues.exists(key) ? model.queues[key].sends.size() : 0;
    int waited = 0;
    while (model.queues.exists(key) && model.queues[key].sends.size() == start_count && waited < limit) begin
      @(posedge core_clk);
      waited++;
    end
  endtask

  // Offer one fill word ahead of every host fill and wait for its transfer
  task automatic offer_fill(bit [95:0] data, int limit = 400);
    host_fill_t fill;
    longint     previous = last_fill_cycle;
    int         waited = 0;
    fill.key = data[35:0];
    fill.id = data[89:84];
    fill.gen = data[95:90];
    fill.due = 0;
    fill.fixed = 1;
    fill.data = data;
    host_fills.push_front(fill);
    forced_keys[fill.key] = 1;
    while (last_fill_cycle == previous && waited < limit) begin
      @(posedge core_clk);
      waited++;
    end
    forced_keys.delete(fill.key);
    if (last_fill_cycle == previous) fail($sformatf("fill %024h not transferred within %0d cycles", data, limit));
  endtask

  task automatic watch(key_t keys[$]);
    watched.delete();
    foreach (keys[index]) watched[keys[index]] = 1;
    figure_first = -1;
    figure_last = -1;
    figure_sends = 0;
  endtask

  task automatic random_knobs();
    lk_enable = 1;
    lk_script_only = 0;
    lk_pct = rng.range(30, 100);
    lk_rekey_pct = rng.range(0, 20);
    lk_new_pct = rng.range(0, 40);
    lk_hot_pct = rng.chance(30) ? rng.range(5, 40) : 0;
    if (lk_hot_pct > 0 && pool.size() > 0) lk_hot_key = pool[rng.below(pool.size())];
    pool_limit = rng.range(16, 200);
    set_span = rng.range(1, 64);
    set_base = rng.below(SETS - set_span);
    send_ready_pct = rng.range(20, 100);
    send_stall_permille = rng.range(0, 15);
    send_stall_max = rng.range(2, 60);
    miss_ready_pct = rng.range(20, 100);
    miss_stall_permille = rng.range(0, 15);
    miss_stall_max = rng.range(2, 80);
    fill_delay_min = rng.range(1, 30);
    fill_delay_max = fill_delay_min + rng.range(0, 400);
    fill_shuffle_pct = rng.range(0, 60);
    dup_pct = rng.range(0, 15);
    bogus_pct = rng.range(0, 10);
    drop_early_pct = rng.range(0, 5);
    inval_permille = rng.range(0, 20);
    host_hold = 0;
  endtask

  // ------------------------------------------------------------------ workload: throughput, replay rate, hit latency
  task automatic test_workload();
    key_t  warm[$];
    key_t  listed_key;
    real   hit_rate;
    real   replay_rate;
    watchdog_us = 40.0;
    start_run();
    quiet_host();

    // one key in each of 64 sets, so that nothing is evicted
    pool.delete();
    pool_limit = 64;
    for (int set = 0; set < 64; set++) begin
      warm.push_back(key_in_set(set));
      pool.push_back(warm[set]);
    end
    cache_keys(warm);

    // pure hits with send_ready high: one lookup in every cycle
    lk_new_pct = 0;
    lk_hot_pct = 0;
    lk_pct = 100;
    lk_rekey_pct = 0;
    lk_enable = 1;
    core_wait(64);
    window_open = 1;
    core_wait(1500);
    window_open = 0;
    hit_rate = real'(window_lookups) / real'(window_cycles);
    if (window_ready_low != 0)
      fail($sformatf("lookup_ready was low in %0d of %0d cycles of pure hits with send_ready high", window_ready_low, window_cycles));
    lk_enable = 0;
    settle();

    // one long parked list, released with lookup_valid low
    listed_key = key_in_set(100);
    host_hold = 1;
    lk_enable = 1;
    lk_script_only = 1;
    script_key(listed_key, 160);
    wait_script();
    lk_enable = 0;
    lk_script_only = 0;
    core_wait(16);
    begin
      key_t one[$] = '{listed_key};
      watch(one);
    end
    forced_keys[listed_key] = 1;
    wait_key_sent(listed_key);
    watched.delete();
    forced_keys.delete();
    host_hold = 0;
    replay_rate = figure_last >= figure_first && figure_first >= 0 ?
                  real'(figure_sends) / real'(figure_last - figure_first + 1) : 0.0;
    if (figure_sends != 160) fail($sformatf("%0d of the 160 parked sends were seen", figure_sends));
    else if (figure_last - figure_first + 1 != 160)
      fail($sformatf("160 parked sends took %0d cycles with lookup_valid low; they are released at one per cycle",
                     figure_last - figure_first + 1));
    settle();

    // mixed traffic: fills, invalidations, replays and evictions, send_ready high for the latency figure
    traffic_defaults();
    lk_pct = 85;
    lk_new_pct = 8;
    pool_limit = 160;
    set_span = 48;
    fill_delay_min = 10;
    fill_delay_max = 300;
    send_ready_pct = 100;
    send_stall_permille = 0;
    inval_permille = 3;
    dup_pct = 2;
    bogus_pct = 1;
    core_wait(5000);

    drain();
    check_registers();
    $display("FIGURE hit_lookups_per_cycle %0.3f", hit_rate);
    $display("FIGURE replay_sends_per_cycle %0.3f", replay_rate);
    $display("FIGURE hit_latency_cycles %0d", model.max_latency);
    $display("hit latency measured on %0d hits; %0d lookups in a window of %0d cycles; %0d sends in %0d cycles",
             model.latency_samples, window_lookups, window_cycles, figure_sends, figure_last - figure_first + 1);
  endtask

  // ------------------------------------------------------------------ more misses than entries, fills held past 1 us
  task automatic test_overflow();
    key_t    hot;
    key_t    parked_key;
    realtime held_from;
    watchdog_us = 40.0;
    start_run();
    traffic_defaults();
    lk_enable = 1;
    lk_script_only = 1;
    inval_permille = 0;
    send_ready_pct = 100;
    send_stall_permille = 0;

    // more distinct keys than entries, and a hot key that joins between them, with every fill held
    host_hold = 1;
    held_from = $realtime;
    hot = make_key();
    for (int index = 0; index < model.entries + 12; index++) begin
      script_key(make_key(), 1);
      if (index % 2 == 0) script_key(hot, 1);
    end
    core_wait(600);
    if (model.waiting_count() != model.entries)
      fail($sformatf("%0d pending fills open with more distinct misses offered than entries; expected all %0d in use",
                     model.waiting_count(), model.entries));
    if (lookup_ready === 1'b1) fail("lookup_ready high with every pending-fill entry in use");
    read_quietly(A_STATUS);
    read_quietly(A_LOOKUPS);
    read_quietly(A_MISSES);
    read_quietly(A_JOINS);

    // release after more than 1 us, with the hot key joining as the lists replay
    while ($realtime - held_from < 1100.0) core_wait(10);
    fill_delay_min = 1;
    fill_delay_max = 60;
    fill_shuffle_pct = 50;
    host_hold = 0;
    lk_script_only = 0;
    lk_hot_key = hot;
    lk_hot_pct = 30;
    lk_new_pct = 30;
    lk_pct = 90;
    wait_script();
    core_wait(1500);
    lk_enable = 0;
    settle();

    // every entry again, now that each has been used and freed
    host_hold = 1;
    lk_hot_pct = 0;
    lk_script_only = 1;
    lk_enable = 1;
    for (int index = 0; index < model.entries + 4; index++) script_key(make_key(), 1);
    core_wait(500);
    if (model.waiting_count() != model.entries)
      fail($sformatf("%0d pending fills open in the second round of distinct misses; expected all %0d in use again",
                     model.waiting_count(), model.entries));
    if (lookup_ready === 1'b1) fail("lookup_ready high with every pending-fill entry in use for the second time");
    host_hold = 0;
    wait_script();
    lk_script_only = 0;
    lk_enable = 0;
    settle();

    // every park slot: one key with its fill held
    parked_key = make_key();
    host_hold = 1;
    held_from = $realtime;
    lk_enable = 1;
    lk_script_only = 1;
    script_key(parked_key, 300);
    core_wait(700);
    if (lookup_ready === 1'b1 && model.parked_count() >= PARK_SLOTS) fail("lookup_ready high with every park slot in use");
    note($sformatf("%0d sends parked on one pending fill before lookup_ready stayed low", model.parked_count()));
    read_quietly(A_STATUS);
    while ($realtime - held_from < 1100.0) core_wait(10);
    host_hold = 0;
    wait_script();
    lk_script_only = 0;

    drain();
    check_registers();
  endtask

  // ------------------------------------------------------------------ send backpressure in miss bursts, steady hits beside replays
  task automatic test_backpressure();
    key_t first_key, second_key, steady;
    key_t fresh[$];
    watchdog_us = 40.0;
    start_run();
    traffic_defaults();
    send_ready_pct = 35;
    send_stall_permille = 20;
    send_stall_max = 40;
    miss_ready_pct = 50;
    miss_stall_permille = 15;
    miss_stall_max = 60;
    fill_delay_min = 2;
    fill_delay_max = 60;
    for (int burst = 0; burst < 6; burst++) begin
      lk_new_pct = 70;
      lk_pct = 100;
      core_wait(250);
      lk_new_pct = 5;
      lk_pct = 60;
      core_wait(250);
    end
    lk_enable = 0;
    quiet_host();
    settle();

    // two replayed entries must be freed while one key hits in every cycle
    steady = make_key();
    fresh.push_back(steady);
    cache_keys(fresh);
    first_key = make_key();
    second_key = make_key();
    host_hold = 1;
    lk_enable = 1;
    lk_script_only = 1;
    for (int index = 0; index < 24; index++) begin
      script_key(first_key, 1);
      script_key(second_key, 1);
    end
    wait_script();
    lk_script_only = 0;
    lk_new_pct = 0;
    lk_hot_key = steady;
    lk_hot_pct = 100;
    lk_pct = 100;
    lk_rekey_pct = 0;
    core_wait(20);
    begin
      key_t both[$] = '{first_key, second_key};
      watch(both);
    end
    forced_keys[first_key] = 1;
    forced_keys[second_key] = 1;
    wait_key_sent(first_key, 2000);
    wait_key_sent(second_key, 2000);
    forced_keys.delete();
    watched.delete();
    // lookups and released sends take alternate cycles; a list change and the second fill may cost a few
    begin
      longint span = figure_last - figure_first + 1;
      longint lookups = figure_lookups_last - figure_lookups_first;
      if (figure_sends != 48 || 2 * figure_sends < span - 8 || 2 * lookups < span - 8)
        fail($sformatf("with a lookup offered in every cycle, %0d released sends and %0d lookups shared %0d cycles; they take alternate cycles",
                       figure_sends, lookups, span));
      note($sformatf("%0d released sends and %0d hits in %0d cycles", figure_sends, lookups, span));
    end
    host_hold = 0;
    core_wait(100);

    // the entries are free again: new misses take the lowest ones
    lk_hot_pct = 50;
    lk_new_pct = 100;
    core_wait(60);
    lk_enable = 0;
    drain();
    check_registers();
  endtask

  // ------------------------------------------------------------------ late, duplicate and unknown fills; invalidations around fills
  task automatic test_fills();
    key_t first_key, second_key, key;
    watchdog_us = 50.0;
    start_run();

    // random fills that rule 4 must drop, among stale fills and re-requests
    traffic_defaults();
    set_span = 8;
    pool_limit = 48;
    dup_pct = 25;
    bogus_pct = 15;
    drop_early_pct = 5;
    inval_permille = 25;
    fill_delay_min = 10;
    fill_delay_max = 200;
    fill_shuffle_pct = 50;
    core_wait(3000);
    drain();
    check_registers();

    // a stale fill, then its late copy with the old generation after the request made again
    quiet_host();
    key = make_key();
    host_hold = 1;
    lk_enable = 1;
    lk_script_only = 1;
    script_key(key, 3);
    wait_script();
    wait_request_for(key);
    begin
      host_inval_t inval;
      inval.key = key;
      inval.due = 0;
      inval_script.push_back(inval);
    end
    core_wait(20);
    dup_pct = 100;
    dup_delay_max = 30;
    forced_keys[key] = 1;
    wait_key_sent(key);
    forced_keys.delete();
    dup_pct = 0;
    host_hold = 0;
    settle();
    check_registers();

    // an invalidation in each cycle around a fill's transfer, with lookups of the key right behind
    for (int shift = 0; shift < 10; shift++) begin
      key = make_key();
      host_hold = 1;
      lk_script_only = 1;
      script_key(key, 4);
      wait_script();
      wait_request_for(key);
      lk_script_only = 0;
      lk_hot_key = key;
      lk_hot_pct = 100;
      lk_pct = 100;
      lk_new_pct = 0;
      forced_keys[key] = 1;
      begin
        host_inval_t inval;
        inval.key = key;
        inval.due = core_edges + 1 + shift;
        inval_script.push_back(inval);
      end
      core_wait(40);
      forced_keys.delete();
      host_hold = 0;
      core_wait(40);
      lk_hot_pct = 0;
      lk_enable = 0;
      settle();
      lk_enable = 1;
    end
    begin
      string seen = "";
      foreach (offset_seen[offset]) seen = {seen, $sformatf(" %0d", offset)};
      note($sformatf("invalidations landed this many cycles after the fill of their key:%s", seen));
    end

    // two fills used back to back while the first list replays, with lookups and an invalidation of the second key
    for (int variant = 0; variant < 2; variant++) begin
      first_key = make_key();
      second_key = make_key();
      host_hold = 1;
      lk_script_only = 1;
      script_key(first_key, 30);
      script_key(second_key, 10);
      wait_script();
      send_ready_pct = 50;
      forced_keys[first_key] = 1;
      if (variant == 1) forced_keys[second_key] = 1;
      wait_first_send(first_key);
      script_key(second_key, 5);
      begin
        host_inval_t inval;
        inval.key = second_key;
        inval.due = 0;
        inval_script.push_back(inval);
      end
      script_key(second_key, 5);
      core_wait(10);
      forced_keys[second_key] = 1;
      wait_key_sent(first_key);
      wait_key_sent(second_key);
      forced_keys.delete();
      host_hold = 0;
      send_ready_pct = 100;
      settle();
    end
    lk_script_only = 0;
    drain();

    // the key and generation of one waiting fill under the ID of another waiting fill, of a free entry
    // and of no entry: all three are dropped and release nothing
    begin
      key_t            first = make_key();
      key_t            second = make_key();
      eac_pending_fill target, other;
      int              free_id = -1;
      host_hold = 1;
      lk_enable = 1;
      lk_script_only = 1;
      script_key(first, 2);
      script_key(second, 3);
      wait_script();
      wait_request_for(first);
      wait_request_for(second);
      core_wait(20);
      other = model.open_fill_of(first);
      target = model.open_fill_of(second);
      for (int id = model.entries - 1; id >= 0; id--)
        if (model.owner[id] == null && model.fill_id_decidable(id)) free_id = id;
      if (target == null || other == null || target.id < 0 || other.id < 0 || free_id < 0)
        fail("bench: the two pending fills or a free entry are not known");
      else begin
        bit [63:0] value;
        int        ids[$] = '{other.id, free_id};
        if (model.entries < MAX_ENTRIES) ids.push_back(MAX_ENTRIES - 1);
        foreach (ids[index]) begin
          value = rng.next();
          offer_fill({target.gen, 6'(ids[index]), value[47:32], value[31:0], second});
        end
        core_wait(30);
      end
      forced_keys[first] = 1;
      forced_keys[second] = 1;
      wait_key_sent(first);
      wait_key_sent(second);
      forced_keys.delete();
      host_hold = 0;
      lk_script_only = 0;
      lk_enable = 0;
      settle();
      check_registers();
    end

    // scan_mode high at the array write of a fill whose victim is each way in turn: the arrays keep
    // what they held, so the four keys of the set still hit with their own mappings
    quiet_host();
    for (int way = 0; way < 4; way++) begin
      int   set = rng.below(SETS);
      key_t held[$];
      key_t one[$];
      key_t newcomer;
      csr_write_wait(A_CONTROL, 32'h1);
      core_wait(400);
      for (int index = 0; index < 4; index++) held.push_back(key_in_set(set));
      cache_keys(held);
      // a hit in the victim's pair, then one in the other half, points the victim at this way
      one.push_back(model.cache.holder[set][way ^ 1]);
      cache_keys(one);
      one[0] = model.cache.holder[set][way ^ 2];
      cache_keys(one);
      if (model.cache.victim(set) != way) fail($sformatf("bench: the victim of set %0d is way %0d, not %0d", set, model.cache.victim(set), way));
      newcomer = key_in_set(set);
      host_hold = 1;
      lk_enable = 1;
      lk_script_only = 1;
      script_key(newcomer, 1);
      wait_script();
      wait_request_for(newcomer);
      core_wait(30);
      test_mode_next_fill = 1;
      forced_keys[newcomer] = 1;
      wait_key_sent(newcomer);
      forced_keys.delete();
      host_hold = 0;
      settle();
      cache_keys(held);
      one[0] = newcomer;
      cache_keys(one);
      lk_script_only = 0;
      lk_enable = 0;
    end
    drain();
    check_registers();

    // evictions in the highest sets, the last pseudo-LRU group
    traffic_defaults();
    set_base = SETS - 8;
    set_span = 8;
    pool_limit = 48;
    core_wait(2000);
    drain();
    check_registers();
  endtask

  // ------------------------------------------------------------------ requests that meet: invalidations against lookups and replays
  task automatic test_races();
    key_t key;
    key_t one[$];
    watchdog_us = 40.0;
    start_run();
    quiet_host();

    // lookups of a key in every cycle across its invalidation
    for (int round = 0; round < 12; round++) begin
      key = make_key();
      one.delete();
      one.push_back(key);
      cache_keys(one);
      lk_enable = 1;
      lk_hot_key = key;
      lk_hot_pct = 100;
      lk_pct = 100;
      lk_rekey_pct = 0;
      core_wait(12 + round);
      begin
        host_inval_t inval;
        inval.key = key;
        inval.due = 0;
        inval_script.push_back(inval);
      end
      core_wait(60);
      lk_enable = 0;
      settle();
    end

    // an invalidation while the key's list replays, with a lookup of the key just before it
    for (int round = 0; round < 6; round++) begin
      key = make_key();
      host_hold = 1;
      lk_enable = 1;
      lk_hot_pct = 0;
      lk_script_only = 1;
      script_key(key, 40);
      wait_script();
      send_ready_pct = 40;
      forced_keys[key] = 1;
      wait_first_send(key);
      core_wait(round);
      script_key(key, 1);
      begin
        host_inval_t inval;
        inval.key = key;
        inval.due = core_edges + 2;
        inval_script.push_back(inval);
      end
      script_key(key, 3);
      wait_key_sent(key);
      forced_keys.delete();
      host_hold = 0;
      send_ready_pct = 100;
      lk_script_only = 0;
      lk_enable = 0;
      settle();
    end

    // one key streaming through its miss, fill and replay
    for (int round = 0; round < 4; round++) begin
      key = make_key();
      fill_delay_min = 20 + 10 * round;
      fill_delay_max = 40 + 10 * round;
      send_ready_pct = round < 2 ? 100 : 70;
      lk_enable = 1;
      lk_script_only = 0;
      lk_hot_key = key;
      lk_hot_pct = 100;
      lk_pct = 100;
      core_wait(400);
      lk_enable = 0;
      settle();
    end

    // one key streaming through its own release while a second used fill waits behind it
    for (int round = 0; round < 2; round++) begin
      key_t second = make_key();
      key = make_key();
      fill_delay_min = 30;
      fill_delay_max = 30;
      fill_shuffle_pct = 0;
      send_ready_pct = 100;
      host_hold = 1;
      lk_enable = 1;
      lk_hot_pct = 0;
      lk_script_only = 1;
      script_key(key, 20);
      script_key(second, 3);
      wait_script();
      lk_script_only = 0;
      lk_hot_key = key;
      lk_hot_pct = 100;
      lk_pct = 100;
      lk_rekey_pct = 0;
      host_hold = 0;
      core_wait(1500);
      if (model.queues.exists(second))
        fail($sformatf("%0d sends of key %s still wait behind a stream of key %s, whose entry was never freed",
                       model.queues[second].sends.size(), key_text(second), key_text(key)));
      lk_enable = 0;
      settle();
    end

    // a lookup of the releasing key waits in the tail behind its list, while another key hits in every
    // cycle it may: lookups and released sends still take alternate cycles
    begin
      key_t   listed = make_key();
      key_t   hot = make_key();
      key_t   one[$] = '{hot};
      longint span, lookups;
      cache_keys(one);
      host_hold = 1;
      lk_enable = 1;
      lk_hot_pct = 0;
      lk_script_only = 1;
      script_key(listed, 60);
      wait_script();
      lk_enable = 0;
      core_wait(16);
      one[0] = listed;
      watch(one);
      forced_keys[listed] = 1;
      wait_first_send(listed);
      script_key(listed, 1);
      lk_script_only = 0;
      lk_hot_key = hot;
      lk_hot_pct = 100;
      lk_pct = 100;
      lk_rekey_pct = 0;
      lk_enable = 1;
      wait_key_sent(listed);
      lk_enable = 0;
      forced_keys.delete();
      watched.delete();
      host_hold = 0;
      span = figure_last - figure_first + 1;
      lookups = figure_lookups_last - figure_lookups_first;
      // the tail lookup leaves after the list, while lookup_ready may stay low for up to twelve cycles
      if (figure_sends != 61 || 2 * lookups < span - 20)
        fail($sformatf("with a lookup of the releasing key in its tail and hits offered in every cycle, %0d released sends and %0d lookups shared %0d cycles; they take alternate cycles",
                       figure_sends, lookups, span));
      note($sformatf("%0d released sends and %0d lookups in %0d cycles, one of them in the tail", figure_sends, lookups, span));
      settle();
    end
    drain();
    check_registers();
  endtask

  // ------------------------------------------------------------------ flushes and seed writes under traffic
  task automatic test_flush();
    key_t      key, neighbour;
    key_t      pair[$];
    bit [31:0] new_seed;
    int        first, second;
    watchdog_us = 40.0;
    start_run();
    traffic_defaults();
    lk_pct = 100;
    lk_new_pct = 20;
    set_span = 64;
    for (int round = 0; round < 3; round++) begin
      core_wait(700);
      csr_write_wait(A_SEED, 32'(rng.next()));
      core_wait(200);
      csr_write_wait(A_CONTROL, 32'h1);
    end

    // a seed write while the sweep of a flush still runs
    core_wait(500);
    first = csr_post(1, A_CONTROL, 32'h0000_0001);
    second = csr_post(1, A_SEED, 32'(rng.next()));
    csr_wait(second);
    core_wait(600);
    lk_enable = 0;
    drain();

    // a seed that moves a cached key to another set, with lookups of its neighbour during the write
    key = make_key();
    neighbour = key ^ 36'h1;
    pair.push_back(key);
    pair.push_back(neighbour);
    cache_keys(pair);
    do new_seed = 32'(rng.next());
    while (set_index(key, new_seed) == set_index(key, model.seed_active));
    lk_enable = 1;
    lk_hot_key = neighbour;
    lk_hot_pct = 100;
    lk_pct = 100;
    lk_rekey_pct = 0;
    core_wait(10);
    csr_write_wait(A_SEED, new_seed);
    core_wait(400);
    lk_enable = 0;
    settle();
    cache_keys(pair);
    cache_keys(pair);
    drain();
    check_registers();
  endtask

  // ------------------------------------------------------------------ resets
  // A register access is started, and a reset falls in the chosen reg_clk cycle of it
  task automatic access_then(int reg_cycles, bit [15:0] addr, bit write, bit [31:0] data, output int tag);
    tag = csr_post(write, addr, data);
    while (!(csr_busy && csr_current.tag == tag) && csr_done_tag < tag) @(posedge reg_clk);
    reg_wait(reg_cycles);
    random_phase(reg_period);
  endtask

  task automatic expect_served(int tag, string when);
    csr_wait(tag);
    if (csr_abandoned.exists(tag)) fail($sformatf("register access %s was not served", when));
  endtask

  task automatic test_core_reset();
    int tag, after;
    bit [15:0] reads[$] = '{A_ID, A_LOOKUPS, A_SEED, A_STATUS, A_CONFIG, A_HITS};
    watchdog_us = 60.0;
    start_run();
    traffic_defaults();
    lk_pct = 100;

    // mid-traffic and mid-read, in each reg_clk cycle of the read, at the minimum length or longer
    for (int offset = 0; offset <= 16; offset++) begin
      core_wait(rng.range(80, 250));
      access_then(offset, reads[offset % reads.size()], 0, 0, tag);
      random_phase(core_period);
      lk_pct = 100;
      pulse_core_reset(offset % 3 == 0 ? 8.0 * core_period : core_period * rng.range(8, 40));
      after = csr_post(0, offset % 2 ? A_ID : A_LOOKUPS);
      expect_served(tag, "in progress at a core reset");
      expect_served(after, "started at the end of a core reset");
      lk_pct = 80;
    end

    // a register access that starts while the core is in reset
    core_wait(100);
    set_core_reset(0);
    #(3.0 * core_period);
    after = csr_post(0, A_CONFIG);
    #(8.0 * core_period);
    set_core_reset(1);
    expect_served(after, "started during a core reset");

    // writes in progress at a core reset count once, before or after it; a read-back decides
    for (int offset = 0; offset < 12; offset++) begin
      bit [15:0] addr = offset % 3 == 0 ? A_SEED : offset % 3 == 1 ? A_ERROR_INJECT : A_CONTROL;
      bit [31:0] data = addr == A_CONTROL ? 32'h1 : addr == A_ERROR_INJECT ? 32'(rng.range(1, 3)) : 32'(rng.next());
      lk_enable = 0;
      settle();
      access_then(offset, addr, 1, data, tag);
      random_phase(core_period);
      ready_check_exempt = addr != A_ERROR_INJECT;
      pulse_core_reset(8.0 * core_period);
      expect_served(tag, "write in progress at a core reset");
      if (addr != A_CONTROL) read_quietly(addr);
      if (addr == A_ERROR_INJECT) csr_write_wait(A_ERROR_INJECT, 0);
      wait_until_ready(900);
      ready_check_exempt = 0;
      lk_enable = 1;
      core_wait(150);
    end

    // After a core reset, the first key parked is joined in the first slot after the fill of a second list,
    // and a miss follows in the next slot while that list starts its release. The second list is 4 to 11
    // sends long, so that the join takes each of the eight places of the write buffer in turn.
    quiet_host();
    for (int length = 4; length < 12; length++) begin
      key_t joined = make_key();
      key_t releasing = make_key();
      key_t fresh = make_key();
      lk_enable = 0;
      settle();
      random_phase(core_period);
      pulse_core_reset(8.0 * core_period);
      wait_until_ready(400);
      host_hold = 1;
      lk_enable = 1;
      lk_script_only = 1;
      script_key(joined, 1);
      wait_script();
      wait_request_for(joined);
      script_key(releasing, length);
      wait_script();
      wait_request_for(releasing);
      core_wait(20);
      fill_trigger_key = releasing;
      lookups_after_fill.push_back(make_word(joined));
      lookups_after_fill.push_back(make_word(fresh));
      forced_keys[releasing] = 1;
      wait_key_sent(releasing);
      wait_script();
      forced_keys.delete();
      host_hold = 0;
      lk_script_only = 0;
      lk_enable = 0;
      settle();
    end
    drain();
    check_registers();
  endtask

  // An access whose reg_clk edge ends a reset is served as usual; a write that a reg reset abandons is harmless here
  task automatic test_reg_reset();
    int tag, after;
    bit [15:0] reads[$] = '{A_ID, A_LOOKUPS, A_SEED, A_STATUS, A_CONFIG, A_INVALIDATIONS};
    watchdog_us = 40.0;
    start_run();
    traffic_defaults();
    for (int offset = 0; offset <= 16; offset++) begin
      bit        write = offset % 4 == 3;
      bit [15:0] addr = write ? (offset % 8 == 3 ? 16'h0040 : A_CONTROL) : reads[offset % reads.size()];
      core_wait(rng.range(40, 160));
      access_then(offset, addr, write, 0, tag);
      set_reg_reset(0);
      #(offset % 3 == 0 ? 4.0 * reg_period : reg_period * rng.range(4, 12));
      after = csr_post(0, offset % 2 ? A_CONFIG : A_LOOKUPS);
      set_reg_reset(1);
      csr_wait(tag);
      expect_served(after, "starting at the first reg_clk edge after reg_rst_n rose");
    end
    // with no access in progress
    core_wait(100);
    random_phase(reg_period);
    set_reg_reset(0);
    #(4.0 * reg_period);
    after = csr_post(0, A_ID);
    set_reg_reset(1);
    expect_served(after, "starting at the first reg_clk edge after reg_rst_n rose");
    drain();

    // a flush that waits for the sweep of the one before it when the register
    // port is reset: the next access must not take that flush's acknowledge
    lk_enable = 0;
    settle();
    read_quietly(A_LOOKUPS);
    void'(csr_post(1, A_CONTROL, 32'h1));
    access_then(12, A_CONTROL, 1, 32'h1, tag);
    set_reg_reset(0);
    #(6.0 * reg_period);
    after = csr_post(0, A_ID);
    set_reg_reset(1);
    csr_wait(tag);
    expect_served(after, "after a register port reset that cut a waiting flush");
    // the cut flush may still run, so a flush of our own follows its sweep
    core_wait(700);
    csr_write_wait(A_CONTROL, 32'h1);
    lk_enable = 1;
    drain();
    check_registers();
  endtask

  task automatic test_both_resets();
    int tag, after, core_extra, reg_extra;
    bit [15:0] reads[$] = '{A_ID, A_LOOKUPS, A_STATUS, A_CONFIG};
    watchdog_us = 50.0;
    start_run();
    traffic_defaults();
    lk_pct = 100;
    for (int offset = 0; offset <= 16; offset++) begin
      core_wait(rng.range(80, 250));
      access_then(offset, reads[offset % reads.size()], 0, 0, tag);
      core_extra = offset % 2 ? 0 : rng.range(0, 20);
      reg_extra = offset % 3 ? 0 : rng.range(0, 4);
      fork
        pulse_core_reset((8 + core_extra) * core_period);
        begin
          random_phase(core_period / 2.0);
          set_reg_reset(0);
          #((4 + reg_extra) * reg_period);
          after = csr_post(0, offset % 2 ? A_ID : A_MISSES);
          set_reg_reset(1);
        end
      join
      csr_wait(tag);
      expect_served(after, "starting at the first reg_clk edge after both resets");
    end
    drain();
    check_registers();
  endtask

  // ------------------------------------------------------------------ registers
  task automatic inject_and_check(bit [1:0] bits);
    key_t      key;
    key_t      others[$];
    key_t      one[$];
    int        set = rng.below(SETS);
    // three other keys share the set, so that the damaged way is not simply the first
    for (int index = 0; index < 3; index++) others.push_back(key_in_set(set));
    cache_keys(others);
    key = key_in_set(set);
    one.push_back(key);
    csr_write_wait(A_ERROR_INJECT, {30'b0, bits});
    read_quietly(A_ERROR_INJECT);
    cache_keys(one);
    read_quietly(A_ERROR_INJECT);
    cache_keys(one);
    cache_keys(one);
    cache_keys(others);
    read_quietly(A_PARITY_ERRORS);
    read_quietly(A_HITS);
    read_quietly(A_MISSES);
  endtask

  task automatic test_registers();
    bit [15:0] unmapped[$] = '{16'h0018, 16'h001C, 16'h00FC, 16'h0128, 16'h012C, 16'h0200, 16'h1000, 16'h8000, 16'hFFFC, 16'h0002, 16'h0101};
    int        last;
    watchdog_us = 40.0;
    start_run();
    quiet_host();

    // reset values
    check_registers();

    // read and write behaviour
    csr_write_wait(A_SEED, 32'h8765_4321);
    read_quietly(A_SEED);
    csr_write_wait(A_SEED, 32'h0000_0000);
    read_quietly(A_SEED);
    csr_write_wait(A_ID, 32'hFFFF_FFFF);
    csr_write_wait(A_CONFIG, 32'hFFFF_FFFF);
    csr_write_wait(A_STATUS, 32'hFFFF_FFFF);
    csr_write_wait(A_CONTROL, 32'hFFFF_FFFE);
    check_registers();
    csr_write_wait(A_ERROR_INJECT, 32'hFFFF_FFFC);
    read_quietly(A_ERROR_INJECT);
    csr_write_wait(A_ERROR_INJECT, 32'h0000_0003);
    read_quietly(A_ERROR_INJECT);
    csr_write_wait(A_ERROR_INJECT, 32'h0000_0000);
    read_quietly(A_ERROR_INJECT);
    check_registers();

    // back-to-back accesses
    for (int index = 0; index < 14; index++) begin
      case (index % 7)
        0: last = csr_post(0, A_ID, 0);
        1: last = csr_post(1, A_ERROR_INJECT, 32'h2);
        2: last = csr_post(0, A_ERROR_INJECT, 0);
        3: last = csr_post(1, A_ERROR_INJECT, 32'h0);
        4: last = csr_post(0, A_CONFIG, 0);
        5: last = csr_post(0, unmapped[index % unmapped.size()], 0);
        default: last = csr_post(0, A_COUNTERS + 16'(4 * (index % COUNTERS)), 0);
      endcase
    end
    csr_wait(last);

    // counters against the model after traffic of every kind
    traffic_defaults();
    dup_pct = 10;
    bogus_pct = 10;
    inval_permille = 15;
    core_wait(2500);
    drain();
    check_registers();
    foreach (unmapped[index]) begin
      csr_write_wait(unmapped[index], 32'hFFFF_FFFF);
      read_quietly(unmapped[index]);
    end
    check_registers();
    for (int index = 0; index < COUNTERS; index++) csr_write_wait(A_COUNTERS + 16'(4 * index), 32'(rng.next()));
    check_registers();

    // counters cleared during traffic, then read when idle
    traffic_defaults();
    core_wait(800);
    csr_write_wait(A_LOOKUPS, 0);
    csr_write_wait(A_HITS, 0);
    read_quietly(A_LOOKUPS);
    core_wait(400);
    drain();
    check_registers();

    // parity: tag, data and both
    quiet_host();
    inject_and_check(2'b01);
    inject_and_check(2'b10);
    inject_and_check(2'b11);
    drain();
    check_registers();
  endtask

  // ------------------------------------------------------------------ everything mixed, knobs redrawn in phases
  task automatic test_random();
    watchdog_us = 60.0;
    start_run();
    traffic_defaults();
    for (int phase = 0; phase < 14; phase++) begin
      random_knobs();
      core_wait(rng.range(300, 700));
      case (rng.below(10))
        0: read_quietly(A_LOOKUPS);
        1: read_quietly(A_COUNTERS + 16'(4 * rng.below(COUNTERS)));
        2: read_quietly(A_STATUS);
        3: csr_write_wait(A_CONTROL, 32'h1);
        4: csr_write_wait(A_SEED, 32'(rng.next()));
        5: csr_write_wait(A_COUNTERS + 16'(4 * rng.below(COUNTERS)), 0);
        default: ;
      endcase
    end
    drain();
    check_registers();
  endtask

  // ------------------------------------------------------------------ ways out of service
  task automatic need_way_disable();
    if (!model.ways_present) begin
      fail($sformatf("run %s needs WAY_DISABLE, which this build leaves out", then_name));
      finish_run();
    end
  endtask

  // A quiet block, then a WAY_DISABLE write and its read-back
  task automatic write_ways(bit [3:0] off, bit [31:0] upper = 0);
    lk_enable = 0;
    settle();
    csr_write_wait(A_WAY_DISABLE, upper & 32'hFFFF_FFF0 | 32'(off));
    read_quietly(A_WAY_DISABLE);
    wait_until_ready(1000);
  endtask

  task automatic cache_one(key_t key);
    key_t one[$] = '{key};
    cache_keys(one);
  endtask

  // The host answers the next misses of these keys with new mappings
  function automatic void remap(key_t keys[$]);
    foreach (keys[index]) host_map[keys[index]] = 48'(rng.next());
  endfunction

  // Every way holds a key of the set. Then the mask leaves some of them in ways out of service, which keep
  // their lines but must never hit. The keys are looked up again one at a time with new mappings, and more
  // keys follow, so that every fill chooses among the ways in service and evictions follow the steering.
  task automatic ways_round(bit [3:0] off);
    int     set = rng.below(SETS);
    key_t   held[$];
    key_t   extra[$];
    longint evicted = model.evictions;
    write_ways(0);
    for (int way = 0; way < WAYS; way++) held.push_back(key_in_set(set));
    cache_keys(held);
    write_ways(off, 32'(rng.next()));
    remap(held);
    foreach (held[index]) cache_one(held[index]);
    for (int index = 0; index < 3; index++) begin
      extra.push_back(key_in_set(set));
      // the first newcomer takes a damaged line, which must still be in service
      if (index == 0) csr_write_wait(A_ERROR_INJECT, 32'(rng.range(1, 3)));
      cache_one(extra[index]);
      cache_one(held[rng.below(held.size())]);
    end
    foreach (extra[index]) held.push_back(extra[index]);
    for (int index = 0; index < held.size(); index++) cache_one(held[rng.below(held.size())]);

    // a burst over two sets with fills in any order
    traffic_defaults();
    set_base = set < SETS - 1 ? set : SETS - 2;
    set_span = 2;
    pool.delete();
    pool_limit = 12;
    lk_new_pct = 10;
    inval_permille = 10;
    core_wait(400);
    lk_enable = 0;
    quiet_host();
    settle();
    note($sformatf("ways out of service %b: %0d evictions", off, model.evictions - evicted));
  endtask

  // With every way out of service: every lookup misses, lists still leave in order, nothing is cached and
  // an armed ERROR_INJECT stays armed
  task automatic ways_all_off();
    key_t keys[$];
    write_ways(4'hF);
    csr_write_wait(A_ERROR_INJECT, 32'h3);
    for (int index = 0; index < 6; index++) keys.push_back(key_in_set(rng.below(4)));
    cache_keys(keys);
    cache_keys(keys);
    read_quietly(A_ERROR_INJECT);
    traffic_defaults();
    set_span = 4;
    pool_limit = 24;
    core_wait(800);
    lk_enable = 0;
    quiet_host();
    settle();
    core_wait(20);
    read_quietly(A_ERROR_INJECT);
    for (int index = 0; index < COUNTERS; index++) read_quietly(A_COUNTERS + 16'(4 * index));

    // back in service, the armed bits go with the next fill
    write_ways(0);
    keys.delete();
    keys.push_back(make_key());
    cache_keys(keys);
    read_quietly(A_ERROR_INJECT);
    cache_keys(keys);
    core_wait(20);
    read_quietly(A_PARITY_ERRORS);
  endtask

  task automatic test_ways();
    bit [3:0] masks[$] = '{4'h1, 4'h2, 4'h4, 4'h8, 4'h3, 4'h5, 4'h6, 4'h9, 4'hA, 4'hC, 4'hF, 4'h7, 4'hB, 4'hD, 4'hE};
    need_way_disable();
    quiet_host();
    lk_enable = 0;

    // the register: reset value, reserved bits, back-to-back accesses
    settle();
    read_quietly(A_WAY_DISABLE);
    write_ways(4'hA, 32'hFFFF_FFF0);
    write_ways(4'h0, 32'h1234_5670);
    for (int index = 0; index < 4; index++) void'(csr_post(index % 2, A_WAY_DISABLE, 32'(index + 5)));
    read_quietly(A_WAY_DISABLE);
    wait_until_ready(1000);

    // each way alone, each pair, three at a time, all four
    foreach (masks[index]) ways_round(masks[index]);
    ways_all_off();

    // a core reset puts every way back in service
    write_ways(4'h6);
    begin
      key_t keys[$];
      int   set = rng.below(SETS);
      for (int way = 0; way < WAYS; way++) keys.push_back(key_in_set(set));
      cache_keys(keys);
      random_phase(core_period);
      pulse_core_reset(8.0 * core_period);
      wait_until_ready(400);
      read_quietly(A_WAY_DISABLE);
      cache_keys(keys);
      cache_keys(keys);
    end
    drain();
    check_registers();
    read_quietly(A_WAY_DISABLE);
  endtask

  // Mask writes while lookups stream, while a flush sweeps and next to seed writes
  task automatic test_way_flush();
    bit [3:0] masks[$] = '{4'h5, 4'h8, 4'h3, 4'h0};
    int       last;
    need_way_disable();
    traffic_defaults();
    lk_pct = 100;
    lk_new_pct = 20;
    set_span = 4;
    foreach (masks[index]) begin
      core_wait(600);
      csr_write_wait(A_WAY_DISABLE, 32'(masks[index]));
    end

    // a flush already sweeping, then a mask write, and the other way round
    core_wait(500);
    void'(csr_post(1, A_CONTROL, 32'h1));
    last = csr_post(1, A_WAY_DISABLE, 32'h9);
    csr_wait(last);
    core_wait(600);
    void'(csr_post(1, A_WAY_DISABLE, 32'h4));
    last = csr_post(1, A_CONTROL, 32'h1);
    csr_wait(last);
    core_wait(600);

    // a seed write and a mask write back to back, in both orders
    void'(csr_post(1, A_SEED, 32'(rng.next())));
    last = csr_post(1, A_WAY_DISABLE, 32'h6);
    csr_wait(last);
    core_wait(600);
    void'(csr_post(1, A_WAY_DISABLE, 32'h1));
    last = csr_post(1, A_SEED, 32'(rng.next()));
    csr_wait(last);
    core_wait(600);
    lk_enable = 0;
    drain();
    check_registers();
    read_quietly(A_WAY_DISABLE);
  endtask

  // Random traffic with masks drawn among the other register actions
  task automatic test_way_random();
    need_way_disable();
    traffic_defaults();
    for (int phase = 0; phase < 10; phase++) begin
      random_knobs();
      core_wait(rng.range(300, 600));
      case (rng.below(6))
        0: csr_write_wait(A_CONTROL, 32'h1);
        1: csr_write_wait(A_SEED, 32'(rng.next()));
        2: read_quietly(A_WAY_DISABLE);
        default: csr_write_wait(A_WAY_DISABLE, 32'(rng.below(16)));
      endcase
    end
    drain();
    check_registers();
    read_quietly(A_WAY_DISABLE);
  endtask

  // ------------------------------------------------------------------ planted lines
  typedef struct {
    longint    ns;
    string     name;
    int        way;
    bit        tag_ram;
    int        set;      // the cache set, bank and SRAM address together
    bit [63:0] word;
  } plant_t;

  plant_t plants[$];

  function automatic bit [63:0] hex_value(string text, output bit bad);
    bit [63:0] value = 0;
    bad = text.len() == 0 || text.len() > 16;
    for (int index = 0; index < text.len(); index++) begin
      byte c = text.getc(index);
      if (c >= "0" && c <= "9") value = {value[59:0], 4'(c - "0")};
      else if (c >= "a" && c <= "f") value = {value[59:0], 4'(c - "a" + 10)};
      else if (c >= "A" && c <= "F") value = {value[59:0], 4'(c - "A" + 10)};
      else bad = 1;
    end
    return value;
  endfunction

  function automatic bit decimal(string text);
    if (text.len() == 0) return 0;
    for (int index = 0; index < text.len(); index++)
      if (text.getc(index) < "0" || text.getc(index) > "9") return 0;
    return 1;
  endfunction

  function automatic bit starts_with(string text, string head);
    return text.len() >= head.len() && text.substr(0, head.len() - 1) == head;
  endfunction

  // The SRAM that a plant names. With 512 sets the bare u_wayN.u_tag_ram is a suffix of both banks' paths,
  // so the name must give the bank: u_eac.u_wayN... for the low one, g_high.u_wayN... for the high one.
  function automatic bit plant_instance(string name, output int way, output bit tag_ram, output int bank);
    string rest = name;
    way = 0;
    tag_ram = 0;
    bank = 0;
    if (SETS == 512) begin
      if (starts_with(rest, "u_eac.")) rest = rest.substr(6, rest.len() - 1);
      else if (!starts_with(rest, "g_high.")) return 0;
      if (starts_with(rest, "g_high.")) begin
        bank = 1;
        rest = rest.substr(7, rest.len() - 1);
      end
    end
    if (rest.len() < 16 || !starts_with(rest, "u_way") || rest.getc(5) < "0" || rest.getc(5) > "3") return 0;
    way = rest.getc(5) - "0";
    tag_ram = rest.substr(6, rest.len() - 1) == ".u_tag_ram";
    return tag_ram || rest.substr(6, rest.len() - 1) == ".u_data_ram";
  endfunction

  // +plant=NS:INSTANCE:SET:WORD,... as the SRAM models read it
  function automatic void read_plants();
    string text;
    string fields[$];
    string field = "";
    if (!$value$plusargs("plant=%s", text)) return;
    if (text.len() > 1024) fail("+plant is longer than the 1024 characters that the SRAM models read");
    for (int index = 0; index <= text.len(); index++) begin
      byte c = index < text.len() ? text.getc(index) : ",";
      if (c == ":" || c == ",") begin
        fields.push_back(field);
        field = "";
      end else field = $sformatf("%s%c", field, c);
      if (c == ",") begin
        plant_t entry;
        int     bank;
        bit     bad = fields.size() != 4;
        if (!bad) begin
          entry.ns = fields[0].atoi();
          entry.name = fields[1];
          entry.set = fields[2].atoi();
          entry.word = hex_value(fields[3], bad);
          bad |= !decimal(fields[0]) || !decimal(fields[2]) || entry.set > 255;
          bad |= !plant_instance(entry.name, entry.way, entry.tag_ram, bank);
          entry.set += 256 * bank;
          // the 27-bit tag of 512 sets leaves bit 27 of the tag word at 0
          bad |= SETS == 512 && entry.tag_ram && entry.word[27];
          if (!bad && plants.size() > 0 && entry.ns < plants[plants.size() - 1].ns) bad = 1;
        end
        if (bad)
          fail($sformatf("+plant entry %0d is not NS:INSTANCE:SET:HEX in order of time, with INSTANCE %s", plants.size() + 1,
                         SETS == 512 ? "u_eac.u_wayN or g_high.u_wayN, then .u_tag_ram or .u_data_ram, and tag bit 27 low"
                                     : "u_wayN.u_tag_ram or u_wayN.u_data_ram"));
        else plants.push_back(entry);
        fields.delete();
      end
    end
  endfunction

  function automatic bit tag_parity_good(bit [33:0] word);
    return word[30] == ^word[6:0] && word[31] == ^word[13:7] && word[32] == ^word[20:14] &&
           word[33] == ^{word[27:21], word[28]};
  endfunction

  function automatic bit data_parity_good(bit [63:0] word);
    for (int index = 0; index < 6; index++)
      if (word[48 + index] != ^word[8 * index +: 8]) return 0;
    return 1;
  endfunction

  // Wait for the time of the plants, which the SRAM models make on their own, and tell the model about them.
  // The keys and ways of the planted lines are returned.
  task automatic plant_lines(longint ns, output key_t keys[$], output int ways[$]);
    keys.delete();
    ways.delete();
    if ($realtime > real'(ns)) begin
      fail($sformatf("the plants of %0d ns come too late: the bench was ready at %0.1f ns", ns, $realtime));
      return;
    end
    note($sformatf("ready for the plants of %0d ns at %0.1f ns", ns, $realtime));
    #(real'(ns) - $realtime);
    core_wait(2);
    foreach (plants[index]) begin
      plant_t    tag;
      bit [63:0] data;
      bit        have_data = 0;
      bit        good;
      key_t      key;
      if (plants[index].ns != ns || !plants[index].tag_ram) continue;
      tag = plants[index];
      foreach (plants[other])
        if (plants[other].ns == ns && !plants[other].tag_ram && plants[other].way == tag.way && plants[other].set == tag.set) begin
          data = plants[other].word;
          have_data = 1;
        end
      good = tag_parity_good(tag.word[33:0]) && (!have_data || data_parity_good(data));
      if (good && !have_data && !model.cache.off[tag.way])
        fail($sformatf("bench: the line planted in set %0d of way %0d has good tag parity and needs its data word", tag.set, tag.way));
      key = key_for_set(tag.word[27:0], tag.set, model.seed_active);
      if (tag.word[28]) model.cache.plant(set_t'(tag.set), tag.way, key, have_data ? data[47:0] : '0, good);
      else model.cache.unplant(set_t'(tag.set), tag.way);
      keys.push_back(key);
      ways.push_back(tag.way);
    end
  endtask

  // Look a planted key up twice, with the parity errors read when quiet
  task automatic check_planted(key_t key);
    key_t one[$] = '{key};
    remap(one);
    cache_one(key);
    core_wait(20);
    read_quietly(A_PARITY_ERRORS);
    cache_one(key);
    core_wait(20);
    read_quietly(A_HITS);
    read_quietly(A_MISSES);
  endtask

  // Planted lines: way 0 is out of service at the first time and in service at the second, with the same
  // plants both times. Then the four faults of the design review, the two without plants directed here.
  task automatic test_way_lines();
    longint times[$];
    key_t   keys[$];
    int     ways[$];
    bit     out_good = 0, out_bad = 0, in_good = 0, in_bad = 0;
    need_way_disable();
    read_plants();
    foreach (plants[index])
      if (times.size() == 0 || times[times.size() - 1] != plants[index].ns) times.push_back(plants[index].ns);
    if (times.size() != 2) begin
      fail($sformatf("run %s needs plants at two times; +plant gives %0d", then_name, times.size()));
      return;
    end
    quiet_host();
    lk_enable = 0;

    // after the mask write's flush, the first fill of a fresh set must not take way 0
    write_ways(4'h1);
    for (int index = 0; index < 4; index++) begin
      key_t key = key_in_set(rng.below(SETS));
      cache_one(key);
      cache_one(key);
    end
    settle();

    plant_lines(times[0], keys, ways);
    foreach (keys[index]) begin
      int  set = set_index(keys[index], model.seed_active);
      bit  good = !model.cache.bad_parity[set][ways[index]];
      if (ways[index] != 0) fail("bench: the first plants must be in way 0, which is out of service");
      out_good |= good;
      out_bad |= !good;
      check_planted(keys[index]);
    end

    write_ways(4'h0);
    plant_lines(times[1], keys, ways);
    foreach (keys[index]) begin
      int  set = set_index(keys[index], model.seed_active);
      bit  good = !model.cache.bad_parity[set][ways[index]];
      in_good |= good;
      in_bad |= !good;
      check_planted(keys[index]);
    end
    if (!(out_good && out_bad && in_good && in_bad))
      fail("bench: the plants must give a line with good and one with bad parity at each time");

    // every way out of service: a fill leaves both ERROR_INJECT bits armed
    write_ways(4'hF);
    csr_write_wait(A_ERROR_INJECT, 32'h3);
    begin
      key_t key = make_key();
      cache_one(key);
      read_quietly(A_ERROR_INJECT);
      write_ways(4'h0);
      cache_one(key);
      read_quietly(A_ERROR_INJECT);
      cache_one(key);
      core_wait(20);
      read_quietly(A_PARITY_ERRORS);
    end
    drain();
    check_registers();
    read_quietly(A_WAY_DISABLE);
  endtask

  // ------------------------------------------------------------------ parity way log
  // A set with no valid line in a way in service, under the current seed
  function automatic int empty_set();
    for (int attempt = 0; attempt < 1000; attempt++) begin
      int set = rng.below(SETS);
      bit empty = 1;
      for (int way = 0; way < WAYS; way++)
        if (model.cache.valid[set][way] && !model.cache.off[way]) empty = 0;
      if (empty) return set;
    end
    return -1;
  endfunction

  // A cached line with a bad parity in the chosen way. The lower ways of an empty set take keys first, so
  // the fill rule puts the armed fill into that way. The damaged key is returned.
  task automatic damage_way(int way, bit [1:0] inject, output key_t key);
    int   set = empty_set();
    key_t lower[$];
    key = '0;
    if (set < 0) begin
      fail("bench: no set without valid lines found");
      return;
    end
    for (int other = 0; other < way; other++) lower.push_back(key_in_set(set));
    if (lower.size() > 0) cache_keys(lower);
    key = key_in_set(set);
    csr_write_wait(A_ERROR_INJECT, {30'b0, inject});
    cache_one(key);
    if (model.cache.find(key, model.seed_active) != way || !model.cache.bad_parity[set][way])
      fail($sformatf("bench: the armed fill of key %s did not take way %0d of set %0d", key_text(key), way, set));
    // hits in the lower ways, which must set nothing
    if (lower.size() > 0) cache_keys(lower);
  endtask

  // One lookup of a key whose line fails parity, and its fill, which repairs the line
  task automatic fail_parity(key_t key);
    cache_one(key);
    core_wait(20);
  endtask

  // PARITY_WAYS read when the block is idle, against the value that the case expects as well as the model
  task automatic parity_ways_is(bit [3:0] value, string when);
    bit [31:0] data;
    core_wait(20);
    csr_read(A_PARITY_WAYS, data);
    if (data != {28'b0, value})
      fail($sformatf("PARITY_WAYS reads 0x%08h %s, expected 0x%08h", data, when, value));
  endtask

  // Each way's bit from tag and from data parity, clears of one bit and of all, writes that leave the log,
  // a damaged line in a way out of service, and a clear while lookups keep failing parity
  task automatic test_parity_log();
    key_t key;
    need_way_disable();
    quiet_host();
    lk_enable = 0;
    settle();
    csr_write_wait(A_PARITY_WAYS, 32'hFFFF_FFFF);
    parity_ways_is(4'h0, "after a clear of every bit");
    csr_write_wait(A_PARITY_WAYS, 32'hFFFF_FFF0);
    parity_ways_is(4'h0, "after a write of the reserved bits");

    // tag parity in each way: the fill that stores the bad word sets nothing, the lookup that finds it does
    for (int way = 0; way < WAYS; way++) begin
      damage_way(way, 2'b01, key);
      parity_ways_is(4'((1 << way) - 1), $sformatf("after the damaged fill of way %0d", way));
      fail_parity(key);
      parity_ways_is(4'((2 << way) - 1), $sformatf("after a tag parity error in way %0d", way));
      read_quietly(A_PARITY_ERRORS);
    end

    // a write of 0 or of reserved bits changes nothing, a write of 1 clears that bit alone
    csr_write_wait(A_PARITY_WAYS, 32'h0);
    parity_ways_is(4'hF, "after a write of 0");
    csr_write_wait(A_PARITY_WAYS, 32'hFFFF_FFF0);
    parity_ways_is(4'hF, "after a write of the reserved bits");
    csr_write_wait(A_PARITY_WAYS, 32'h2);
    parity_ways_is(4'hD, "after a clear of bit 1");
    csr_write_wait(A_PARITY_WAYS, 32'h9);
    parity_ways_is(4'h4, "after a clear of bits 0 and 3");
    csr_write_wait(A_PARITY_WAYS, 32'hFFFF_FFFF);
    parity_ways_is(4'h0, "after a clear of every bit");

    // data parity in each way, each bit cleared on its own
    for (int way = WAYS - 1; way >= 0; way--) begin
      damage_way(way, 2'b10, key);
      parity_ways_is(4'h0, $sformatf("after hits in ways below %0d and the damaged fill of way %0d", way, way));
      fail_parity(key);
      parity_ways_is(4'(1 << way), $sformatf("after a data parity error in way %0d", way));
      csr_write_wait(A_PARITY_WAYS, 32'(1 << way));
      parity_ways_is(4'h0, $sformatf("after a clear of bit %0d", way));
    end

    // flush, SEED and WAY_DISABLE writes leave the log, and a way taken out of service keeps its bit
    damage_way(0, 2'b01, key);
    fail_parity(key);
    damage_way(2, 2'b11, key);
    fail_parity(key);
    parity_ways_is(4'h5, "after parity errors in ways 0 and 2");
    csr_write_wait(A_CONTROL, 32'h1);
    wait_until_ready(1000);
    parity_ways_is(4'h5, "after a flush");
    csr_write_wait(A_SEED, 32'(rng.next()));
    wait_until_ready(1000);
    parity_ways_is(4'h5, "after a SEED write");
    write_ways(4'h1);
    parity_ways_is(4'h5, "after way 0 was taken out of service");
    write_ways(4'h0);
    parity_ways_is(4'h5, "after way 0 came back");
    csr_write_wait(A_PARITY_WAYS, 32'h5);
    parity_ways_is(4'h0, "after a clear of bits 0 and 2");

    // a damaged line left in a way taken out of service neither counts nor sets its bit
    damage_way(3, 2'b01, key);
    write_ways(4'h8);
    fail_parity(key);
    read_quietly(A_PARITY_ERRORS);
    parity_ways_is(4'h0, "after a lookup of a key whose damaged line lies in way 3, out of service");
    write_ways(4'h0);

    // a clear of bit 2 while lookups of a key with a damaged line in way 2 keep coming: they join its
    // held fill, each fails parity again, and the bit reads 1 once the block is idle
    damage_way(2, 2'b01, key);
    host_hold = 1;
    lk_enable = 1;
    lk_script_only = 1;
    script_key(key, 160);
    while (lk_script.size() > 140) @(posedge core_clk);
    csr_write_wait(A_PARITY_WAYS, 32'h4);
    if (lk_script.size() == 0) fail("bench: every lookup of the damaged key was accepted before the clear was acknowledged");
    else note($sformatf("clear of bit 2 acknowledged with %0d lookups of the damaged key still to come", lk_script.size()));
    wait_script();
    forced_keys[key] = 1;
    host_hold = 0;
    wait_key_sent(key);
    forced_keys.delete();
    lk_script_only = 0;
    lk_enable = 0;
    settle();
    parity_ways_is(4'h4, "after a clear of bit 2 while parity errors in way 2 kept arriving");
    read_quietly(A_PARITY_ERRORS);
    csr_write_wait(A_PARITY_WAYS, 32'h4);

    drain();
    check_registers();
    read_quietly(A_PARITY_WAYS);
    read_quietly(A_WAY_DISABLE);
  endtask

  // Lines planted with bad tag parity while way 2 is out of service. Each planted key is looked up once,
  // and sets the bits of the ways in service that hold it and never bit 2.
  task automatic test_parity_plants();
    longint   ns = -1;
    key_t     keys[$];
    int       ways[$];
    key_t     done[$];
    bit [3:0] expected = 0;
    bit       alone_out = 0, beside_out = 0, several = 0;
    need_way_disable();
    read_plants();
    foreach (plants[index]) begin
      if (ns >= 0 && plants[index].ns != ns) fail($sformatf("run %s needs plants at one time", then_name));
      ns = plants[index].ns;
    end
    if (ns < 0) begin
      fail($sformatf("run %s needs plants", then_name));
      return;
    end
    quiet_host();
    lk_enable = 0;
    write_ways(4'h4);
    csr_write_wait(A_PARITY_WAYS, 32'hF);
    parity_ways_is(4'h0, "before the plants");

    plant_lines(ns, keys, ways);
    foreach (keys[index]) begin
      key_t     key = keys[index];
      int       set = set_index(key, model.seed_active);
      bit [3:0] bits = 0;
      int       in_service = 0;
      bit       any_off = 0;
      bit       seen = 0;
      foreach (done[other]) if (done[other] == key) seen = 1;
      if (seen) continue;
      done.push_back(key);
      foreach (keys[other])
        if (keys[other] == key) begin
          if (!model.cache.bad_parity[set][ways[other]]) fail("bench: every line of this case must be planted with bad parity");
          if (!model.cache.off[ways[other]]) begin
            bits[ways[other]] = 1;
            in_service++;
          end else any_off = 1;
        end
      alone_out |= in_service == 0;
      beside_out |= in_service > 0 && any_off;
      several |= in_service > 1;
      fail_parity(key);
      read_quietly(A_PARITY_ERRORS);
      expected |= bits;
      parity_ways_is(expected, $sformatf("after a lookup of key %s, whose ways in service hold it in %b", key_text(key), bits));
    end
    if (!(alone_out && beside_out && several))
      fail("bench: the plants must give a key in ways out of service alone, one beside a way in service and one in two ways in service");

    // way 2 comes back empty, and the log stays
    write_ways(4'h0);
    parity_ways_is(expected, "after way 2 came back into service");
    csr_write_wait(A_PARITY_WAYS, 32'hF);
    drain();
    check_registers();
    read_quietly(A_PARITY_WAYS);
  endtask

  // The register port reset alone keeps the log and the core reset alone clears it. Each is followed by a
  // read that starts at the first reg_clk edge after the reset ends.
  task automatic test_parity_resets();
    key_t key;
    int   after;
    need_way_disable();
    quiet_host();
    lk_enable = 0;
    settle();
    csr_write_wait(A_PARITY_WAYS, 32'hF);
    damage_way(1, 2'b01, key);
    fail_parity(key);
    damage_way(2, 2'b10, key);
    fail_parity(key);
    parity_ways_is(4'h6, "before the resets");

    // register port reset alone
    random_phase(reg_period);
    set_reg_reset(0);
    #(4.0 * reg_period);
    after = csr_post(0, A_PARITY_WAYS);
    set_reg_reset(1);
    expect_served(after, "starting at the first reg_clk edge after reg_rst_n rose");
    if (csr_result.exists(after) && csr_result[after] != 32'h6)
      fail($sformatf("PARITY_WAYS reads 0x%08h at the first reg_clk edge after a register port reset, expected 0x00000006",
                     csr_result[after]));
    parity_ways_is(4'h6, "after a register port reset");

    // core reset alone, at its minimum length
    csr_wait_core_release = 1;
    after = csr_post(0, A_PARITY_WAYS);
    random_phase(core_period);
    pulse_core_reset(8.0 * core_period);
    expect_served(after, "starting at the first reg_clk edge after core_rst_n rose");
    if (csr_result.exists(after) && csr_result[after] != 32'h0)
      fail($sformatf("PARITY_WAYS reads 0x%08h at the first reg_clk edge after a core reset, expected 0x00000000",
                     csr_result[after]));
    wait_until_ready(400);

    // and the log works again
    damage_way(3, 2'b01, key);
    fail_parity(key);
    parity_ways_is(4'h8, "after a parity error in way 3 after the core reset");
    csr_write_wait(A_PARITY_WAYS, 32'h8);
    drain();
    check_registers();
    read_quietly(A_PARITY_WAYS);
  endtask

  // ------------------------------------------------------------------ capacity: four keys in each of 512 sets
  function automatic void shuffle(ref key_t keys[$]);
    for (int index = keys.size() - 1; index > 0; index--) begin
      int   other = rng.below(index + 1);
      key_t held = keys[index];
      keys[index] = keys[other];
      keys[other] = held;
    end
  endfunction

  // Every key looked up once, in order, with the host quick, until all has left
  task automatic look_up_all(key_t keys[$]);
    lk_enable = 1;
    lk_script_only = 1;
    foreach (keys[index]) script_key(keys[index], 1);
    wait_script(12 * keys.size());
    settle(20000);
    lk_script_only = 0;
    lk_enable = 0;
  endtask

  // 2,048 keys chosen by the 512-set hash under a seed with rotation 7, four to each set. With 512 sets they
  // all stay cached and every read-back hits. With 256 sets the same keys overfill the cache, and the model
  // predicts each eviction and so each miss of the read-back.
  task automatic test_capacity();
    key_t      keys[$];
    bit        taken[key_t];
    bit [31:0] data;
    longint    evicted, hits, misses;
    quiet_host();
    lk_enable = 0;
    settle();
    // rotation 7, the last item of the hash's rotation, which no other case is sure to reach
    csr_write_wait(A_SEED, {1'b0, 3'd7, 28'(rng.next())});
    wait_until_ready(1000);
    for (int set = 0; set < 512; set++)
      for (int way = 0; way < WAYS; way++) begin
        key_t key;
        do key = key_for_set(28'(rng.next()), set, model.seed_active, 512);
        while (taken.exists(key));
        taken[key] = 1;
        keys.push_back(key);
      end
    shuffle(keys);

    // fill
    evicted = model.evictions;
    look_up_all(keys);
    note($sformatf("capacity: %0d keys filled with %0d evictions", keys.size(), model.evictions - evicted));

    // read back in another order, with the counters cleared
    shuffle(keys);
    csr_write_wait(A_HITS, 0);
    csr_write_wait(A_MISSES, 0);
    evicted = model.evictions;
    hits = model.total[C_HITS];
    misses = model.total[C_MISSES];
    look_up_all(keys);
    hits = model.total[C_HITS] - hits;
    misses = model.total[C_MISSES] - misses;
    core_wait(20);
    csr_read(A_HITS, data);
    note($sformatf("capacity: read-back of %0d keys gave %0d hits and %0d misses (HITS reads %0d), %0d evictions",
                   keys.size(), hits, misses, data, model.evictions - evicted));
    if (SETS == 512 && (data != keys.size() || hits != keys.size() || misses != 0))
      fail($sformatf("the read-back of %0d keys, four to each of the 512 sets, gave HITS %0d; every lookup must hit",
                     keys.size(), data));
    read_quietly(A_MISSES);

    // a fifth key in every set evicts the pseudo-LRU victim that the read-back left, and the first keys
    // are read back once more, so a victim chosen from the wrong bits shows as a miss the model does not expect
    begin
      key_t fifth[$];
      for (int set = 0; set < 512; set++) begin
        key_t key;
        do key = key_for_set(28'(rng.next()), set, model.seed_active, 512);
        while (taken.exists(key));
        taken[key] = 1;
        fifth.push_back(key);
      end
      shuffle(fifth);
      evicted = model.evictions;
      look_up_all(fifth);
      misses = model.total[C_MISSES];
      look_up_all(keys);
      note($sformatf("capacity: a fifth key in each set made %0d evictions, and %0d of the first keys then missed",
                     model.evictions - evicted, model.total[C_MISSES] - misses));
    end
    drain();
    check_registers();
  endtask

  // ------------------------------------------------------------------ fills and invalidations, then lookups of the same index in each bank
  // With 512 sets, set[8] picks the bank, and both banks of an index share the SRAM address. A fill or an
  // invalidation writes its own bank at S3, while the lookups right behind it read that address in the same
  // or the other bank. The grades have one bank, so there the same steps meet in one set.
  task automatic test_bank_hazards();
    int gap_min = 1000, gap_max = 0;
    quiet_host();
    lk_enable = 0;
    settle();
    for (int round = 0; round < 8; round++) begin
      int    index = rng.below(256);
      int    near_set = SETS == 512 && round % 2 ? index + 256 : index;
      int    far_set = SETS == 512 ? near_set ^ 256 : near_set;
      bit    fill_first = round % 4 < 2;
      key_t  near[$];
      key_t  far[$];
      key_t  target;
      word_t behind[$];
      int    waited = 0;

      // every way of both banks at this index holds a key
      for (int way = 0; way < WAYS; way++) begin
        near.push_back(key_in_set(near_set));
        far.push_back(key_in_set(far_set));
      end
      cache_keys(far);
      cache_keys(near);

      // the lookups, alternating between the banks, the first of them in the other bank every second round
      for (int way = 0; way < WAYS; way++) begin
        if (round % 4 == 1 || round % 4 == 2) begin
          behind.push_back(make_word(far[way]));
          behind.push_back(make_word(near[way]));
        end else begin
          behind.push_back(make_word(near[way]));
          behind.push_back(make_word(far[way]));
        end
      end

      trigger_cycle = -1;
      trigger_gap = -1;
      lk_enable = 1;
      lk_script_only = 1;
      if (fill_first) begin
        // a fifth key of the near set, whose fill evicts one of the four
        target = key_in_set(near_set);
        host_hold = 1;
        script_key(target, 1);
        wait_script();
        wait_request_for(target);
        core_wait(10);
        behind.push_back(make_word(target));
        fill_trigger_key = target;
        foreach (behind[position]) lookups_after_fill.push_back(behind[position]);
        forced_keys[target] = 1;
      end else begin
        host_inval_t inval;
        target = near[rng.below(WAYS)];
        behind.push_front(make_word(target));
        inval_trigger_key = target;
        foreach (behind[position]) lookups_after_inval.push_back(behind[position]);
        inval.key = target;
        inval.due = 0;
        inval_script.push_back(inval);
      end
      while ((lookups_after_fill.size() > 0 || lookups_after_inval.size() > 0) && waited < 400) begin
        @(posedge core_clk);
        waited++;
      end
      if (waited >= 400) fail($sformatf("bench: the %s of key %s did not transfer", fill_first ? "fill" : "invalidation", key_text(target)));
      wait_script();
      forced_keys.delete();
      host_hold = 0;
      lk_script_only = 0;
      lk_enable = 0;
      settle();
      if (trigger_gap >= 0) begin
        if (trigger_gap < gap_min) gap_min = trigger_gap;
        if (trigger_gap > gap_max) gap_max = trigger_gap;
      end

      // the lines left in both banks, looked up again
      cache_keys(near);
      cache_keys(far);
    end
    note($sformatf("bank hazards: the first lookup behind the fill or invalidation was accepted %0d to %0d cycles after it", gap_min, gap_max));

    // the sweep clears both banks of an index
    begin
      int   index = rng.below(256);
      key_t both[$];
      for (int way = 0; way < WAYS; way++) begin
        both.push_back(key_in_set(index));
        if (SETS == 512) both.push_back(key_in_set(index + 256));
      end
      cache_keys(both);
      csr_write_wait(A_CONTROL, 32'h1);
      wait_until_ready(1000);
      cache_keys(both);
      cache_keys(both);
    end
    drain();
    check_registers();
  endtask

  // ------------------------------------------------------------------ PARITY_WAYS read and cleared next to the event
  // One lookup of a damaged key, returning at the edge that accepts it
  task automatic accept_damaged(key_t key);
    lk_enable = 1;
    lk_script_only = 1;
    script_key(key, 1);
    while (lk_script.size() > 0) @(posedge core_clk);
  endtask

  // The lookup that fails parity is accepted a few cycles before a read or clear of PARITY_WAYS starts,
  // while one is in progress, or right after a clear's acknowledge. An event accepted before the start
  // must be seen or cleared, and one after the acknowledge must stay.
  task automatic test_parity_window();
    key_t      key;
    bit [31:0] data;
    int        tag;
    realtime   accepted;
    real       lead_min = 1.0e9, lead_max = 0.0;
    quiet_host();
    lk_enable = 0;
    settle();
    csr_write_wait(A_PARITY_WAYS, 32'hF);
    parity_ways_is(4'h0, "before the window case");
    for (int way = 0; way < WAYS; way++) begin
      bit [1:0] inject = way % 2 ? 2'b10 : 2'b01;
      bit [3:0] mask = 4'(1 << way);

      // a read that starts right after the event sees it
      damage_way(way, inject, key);
      accept_damaged(key);
      accepted = $realtime;
      csr_read(A_PARITY_WAYS, data);
      begin
        real lead = csr_start_time + reg_period / 2.0 - accepted;
        if (lead < lead_min) lead_min = lead;
        if (lead > lead_max) lead_max = lead;
        if (data != {28'b0, mask})
          fail($sformatf("PARITY_WAYS read that started %0.3f ns after a lookup failed parity in way %0d returned 0x%08h, expected 0x%08h",
                         lead, way, data, {28'b0, mask}));
      end
      settle();
      csr_write_wait(A_PARITY_WAYS, 32'(mask));

      // a clear that starts right after the event clears it
      damage_way(way, inject, key);
      accept_damaged(key);
      accepted = $realtime;
      csr_write_wait(A_PARITY_WAYS, 32'(mask));
      begin
        real lead = csr_start_time + reg_period / 2.0 - accepted;
        if (lead < lead_min) lead_min = lead;
        if (lead > lead_max) lead_max = lead;
      end
      settle();
      parity_ways_is(4'h0, $sformatf("after a clear that started right after a parity error in way %0d", way));

      // an event right after a clear's acknowledge stays
      damage_way(way, inject, key);
      csr_write_wait(A_PARITY_WAYS, 32'(mask));
      accept_damaged(key);
      settle();
      parity_ways_is(mask, $sformatf("after a parity error in way %0d right after a clear's acknowledge", way));

      // an event while a read is in progress may be seen by it, and the next read sees it
      damage_way(way, inject, key);
      tag = csr_post(0, A_PARITY_WAYS);
      while (!(csr_busy && csr_current.tag == tag)) @(posedge reg_clk);
      accept_damaged(key);
      csr_wait(tag);
      settle();
      parity_ways_is(mask, $sformatf("after a parity error in way %0d while a read was in progress", way));
      csr_write_wait(A_PARITY_WAYS, 32'hF);
    end
    note($sformatf("parity window: reads and clears started %0.3f to %0.3f ns after the lookup that failed parity",
                   lead_min, lead_max));
    drain();
    check_registers();
    read_quietly(A_PARITY_WAYS);
  endtask

  // ------------------------------------------------------------------ every pending-fill entry used while another list holds the release
  // The host's fill for a key, taken out of its queue
  function automatic bit [95:0] host_fill_of(key_t key);
    foreach (host_fills[index])
      if (host_fills[index].key == key) begin
        bit [95:0] data = fill_word(host_fills[index]);
        host_fills.delete(index);
        return data;
      end
    fail($sformatf("bench: no miss request of key %s is queued at the host", key_text(key)));
    return '0;
  endfunction

  // The first list is long and send_ready is held low, so its release stalls, and every fill used after it
  // waits for the replay engine. Each of the other entries in turn has its fill used there, followed by a
  // second copy of the fill (dropped, as for a used fill) and an invalidation of its key (which closes it).
  // No lookup is offered meanwhile, because lookup_ready stays low while the send port is held.
  task automatic test_entries();
    key_t      blocker;
    key_t      keys[$];
    bit [95:0] data;
    quiet_host();
    lk_enable = 0;
    settle();
    blocker = make_key();
    host_hold = 1;
    lk_enable = 1;
    lk_script_only = 1;
    script_key(blocker, 40);

    // the last miss takes the last entry, and no lookup is accepted after it
    for (int entry = 1; entry < model.entries; entry++) begin
      keys.push_back(make_key());
      script_key(keys[entry - 1], entry < model.entries - 1 ? 2 : 1);
    end
    wait_script();
    wait_request_for(keys[keys.size() - 1]);
    core_wait(20);
    if (model.waiting_count() != model.entries)
      fail($sformatf("%0d pending fills wait; expected all %0d entries in use", model.waiting_count(), model.entries));

    send_ready_pct = 0;
    offer_fill(host_fill_of(blocker));
    core_wait(20);
    foreach (keys[index]) begin
      host_inval_t inval;
      data = host_fill_of(keys[index]);
      offer_fill(data);
      offer_fill(data);
      inval.key = keys[index];
      inval.due = 0;
      inval_script.push_back(inval);
      core_wait(8);
    end
    core_wait(20);
    read_quietly(A_STATUS);

    // lookup_valid is low, so the stalled list leaves at one send per cycle once send_ready is high
    begin
      key_t one[$] = '{blocker};
      watch(one);
    end
    send_ready_pct = 100;
    wait_key_sent(blocker);
    watched.delete();
    if (figure_sends != 40 || figure_last - figure_first + 1 != 40)
      fail($sformatf("the 40 sends of a list stalled by send_ready took %0d cycles for %0d sends once send_ready was high; they are released at one per cycle",
                     figure_last - figure_first + 1, figure_sends));
    host_hold = 0;
    lk_script_only = 0;
    lk_enable = 0;
    settle();

    // joins behind a slow release, for entries 1 to 23 and then 24 to 46
    joins_behind(0, model.entries / 2 - 1);
    joins_behind(model.entries / 2 - 1, model.entries / 2 - 1);
    drain();
    check_registers();
  endtask

  // Lookups of keys whose fills wait behind a slow release must join them. The first held entries keep
  // waiting, the next one's list of 120 sends leaves with send_ready high in about one cycle of seven, and
  // the fills of the following entries are used and their keys looked up again meanwhile. Lookups are
  // accepted slowly then, so each call takes half of the entries. Each key looked up again lies in a set of
  // its own, apart from the slow list's, so that no fill used meanwhile evicts another of those keys.
  task automatic joins_behind(int held, int count);
    key_t blocker = make_key();
    key_t keys[$];
    bit   taken[int];
    host_hold = 1;
    lk_enable = 1;
    lk_script_only = 1;
    for (int index = 0; index < held; index++) script_key(make_key(), 1);
    script_key(blocker, 120);
    taken[set_index(blocker, model.seed_active)] = 1;
    for (int index = 0; index < count; index++) begin
      int set;
      do set = rng.below(SETS); while (taken.exists(set));
      taken[set] = 1;
      keys.push_back(key_in_set(set));
      script_key(keys[index], 1);
    end
    wait_script();
    wait_request_for(keys[keys.size() - 1]);
    core_wait(20);
    send_ready_pct = 15;
    offer_fill(host_fill_of(blocker));
    foreach (keys[index]) offer_fill(host_fill_of(keys[index]));
    foreach (keys[index]) script_key(keys[index], 1);
    wait_script();
    if (!model.queues.exists(blocker))
      fail($sformatf("bench: the list of 120 sends had left before the lookups that join the fills of entries %0d to %0d",
                     held + 1, held + count));
    else note($sformatf("entries %0d to %0d joined with %0d sends of the slow list still to leave", held + 1, held + count,
                        model.queues[blocker].sends.size()));
    send_ready_pct = 100;
    host_hold = 0;
    lk_script_only = 0;
    lk_enable = 0;
    settle();
  endtask

  // ------------------------------------------------------------------ a damaged line and a key of the same tag in the other bank
  // With SEED 0, keys K and K ^ 0x100 share the tag of churn_eac_512 and lie at the same index of the two
  // banks. A lookup reads only the bank of its own set, so the partner must miss without a parity event
  // while K's line is damaged. In the grades key bit 8 is a tag bit, and the model decides.
  task automatic test_bank_parity();
    int gap_min = 1000, gap_max = 0;
    quiet_host();
    lk_enable = 0;
    settle();
    if (model.seed_active != 0) begin
      csr_write_wait(A_SEED, 32'h0);
      wait_until_ready(1000);
    end
    csr_write_wait(A_PARITY_WAYS, 32'hF);

    for (int round = 0; round < 4; round++) begin
      bit [1:0] inject = round % 2 ? 2'b10 : 2'b01;
      key_t     key, partner;
      int       set = -1, partner_set;
      bit [31:0] data;
      word_t    pair[$];
      longint   accepted[$];
      int       seen;

      // both sets empty, K in the low bank in rounds 0 and 1 and in the high bank after
      for (int attempt = 0; attempt < 1000 && set < 0; attempt++) begin
        int  wanted = rng.below(256) + (SETS == 512 && round >= 2 ? 256 : 0);
        bit  empty = 1;
        key = key_for_set(28'(rng.next()), wanted, 0);
        partner = key ^ 36'h100;
        partner_set = set_index(partner, 0);
        for (int way = 0; way < WAYS; way++)
          if (model.cache.valid[wanted][way] || model.cache.valid[partner_set][way]) empty = 0;
        if (empty) set = wanted;
      end
      if (set < 0) begin
        fail("bench: no empty pair of sets found for the bank parity case");
        return;
      end
      if (SETS == 512 && partner_set != (set ^ 256))
        fail($sformatf("bench: key %s lies in set %0d, not at the same index of the other bank as set %0d",
                       key_text(partner), partner_set, set));

      // K with bad parity in way 0 of its set
      csr_write_wait(A_ERROR_INJECT, {30'b0, inject});
      cache_one(key);
      if (model.cache.find(key, 0) != 0 || !model.cache.bad_parity[set][0])
        fail($sformatf("bench: the armed fill of key %s did not take way 0 of set %0d", key_text(key), set));
      csr_write_wait(A_PARITY_ERRORS, 32'h0);

      // the partner alone
      cache_one(partner);
      core_wait(20);
      csr_read(A_PARITY_ERRORS, data);
      if (data != 0)
        fail($sformatf("PARITY_ERRORS reads %0d after a lookup of key %s alone; only key %s, at set %0d, has a damaged line",
                       data, key_text(partner), key_text(key), set));
      parity_ways_is(4'h0, $sformatf("after a lookup of key %s beside the damaged line of key %s", key_text(partner), key_text(key)));

      // back to back, the partner first in rounds 0 and 2
      begin
        host_inval_t inval;
        inval.key = partner;
        inval.due = 0;
        inval_script.push_back(inval);
        settle();
      end
      if (round % 2 == 0) pair = '{make_word(partner), make_word(key)};
      else pair = '{make_word(key), make_word(partner)};
      seen = lookup_total;
      lk_enable = 1;
      lk_script_only = 1;
      foreach (pair[index]) lk_script.push_back(pair[index]);
      while (accepted.size() < 2) begin
        @(posedge core_clk);
        repeat (lookup_total - seen) accepted.push_back(core_edges);
        seen = lookup_total;
      end
      if (accepted[1] - accepted[0] < gap_min) gap_min = int'(accepted[1] - accepted[0]);
      if (accepted[1] - accepted[0] > gap_max) gap_max = int'(accepted[1] - accepted[0]);
      lk_script_only = 0;
      lk_enable = 0;
      settle();
      core_wait(20);
      csr_read(A_PARITY_ERRORS, data);
      if (data != 1)
        fail($sformatf("PARITY_ERRORS reads %0d after lookups of keys %s and %s back to back; the damaged key counts once",
                       data, key_text(pair[0][35:0]), key_text(pair[1][35:0])));
      parity_ways_is(4'h1, $sformatf("after lookups of keys %s and %s back to back", key_text(pair[0][35:0]), key_text(pair[1][35:0])));
      csr_write_wait(A_PARITY_WAYS, 32'h1);
    end
    note($sformatf("bank parity: the two lookups were accepted %0d to %0d cycles apart", gap_min, gap_max));
    drain();
    check_registers();
    read_quietly(A_PARITY_WAYS);
  endtask

  // ------------------------------------------------------------------ release pace under a random send_ready
  // One list at a time is parked with its fill held and then released with lookup_valid, fill_valid and
  // inval_valid low. From its first send to its last, send_valid must be high at every edge at which
  // send_ready is high.
  task automatic test_release_pace();
    int rates[$] = '{50, 67, 75, 80, 90, 80};
    quiet_host();
    lk_enable = 0;
    settle();

    foreach (rates[index]) begin
      key_t key = make_key();
      int   count = rng.range(40, 80);
      int   waited = 0;
      bit   stalls = index == rates.size() - 1;
      string how = "";

      // park the list
      host_hold = 1;
      lk_enable = 1;
      lk_script_only = 1;
      script_key(key, count);
      wait_script();
      wait_request_for(key);
      lk_enable = 0;
      core_wait(20);

      // release it under the rate, with short stalls in the last list
      send_ready_pct = rates[index];
      if (stalls) how = " and short stalls";
      send_stall_permille = stalls ? 80 : 0;
      send_stall_max = 3;
      pace_key = key;
      pace_left = count;
      pace_started = 0;
      pace_ready_edges = 0;
      pace_missed = 0;
      pace_disturbed = 0;
      offer_fill(host_fill_of(key));
      while (pace_left > 0 && waited < 20 * count) begin
        @(posedge core_clk);
        waited++;
      end
      if (pace_left > 0) fail($sformatf("%0d of the %0d sends of key %s not sent within %0d cycles", pace_left, count,
                                        key_text(key), waited));
      if (pace_disturbed > 0)
        fail($sformatf("bench: a lookup, fill or invalidation was offered in %0d cycles of the release of key %s",
                       pace_disturbed, key_text(key)));
      if (pace_missed > 0)
        fail($sformatf("release of %0d sends of key %s with send_ready high %0d%% of the time%s: send_valid was low at %0d of the %0d edges with send_ready high from its first send to its last",
                       count, key_text(key), rates[index], how, pace_missed, pace_ready_edges));
      else note($sformatf("release pace: %0d sends at %0d%%%s, a send at each of the %0d edges with send_ready high",
                          count, rates[index], how, pace_ready_edges));
      pace_left = 0;
      send_ready_pct = 100;
      send_stall_permille = 0;
      host_hold = 0;
      lk_script_only = 0;
      settle();
    end
    drain();
    check_registers();
  endtask

  // ------------------------------------------------------------------ park slots taken out of order
  // Slots return to the free list in release order, and a list released while the free list is empty becomes
  // the free list. Each round starts from a core reset, fills the park buffer, frees the spacers and then a
  // group of one-slot lists in a scrambled order, so that the joins behind them take slots s and s - 2 in
  // turn while another list replays. The model checks every send of the joined key.
  task automatic test_slot_reuse();
    int order[8] = '{2, 0, 3, 1, 6, 4, 7, 5};
    int spacer_counts[6] = '{1, 3, 5, 7, 3, 7};
    quiet_host();
    lk_enable = 0;
    settle();

    for (int round = 0; round < 6; round++) begin
      int   spacer_count = spacer_counts[round];
      int   early_count = round < 4 ? 1 : 0;
      key_t joined = make_key();
      key_t releasing = make_key();
      key_t filler = make_key();
      key_t spacers[$];
      key_t group[$];
      int   low = 0;
      int   waited = 0;
      lk_enable = 0;
      settle();
      random_phase(core_period);
      pulse_core_reset(8.0 * core_period);
      wait_until_ready(400);

      // park lists in slot order until the park buffer is full
      host_hold = 1;
      lk_enable = 1;
      lk_script_only = 1;
      script_key(joined, 1);
      script_key(releasing, 60);
      repeat (early_count) script_key(make_key(), 1);
      repeat (spacer_count) begin
        spacers.push_back(make_key());
        script_key(spacers[$], 1);
      end
      repeat (8) begin
        group.push_back(make_key());
        script_key(group[$], 1);
      end
      script_key(filler, PARK_SLOTS);
      while (low < 40 && waited < 3000) begin
        @(posedge core_clk);
        waited++;
        low = lookup_ready === 1'b1 ? 0 : low + 1;
      end
      lk_enable = 0;
      lk_script.delete();
      if (model.parked_count() < PARK_SLOTS)
        fail($sformatf("lookup_ready stayed low with %0d sends parked; the park buffer holds %0d", model.parked_count(), PARK_SLOTS));

      // free the spacers, then the group out of order
      foreach (spacers[index]) begin
        offer_fill(host_fill_of(spacers[index]));
        wait_key_sent(spacers[index]);
        core_wait(FREE_QUIET + 4);
      end
      foreach (order[index]) begin
        offer_fill(host_fill_of(group[order[index]]));
        wait_key_sent(group[order[index]]);
        core_wait(FREE_QUIET + 4);
      end

      // joins into the spacers' slots, then pairs of joins while the long list replays
      lk_enable = 1;
      repeat (spacer_count) begin
        script_key(joined, 1);
        wait_script();
        core_wait(3);
      end
      fill_trigger_key = releasing;
      lookups_after_fill.push_back(make_word(joined));
      lookups_after_fill.push_back(make_word(joined));
      offer_fill(host_fill_of(releasing));
      wait_script();
      repeat (3) begin
        core_wait(3);
        script_key(joined, 2);
        wait_script();
      end

      host_hold = 0;
      lk_script_only = 0;
      lk_enable = 0;
      settle();
    end
    drain();
    check_registers();
  endtask

  // ------------------------------------------------------------------ admission at the lookup port
  task automatic admission_start();
    admission.delete();
    admission_on = 1;
  endtask

  // Edges within three of a fill's or invalidation's transfer belong to its lookup slots, and a block with
  // every entry or every park slot in use may refuse any lookup.
  function automatic bit admission_exempt(int at);
    if (admission[at].entries_free <= 0 || admission[at].slots_free <= 0) return 1;
    for (int index = at - 3; index <= at + 3; index++)
      if (index >= 0 && index < admission.size() && admission[index].host_fire) return 1;
    return 0;
  endfunction

  // A lookup refused at one edge and still offered must be taken before the next fill or invalidation grant
  function automatic void check_grant_order(string what);
    longint held_since = -1;
    string  grants = "";
    foreach (admission[index]) begin
      admission_row_t row = admission[index];
      if (!row.offered) held_since = -1;
      if (row.fill_rise || row.inval_rise) begin
        grants = {grants, $sformatf(" %0d", row.cycle)};
        if (held_since >= 0 && !row.taken && row.entries_free > 0 && row.slots_free > 0) begin
          fail($sformatf("%s: %s_ready high at edge %0d while a lookup of key %s, offered since edge %0d, was still refused; the lookup goes first",
                         what, row.fill_rise ? "fill" : "inval", row.cycle, key_text(row.key), held_since));
          return;
        end
      end
      if (row.taken) held_since = -1;
      else if (row.offered && held_since < 0) held_since = row.cycle;
    end
    if (grants != "") note($sformatf("%s: host grants at edges%s, none ahead of a refused lookup", what, grants));
  endfunction

  // Index of the row at which the nth send of the key (from 1) left, or -1
  function automatic int nth_send(key_t key, int count);
    foreach (admission[index])
      if (admission[index].sent && admission[index].sent_key == key) begin
        count--;
        if (count == 0) return index;
      end
    return -1;
  endfunction

  // Runs of refused lookups from row first on. A run that ends before the list's last send (row list_end) must
  // be a single edge, since lookups and released sends take alternate cycles. A run that reaches that send is
  // the drain behind the list and may last up to drain_limit edges. With drain_limit below 0 the window ends
  // at the last send and every run in it is judged as one beside the list.
  function automatic void check_refusals(string what, int first, int list_end, int drain_limit);
    int run = 0, run_start = 0;
    int beside = 0, beside_start = 0, behind = 0, behind_start = 0;
    int last = drain_limit < 0 ? list_end : admission.size() - 1;
    for (int index = first; index <= last + 1; index++) begin
      if (index <= last && admission[index].offered && !admission[index].taken && !admission_exempt(index)) begin
        if (run == 0) run_start = index;
        run++;
        continue;
      end
      if (run > 0 && (index - 1 < list_end || drain_limit < 0)) begin
        if (run > beside) begin
          beside = run;
          beside_start = run_start;
        end
      end else if (run > behind) begin
        behind = run;
        behind_start = run_start;
      end
      run = 0;
    end
    if (beside > 1)
      fail($sformatf("%s: lookups refused at %0d edges in a row (edges %0d to %0d) while the list left, its last send at edge %0d; lookups and released sends take alternate cycles",
                     what, beside, admission[beside_start].cycle, admission[beside_start + beside - 1].cycle,
                     admission[list_end].cycle));
    if (drain_limit >= 0 && behind > drain_limit)
      fail($sformatf("%s: lookup_ready low for %0d edges in a row (edges %0d to %0d), up to or after the list's last send at edge %0d; the limit there is %0d",
                     what, behind, admission[behind_start].cycle, admission[behind_start + behind - 1].cycle,
                     admission[list_end].cycle, drain_limit));
    if (drain_limit >= 0)
      note($sformatf("%s: at most %0d refused edges in a row while the list left, %0d up to or after its last send",
                     what, beside, behind));
    else note($sformatf("%s: at most %0d refused edges in a row while the list left", what, beside));
  endfunction

  // Edges between consecutive acceptances, the first count of them
  function automatic string gap_text(longint taken[$], int count);
    string text = "";
    for (int index = 1; index < taken.size() && index <= count; index++)
      text = {text, $sformatf(" %0d", taken[index] - taken[index - 1])};
    return text.substr(1, text.len() - 1);
  endfunction

  // ------------------------------------------------------------------ a released list followed by lookups of its own key
  // The list is parked with the host holding its fill. From the cycle after the fill's transfer, followers
  // lookups of the key are offered back to back, then hits of the cached keys.
  task automatic own_key_round(int count, int followers, key_t cached[$], int hits, bit with_inval);
    key_t  key = make_key();
    string what;
    int    list_start, list_end;
    host_hold = 1;
    lk_enable = 1;
    lk_script_only = 1;
    script_key(key, count);
    wait_script();
    wait_request_for(key);
    core_wait(20);

    fill_trigger_key = key;
    repeat (followers) lookups_after_fill.push_back(make_word(key));
    for (int index = 0; index < hits; index++) lookups_after_fill.push_back(make_word(cached[index % cached.size()]));
    admission_start();
    offer_fill(host_fill_of(key));

    // an invalidation of an unrelated key once half of the list has left
    if (with_inval) begin
      host_inval_t inval;
      while (nth_send(key, count / 2) < 0 && admission.size() < 20 * count) @(posedge core_clk);
      inval.key = make_key();
      inval.due = 0;
      inval_script.push_back(inval);
    end
    wait_script(20 * (count + followers + hits));
    wait_key_sent(key);
    admission_on = 0;

    what = $sformatf("release of %0d sends of key %s followed by %0d lookups of its key and %0d hits", count, key_text(key),
                     followers, hits);
    list_start = nth_send(key, 1);
    list_end = nth_send(key, count);
    if (list_start < 0 || list_end < 0) fail($sformatf("%s: the list's sends were not seen", what));
    else check_refusals(what, list_start, list_end, 12);
    check_grant_order(what);
    host_hold = 0;
    lk_script_only = 0;
    lk_enable = 0;
    settle();
  endtask

  task automatic test_own_key_release();
    key_t cached[$];
    quiet_host();
    lk_enable = 0;
    settle();
    if (model.ways_present && model.way_disable != 0) write_ways(4'h0);
    repeat (16) cached.push_back(key_in_set(rng.below(SETS)));
    cache_keys(cached);

    own_key_round(27, 40, cached, 0, 1);
    own_key_round(240, 250, cached, 0, 0);
    own_key_round(150, 8, cached, 170, 0);
    drain();
    check_registers();
  endtask

  // ------------------------------------------------------------------ joins and hits beside the release of another key
  // A's list is released while B's fill is used behind it (or still held). Lookups that join B and hits of
  // cached keys are offered back to back from A's first send, and an invalidation of an unrelated key comes
  // in the middle.
  task automatic join_release_round(int count, bit second_used, key_t cached[$]);
    key_t        first = make_key();
    key_t        second = make_key();
    host_inval_t inval;
    string       what;
    string       second_state = "held";
    int          list_start, list_end;
    if (second_used) second_state = "used behind it";
    host_hold = 1;
    lk_enable = 1;
    lk_script_only = 1;
    script_key(first, count);
    script_key(second, 1);
    wait_script();
    wait_request_for(first);
    wait_request_for(second);
    core_wait(60);

    admission_start();
    offer_fill(host_fill_of(first));
    if (second_used) offer_fill(host_fill_of(second));
    wait_first_send(first);
    script_key(second, 12);
    for (int index = 0; index < count + 60; index++) lk_script.push_back(make_word(cached[index % cached.size()]));
    core_wait(30);
    inval.key = make_key();
    inval.due = 0;
    inval_script.push_back(inval);
    wait_key_sent(first);
    admission_on = 0;
    lk_script.delete();
    lk_enable = 0;

    what = $sformatf("release of %0d sends of key %s with the fill of key %s %s", count, key_text(first), key_text(second),
                     second_state);
    list_start = nth_send(first, 1);
    list_end = nth_send(first, count);
    if (list_start < 0 || list_end < 0) fail($sformatf("%s: the list's sends were not seen", what));
    else check_refusals(what, list_start, list_end, -1);
    check_grant_order(what);
    host_hold = 0;
    lk_script_only = 0;
    settle();
  endtask

  task automatic test_join_release();
    key_t cached[$];
    quiet_host();
    lk_enable = 0;
    settle();
    if (model.ways_present && model.way_disable != 0) write_ways(4'h0);
    repeat (16) cached.push_back(key_in_set(rng.below(SETS)));
    cache_keys(cached);

    join_release_round(240, 1, cached);
    join_release_round(120, 0, cached);
    drain();
    check_registers();
  endtask

  // ------------------------------------------------------------------ a stream of distinct misses
  // With no fill, invalidation or release, a lookup is accepted at every edge while five entries and five park
  // slots are free. The host holds every fill, so with fewer entries than keys the stream stops when the table
  // is full, and the check covers only the edges before.
  task automatic test_miss_stream();
    int refused = 0, stalled = 0, seen = 0;
    longint first_refused = -1;
    int first_entries = 0, first_slots = 0;
    longint taken[$];
    quiet_host();
    lk_enable = 0;
    settle();
    core_wait(FREE_QUIET + 24);

    host_hold = 1;
    lk_enable = 1;
    lk_script_only = 1;
    admission_start();
    repeat (40) begin
      key_t key;
      do key = make_key(); while (model.cached(key) || model.open_fill_of(key) != null);
      script_key(key, 1);
    end
    while (lk_script.size() > 0 && stalled < 100) begin
      @(posedge core_clk);
      stalled = lookup_total == seen ? stalled + 1 : 0;
      seen = lookup_total;
    end
    admission_on = 0;

    foreach (admission[index]) begin
      admission_row_t row = admission[index];
      if (row.taken) taken.push_back(row.cycle);
      if (row.offered && !row.taken && row.entries_free >= 5 && row.slots_free >= 5 && !row.releasing &&
          !row.host_offered && !row.host_fire) begin
        if (refused == 0) begin
          first_refused = row.cycle;
          first_entries = row.entries_free;
          first_slots = row.slots_free;
        end
        refused++;
      end
    end
    if (refused > 0)
      fail($sformatf("stream of 40 distinct misses: lookups refused at %0d edges with five pending-fill entries and five park slots free and no fill, invalidation or release, the first at edge %0d (%0d entries and %0d slots free); one lookup is accepted every cycle then (edges between acceptances: %s)",
                     refused, first_refused, first_entries, first_slots, gap_text(taken, 40)));
    else note($sformatf("stream of 40 distinct misses: %0d accepted, none refused with five entries and five park slots free (edges between acceptances: %s)",
                        taken.size(), gap_text(taken, 40)));

    host_hold = 0;
    wait_script();
    lk_script_only = 0;
    lk_enable = 0;
    settle();
    drain();
    check_registers();
  endtask

  // ------------------------------------------------------------------ a stream of joins
  // One key misses and its fill is held, then 120 lookups of it are offered back to back. Each joins the
  // pending fill, and they must be accepted at one per two cycles or better.
  task automatic test_join_stream();
    key_t   key;
    longint taken[$];
    int     widest = 0, widest_at = 1, burst = 0;
    string  what;
    quiet_host();
    lk_enable = 0;
    settle();

    key = make_key();
    host_hold = 1;
    lk_enable = 1;
    lk_script_only = 1;
    script_key(key, 1);
    wait_script();
    wait_request_for(key);
    core_wait(20);

    admission_start();
    script_key(key, 120);
    wait_script();
    admission_on = 0;
    foreach (admission[index]) if (admission[index].taken) taken.push_back(admission[index].cycle);

    // the prefetched slots may take a burst at consecutive edges, and the pause that follows it is left out
    while (burst + 1 < taken.size() && taken[burst + 1] - taken[burst] == 1) burst++;
    for (int index = burst > 0 ? burst + 2 : 1; index < taken.size(); index++)
      if (taken[index] - taken[index - 1] > widest) begin
        widest = int'(taken[index] - taken[index - 1]);
        widest_at = index;
      end
    what = $sformatf("join stream of 120 lookups of key %s", key_text(key));
    if (taken.size() != 120) fail($sformatf("%s: %0d accepted", what, taken.size()));
    else if (widest > 2 || taken[119] - taken[0] > 240)
      fail($sformatf("%s: the 120th accepted %0d cycles after the first, and %0d edges between the acceptances at edges %0d and %0d after a burst of %0d; joins are accepted at one per two cycles or better (edges between acceptances: %s ...)",
                     what, taken[119] - taken[0], widest, taken[widest_at - 1], taken[widest_at], burst + 1,
                     gap_text(taken, 24)));
    else note($sformatf("%s: the 120th accepted %0d cycles after the first, at most %0d edges apart after a burst of %0d (%s ...)",
                        what, taken[119] - taken[0], widest, burst + 1, gap_text(taken, 24)));
    check_grant_order(what);

    host_hold = 0;
    lk_script_only = 0;
    lk_enable = 0;
    settle();
    drain();
    check_registers();
  endtask

  // ------------------------------------------------------------------ copies of a used fill that waits for the replay engine
  // A's long list leaves under a slow send_ready while B's fill, used right behind A's, waits for the replay
  // engine. A copy of B's fill comes while A's list is still leaving, and another as A's last sends leave and
  // B's list starts. B's pending fill no longer waits once its fill is used, so both copies are dropped
  // (rule 4), and B's sends leave once each after A's.
  task automatic test_used_fill_duplicate();
    int        first_count = 120;
    int        second_count = 8;
    key_t      first, second;
    bit [95:0] data;
    bit [31:0] used_before, dropped_before, used_after, dropped_after;
    int        first_left, second_left;
    int        waited = 0;
    quiet_host();
    lk_enable = 0;
    settle();
    core_wait(FREE_QUIET + 8);
    csr_read(A_COUNTERS + 16'(4 * C_FILLS_USED), used_before);
    csr_read(A_COUNTERS + 16'(4 * C_FILLS_DROPPED), dropped_before);

    do first = make_key(); while (model.cached(first) || model.open_fill_of(first) != null);
    do second = make_key(); while (second == first || model.cached(second) || model.open_fill_of(second) != null);
    host_hold = 1;
    lk_enable = 1;
    lk_script_only = 1;
    script_key(first, first_count);
    script_key(second, second_count);
    wait_script();
    wait_request_for(first);
    wait_request_for(second);
    lk_enable = 0;
    core_wait(20);

    // both fills used, A's first
    send_ready_pct = 40;
    offer_fill(host_fill_of(first));
    data = host_fill_of(second);
    offer_fill(data);
    begin
      key_t one[$] = '{second};
      watch(one);
    end

    // the first copy, while A's list leaves
    wait_first_send(first);
    core_wait(20);
    offer_fill(data);
    first_left = model.queues.exists(first) ? model.queues[first].sends.size() : 0;
    second_left = model.queues.exists(second) ? model.queues[second].sends.size() : 0;
    if (first_left == 0 || second_left != second_count)
      fail($sformatf("bench: the copy of the used fill of key %s was transferred with %0d of the %0d sends of key %s and %0d of its own %0d still to leave; it must come while the first list leaves",
                     key_text(second), first_left, first_count, key_text(first), second_left, second_count));
    else note($sformatf("used fill duplicate: the first copy of key %s's fill came with %0d of the %0d sends of key %s still to leave",
                        key_text(second), first_left, first_count, key_text(first)));

    // the second copy, as A's last sends leave
    while (model.queues.exists(first) && model.queues[first].sends.size() > 2 && waited < 20 * first_count) begin
      @(posedge core_clk);
      waited++;
    end
    offer_fill(data);
    first_left = model.queues.exists(first) ? model.queues[first].sends.size() : 0;
    second_left = model.queues.exists(second) ? model.queues[second].sends.size() : 0;
    if (second_left == 0)
      fail($sformatf("bench: the second copy of the used fill of key %s was transferred after its %0d sends had left",
                     key_text(second), second_count));
    else note($sformatf("used fill duplicate: the second copy came with %0d of the %0d sends of key %s and %0d of its own %0d still to leave",
                        first_left, first_count, key_text(first), second_left, second_count));

    wait_key_sent(second);
    send_ready_pct = 100;
    host_hold = 0;
    lk_script_only = 0;
    settle();
    watched.delete();
    if (figure_sends != second_count)
      fail($sformatf("%0d sends of key %s left for the %0d lookups parked on its fill", figure_sends, key_text(second),
                     second_count));

    // both copies dropped
    core_wait(FREE_QUIET + 8);
    csr_read(A_COUNTERS + 16'(4 * C_FILLS_USED), used_after);
    csr_read(A_COUNTERS + 16'(4 * C_FILLS_DROPPED), dropped_after);
    if (used_after - used_before != 2 || dropped_after - dropped_before != 2)
      fail($sformatf("FILLS_USED went up by %0d and FILLS_DROPPED by %0d for two fills and two copies of a used fill; expected 2 and 2",
                     used_after - used_before, dropped_after - dropped_before));
    drain();
    check_registers();
  endtask

  // ------------------------------------------------------------------ a late copy of a stale fill, with the mappings apart
  // The host answers a key with one mapping, so a late copy of the stale fill used in place of the fill
  // requested again would release the same sends with the same mapping. Here each fill carries its own.
  task automatic stale_fill_word(key_t key, map_t mapping, output bit [95:0] data);
    data = host_fill_of(key);
    data[83:36] = mapping;
  endtask

  function automatic key_t fresh_key();
    key_t key;
    do key = make_key(); while (model.cached(key) || model.open_fill_of(key) != null);
    return key;
  endfunction

  // One key through a stale fill, its late copy and the fill requested again, with other fills held
  task automatic stale_copy_round(int count, output int id);
    key_t      key = fresh_key();
    map_t      first_mapping, second_mapping;
    bit [95:0] first_fill, second_fill;
    int        waited = 0;
    first_mapping = 48'(rng.next());
    do second_mapping = 48'(rng.next()); while (second_mapping == first_mapping);

    // park the lookups, then invalidate while the entry waits
    script_key(key, count);
    wait_script();
    wait_request_for(key);
    begin
      host_inval_t inval;
      inval.key = key;
      inval.due = 0;
      inval_script.push_back(inval);
    end
    while ((model.open_fill_of(key) == null || !model.open_fill_of(key).stale) && waited < 200) begin
      @(posedge core_clk);
      waited++;
    end
    if (waited >= 200) fail($sformatf("bench: the invalidation of key %s did not make its pending fill stale", key_text(key)));
    core_wait(4);

    // the stale fill, then its copy while the request made again waits
    mapping_key = key;
    mapping_on = 1;
    mappings_sent.delete();
    stale_fill_word(key, first_mapping, first_fill);
    id = first_fill[89:84];
    offer_fill(first_fill);
    wait_request_for(key);
    foreach (host_fills[index])
      if (host_fills[index].key == key && host_fills[index].gen == first_fill[95:90])
        fail($sformatf("request of key %s made again with the stale generation %0d", key_text(key), first_fill[95:90]));
    offer_fill(first_fill);
    core_wait(30);
    if (mappings_sent.size() != 0)
      fail($sformatf("%0d sends of key %s (fill ID %0d) left after the late copy of its stale fill (mapping %012h) and before the fill requested again",
                     mappings_sent.size(), key_text(key), id, mappings_sent[0]));

    // the fill requested again, with the second mapping
    stale_fill_word(key, second_mapping, second_fill);
    offer_fill(second_fill);
    wait_key_sent(key);
    if (mappings_sent.size() != count)
      fail($sformatf("%0d sends of key %s left for the %0d lookups parked on its stale fill", mappings_sent.size(),
                     key_text(key), count));
    foreach (mappings_sent[index])
      if (mappings_sent[index] != second_mapping)
        fail($sformatf("send %0d of key %s (fill ID %0d) left with mapping %012h, expected %012h from the fill requested again (stale fill and its copy %012h)",
                       index, key_text(key), id, mappings_sent[index], second_mapping, first_mapping));

    // cached with the second mapping
    mappings_sent.delete();
    script_key(key, 1);
    wait_script();
    wait_key_sent(key);
    if (mappings_sent.size() != 1 || mappings_sent[0] != second_mapping)
      fail($sformatf("a later lookup of key %s gave %0d sends, the first with mapping %012h; expected one hit with %012h",
                     key_text(key), mappings_sent.size(), mappings_sent.size() ? mappings_sent[0] : 48'd0, second_mapping));
    mapping_on = 0;

    // wait for the entry to be freed
    waited = 0;
    while (model.open_fill_of(key) != null && waited < 400) begin
      @(posedge core_clk);
      waited++;
    end
    core_wait(4);
  endtask

  // The round is run once on each pending-fill entry. After each round a miss whose fill is held takes the
  // entry just freed, so the next key is given the next fill ID.
  task automatic test_stale_copy_mapping();
    int        count = 4;
    int        id;
    string     ids = "";
    bit [31:0] used_before, dropped_before, again_before, used_after, dropped_after, again_after;
    quiet_host();
    forced_keys.delete();
    lk_enable = 0;
    settle();
    core_wait(FREE_QUIET + 8);
    csr_read(A_COUNTERS + 16'(4 * C_FILLS_USED), used_before);
    csr_read(A_COUNTERS + 16'(4 * C_FILLS_DROPPED), dropped_before);
    csr_read(A_COUNTERS + 16'(4 * C_REREQUESTS), again_before);

    host_hold = 1;
    lk_enable = 1;
    lk_script_only = 1;
    for (int round = 0; round < model.entries; round++) begin
      // with every other entry taken, lookup_ready stays low after the key's miss, so only one lookup is parked
      stale_copy_round(round < model.entries - 1 ? count : 1, id);
      ids = {ids, $sformatf(" %0d", id)};
      if (round < model.entries - 1) begin
        key_t blocker = fresh_key();
        script_key(blocker, 1);
        wait_script();
        wait_request_for(blocker);
      end
    end
    note($sformatf("stale copy mapping: rounds on fill IDs%s", ids));

    // one copy dropped in each round
    core_wait(FREE_QUIET + 8);
    csr_read(A_COUNTERS + 16'(4 * C_FILLS_USED), used_after);
    csr_read(A_COUNTERS + 16'(4 * C_FILLS_DROPPED), dropped_after);
    csr_read(A_COUNTERS + 16'(4 * C_REREQUESTS), again_after);
    if (used_after - used_before != 2 * model.entries || dropped_after - dropped_before != model.entries ||
        again_after - again_before != model.entries)
      fail($sformatf("FILLS_USED went up by %0d, FILLS_DROPPED by %0d and REREQUESTS by %0d over %0d rounds of a stale fill, its late copy and the fill requested again; expected %0d, %0d and %0d",
                     used_after - used_before, dropped_after - dropped_before, again_after - again_before, model.entries,
                     2 * model.entries, model.entries, model.entries));

    host_hold = 0;
    lk_script_only = 0;
    drain();
    check_registers();
  endtask

  // ------------------------------------------------------------------ a released list followed by its own key while another used fill waits
  // Keys in sets of their own, so that no fill of these cases evicts a cached key or another of the case's keys
  function automatic key_t key_apart(ref bit taken[int]);
    key_t key;
    int   set;
    do begin
      set = rng.below(SETS);
      key = key_in_set(set);
    end while (taken.exists(set) || model.cached(key) || model.open_fill_of(key) != null);
    taken[set] = 1;
    return key;
  endfunction

  task automatic cache_apart(ref bit taken[int], ref key_t cached[$]);
    quiet_host();
    lk_enable = 0;
    settle();
    if (model.ways_present && model.way_disable != 0) write_ways(4'h0);
    repeat (16) cached.push_back(key_apart(taken));
    cache_keys(cached);
  endtask

  // A's list and B's are parked with the host holding both fills. Lookups are offered back to back from the
  // edge of A's first send: own lookups of A, then hits of the cached keys. B's fill is used right behind A's,
  // or once late of A's sends have left.
  task automatic park_two(key_t first, int count, key_t second, int second_count);
    host_hold = 1;
    lk_enable = 1;
    lk_script_only = 1;
    script_key(first, count);
    script_key(second, second_count);
    wait_script();
    wait_request_for(first);
    wait_request_for(second);
    core_wait(20);
  endtask

  task automatic release_two(key_t first, int count, key_t second, int late, int own, int hits, key_t cached[$],
                             output longint first_fill, output longint second_fill);
    send_trigger_key = first;
    repeat (own) lookups_after_send.push_back(make_word(first));
    for (int index = 0; index < hits; index++) lookups_after_send.push_back(make_word(cached[index % cached.size()]));
    admission_start();
    offer_fill(host_fill_of(first));
    first_fill = last_fill_cycle;
    if (late > 0) while (nth_send(first, late) < 0 && admission.size() < 20 * count) @(posedge core_clk);
    offer_fill(host_fill_of(second));
    second_fill = last_fill_cycle;
  endtask

  function automatic string acceptances(int first, int count);
    string text = "";
    for (int index = first; index < admission.size() && count > 0; index++)
      if (admission[index].taken) begin
        text = {text, $sformatf(" %0d", admission[index].cycle)};
        count--;
      end
    return text;
  endfunction

  task automatic fill_behind_round(int count, int own, int hits, int late, key_t cached[$], ref bit taken[int]);
    key_t   first = key_apart(taken);
    key_t   second = key_apart(taken);
    longint first_fill, second_fill;
    int     list_start, list_end;
    string  what;
    park_two(first, count, second, 3);
    release_two(first, count, second, late, own, hits, cached, first_fill, second_fill);
    wait_script(20 * (count + own + hits));
    wait_key_sent(first);
    admission_on = 0;

    what = $sformatf("release of %0d sends of key %s with the fill of key %s used %s, followed by %0d lookups of its key and %0d hits",
                     count, key_text(first), key_text(second), late > 0 ? $sformatf("after %0d of them", late) : "behind it",
                     own, hits);
    list_start = nth_send(first, 1);
    list_end = nth_send(first, count);
    if (list_start < 0 || list_end < 0) fail($sformatf("%s: the list's sends were not seen", what));
    else if (second_fill >= admission[list_end].cycle)
      fail($sformatf("bench: %s: the second fill came at edge %0d, after the list's last send at edge %0d", what, second_fill,
                     admission[list_end].cycle));
    else begin
      note($sformatf("%s: fills at edges %0d and %0d, the list's sends from edge %0d to %0d, first acceptances at edges%s",
                     what, first_fill, second_fill, admission[list_start].cycle, admission[list_end].cycle,
                     acceptances(list_start, 10)));
      check_refusals(what, list_start, list_end, 12);
    end
    host_hold = 0;
    lk_script_only = 0;
    lk_enable = 0;
    settle();
  endtask

  task automatic test_own_key_fill_behind();
    bit   taken[int];
    key_t cached[$];
    cache_apart(taken, cached);
    fill_behind_round(120, 60, 100, 0, cached, taken);
    fill_behind_round(240, 8, 240, 0, cached, taken);
    fill_behind_round(120, 60, 100, 40, cached, taken);
    drain();
    check_registers();
  endtask

  // ------------------------------------------------------------------ cycles left empty while a released list yields to lookups
  // While A's list has sends to leave and a lookup is offered with send_ready high, every edge must carry a send
  // or an accepted lookup. The lookups are first offered at A's first send, edge s. A lookup accepted at s takes
  // its share of the send port at s+5, where a hit accepted at s leaves, so the edges s to s+4 are not judged.
  task automatic yield_round(int count, int own, key_t cached[$], ref bit taken[int]);
    key_t   first = key_apart(taken);
    key_t   second = key_apart(taken);
    longint first_fill, second_fill;
    int     list_start, list_end;
    int     judged = 0, empty = 0, first_empty = -1, last_empty = -1, accepted = 0;
    string  what;
    park_two(first, count, second, 1);
    release_two(first, count, second, 0, own, 2 * count, cached, first_fill, second_fill);
    wait_key_sent(first, 20 * count);
    admission_on = 0;
    lk_script.delete();
    lookups_after_send.delete();
    lk_enable = 0;

    what = $sformatf("release of %0d sends of key %s with the fill of key %s used behind it, %0d lookups of its key and then hits offered from its first send",
                     count, key_text(first), key_text(second), own);
    list_start = nth_send(first, 1);
    list_end = nth_send(first, count);
    if (list_start < 0 || list_end < 0) fail($sformatf("%s: the list's sends were not seen", what));
    else begin
      for (int index = list_start + 5; index <= list_end; index++) begin
        admission_row_t row = admission[index];
        if (!row.offered || !row.send_ready) continue;
        judged++;
        if (row.taken) accepted++;
        if (!row.sent && !row.taken) begin
          if (empty == 0) first_empty = index;
          last_empty = index;
          empty++;
        end
      end
      if (empty > 0)
        fail($sformatf("%s: %0d of the %0d edges from edge %0d to the list's last send at edge %0d carried neither a send nor an accepted lookup (the first at edge %0d, the last at edge %0d), and %0d lookups were accepted there; lookups and released sends take alternate cycles",
                       what, empty, judged, admission[list_start + 5].cycle, admission[list_end].cycle,
                       admission[first_empty].cycle, admission[last_empty].cycle, accepted));
      else note($sformatf("%s: a send or an accepted lookup at each of the %0d edges from edge %0d to the list's last send at edge %0d, %0d lookups accepted there",
                          what, judged, admission[list_start + 5].cycle, admission[list_end].cycle, accepted));
    end
    host_hold = 0;
    lk_script_only = 0;
    settle();
  endtask

  task automatic test_release_yield_gaps();
    bit   taken[int];
    key_t cached[$];
    cache_apart(taken, cached);
    yield_round(60, 0, cached, taken);
    yield_round(60, 12, cached, taken);
    yield_round(100, 12, cached, taken);
    drain();
    check_registers();
  endtask

  // ------------------------------------------------------------------ a released list continued behind a waiting fill
  // A's list of 40 leaves slowly while B's used fill waits behind it. A lookup of A then opens an entry of its
  // own behind B's, with the lowest free fill ID, and the miss that follows must take the next one. Three more
  // lookups of A join that entry, so a second miss takes the ID after. A's later sends leave after B's.
  task automatic test_continued_list();
    key_t            first, second;
    key_t            fresh[$];
    int              ids[$];
    int              left;
    eac_pending_fill fill;
    quiet_host();
    lk_enable = 0;
    settle();
    core_wait(FREE_QUIET + 8);
    if (model.ways_present && model.way_disable != 0) write_ways(4'h0);

    do first = make_key(); while (model.cached(first) || model.open_fill_of(first) != null);
    do second = make_key(); while (second == first || model.cached(second) || model.open_fill_of(second) != null);
    host_hold = 1;
    lk_enable = 1;
    lk_script_only = 1;
    script_key(first, 40);
    script_key(second, 4);
    wait_script();
    wait_request_for(first);
    wait_request_for(second);
    core_wait(20);

    // both fills used, A's first, with a slow send port
    send_ready_pct = 30;
    offer_fill(host_fill_of(first));
    offer_fill(host_fill_of(second));
    wait_first_send(first);

    // the continuing entry, then a miss
    script_key(first, 1);
    wait_script();
    left = model.queues.exists(first) ? model.queues[first].sends.size() : 0;
    fill = model.open_fill_of(first);
    if (fill == null || fill.parts.size() != 1 || fill.parts[0].possible || fill.parts[0].id < 0) begin
      fail($sformatf("bench: the lookup of key %s with %0d sends to leave was not known to open an entry of its own",
                     key_text(first), left));
      ids.push_back(-1);
    end else ids.push_back(fill.parts[0].id);
    for (int round = 0; round < 2; round++) begin
      if (round == 1) script_key(first, 3);
      fresh.push_back(make_key());
      script_key(fresh[round], 1);
      wait_script();
      fill = model.open_fill_of(fresh[round]);
      if (fill == null || fill.id < 0) begin
        fail($sformatf("bench: the fill ID of the miss of key %s behind the continued list of key %s is not known",
                       key_text(fresh[round]), key_text(first)));
        ids.push_back(-1);
      end else ids.push_back(fill.id);
    end
    note($sformatf("continued list: a lookup of key %s with %0d of its sends still to leave took fill ID %0d, and the misses behind it fill IDs %0d and %0d",
                   key_text(first), left, ids[0], ids[1], ids[2]));

    wait_key_sent(second);
    wait_key_sent(first);
    send_ready_pct = 100;
    host_hold = 0;
    lk_script_only = 0;
    lk_enable = 0;
    settle();
    drain();
    check_registers();
  endtask

  // ------------------------------------------------------------------ release pace with joins just ahead of the first send
  // A's list is parked with its fill held. Its fill is transferred at edge f, and lookups of A are offered at
  // the edges f + k for each bit k set in late, so that they join the list before its first send (f+8) while
  // it starts to be read. Nothing else is offered until the list and the joins have left. From A's first send
  // to its last, send_valid must be high at every edge at which send_ready is high.
  task automatic pace_joins_round(int count, bit [15:0] late, int ready_pct);
    key_t   key = make_key();
    longint fill_edge;
    int     list_start, list_end;
    int     joined = 0, ready_edges = 0, missed = 0, first_missed = -1, last_missed = -1, disturbed = 0;
    string  offered = "", accepted = "", what;

    // park the list
    host_hold = 1;
    lk_enable = 1;
    lk_script_only = 1;
    script_key(key, count);
    wait_script();
    wait_request_for(key);
    core_wait(20);

    // release it, with the late lookups
    send_ready_pct = ready_pct;
    admission_start();
    offer_fill(host_fill_of(key));
    fill_edge = last_fill_cycle;
    for (int offset = 1; offset < 16; offset++)
      if (late[offset]) begin
        while (admission[$].cycle < fill_edge + offset - 1) @(posedge core_clk);
        script_key(key, 1);
        offered = {offered, $sformatf(" f+%0d", offset)};
      end
    wait_script(200);
    wait_key_sent(key, 40 * count);
    admission_on = 0;
    send_ready_pct = 100;

    foreach (admission[index])
      if (admission[index].taken && admission[index].key == key && admission[index].cycle > fill_edge) begin
        joined++;
        accepted = {accepted, $sformatf(" f+%0d", admission[index].cycle - fill_edge)};
      end
    if (offered == "") offered = " none";
    if (accepted == "") accepted = " none";
    what = $sformatf("release of %0d sends of key %s with send_ready high %0d%% of the time, its fill at edge %0d, late lookups offered at%s and accepted at%s",
                     count, key_text(key), ready_pct, fill_edge, offered, accepted);
    list_start = nth_send(key, 1);
    list_end = nth_send(key, count + joined);
    if (list_start < 0 || list_end < 0) fail($sformatf("%s: the list's sends were not seen", what));
    else begin
      for (int index = list_start; index <= list_end; index++) begin
        admission_row_t row = admission[index];
        if (row.offered || row.host_offered) disturbed++;
        if (!row.send_ready) continue;
        ready_edges++;
        if (!row.sent) begin
          if (missed == 0) first_missed = index;
          last_missed = index;
          missed++;
        end
      end
      if (disturbed > 0)
        fail($sformatf("bench: %s: a lookup, fill or invalidation was offered at %0d edges from the first send to the last",
                       what, disturbed));
      if (missed > 0)
        fail($sformatf("%s: send_valid was low at %0d of the %0d edges with send_ready high from its first send (edge %0d, f+%0d) to its last (edge %0d), the first at edge %0d, the last at edge %0d",
                       what, missed, ready_edges, admission[list_start].cycle, admission[list_start].cycle - fill_edge,
                       admission[list_end].cycle, admission[first_missed].cycle, admission[last_missed].cycle));
      else note($sformatf("%s: a send at each of the %0d edges with send_ready high from its first send (edge %0d, f+%0d) to its last (edge %0d)",
                          what, ready_edges, admission[list_start].cycle, admission[list_start].cycle - fill_edge,
                          admission[list_end].cycle));
    end
    host_hold = 0;
    lk_script_only = 0;
    lk_enable = 0;
    settle();
  endtask

  // late: bit k offers a lookup of the key at f + k
  task automatic test_release_pace_after_joins();
    quiet_host();
    lk_enable = 0;
    settle();

    pace_joins_round(30, 16'h0000, 100);
    pace_joins_round(30, 16'h0020, 100);
    pace_joins_round(30, 16'h0028, 100);
    pace_joins_round(30, 16'h00a8, 100);
    pace_joins_round(30, 16'h0010, 100);
    pace_joins_round(30, 16'h0050, 100);
    pace_joins_round(30, 16'h0054, 100);
    pace_joins_round(30, 16'h0040, 100);
    pace_joins_round(30, 16'h0080, 100);
    pace_joins_round(30, 16'h0028, 70);
    pace_joins_round(30, 16'h0050, 70);
    drain();
    check_registers();
  endtask

  task automatic run_selected();
    case (test_name)
      "workload":    test_workload();
      "overflow":    test_overflow();
      "backpressure": test_backpressure();
      "fills":       test_fills();
      "races":       test_races();
      "flush":       test_flush();
      "core_reset":  test_core_reset();
      "reg_reset":   test_reg_reset();
      "both_resets": test_both_resets();
      "registers":   test_registers();
      "random":      test_random();
      default:       fail($sformatf("no run named %s", test_name));
    endcase

    // further cases, joined by +, go on from where the first one ended
    if ($value$plusargs("then=%s", then_list)) begin
      string names[$];
      int    start = 0;
      for (int index = 0; index <= then_list.len(); index++)
        if (index == then_list.len() || then_list[index] == "+") begin
          names.push_back(then_list.substr(start, index - 1));
          start = index + 1;
        end
      foreach (names[position]) begin
        then_name = names[position];
        watchdog_us = $realtime / 1000.0 + 60.0;
        case (then_name)
          "ways":       test_ways();
          "way_flush":  test_way_flush();
          "way_lines":  test_way_lines();
          "way_random": test_way_random();
          "parity_log": test_parity_log();
          "parity_plants": test_parity_plants();
          "parity_resets": test_parity_resets();
          "capacity":   test_capacity();
          "bank_hazards": test_bank_hazards();
          "parity_window": test_parity_window();
          "entries":    test_entries();
          "bank_parity": test_bank_parity();
          "release_pace": test_release_pace();
          "slot_reuse": test_slot_reuse();
          "own_key_release": test_own_key_release();
          "join_release": test_join_release();
          "miss_stream": test_miss_stream();
          "join_stream": test_join_stream();
          "used_fill_duplicate": test_used_fill_duplicate();
          "stale_copy_mapping": test_stale_copy_mapping();
          "own_key_fill_behind": test_own_key_fill_behind();
          "release_yield_gaps": test_release_yield_gaps();
          "continued_list": test_continued_list();
          "release_pace_after_joins": test_release_pace_after_joins();
          default:      fail($sformatf("no case named %s", then_name));
        endcase
      end
    end
  endtask
