diff -ru a/tb/churn_eac_tb.sv b/tb/churn_eac_tb.sv
--- a/tb/churn_eac_tb.sv
+++ b/tb/churn_eac_tb.sv
@@ -765,6 +765,15 @@
   // An access that begins when reg_rst_n rises starts at the first edge after it
   always @(posedge reg_rst_n) if (reg_known && !csr_busy && csr_queue.size() > 0) csr_start();
 
+  // The same for core_rst_n: the queued access waits for the rise and then starts at the first edge after it
+  bit csr_wait_core_release = 0;
+
+  always @(posedge core_rst_n)
+    if (csr_wait_core_release && reg_known && reg_rst_n && !csr_busy && csr_queue.size() > 0) begin
+      csr_wait_core_release = 0;
+      csr_start();
+    end
+
   function automatic void csr_start();
     csr_current = csr_queue.pop_front();
     csr_req = 1;
@@ -826,7 +835,7 @@
     end
 
     if (csr_ending) return;
-    if (!csr_busy && reg_rst_n && csr_queue.size() > 0) begin
+    if (!csr_busy && reg_rst_n && csr_queue.size() > 0 && !csr_wait_core_release) begin
       csr_start();
       return;
     end
@@ -972,6 +981,7 @@
     if (!expected.accepts(data))
       fail($sformatf("register %s returned 0x%08h (%0d), expected %s", what, data, data, expected.text()));
     else if (index >= 0) model.settle_counter(index, data);
+    else if (addr == A_PARITY_WAYS) model.settle_parity_ways(data, csr_start_core);
   endfunction
 
   // Host grant bound, for the fill port (0) and the invalidation port (1). first_seen is the first edge at
diff -ru a/tb/eac_ref_pkg.sv b/tb/eac_ref_pkg.sv
--- a/tb/eac_ref_pkg.sv
+++ b/tb/eac_ref_pkg.sv
@@ -34,6 +34,7 @@
   localparam bit [15:0] A_ERROR_INJECT = 16'h0010;
   localparam bit [15:0] A_CONFIG       = 16'h0014;
   localparam bit [15:0] A_WAY_DISABLE  = 16'h0018;
+  localparam bit [15:0] A_PARITY_WAYS  = 16'h001C;
   localparam bit [15:0] A_COUNTERS     = 16'h0100;
   localparam bit [15:0] A_LOOKUPS      = 16'h0100;
   localparam bit [15:0] A_HITS         = 16'h0104;
@@ -41,7 +42,7 @@
   localparam bit [15:0] A_JOINS        = 16'h010C;
   localparam bit [15:0] A_INVALIDATIONS = 16'h0118;
   localparam bit [15:0] A_PARITY_ERRORS = 16'h011C;
-  localparam bit [31:0] ID_VALUE       = 32'h0EAC_0001;
+  localparam bit [31:0] ID_VALUE       = 32'h0EAC_0002;
 
   function automatic string counter_name(int index);
     case (index)
@@ -372,6 +373,12 @@
     bit               ways_present;   // whether the design has WAY_DISABLE, or leaves 0x0018 unlisted
     bit [3:0]         way_disable;    // the register; the ways out of service are cache.off
 
+    // PARITY_WAYS: the bits as the last events and clears leave them, the bits that a clear racing with
+    // an event leaves open, and the cycle of each bit's last event
+    bit [3:0]         parity_ways;
+    bit [3:0]         parity_ways_open;
+    longint           parity_way_event[WAYS];
+
     // pending-fill table
     eac_pending_fill  open_fills[$];
     eac_pending_fill  owner[MAX_ENTRIES];
@@ -426,6 +433,9 @@
       seed_active = 0;
       inject = 0;
       way_disable = 0;
+      parity_ways = 0;
+      parity_ways_open = 0;
+      foreach (parity_way_event[way]) parity_way_event[way] = -1000;
       open_fills.delete();
       foreach (owner[index]) begin
         owner[index] = null;
@@ -585,7 +595,15 @@
         error($sformatf("lookup of key %s accepted while every pending-fill entry waits", key_text(key)));
       if (parked_count() >= PARK_SLOTS)
         error($sformatf("lookup of key %s accepted while every park slot is in use", key_text(key)));
-      if (way >= 0 && cache.bad_parity[set][way]) count(C_PARITY_ERRORS);
+      if (way >= 0 && cache.bad_parity[set][way]) begin
+        count(C_PARITY_ERRORS);
+        for (int other = 0; other < WAYS; other++)
+          if (!cache.off[other] && cache.valid[set][other] && cache.holder[set][other] == key && cache.bad_parity[set][other]) begin
+            parity_ways[other] = 1;
+            parity_ways_open[other] = 0;
+            parity_way_event[other] = now;
+          end
+      end
       if (hit) cache.touch(set, way);
 
       if (fill != null && fill.state == WAITING) begin
@@ -891,11 +909,29 @@
         A_ERROR_INJECT: expect_value.value = {30'b0, inject};
         A_CONFIG:       expect_value.value = entries;
         A_WAY_DISABLE:  expect_value.value = ways_present ? {28'b0, way_disable} : 0;
+        A_PARITY_WAYS: begin
+          // a bit may miss the events of the last few cycles, and a clear that raced an event leaves it open
+          expect_value.value = {28'b0, parity_ways};
+          expect_value.mask = ~{28'b0, parity_ways_open | parity_ways_recent(start)};
+        end
         default:        expect_value.value = 0;
       endcase
       return expect_value;
     endfunction
 
+    function bit [3:0] parity_ways_recent(longint start);
+      bit [3:0] recent = 0;
+      foreach (parity_way_event[way]) recent[way] = parity_way_event[way] >= start - COUNTER_LAG;
+      return recent;
+    endfunction
+
+    // A read of PARITY_WAYS with no event near it settles the bits that a racing clear left open
+    function void settle_parity_ways(bit [31:0] data, longint start);
+      bit [3:0] settled = parity_ways_open & ~parity_ways_recent(start);
+      parity_ways = parity_ways & ~settled | data[3:0] & settled;
+      parity_ways_open &= ~settled;
+    endfunction
+
     // A read of an exact counter when quiet fixes what was open: where it was cleared, and how lookups
     // that may have been hits or joins went.
     function void settle_counter(int index, bit [31:0] data);
@@ -938,6 +974,15 @@
           flush();
         end
         A_ERROR_INJECT: inject = data[1:0];
+        A_PARITY_WAYS: begin
+          // The clear lands somewhere in the access. An event that the block registers at the same edge or
+          // later leaves the bit set, and one from shortly before the access may be registered either side.
+          for (int way = 0; way < WAYS; way++)
+            if (data[way]) begin
+              parity_ways[way] = 0;
+              parity_ways_open[way] = parity_way_event[way] >= start - COUNTER_LAG;
+            end
+        end
         A_WAY_DISABLE: begin
           if (ways_present) begin
             way_disable = data[3:0];
diff -ru a/tb/eac_tb_tests.svh b/tb/eac_tb_tests.svh
--- a/tb/eac_tb_tests.svh
+++ b/tb/eac_tb_tests.svh
@@ -1553,6 +1553,268 @@
     read_quietly(A_WAY_DISABLE);
   endtask
 
+  // ------------------------------------------------------------------ parity way log
+  // A set with no valid line in a way in service, under the current seed
+  function automatic int empty_set();
+    for (int attempt = 0; attempt < 1000; attempt++) begin
+      int set = rng.below(256);
+      bit empty = 1;
+      for (int way = 0; way < WAYS; way++)
+        if (model.cache.valid[set][way] && !model.cache.off[way]) empty = 0;
+      if (empty) return set;
+    end
+    return -1;
+  endfunction
+
+  // A cached line with a bad parity in the chosen way. The lower ways of an empty set take keys first, so
+  // the fill rule puts the armed fill into that way. The damaged key is returned.
+  task automatic damage_way(int way, bit [1:0] inject, output key_t key);
+    int   set = empty_set();
+    key_t lower[$];
+    key = '0;
+    if (set < 0) begin
+      fail("bench: no set without valid lines found");
+      return;
+    end
+    for (int other = 0; other < way; other++) lower.push_back(key_in_set(set));
+    if (lower.size() > 0) cache_keys(lower);
+    key = key_in_set(set);
+    csr_write_wait(A_ERROR_INJECT, {30'b0, inject});
+    cache_one(key);
+    if (model.cache.find(key, model.seed_active) != way || !model.cache.bad_parity[set][way])
+      fail($sformatf("bench: the armed fill of key %s did not take way %0d of set %0d", key_text(key), way, set));
+    // hits in the lower ways, which must set nothing
+    if (lower.size() > 0) cache_keys(lower);
+  endtask
+
+  // One lookup of a key whose line fails parity, and its fill, which repairs the line
+  task automatic fail_parity(key_t key);
+    cache_one(key);
+    core_wait(20);
+  endtask
+
+  // PARITY_WAYS read when the block is idle, against the value that the case expects as well as the model
+  task automatic parity_ways_is(bit [3:0] value, string when);
+    bit [31:0] data;
+    core_wait(20);
+    csr_read(A_PARITY_WAYS, data);
+    if (data != {28'b0, value})
+      fail($sformatf("PARITY_WAYS reads 0x%08h %s, expected 0x%08h", data, when, value));
+  endtask
+
+  // Each way's bit from tag and from data parity, clears of one bit and of all, writes that leave the log,
+  // a damaged line in a way out of service, and a clear while lookups keep failing parity
+  task automatic test_parity_log();
+    key_t key;
+    need_way_disable();
+    quiet_host();
+    lk_enable = 0;
+    settle();
+    csr_write_wait(A_PARITY_WAYS, 32'hFFFF_FFFF);
+    parity_ways_is(4'h0, "after a clear of every bit");
+    csr_write_wait(A_PARITY_WAYS, 32'hFFFF_FFF0);
+    parity_ways_is(4'h0, "after a write of the reserved bits");
+
+    // tag parity in each way: the fill that stores the bad word sets nothing, the lookup that finds it does
+    for (int way = 0; way < WAYS; way++) begin
+      damage_way(way, 2'b01, key);
+      parity_ways_is(4'((1 << way) - 1), $sformatf("after the damaged fill of way %0d", way));
+      fail_parity(key);
+      parity_ways_is(4'((2 << way) - 1), $sformatf("after a tag parity error in way %0d", way));
+      read_quietly(A_PARITY_ERRORS);
+    end
+
+    // a write of 0 or of reserved bits changes nothing, a write of 1 clears that bit alone
+    csr_write_wait(A_PARITY_WAYS, 32'h0);
+    parity_ways_is(4'hF, "after a write of 0");
+    csr_write_wait(A_PARITY_WAYS, 32'hFFFF_FFF0);
+    parity_ways_is(4'hF, "after a write of the reserved bits");
+    csr_write_wait(A_PARITY_WAYS, 32'h2);
+    parity_ways_is(4'hD, "after a clear of bit 1");
+    csr_write_wait(A_PARITY_WAYS, 32'h9);
+    parity_ways_is(4'h4, "after a clear of bits 0 and 3");
+    csr_write_wait(A_PARITY_WAYS, 32'hFFFF_FFFF);
+    parity_ways_is(4'h0, "after a clear of every bit");
+
+    // data parity in each way, each bit cleared on its own
+    for (int way = WAYS - 1; way >= 0; way--) begin
+      damage_way(way, 2'b10, key);
+      parity_ways_is(4'h0, $sformatf("after hits in ways below %0d and the damaged fill of way %0d", way, way));
+      fail_parity(key);
+      parity_ways_is(4'(1 << way), $sformatf("after a data parity error in way %0d", way));
+      csr_write_wait(A_PARITY_WAYS, 32'(1 << way));
+      parity_ways_is(4'h0, $sformatf("after a clear of bit %0d", way));
+    end
+
+    // flush, SEED and WAY_DISABLE writes leave the log, and a way taken out of service keeps its bit
+    damage_way(0, 2'b01, key);
+    fail_parity(key);
+    damage_way(2, 2'b11, key);
+    fail_parity(key);
+    parity_ways_is(4'h5, "after parity errors in ways 0 and 2");
+    csr_write_wait(A_CONTROL, 32'h1);
+    wait_until_ready(1000);
+    parity_ways_is(4'h5, "after a flush");
+    csr_write_wait(A_SEED, 32'(rng.next()));
+    wait_until_ready(1000);
+    parity_ways_is(4'h5, "after a SEED write");
+    write_ways(4'h1);
+    parity_ways_is(4'h5, "after way 0 was taken out of service");
+    write_ways(4'h0);
+    parity_ways_is(4'h5, "after way 0 came back");
+    csr_write_wait(A_PARITY_WAYS, 32'h5);
+    parity_ways_is(4'h0, "after a clear of bits 0 and 2");
+
+    // a damaged line left in a way taken out of service neither counts nor sets its bit
+    damage_way(3, 2'b01, key);
+    write_ways(4'h8);
+    fail_parity(key);
+    read_quietly(A_PARITY_ERRORS);
+    parity_ways_is(4'h0, "after a lookup of a key whose damaged line lies in way 3, out of service");
+    write_ways(4'h0);
+
+    // a clear of bit 2 while lookups of a key with a damaged line in way 2 keep coming: they join its
+    // held fill, each fails parity again, and the bit reads 1 once the block is idle
+    damage_way(2, 2'b01, key);
+    host_hold = 1;
+    lk_enable = 1;
+    lk_script_only = 1;
+    script_key(key, 160);
+    while (lk_script.size() > 140) @(posedge core_clk);
+    csr_write_wait(A_PARITY_WAYS, 32'h4);
+    if (lk_script.size() == 0) fail("bench: every lookup of the damaged key was accepted before the clear was acknowledged");
+    else note($sformatf("clear of bit 2 acknowledged with %0d lookups of the damaged key still to come", lk_script.size()));
+    wait_script();
+    forced_keys[key] = 1;
+    host_hold = 0;
+    wait_key_sent(key);
+    forced_keys.delete();
+    lk_script_only = 0;
+    lk_enable = 0;
+    settle();
+    parity_ways_is(4'h4, "after a clear of bit 2 while parity errors in way 2 kept arriving");
+    read_quietly(A_PARITY_ERRORS);
+    csr_write_wait(A_PARITY_WAYS, 32'h4);
+
+    drain();
+    check_registers();
+    read_quietly(A_PARITY_WAYS);
+    read_quietly(A_WAY_DISABLE);
+  endtask
+
+  // Lines planted with bad tag parity while way 2 is out of service. Each planted key is looked up once,
+  // and sets the bits of the ways in service that hold it and never bit 2.
+  task automatic test_parity_plants();
+    longint   ns = -1;
+    key_t     keys[$];
+    int       ways[$];
+    key_t     done[$];
+    bit [3:0] expected = 0;
+    bit       alone_out = 0, beside_out = 0, several = 0;
+    need_way_disable();
+    read_plants();
+    foreach (plants[index]) begin
+      if (ns >= 0 && plants[index].ns != ns) fail($sformatf("run %s needs plants at one time", then_name));
+      ns = plants[index].ns;
+    end
+    if (ns < 0) begin
+      fail($sformatf("run %s needs plants", then_name));
+      return;
+    end
+    quiet_host();
+    lk_enable = 0;
+    write_ways(4'h4);
+    csr_write_wait(A_PARITY_WAYS, 32'hF);
+    parity_ways_is(4'h0, "before the plants");
+
+    plant_lines(ns, keys, ways);
+    foreach (keys[index]) begin
+      key_t     key = keys[index];
+      int       set = set_index(key, model.seed_active);
+      bit [3:0] bits = 0;
+      int       in_service = 0;
+      bit       any_off = 0;
+      bit       seen = 0;
+      foreach (done[other]) if (done[other] == key) seen = 1;
+      if (seen) continue;
+      done.push_back(key);
+      foreach (keys[other])
+        if (keys[other] == key) begin
+          if (!model.cache.bad_parity[set][ways[other]]) fail("bench: every line of this case must be planted with bad parity");
+          if (!model.cache.off[ways[other]]) begin
+            bits[ways[other]] = 1;
+            in_service++;
+          end else any_off = 1;
+        end
+      alone_out |= in_service == 0;
+      beside_out |= in_service > 0 && any_off;
+      several |= in_service > 1;
+      fail_parity(key);
+      read_quietly(A_PARITY_ERRORS);
+      expected |= bits;
+      parity_ways_is(expected, $sformatf("after a lookup of key %s, whose ways in service hold it in %b", key_text(key), bits));
+    end
+    if (!(alone_out && beside_out && several))
+      fail("bench: the plants must give a key in ways out of service alone, one beside a way in service and one in two ways in service");
+
+    // way 2 comes back empty, and the log stays
+    write_ways(4'h0);
+    parity_ways_is(expected, "after way 2 came back into service");
+    csr_write_wait(A_PARITY_WAYS, 32'hF);
+    drain();
+    check_registers();
+    read_quietly(A_PARITY_WAYS);
+  endtask
+
+  // The register port reset alone keeps the log and the core reset alone clears it. Each is followed by a
+  // read that starts at the first reg_clk edge after the reset ends.
+  task automatic test_parity_resets();
+    key_t key;
+    int   after;
+    need_way_disable();
+    quiet_host();
+    lk_enable = 0;
+    settle();
+    csr_write_wait(A_PARITY_WAYS, 32'hF);
+    damage_way(1, 2'b01, key);
+    fail_parity(key);
+    damage_way(2, 2'b10, key);
+    fail_parity(key);
+    parity_ways_is(4'h6, "before the resets");
+
+    // register port reset alone
+    random_phase(reg_period);
+    set_reg_reset(0);
+    #(4.0 * reg_period);
+    after = csr_post(0, A_PARITY_WAYS);
+    set_reg_reset(1);
+    expect_served(after, "starting at the first reg_clk edge after reg_rst_n rose");
+    if (csr_result.exists(after) && csr_result[after] != 32'h6)
+      fail($sformatf("PARITY_WAYS reads 0x%08h at the first reg_clk edge after a register port reset, expected 0x00000006",
+                     csr_result[after]));
+    parity_ways_is(4'h6, "after a register port reset");
+
+    // core reset alone, at its minimum length
+    csr_wait_core_release = 1;
+    after = csr_post(0, A_PARITY_WAYS);
+    random_phase(core_period);
+    pulse_core_reset(8.0 * core_period);
+    expect_served(after, "starting at the first reg_clk edge after core_rst_n rose");
+    if (csr_result.exists(after) && csr_result[after] != 32'h0)
+      fail($sformatf("PARITY_WAYS reads 0x%08h at the first reg_clk edge after a core reset, expected 0x00000000",
+                     csr_result[after]));
+    wait_until_ready(400);
+
+    // and the log works again
+    damage_way(3, 2'b01, key);
+    fail_parity(key);
+    parity_ways_is(4'h8, "after a parity error in way 3 after the core reset");
+    csr_write_wait(A_PARITY_WAYS, 32'h8);
+    drain();
+    check_registers();
+    read_quietly(A_PARITY_WAYS);
+  endtask
+
   task automatic run_selected();
     case (test_name)
       "workload":    test_workload();
@@ -1577,6 +1839,9 @@
         "way_flush":  test_way_flush();
         "way_lines":  test_way_lines();
         "way_random": test_way_random();
+        "parity_log": test_parity_log();
+        "parity_plants": test_parity_plants();
+        "parity_resets": test_parity_resets();
         default:      fail($sformatf("no case named %s", then_name));
       endcase
     end
