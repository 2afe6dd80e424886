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
    return {tag, low_byte_for_set(tag, 8'(set), model.seed_active)};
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
    set_base = rng.below(256 - set_span);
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

    // evictions in the highest sets, the last pseudo-LRU group
    traffic_defaults();
    set_base = 248;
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
    int        set = rng.below(256);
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
  endtask
