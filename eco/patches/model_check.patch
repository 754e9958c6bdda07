diff --git a/tests/model/model_check.sv b/tests/model/model_check.sv
index 7b2b368..606a794 100644
--- a/tests/model/model_check.sv
+++ b/tests/model/model_check.sv
@@ -9,6 +9,11 @@ module model_check;
   localparam real WEIGHT_LIMIT = 0.02;     // relative distance to the double-precision weights
   localparam real ASYMMETRY_LIMIT = 4.0;   // LSBs of the coarser row
   localparam real DIVERGED = 64.0;         // the row-only variant must reach this
+  localparam int GUARD_BURSTS = 300;
+  localparam int GUARD_M [3] = '{4, 6, 8};
+  localparam int GUARD_SNR [5] = '{20, 25, 30, 35, 40};
+  localparam int GUARD_EXTRA_ERRORS = 2;   // hard-decision errors over the fresh reference
+  localparam int GUARD_ERASED_PERCENT = 5;
 
   int failures = 0;
   bit row_lower = 1'b0;
@@ -138,6 +143,147 @@ module model_check;
     return real'(hits) / real'(LINK_BURSTS * 116);
   endfunction
 
+  function automatic int hard_errors(int llr [116], int symbols [148]);
+    int errors;
+    errors = 0;
+    for (int q = 0; q < 116; q++)
+      if (!((llr[q] > 0 && symbols[data_symbol(q)] > 0) || (llr[q] < 0 && symbols[data_symbol(q)] < 0)))
+        errors++;
+    return errors;
+  endfunction
+
+  // One channel held over a carried stream, guarded, against fresh unguarded training of the same samples.
+  // At 20 dB every burst is also trained by train_burst from the same state, which the guard must not change.
+  task automatic guard_point(input int m, input int snr);
+    ctx_state_t s;
+    scenario_t sc;
+    burst_cfg_t cfg;
+    burst_cfg_t fresh_cfg;
+    int trips;
+    int erased;
+    int continued;
+    int extra_max;
+    int expo_max;
+    int over;
+    int zero_llrs_kept;
+    int unchanged;
+    cfg = cfg_decode(CODE, {7'd0, 1'b1, 3'd0, 5'd15, 8'd255, 4'd0, 4'(m)});
+    fresh_cfg = cfg;
+    fresh_cfg.carry = 1'b0;
+    sc = '{snr_db: real'(snr), sir_db: 99.0, taps: 2, level: 0.25,
+           channel_seed: 64'd4242 + 64'(100 * m + snr)};
+    state_reset(s);
+    trips = 0;
+    erased = 0;
+    continued = 0;
+    extra_max = 0;
+    expo_max = 0;
+    over = 0;
+    zero_llrs_kept = 0;
+    unchanged = 1;
+    for (int k = 0; k < GUARD_BURSTS; k++) begin
+      logic [63:0] words [148];
+      int symbols [148];
+      int llr [116];
+      int llr_fresh [116];
+      ctx_state_t fresh;
+      ctx_state_t plain;
+      filter_job_t job;
+      filter_job_t plain_job;
+      guard_result_t g;
+      int errors;
+      gen_burst(64'd10000 * m + 64'd1000 * snr + 64'(k), sc, cfg.code, words, symbols);
+      if (s.valid)
+        continued++;
+      plain = s;
+      train_burst_guarded(words, cfg, s, job, g);
+      filter_llrs(words, job, llr);
+      state_reset(fresh);
+      train_burst(words, fresh_cfg, fresh, plain_job);
+      filter_llrs(words, plain_job, llr_fresh);
+
+      if (snr <= 20) begin
+        train_burst(words, cfg, plain, plain_job);
+        if (plain.mant != s.mant || plain.expo != s.expo || plain.w != s.w || plain.valid != s.valid ||
+            plain_job != job)
+          unchanged = 0;
+      end
+
+      if (g.expo > expo_max)
+        expo_max = g.expo;
+      trips += g.trip;
+      erased += g.erase;
+      errors = hard_errors(llr, symbols) - hard_errors(llr_fresh, symbols);
+      if (g.erase) begin
+        foreach (llr[q])
+          if (llr[q] != 0)
+            zero_llrs_kept++;
+      end
+      else begin
+        if (errors > extra_max)
+          extra_max = errors;
+        if (errors > GUARD_EXTRA_ERRORS)
+          over++;
+      end
+    end
+
+    $display("FIGURE guard_m%0d_snr%0d trips %0d erased %0d continued %0d extra_errors_max %0d expo_max_over_pe %0d",
+             m, snr, trips, erased, continued, extra_max, expo_max - cfg.pe);
+    check($sformatf("guard: no trip at m %0d, %0d dB", m, snr), snr > 20 || trips == 0);
+    check($sformatf("guard: guarded and unguarded training agree at m %0d, %0d dB", m, snr), unchanged == 1);
+    check($sformatf("guard: at most %0d more errors in kept bursts at m %0d, %0d dB", GUARD_EXTRA_ERRORS, m, snr),
+          over == 0);
+    check($sformatf("guard: at most %0d%% erased at m %0d, %0d dB", GUARD_ERASED_PERCENT, m, snr),
+          snr < 25 || erased * 100 <= GUARD_ERASED_PERCENT * GUARD_BURSTS);
+    check($sformatf("guard: erased bursts carry zero LLRs at m %0d, %0d dB", m, snr), zero_llrs_kept == 0);
+    check($sformatf("guard: trip count at m %0d, %0d dB", m, snr), s.trips == ((trips > 255) ? 255 : trips));
+  endtask
+
+  // With PE = 22 the exponent limit at m = 4 is 32, above any row exponent, so only the sign taps act. At 40 dB
+  // the bursts of this stream fail, fresh ones included, and must be erased.
+  task automatic guard_erasure();
+    ctx_state_t s;
+    scenario_t sc;
+    burst_cfg_t cfg;
+    int erased;
+    int zero_llrs_kept;
+    int carried_after_trip;
+    int trips;
+    bit last_trip;
+    cfg = cfg_decode(CODE, 32'h0116_FF04);
+    sc = '{snr_db: 40.0, sir_db: 99.0, taps: 2, level: 0.25, channel_seed: 64'd4242};
+    state_reset(s);
+    erased = 0;
+    zero_llrs_kept = 0;
+    carried_after_trip = 0;
+    trips = 0;
+    last_trip = 1'b0;
+    for (int k = 0; k < 20; k++) begin
+      logic [63:0] words [148];
+      int symbols [148];
+      int llr [116];
+      filter_job_t job;
+      guard_result_t g;
+      gen_burst(64'd9000 + longint'(k), sc, cfg.code, words, symbols);
+      if (last_trip && s.valid)
+        carried_after_trip++;
+      train_burst_guarded(words, cfg, s, job, g);
+      filter_llrs(words, job, llr);
+      trips += g.trip;
+      erased += g.erase;
+      if (g.erase)
+        foreach (llr[q])
+          if (llr[q] != 0)
+            zero_llrs_kept++;
+      last_trip = g.trip;
+    end
+    $display("FIGURE guard_sign_taps_m4_snr40 trips %0d erased %0d", trips, erased);
+    check("guard: sign taps erase a failed carried burst", erased > 0);
+    check("guard: erased bursts carry zero LLRs", zero_llrs_kept == 0);
+    check("guard: a tripped burst leaves V clear", carried_after_trip == 0);
+    check("guard: trip count with sign taps", s.trips == trips);
+  endtask
+
   // Bursts printed whole for the exact-integer check outside the simulator: fresh and carried, m 4 to 8,
   // saturating and faint levels, noise and interference.
   task automatic dump_bursts();
@@ -456,6 +602,15 @@ module model_check;
       check("carried LLR signs at SNR 30 dB", real'(hits) / real'(CARRY_BURSTS * 116) >= LINK_FLOOR);
     end
 
+    // CARRIED-STATE GUARD
+    // The dump run goes on past its $finish to the end of the time step, so it skips these points.
+    if (!$test$plusargs("dump")) begin
+      foreach (GUARD_M[a])
+        foreach (GUARD_SNR[b])
+          guard_point(GUARD_M[a], GUARD_SNR[b]);
+      guard_erasure();
+    end
+
     foreach (known_misses[k])
       if (!known_seen.exists(known_misses[k])) begin
         $display("MISS listed miss not run: %s", known_misses[k]);
