diff -ru a/rtl/churn_eac.sv b/rtl/churn_eac.sv
--- a/rtl/churn_eac.sv
+++ b/rtl/churn_eac.sv
@@ -148,6 +148,7 @@
 
   // events
   logic [NUM_EVENTS-1:0] events;
+  logic [3:0]            parity_ways_events;
 
   assign scan_out = '0;
 
@@ -361,7 +362,8 @@
     .inject_tag_used  (inject_tag_used),
     .inject_data_used (inject_data_used),
     .ev_hit           (events[EV_HIT]),
-    .ev_parity        (events[EV_PARITY])
+    .ev_parity        (events[EV_PARITY]),
+    .ev_parity_ways   (parity_ways_events)
   );
 
   // miss tracker
@@ -511,6 +513,7 @@
     .inject_tag_used  (inject_tag_used),
     .inject_data_used (inject_data_used),
     .events           (events),
+    .parity_events    (parity_ways_events),
     .entries_used     (entries_used),
     .park_used        (park_used)
   );
diff -ru a/rtl/eac_csr.sv b/rtl/eac_csr.sv
--- a/rtl/eac_csr.sv
+++ b/rtl/eac_csr.sv
@@ -33,6 +33,7 @@
   input  logic                  inject_tag_used,
   input  logic                  inject_data_used,
   input  logic [NUM_EVENTS-1:0] events,
+  input  logic [3:0]            parity_events,
   input  logic [5:0]            entries_used,
   input  logic [8:0]            park_used
 );
@@ -44,9 +45,10 @@
   localparam logic [15:0] ADDR_INJECT   = 16'h0010;
   localparam logic [15:0] ADDR_CONFIG   = 16'h0014;
   localparam logic [15:0] ADDR_WAY_DISABLE = 16'h0018;
+  localparam logic [15:0] ADDR_PARITY_WAYS = 16'h001C;
   localparam logic [15:0] ADDR_COUNTERS = 16'h0100;
 
-  localparam logic [31:0] ID_VALUE     = 32'h0EAC_0001;
+  localparam logic [31:0] ID_VALUE     = 32'h0EAC_0002;
   localparam logic [31:0] CONFIG_VALUE = {26'd0, 6'(PENDING_ENTRIES)};
 
   // Held access, reg_clk side
@@ -151,6 +153,7 @@
   logic select_seed;
   logic select_inject;
   logic select_way_disable;
+  logic select_parity_ways;
   logic [NUM_EVENTS-1:0] select_counter;
 
   assign access_start   = request_seen & ~busy_q & core_up;
@@ -159,6 +162,7 @@
   assign select_seed    = address_q == ADDR_SEED;
   assign select_inject  = address_q == ADDR_INJECT;
   assign select_way_disable = WAY_DISABLE_PRESENT && address_q == ADDR_WAY_DISABLE;
+  assign select_parity_ways = address_q == ADDR_PARITY_WAYS;
   assign flush_write    = write_start & (select_seed | select_way_disable | (select_control & write_data_q[0]));
 
   // Handshake and flush
@@ -254,6 +258,24 @@
     end
   end
 
+  // Parity way log
+  // A bit is set by each parity event of its way and cleared by a write of 1,
+  // and a set wins over a clear at the same edge, so no event is lost. The
+  // log clears while the core is down (from its reset until the tags are
+  // swept), since its flops are spare cells with no reset of their own.
+  logic [3:0] parity_ways;
+  logic [3:0] parity_ways_clear;
+
+  assign parity_ways_clear = {4{write_start & select_parity_ways}} & write_data_q[3:0];
+
+  always_ff @(posedge clk) begin
+    if (!core_up) begin
+      parity_ways <= '0;
+    end else begin
+      parity_ways <= parity_events | (parity_ways & ~parity_ways_clear);
+    end
+  end
+
   // Event counters
   logic [NUM_EVENTS-1:0] event_q;
   logic [NUM_EVENTS-1:0] counter_clear;
@@ -302,7 +324,8 @@
                | ({32{address_q == ADDR_STATUS}} & {15'd0, park_used, 2'd0, entries_used})
                | ({32{select_inject}} & {30'd0, inject_data, inject_tag})
                | ({32{address_q == ADDR_CONFIG}} & CONFIG_VALUE)
-               | ({32{select_way_disable}} & {28'd0, way_disable});
+               | ({32{select_way_disable}} & {28'd0, way_disable})
+               | ({32{select_parity_ways}} & {28'd0, parity_ways});
     for (int i = 0; i < NUM_EVENTS; i++) begin
       read_value = read_value | ({32{select_counter[i]}} & counter[i]);
     end
diff -ru a/rtl/eac_resolve.sv b/rtl/eac_resolve.sv
--- a/rtl/eac_resolve.sv
+++ b/rtl/eac_resolve.sv
@@ -51,7 +51,8 @@
   output logic        inject_data_used,
 
   output logic        ev_hit,
-  output logic        ev_parity
+  output logic        ev_parity,
+  output logic [3:0]  ev_parity_ways
 );
 
   logic [3:0]  valid_q;
@@ -131,5 +132,6 @@
   // events
   assign ev_hit = s3_send_hit;
   assign ev_parity = (s3_kind == OP_LOOKUP) & |(hold_q & ~hit_q);
+  assign ev_parity_ways = {4{s3_kind == OP_LOOKUP}} & hold_q & ~hit_q;
 
 endmodule
