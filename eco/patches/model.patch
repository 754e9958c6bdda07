diff --git a/model/dasyure_model_pkg.sv b/model/dasyure_model_pkg.sv
index 7cf4042..2e04b5d 100644
--- a/model/dasyure_model_pkg.sv
+++ b/model/dasyure_model_pkg.sv
@@ -16,6 +16,7 @@ package dasyure_model_pkg;
     int expo [16];
     int w    [16];
     bit valid;
+    int trips;  // guard trip count, 0 to 255
   } ctx_state_t;
 
   typedef struct {
@@ -46,6 +47,7 @@ package dasyure_model_pkg;
     int     pm [16];
     int     pe [16];
     longint a;
+    longint a_sum;  // step 3 sum before the floor
     int     rm;
     int     re;
     int     km [16];
@@ -55,6 +57,13 @@ package dasyure_model_pkg;
     int     err;
   } update_trace_t;
 
+  typedef struct {
+    bit trip;    // V stays clear
+    bit erase;   // the filter job takes a zero demapper factor
+    int update;  // first update that tripped, -1 for none
+    int expo;    // largest new row exponent of the burst
+  } guard_result_t;
+
   typedef struct {
     real p [16][16];
     real w [16];
@@ -255,6 +264,7 @@ package dasyure_model_pkg;
     tr.a = (64'sd1 <<< 24) - (64'sd1 <<< (24 - m));
     for (int i = 0; i < TAPS; i++)
       tr.a = sat(tr.a + sat(shl(longint'(x[i]) * tr.pm[i], tr.pe[i] + 13), 48), 48);
+    tr.a_sum = tr.a;
     if (tr.a < (64'sd1 <<< 16))
       tr.a = 64'sd1 <<< 16;
 
@@ -392,6 +402,81 @@ package dasyure_model_pkg;
     job.ep = ep;
   endfunction
 
+  // CARRIED-STATE GUARD
+
+  localparam int GUARD_EXPO_MARGIN = 16;  // the limit is PE + 16 - floor(3m/2)
+  localparam int TRIP_MAX = 255;
+
+  function automatic int guard_expo_limit(int pe, int m);
+    /* verilator no_inline_task */
+    return pe + GUARD_EXPO_MARGIN - (3 * m) / 2;
+  endfunction
+
+  // One update's taps, read after the update has written its rows: the step 3 sum before the floor, every
+  // new row exponent and every new diagonal mantissa.
+  function automatic void guard_update(input ctx_state_t s, input update_trace_t tr, input int m, input int limit,
+                                       input int u, inout guard_result_t g);
+    /* verilator no_inline_task */
+    bit trip;
+    bit erase;
+    trip = tr.a_sum < (64'sd1 <<< 24) - (64'sd1 <<< (24 - m));
+    erase = tr.a_sum < 0;
+    for (int i = 0; i < TAPS; i++) begin
+      if (s.expo[i] > g.expo)
+        g.expo = s.expo[i];
+      if (s.expo[i] >= limit)
+        trip = 1'b1;
+      if (s.mant[i][i] < 0)
+        erase = 1'b1;
+    end
+    if ((trip || erase) && !g.trip)
+      g.update = u;
+    g.trip |= trip | erase;
+    g.erase |= erase;
+  endfunction
+
+  // Release 1.1 training. A burst that does not trip gives exactly the state and job of train_burst.
+  function automatic void train_burst_guarded(input logic [63:0] words [148], input burst_cfg_t cfg,
+                                              inout ctx_state_t s, output filter_job_t job,
+                                              output guard_result_t g);
+    /* verilator no_inline_task */
+    longint ep;
+    longint ep_floor;
+    int rm;
+    int re;
+    int trips;
+    int limit;
+    trips = s.trips;
+    if (!(cfg.carry && s.valid))
+      state_fresh(s, cfg.pe);
+    s.trips = trips;
+    limit = guard_expo_limit(cfg.pe, cfg.m);
+    g = '{trip: 1'b0, erase: 1'b0, update: -1, expo: 0};
+    ep = 0;
+
+    // updates
+    for (int u = 0; u < UPDATES; u++) begin
+      int x [16];
+      update_trace_t tr;
+      regressor(words, training_symbol(u), x);
+      rls_update(s, x, cfg.m, u >= 26, (u < 26) ? training_reference(cfg.code, u) : 0, tr);
+      if (u >= 26)
+        ep = usat(ep + longint'(tr.err) * tr.err, 48);
+      guard_update(s, tr, cfg.m, limit, u, g);
+    end
+    s.valid = !g.trip;
+    if (g.trip && s.trips < TRIP_MAX)
+      s.trips++;
+
+    // demapper factor
+    ep_floor = (ep < (64'sd1 <<< 20)) ? (64'sd1 <<< 20) : ep;
+    reciprocal(ep_floor, 30, rm, re);
+    job.w = s.w;
+    job.fm = g.erase ? 0 : longint'(cfg.scale) * rm;
+    job.fe = re;
+    job.ep = ep;
+  endfunction
+
   // FILTER
 
   function automatic int data_symbol(int q);
