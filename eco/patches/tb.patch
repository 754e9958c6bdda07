diff --git a/tb/dasyure_eq_tb.sv b/tb/dasyure_eq_tb.sv
index aadd0fe..ca4d010 100644
--- a/tb/dasyure_eq_tb.sv
+++ b/tb/dasyure_eq_tb.sv
@@ -16,6 +16,7 @@ module dasyure_eq_tb;
   localparam bit [7:0] REG_UPDATE_MAX  = 8'h08;
   localparam bit [7:0] REG_BURST_LAST  = 8'h09;
   localparam bit [7:0] REG_BURST_COUNT = 8'h0A;
+  localparam bit [7:0] REG_TRIPS       = 8'h0B;
 
   localparam bit [31:0] ID_VALUE  = 32'h4451_0001;
   localparam bit [31:0] CFG_RESET = 32'h000F_1006;
@@ -44,6 +45,7 @@ module dasyure_eq_tb;
   localparam int KIND_IMPULSE = 9;  // one element at a time ahead of the midamble, so single rows of P collapse
   localparam int KIND_PAIR = 10;    // rows of P left with two small values in the columns of one lane
   localparam int KIND_RESIDUE = 11; // row 6 of P left with a rounding residue of 4 or 6 bits in column 6
+  localparam int KIND_GROWTH = 12;  // rows 3, 7, 11 and 15 of P left to grow after the midamble
 
   // PORTS
   logic        clk = 1'b0;
@@ -198,6 +200,7 @@ module dasyure_eq_tb;
   int          sparse_count = 0;
   burst_cfg_t  store_cfg [MAX_BURSTS];
   bit          store_carried [MAX_BURSTS];
+  guard_result_t store_guard [MAX_BURSTS];
   longint      first_sample_cycle [MAX_BURSTS];
   longint      last_sample_cycle [MAX_BURSTS];
   longint      first_beat_cycle [MAX_BURSTS];
@@ -225,15 +228,19 @@ module dasyure_eq_tb;
   int         busy [2] = '{0, 0};
   int         busy_low [2] = '{0, 0};
   int         busy_high [2] = '{0, 0};
-  bit         trained_since_reset [2] = '{1'b0, 1'b0};
   int         arrivals_since_reset = 0;
   int         outputs_started = 0;
   int         done_since_reset = 0;
   int         done_low = 0;
   int         done_high = 0;
+  int         trips_done [2] = '{0, 0};   // counted by bursts whose first beat was taken
   int         last_done_id = -1;
   int         bursts_checked = 0;
+  int         bursts_tripped = 0;
+  int         bursts_erased = 0;
   int         bursts_carried = 0;
+  int         bursts_after_trip = 0;      // carry set, but the burst before in the context tripped
+  bit         model_trained [2] = '{1'b0, 1'b0};
   int         bursts_dropped = 0;
   longint     beats_checked = 0;
   longint     llrs_saturated = 0;
@@ -284,13 +291,28 @@ module dasyure_eq_tb;
     logic [63:0] words [148];
     logic [95:0] beats [8];
     ctx_state_t state;
+    guard_result_t guard;
     ctx = int'(store_tag[id][0]);
     words = store_words[id];
     cfg = cfg_decode(shadow_code[ctx], shadow_cfg[ctx]);
     state = model_state[ctx];
     store_cfg[id] = cfg;
     store_carried[id] = cfg.carry && state.valid;
-    train_burst(words, cfg, state, job);
+    if (cfg.carry && !state.valid && model_trained[ctx])
+      bursts_after_trip++;
+    model_trained[ctx] = 1'b1;
+    train_burst_guarded(words, cfg, state, job, guard);
+    store_guard[id] = guard;
+    if (guard.trip) begin
+      string start;
+      start = "fresh";
+      if (store_carried[id])
+        start = "continued";
+      if (guard.erase)
+        note($sformatf("burst %0d (context %0d, %s start) trips at update %0d, erased", id, ctx, start, guard.update));
+      else
+        note($sformatf("burst %0d (context %0d, %s start) trips at update %0d", id, ctx, start, guard.update));
+    end
     model_state[ctx] = state;
     filter_burst(words, job, beats);
     store_beats[id] = beats;
@@ -307,6 +329,10 @@ module dasyure_eq_tb;
     string text;
     string start;
     start = store_carried[id] ? "continued" : "fresh";
+    if (store_guard[id].erase)
+      start = {start, $sformatf(", erased from update %0d", store_guard[id].update)};
+    else if (store_guard[id].trip)
+      start = {start, $sformatf(", tripped at update %0d", store_guard[id].update)};
     text = $sformatf("burst %0d (context %0d, tag %0d, m %0d, scale %0d, pe %0d, carry %0d, %s) beat %0d",
                      id, store_tag[id][0], store_tag[id], store_cfg[id].m, store_cfg[id].scale, store_cfg[id].pe,
                      store_cfg[id].carry, start, beat_index);
@@ -335,6 +361,8 @@ module dasyure_eq_tb;
     if (beat_index == 0) begin
       first_beat_cycle[id] = cycle;
       outputs_started++;
+      if (store_guard[id].trip && trips_done[ctx] < 255)
+        trips_done[ctx]++;
     end
     if (llr_data !== store_beats[id][beat_index] || llr_tag !== store_tag[id])
       report_mismatch(id, llr_data, llr_tag);
@@ -365,11 +393,12 @@ module dasyure_eq_tb;
     void'(expected_queue.pop_front());
     last_beat_cycle[id] = cycle;
     busy[ctx]--;
-    trained_since_reset[ctx] = 1'b1;
     done_since_reset++;
     bursts_checked++;
     if (store_carried[id])
       bursts_carried++;
+    bursts_tripped += store_guard[id].trip;
+    bursts_erased += store_guard[id].erase;
     if (idle_at_last_sample[id] && last_beat_cycle[id] - last_sample_cycle[id] > burst_cycles_idle)
       burst_cycles_idle = last_beat_cycle[id] - last_sample_cycle[id];
     if (last_done_id >= 0 && last_sample_cycle[id] < first_beat_cycle[last_done_id] &&
@@ -430,7 +459,10 @@ module dasyure_eq_tb;
     end
     state_reset(model_state[0]);
     state_reset(model_state[1]);
-    trained_since_reset = '{1'b0, 1'b0};
+    model_state[0].trips = 0;
+    model_state[1].trips = 0;
+    trips_done = '{0, 0};
+    model_trained = '{1'b0, 1'b0};
     shadow_enable = 1'b0;
     shadow_code = '{26'd0, 26'd0};
     shadow_cfg = '{CFG_RESET, CFG_RESET};
@@ -661,6 +693,15 @@ module dasyure_eq_tb;
       REG_CFG0:  shadow_cfg[0] = stored_cfg(data);
       REG_CODE1: shadow_code[1] = data[25:0];
       REG_CFG1:  shadow_cfg[1] = stored_cfg(data);
+      REG_TRIPS: begin
+        // The model counts a trip when the burst starts, the block when its training ends.
+        if (!traffic_done())
+          fail("bench error: TRIPS written with bursts in flight");
+        for (int c = 0; c < 2; c++) begin
+          model_state[c].trips = int'(data[8*c +: 8]);
+          trips_done[c] = model_state[c].trips;
+        end
+      end
       default: ;
     endcase
   endfunction
@@ -674,6 +715,7 @@ module dasyure_eq_tb;
       REG_CFG0:  return shadow_cfg[0];
       REG_CODE1: return {6'd0, shadow_code[1]};
       REG_CFG1:  return shadow_cfg[1];
+      REG_TRIPS: return {16'd0, 8'(model_state[1].trips), 8'(model_state[0].trips)};
       default:   return 32'd0;
     endcase
   endfunction
@@ -855,10 +897,12 @@ module dasyure_eq_tb;
 
   // Reads STATUS or a counter and checks it against the bench's view over the access.
   task automatic reg_sample(bit [7:0] addr, output bit [31:0] value);
+    int trips_low [2];
     busy_low = busy;
     busy_high = busy;
     done_low = done_since_reset;
     done_high = done_since_reset;
+    trips_low = trips_done;
     reg_read(addr, value);
     case (addr)
       REG_STATUS: begin
@@ -886,6 +930,14 @@ module dasyure_eq_tb;
         if (value > budget_u)
           fail($sformatf("UPDATE_MAX %0d above U = %0d", value, budget_u));
       end
+      REG_TRIPS: begin
+        for (int c = 0; c < 2; c++)
+          if (value[8*c +: 8] < trips_low[c] || value[8*c +: 8] > model_state[c].trips)
+            fail($sformatf("TRIPS of context %0d is %0d, bench saw %0d to %0d", c, value[8*c +: 8], trips_low[c],
+                           model_state[c].trips));
+        if (value[31:16] != 0)
+          fail($sformatf("TRIPS unused bits set: 0x%08x", value));
+      end
       default: ;
     endcase
   endtask
@@ -952,6 +1004,30 @@ module dasyure_eq_tb;
         for (int s = 0; s < 148; s++)
           words[s] = {16'd0, {4{12'h800}}};
       end
+
+      // Rows 3, 7, 11 and 15 of P take their elements from one field of each word, phase 1 Q of even words and
+      // phase 1 I of odd ones. The other fields carry uniform noise up to 800. Noise of the given amplitude in
+      // that field of words 63 to 88 excites those rows in the midamble updates only, and from there they grow
+      // by 1/lambda an update. Words 4, 3 and 2 bring rows 3, 7 and 11 down in updates 139 to 141, so row 15
+      // reaches the exponent limit first. The words must match those of the case search exactly.
+      KIND_GROWTH: begin
+        for (int s = 0; s < 148; s++) begin
+          words[s] = '0;
+          for (int f = 0; f < 4; f++) begin
+            int value;
+            value = int'(next_seed(burst_seed) % 64'd1601) - 800;
+            if (f == ((s % 2 == 0) ? 3 : 2)) begin
+              if (s >= 63 && s <= 88)
+                value = value * store_amplitude[id] / 800;
+              else if (s >= 2 && s <= 4)
+                value = 1800;
+              else
+                value = 0;
+            end
+            words[s][12*f +: 12] = 12'(value);
+          end
+        end
+      end
       default: begin
         if (kind == KIND_LOUD)
           sc.level = 0.9;
@@ -1046,6 +1122,28 @@ module dasyure_eq_tb;
     source_queue.push_back(last_sent);
   endtask
 
+  function automatic scenario_t case_link(real snr_db, real level, longint unsigned channel);
+    scenario_t sc;
+    sc = link_scenario(snr_db, 99.0, 2, level);
+    sc.channel_seed = channel;
+    return sc;
+  endfunction
+
+  // Queues a burst of the guard cases under its own configuration. A configuration write first waits until
+  // every queued burst has taken its first transfer, so each burst copies the configuration meant for it.
+  task automatic send_case(bit [2:0] tag, bit [31:0] cfg, scenario_t sc, longint unsigned burst_seed,
+                           int kind = KIND_LINK, int amplitude = 0);
+    if (shadow_cfg[tag[0]] != stored_cfg(cfg)) begin
+      while (source_queue.size() != 0 || (source_id >= 0 && source_index == 0))
+        @(clk_edge);
+      reg_write(tag[0] ? REG_CFG1 : REG_CFG0, cfg);
+    end
+    last_sent = new_burst(tag, sc, shadow_code[tag[0]], kind);
+    store_seed[last_sent] = burst_seed;
+    store_amplitude[last_sent] = amplitude;
+    source_queue.push_back(last_sent);
+  endtask
+
   task automatic wait_cycles(int count);
     repeat (count) @(clk_edge);
   endtask
@@ -1166,7 +1264,7 @@ module dasyure_eq_tb;
   task automatic check_idle_registers(string what);
     bit [31:0] value;
     bit [31:0] expected;
-    expected = {11'd0, shadow_enable, trained_since_reset[1], trained_since_reset[0], 18'd0};
+    expected = {11'd0, shadow_enable, model_state[1].valid, model_state[0].valid, 18'd0};
     reg_expect(REG_STATUS, expected, {what, " STATUS"});
     reg_expect(REG_BURST_COUNT, done_since_reset, {what, " BURST_COUNT"});
     reg_read(REG_BURST_LAST, value);
@@ -1185,6 +1283,7 @@ module dasyure_eq_tb;
       fail($sformatf("%s UPDATE_MAX %0d, expected 1 to U = %0d", what, value, budget_u));
     for (int c = 0; c < 2; c++)
       reg_expect_shadow(c ? REG_CFG1 : REG_CFG0, what);
+    reg_expect_shadow(REG_TRIPS, {what, " TRIPS"});
     reg_expect_shadow(REG_CODE0, what);
     reg_expect_shadow(REG_CODE1, what);
     reg_expect_shadow(REG_CTRL, what);
@@ -1204,6 +1303,8 @@ module dasyure_eq_tb;
                      burst_cycles_back, burst_bound()));
     note($sformatf("%0d bursts checked (%0d continued from the context state), %0d dropped by resets, %0d beats",
                    bursts_checked, bursts_carried, bursts_dropped, beats_checked));
+    note($sformatf("%0d bursts tripped the guard, %0d of them erased; %0d started fresh after a trip with carry set",
+                   bursts_tripped, bursts_erased, bursts_after_trip));
     if (beats_checked > 0)
       note($sformatf("LLRs saturated %0.1f%%, zero %0.1f%%, sign errors on generated links %0d",
                      100.0 * real'(llrs_saturated) / real'(beats_checked * 116 / 8),
@@ -1428,9 +1529,75 @@ module dasyure_eq_tb;
     send(3'd3);
     send(3'd0);
     wait_done("after the access in the first cycle");
+    guard_reset();
     check_idle_registers("after compute resets");
   endtask
 
+  // Holds a TRIPS access over a compute reset, so it is performed in the first cycle after the reset ends.
+  task automatic reset_with_trips_access(bit we, bit [31:0] data, string what);
+    @(clk_edge);
+    #(0.4);
+    rst_n = 1'b0;
+    wait_cycles(8);
+    fork
+      if (we)
+        reg_write(REG_TRIPS, data);
+      else
+        reg_expect(REG_TRIPS, data, what);
+      begin
+        #(40.0);
+        rst_n = 1'b1;
+      end
+    join
+  endtask
+
+  // A burst erased from update 64 on, cut by a compute reset with its trip pending, first in mid-training and
+  // then after training while the filter works on the erased job. After the first reset the next burst of the
+  // context must start fresh and the one after it continue, and after the second the next must start fresh.
+  // The bursts come from the case search in tests/cases.
+  task automatic guard_reset();
+    bit [31:0] erase_cfg;
+    bit [31:0] carry_cfg;
+    scenario_t erase_link;
+    scenario_t follow_link;
+    int id;
+    longint delay;
+    erase_cfg = cfg_word(4, 255, 24, 1'b0);
+    carry_cfg = cfg_word(4, 2, 15, 1'b1);
+    erase_link = case_link(35.0, 0.25, 64'h6E5E_0026);
+    follow_link = case_link(20.0, 0.25, 64'h6E5E_0000);
+    note("guard: compute reset with a trip pending");
+
+    // reset in update 100, with a TRIPS write waiting on it
+    send_case(3'd0, erase_cfg, erase_link, 64'h6E5E_0000_2600);
+    id = last_sent;
+    wait_last_sample(id);
+    wait_cycles(8 + 100 * budget_u);
+    reset_with_trips_access(1'b1, 32'h0000_0201, "");
+    reg_write(REG_CODE0, {6'd0, TSC0});
+    enable(1'b1);
+    send_case(3'd2, carry_cfg, follow_link, 64'h6E5E_0000_0002);
+    id = last_sent;
+    send_case(3'd4, carry_cfg, follow_link, 64'h6E5E_0000_0003);
+    wait_done("after a reset in mid-training");
+    expect_trips(32'h0000_0201, "TRIPS written in the first cycle after a compute reset");
+
+    // The first follow burst started from idle. The reset below lands 20 cycles before the erased burst's first
+    // beat would be offered, when its training has ended and its trip has been counted.
+    delay = first_beat_cycle[id] - last_sample_cycle[id];
+    send_case(3'd6, erase_cfg, erase_link, 64'h6E5E_0000_2600);
+    id = last_sent;
+    wait_last_sample(id);
+    wait_cycles(int'(delay) - 20);
+    if (first_beat_cycle[id] >= 0)
+      fail("bench error: the erased burst left before the reset");
+    reset_with_trips_access(1'b0, 32'd0, "TRIPS read in the first cycle after a compute reset");
+    reg_write(REG_CODE0, {6'd0, TSC0});
+    enable(1'b1);
+    send_case(3'd0, carry_cfg, follow_link, 64'h6E5E_0000_0002);
+    wait_done("after a reset in the filter hand-over");
+  endtask
+
   // Manual accesses for the register reset cases.
   task automatic manual_request(bit we, bit [7:0] addr, bit [31:0] data);
     align_register_edge();
@@ -1688,7 +1855,7 @@ module dasyure_eq_tb;
 
   task automatic test_handshake();
     bit [31:0] value;
-    bit [7:0] unmapped [8] = '{8'h0B, 8'h0C, 8'h0F, 8'h10, 8'h40, 8'h7F, 8'h80, 8'hFF};
+    bit [7:0] unmapped [8] = '{8'h0C, 8'h0D, 8'h0F, 8'h10, 8'h40, 8'h7F, 8'h80, 8'hFF};
     bit [7:0] read_only [6] = '{REG_ID, REG_STATUS, REG_PARAM, REG_UPDATE_MAX, REG_BURST_LAST, REG_BURST_COUNT};
     start_up();
 
@@ -1708,6 +1875,12 @@ module dasyure_eq_tb;
     reg_write(REG_CODE1, 32'hFFFF_FFFF);
     reg_expect(REG_CODE1, 32'h03FF_FFFF, "CODE1 unused bits");
     reg_write(REG_CODE1, {6'd0, TSC1});
+    reg_write(REG_TRIPS, 32'hFFFF_FFFF);
+    reg_expect(REG_TRIPS, 32'h0000_FFFF, "TRIPS unused bits");
+    reg_write(REG_TRIPS, 32'h96A5_3CC3);
+    reg_expect(REG_TRIPS, 32'h0000_3CC3, "TRIPS written");
+    reg_write(REG_TRIPS, 32'h0000_0000);
+    reg_expect(REG_TRIPS, 32'h0000_0000, "TRIPS cleared");
     enable(1'b1);
 
     // back-to-back requests
@@ -1744,11 +1917,12 @@ module dasyure_eq_tb;
       send(3'(draw(test_rng, 0, 7)));
     while (!traffic_done()) begin
       bit [7:0] addr;
-      case (draw(test_rng, 0, 5))
+      case (draw(test_rng, 0, 6))
         0: addr = REG_BURST_COUNT;
         1: addr = REG_UPDATE_MAX;
         2: addr = REG_BURST_LAST;
         3: addr = REG_ID;
+        4: addr = REG_TRIPS;
         default: addr = REG_STATUS;
       endcase
       master_gap = draw(test_rng, 0, 40);
@@ -1811,9 +1985,129 @@ module dasyure_eq_tb;
     for (int i = 0; i < 24; i++)
       send_scenario(3'(i % 2 + 2 * (i % 3)), sc[i % 2]);
     wait_done("carried bursts");
-    if (bursts_carried < bursts_checked - 2)
-      fail($sformatf("only %0d of %0d bursts continued from the context state", bursts_carried, bursts_checked));
+    if (bursts_carried < bursts_checked - 2 - bursts_after_trip)
+      fail($sformatf("only %0d of %0d bursts continued from the context state, %0d started fresh after a trip",
+                     bursts_carried, bursts_checked, bursts_after_trip));
     check_idle_registers("after carried bursts");
+    guard_streams();
+    guard_fresh();
+    guard_odd_m();
+    check_idle_registers("after the guard cases");
+  endtask
+
+  // CARRIED-STATE GUARD
+  // The bursts below were found with the release 1.1 model by the case search in tests/cases, whose table
+  // gives each burst's start, trip and taps. The search runs each stream from reset, so the first burst of a
+  // stream here has carry clear. Most bursts take an LLR scale of 2, which keeps their LLRs inside 6 bits, so a
+  // fresh and a continued start give different LLRs. Erased and crafted bursts take 255, because their LLRs at
+  // 2 round to 0 with or without the erasure.
+
+  task automatic expect_trips(bit [31:0] expected, string what);
+    if (shadow_read(REG_TRIPS) != expected)
+      fail($sformatf("bench error: the model counts 0x%04x trips for %s, the case table 0x%04x",
+                     shadow_read(REG_TRIPS), what, expected));
+    reg_expect(REG_TRIPS, expected, what);
+  endtask
+
+  // Carried streams in both contexts, with TRIPS preloaded to 254. Context 0 trips on a row exponent and keeps
+  // its LLRs, context 1 is erased, and the next burst of each starts fresh with carry set. Each count reaches
+  // 255 on its first trip and holds on the second.
+  task automatic guard_streams();
+    bit [31:0] trip_cfg;
+    bit [31:0] erase_cfg;
+    scenario_t trip_link;
+    scenario_t erase_link;
+    trip_cfg = cfg_word(4, 2, 15, 1'b1);
+    erase_cfg = cfg_word(4, 2, 22, 1'b1);
+    trip_link = case_link(25.0, 0.25, 64'h6A5E_0001);
+    erase_link = case_link(30.0, 0.1, 64'h6B5E_0003);
+    note("guard: carried streams from TRIPS at 254");
+    reg_write(REG_TRIPS, 32'h0000_FEFE);
+    expect_trips(32'h0000_FEFE, "TRIPS preloaded");
+    send_case(3'd0, cfg_word(4, 2, 15, 1'b0), trip_link, 64'h6A5E_0000_0100);
+    send_case(3'd1, cfg_word(4, 2, 22, 1'b0), erase_link, 64'h6B5E_0000_0300);
+    send_case(3'd2, trip_cfg, trip_link, 64'h6A5E_0000_0101);
+    send_case(3'd3, cfg_word(4, 255, 22, 1'b1), erase_link, 64'h6B5E_0000_0301);
+    wait_done("first trips");
+    expect_trips(32'h0000_FFFF, "TRIPS after one trip in each context");
+
+    // context 1 trips once more, on the step 3 sum alone and from a fresh start
+    send_case(3'd4, trip_cfg, trip_link, 64'h6A5E_0000_0102);
+    send_case(3'd5, erase_cfg, erase_link, 64'h6B5E_0000_0302);
+    send_case(3'd6, trip_cfg, trip_link, 64'h6A5E_0000_0103);
+    send_case(3'd7, cfg_word(4, 2, 21, 1'b0), case_link(35.0, 29.0 / 256.0, 64'h6D5E_002B), 64'h6D5E_0000_2B00);
+    send_case(3'd1, trip_cfg, case_link(20.0, 0.25, 64'h6D5E_0000), 64'h6D5E_0000_002B);
+    wait_done("second trips");
+    expect_trips(32'h0000_FFFF, "TRIPS held at 255");
+    reg_write(REG_TRIPS, 32'd0);
+    expect_trips(32'd0, "TRIPS cleared");
+    guard_preset();
+  endtask
+
+  // A preset of TRIPS, then fresh bursts that trip in both contexts with no register access until all have left.
+  // Each count must go on from the written value. Both configurations are written ahead of the preset, because
+  // send_case writes one whenever it changes.
+  task automatic guard_preset();
+    bit [31:0] growth_cfg;
+    bit [31:0] sum_cfg;
+    scenario_t growth_link;
+    scenario_t sum_link;
+    int issued;
+    growth_cfg = cfg_word(4, 255, 15, 1'b0);
+    sum_cfg = cfg_word(4, 2, 21, 1'b0);
+    growth_link = case_link(20.0, 0.25, 64'h6C5E_0000);
+    sum_link = case_link(35.0, 29.0 / 256.0, 64'h6D5E_002B);
+    note("guard: trips after a TRIPS preset with no access between");
+    reg_write(REG_CFG0, growth_cfg);
+    reg_write(REG_CFG1, sum_cfg);
+    reg_write(REG_TRIPS, 32'h0000_0305);
+    issued = master_issued;
+
+    // two trips in context 0, one in context 1
+    send_case(3'd0, growth_cfg, growth_link, 64'h6C5E_0001, KIND_GROWTH, 1120);
+    send_case(3'd3, sum_cfg, sum_link, 64'h6D5E_0000_2B00);
+    send_case(3'd2, growth_cfg, growth_link, 64'h6C5E_0001, KIND_GROWTH, 1120);
+    wait_done("trips after a TRIPS preset");
+    if (master_issued != issued)
+      fail($sformatf("bench error: %0d register access(es) between the TRIPS preset and the trips",
+                     master_issued - issued));
+    expect_trips(32'h0000_0407, "TRIPS counted on from a preset");
+    reg_write(REG_TRIPS, 32'd0);
+    expect_trips(32'd0, "TRIPS cleared after the preset");
+  endtask
+
+  // Fresh bursts of context 0 that trip on the last update. Row 15 trips the growth words, and the next burst
+  // must start fresh although the trip comes with the last row write. Then a burst erased by a negative
+  // diagonal.
+  task automatic guard_fresh();
+    bit [31:0] fresh_cfg;
+    bit [31:0] carry_cfg;
+    scenario_t follow_link;
+    fresh_cfg = cfg_word(4, 255, 15, 1'b0);
+    carry_cfg = cfg_word(4, 2, 15, 1'b1);
+    follow_link = case_link(20.0, 0.25, 64'h6C5E_0000);
+    note("guard: trips on the last update");
+    send_case(3'd0, fresh_cfg, follow_link, 64'h6C5E_0001, KIND_GROWTH, 1120);
+    send_case(3'd2, carry_cfg, follow_link, 64'h6C5E_0000_0100);
+    send_case(3'd0, cfg_word(4, 255, 21, 1'b0), case_link(35.0, 29.0 / 256.0, 64'h6D5E_0010), 64'h6D5E_0000_1000);
+    send_case(3'd2, carry_cfg, case_link(20.0, 0.25, 64'h6D5E_0000), 64'h6D5E_0000_0010);
+    wait_done("trips on the last update");
+    expect_trips(32'h0000_0002, "TRIPS after the last-update trips");
+  endtask
+
+  // A carried stream of context 1 at m = 5, where floor(3m/2) sets the exponent limit. A burst reaches one step
+  // below the limit and the next continues, then that burst reaches the limit and trips, and the next starts
+  // fresh.
+  task automatic guard_odd_m();
+    scenario_t odd_link;
+    odd_link = case_link(25.0, 0.25, 64'h6F5E_0507);
+    note("guard: exponent limit at m = 5");
+    send_case(3'd1, cfg_word(5, 2, 15, 1'b0), odd_link, 64'h6F5E_0000_5070);
+    send_case(3'd3, cfg_word(5, 2, 15, 1'b1), odd_link, 64'h6F5E_0000_5071);
+    send_case(3'd5, cfg_word(5, 2, 15, 1'b1), odd_link, 64'h6F5E_0000_5072);
+    send_case(3'd7, cfg_word(5, 2, 15, 1'b1), odd_link, 64'h6F5E_0000_507F);
+    wait_done("exponent limit at m = 5");
+    expect_trips(32'h0000_0102, "TRIPS after the stream at m = 5");
   endtask
 
   // Random streams, configurations, gaps and decoder patterns.
@@ -1895,12 +2189,12 @@ module dasyure_eq_tb;
       "quarter":       time_limit_ns = 300000.0;
       "idle":          time_limit_ns = 100000.0;
       "backpressure":  time_limit_ns = 300000.0;
-      "reset_compute": time_limit_ns = 300000.0;
+      "reset_compute": time_limit_ns = 420000.0;
       "reset_reg":     time_limit_ns = 150000.0;
       "config":        time_limit_ns = 800000.0;
       "handshake":     time_limit_ns = 160000.0;
       "contexts":      time_limit_ns = 400000.0;
-      "carry":         time_limit_ns = 600000.0;
+      "carry":         time_limit_ns = 900000.0;
       default:         time_limit_ns = 300000.0;
     endcase
     note($sformatf("test %s, seed %0d, clk %0.3f ns, clk_reg %0.1f ns from %0.3f ns", test_name, seed,
diff --git a/tests/cases/guard_cases.txt b/tests/cases/guard_cases.txt
new file mode 100644
index 0000000..e5ac4fc
--- /dev/null
+++ b/tests/cases/guard_cases.txt
@@ -0,0 +1,21 @@
+# Generated by tests/cases/run.sh from tests/cases/guard_search.sv on the release 1.1 model. Do not edit.
+carried_trip 0: CFG 0x010f0204, link 25 dB, level 0.25000000, channel 0x6a5e0001, seed 0x6a5e00000100; fresh start; no trip; taps none, E over PE 9
+carried_trip 1: CFG 0x010f0204, link 25 dB, level 0.25000000, channel 0x6a5e0001, seed 0x6a5e00000101; continued start; trip at update 4, row 9; taps exponent, E over PE 11; kept
+carried_trip 2: CFG 0x010f0204, link 25 dB, level 0.25000000, channel 0x6a5e0001, seed 0x6a5e00000102; fresh start; no trip; taps none, E over PE 9
+carried_trip 3: CFG 0x010f0204, link 25 dB, level 0.25000000, channel 0x6a5e0001, seed 0x6a5e00000103; continued start; trip at update 14, row 6; taps exponent, E over PE 11; kept
+carried_erase 0: CFG 0x01160204, link 30 dB, level 0.10000000, channel 0x6b5e0003, seed 0x6b5e00000300; fresh start; no trip; taps none, E over PE 7
+carried_erase 1: CFG 0x0116ff04, link 30 dB, level 0.10000000, channel 0x6b5e0003, seed 0x6b5e00000301; continued start; trip at update 91, row 15; taps sum below lambda, negative sum, negative diagonal, E over PE 9; erased
+carried_erase 2: CFG 0x01160204, link 30 dB, level 0.10000000, channel 0x6b5e0003, seed 0x6b5e00000302; fresh start; no trip; taps none, E over PE 7
+last_row 0: CFG 0x000fff04, growth words, seed 0x6c5e0001, amplitude 1120; fresh start; trip at update 141, row 15; taps exponent, E over PE 10; kept
+last_row 1: CFG 0x010f0204, link 20 dB, level 0.25000000, channel 0x6c5e0000, seed 0x6c5e00000100; fresh start; no trip; taps none, E over PE 8
+fresh_sum 0: CFG 0x00150204, link 35 dB, level 0.11328125, channel 0x6d5e002b, seed 0x6d5e00002b00; fresh start; trip at update 138, step 3 sum; taps sum below lambda, E over PE 8; kept
+fresh_sum 1: CFG 0x010f0204, link 20 dB, level 0.25000000, channel 0x6d5e0000, seed 0x6d5e0000002b; fresh start; no trip; taps none, E over PE 8
+fresh_diag 0: CFG 0x0015ff04, link 35 dB, level 0.11328125, channel 0x6d5e0010, seed 0x6d5e00001000; fresh start; trip at update 141, row 11; taps negative diagonal, E over PE 9; erased
+fresh_diag 1: CFG 0x010f0204, link 20 dB, level 0.25000000, channel 0x6d5e0000, seed 0x6d5e00000010; fresh start; no trip; taps none, E over PE 8
+odd_m5 0: CFG 0x010f0205, link 25 dB, level 0.25000000, channel 0x6f5e0507, seed 0x6f5e00005070; fresh start; no trip; taps none, E over PE 5
+odd_m5 1: CFG 0x010f0205, link 25 dB, level 0.25000000, channel 0x6f5e0507, seed 0x6f5e00005071; continued start; no trip; taps none, E over PE 8
+odd_m5 2: CFG 0x010f0205, link 25 dB, level 0.25000000, channel 0x6f5e0507, seed 0x6f5e00005072; continued start; trip at update 119, row 4; taps exponent, E over PE 9; kept
+odd_m5 3: CFG 0x010f0205, link 25 dB, level 0.25000000, channel 0x6f5e0507, seed 0x6f5e0000507f; fresh start; no trip; taps none, E over PE 5
+early_erase 0: CFG 0x0018ff04, link 35 dB, level 0.25000000, channel 0x6e5e0026, seed 0x6e5e00002600; fresh start; trip at update 64, step 3 sum; taps sum below lambda, negative sum, negative diagonal, E over PE 7; erased
+reset_follow 0: CFG 0x010f0204, link 20 dB, level 0.25000000, channel 0x6e5e0000, seed 0x6e5e00000002; fresh start; no trip; taps none, E over PE 8
+reset_follow 1: CFG 0x010f0204, link 20 dB, level 0.25000000, channel 0x6e5e0000, seed 0x6e5e00000003; continued start; no trip; taps none, E over PE 8
diff --git a/tests/cases/guard_search.sv b/tests/cases/guard_search.sv
new file mode 100644
index 0000000..71eb509
--- /dev/null
+++ b/tests/cases/guard_search.sv
@@ -0,0 +1,491 @@
+module guard_search;
+  import dasyure_model_pkg::*;
+
+  localparam bit [25:0] TSC0 = 26'b11101001000100001110100100;
+  localparam bit [25:0] TSC1 = 26'b11101101000111101110110100;
+
+  typedef struct {
+    int first_update;   // -1 for no trip
+    int first_row;      // -1 for the step 3 sum
+    bit low_sum;        // 0 <= A < lambda in some update
+    bit negative_sum;   // A < 0
+    bit high_expo;      // E' at or above the limit
+    bit negative_diag;  // M'(i, i) < 0
+    int expo_max;
+  } taps_t;
+
+  typedef struct {
+    bit [25:0] code;
+    bit [31:0] cfg;
+    scenario_t sc;
+    longint unsigned seed;
+    bit growth;         // crafted words instead of a link burst
+    int amplitude;
+  } burst_t;
+
+  localparam int SCALE = 2;          // LLRs well inside 6 bits, so a fresh and a continued start differ
+  localparam int ERASE_SCALE = 255;  // for erased and crafted bursts, whose LLRs would round to 0 at SCALE
+
+  int failures = 0;
+
+  function automatic bit [31:0] cfg_word(int m, int scale, int pe, bit carry);
+    return {7'd0, carry, 3'd0, 5'(pe), 8'(scale), 4'd0, 4'(m)};
+  endfunction
+
+  function automatic scenario_t link(real snr_db, real level, longint unsigned channel);
+    return '{snr_db: snr_db, sir_db: 99.0, taps: 2, level: level, channel_seed: channel};
+  endfunction
+
+  // CRAFTED WORDS
+  // Rows 3, 7, 11 and 15 take their elements from one field of each word, phase 1 Q of even words and phase 1 I
+  // of odd ones. The other three fields carry uniform noise up to 800 in every word. That field carries noise
+  // only in words 63 to 88, which the midamble updates use, so those rows grow by 1/lambda an update from there
+  // on. Words 4, 3 and 2 put a large value back in the field, which reaches rows 3, 7 and 11 in updates 139,
+  // 140 and 141 and never row 15. The amplitude sets the update in which row 15 reaches the exponent limit. The
+  // bench builds the same words.
+  function automatic void growth_words(input longint unsigned seed, input int amplitude,
+                                       output logic [63:0] words [148]);
+    longint unsigned state;
+    state = seed;
+    for (int s = 0; s < 148; s++) begin
+      words[s] = '0;
+      for (int f = 0; f < 4; f++) begin
+        int value;
+        value = int'(next_seed(state) % 64'd1601) - 800;
+        if (f == ((s % 2 == 0) ? 3 : 2)) begin
+          if (s >= 63 && s <= 88)
+            value = value * amplitude / 800;
+          else if (s >= 2 && s <= 4)
+            value = 1800;
+          else
+            value = 0;
+        end
+        words[s][12*f +: 12] = 12'(value);
+      end
+    end
+  endfunction
+
+  function automatic void burst_words(input burst_t b, output logic [63:0] words [148]);
+    int symbols [148];
+    if (b.growth)
+      growth_words(b.seed, b.amplitude, words);
+    else
+      gen_burst(b.seed, b.sc, b.code, words, symbols);
+  endfunction
+
+  // TRAINING WITH THE TAPS APART
+  // The same loop as train_burst_guarded, which must agree with it on the trip, the update and the state.
+  function automatic void train_taps(input logic [63:0] words [148], input burst_cfg_t cfg, inout ctx_state_t s,
+                                     output taps_t t);
+    ctx_state_t copy;
+    filter_job_t job;
+    guard_result_t g;
+    int limit;
+    longint lambda;
+    copy = s;
+    train_burst_guarded(words, cfg, copy, job, g);
+
+    if (!(cfg.carry && s.valid))
+      state_fresh(s, cfg.pe);
+    limit = guard_expo_limit(cfg.pe, cfg.m);
+    lambda = (64'sd1 <<< 24) - (64'sd1 <<< (24 - cfg.m));
+    t = '{first_update: -1, first_row: -2, low_sum: 1'b0, negative_sum: 1'b0, high_expo: 1'b0,
+          negative_diag: 1'b0, expo_max: 0};
+    for (int u = 0; u < UPDATES; u++) begin
+      int x [16];
+      update_trace_t tr;
+      regressor(words, training_symbol(u), x);
+      rls_update(s, x, cfg.m, u >= 26, (u < 26) ? training_reference(cfg.code, u) : 0, tr);
+      if (tr.a_sum < lambda) begin
+        if (tr.a_sum < 0)
+          t.negative_sum = 1'b1;
+        else
+          t.low_sum = 1'b1;
+        if (t.first_update < 0) begin
+          t.first_update = u;
+          t.first_row = -1;
+        end
+      end
+      for (int i = 0; i < TAPS; i++) begin
+        if (s.expo[i] > t.expo_max)
+          t.expo_max = s.expo[i];
+        if (s.expo[i] >= limit || s.mant[i][i] < 0) begin
+          t.high_expo |= s.expo[i] >= limit;
+          t.negative_diag |= s.mant[i][i] < 0;
+          if (t.first_update < 0) begin
+            t.first_update = u;
+            t.first_row = i;
+          end
+        end
+      end
+    end
+    s.valid = t.first_update < 0;
+
+    if (t.first_update != g.update || s.mant != copy.mant || s.expo != copy.expo || s.w != copy.w ||
+        s.valid != copy.valid || g.erase != (t.negative_sum || t.negative_diag)) begin
+      $display("SEARCH FAIL: tap trace and train_burst_guarded disagree");
+      failures++;
+    end
+    s = copy;
+  endfunction
+
+  function automatic bit erased(taps_t t);
+    return t.negative_sum || t.negative_diag;
+  endfunction
+
+  // Beats of a burst trained from the given state, as the release 1.1 model gives them.
+  function automatic void beats_from(input burst_t b, input ctx_state_t s, output logic [95:0] beats [8]);
+    logic [63:0] words [148];
+    filter_job_t job;
+    guard_result_t g;
+    burst_words(b, words);
+    train_burst_guarded(words, cfg_decode(b.code, b.cfg), s, job, g);
+    filter_burst(words, job, beats);
+  endfunction
+
+  // A burst with carry set after a trip must start fresh, and one after a burst that did not trip must continue.
+  // Either shows a wrong state-valid flag only when the two starts give other beats, so that is checked.
+  function automatic bit start_shows(burst_t b, ctx_state_t s);
+    logic [95:0] fresh [8];
+    logic [95:0] carried [8];
+    ctx_state_t start;
+    start = s;
+    start.valid = 1'b0;
+    beats_from(b, start, fresh);
+    start.valid = 1'b1;
+    beats_from(b, start, carried);
+    return fresh != carried;
+  endfunction
+
+  // An erased burst must have LLRs other than 0 without the erasure, and a kept one must have them as it is.
+  function automatic bit trip_shows(burst_t b, ctx_state_t s, taps_t t);
+    logic [63:0] words [148];
+    logic [95:0] beats [8];
+    ctx_state_t start;
+    filter_job_t job;
+    start = s;
+    burst_words(b, words);
+    if (erased(t)) begin
+      train_burst(words, cfg_decode(b.code, b.cfg), start, job);
+      filter_burst(words, job, beats);
+    end else begin
+      beats_from(b, s, beats);
+    end
+    foreach (beats[k])
+      if (beats[k] != '0)
+        return 1'b1;
+    return 1'b0;
+  endfunction
+
+  // REPORT
+  function automatic string tap_text(taps_t t, int pe);
+    string text;
+    string taps;
+    if (t.first_update < 0)
+      text = "no trip";
+    else if (t.first_row < 0)
+      text = $sformatf("trip at update %0d, step 3 sum", t.first_update);
+    else
+      text = $sformatf("trip at update %0d, row %0d", t.first_update, t.first_row);
+    taps = "";
+    if (t.low_sum)
+      taps = {taps, " sum below lambda,"};
+    if (t.negative_sum)
+      taps = {taps, " negative sum,"};
+    if (t.high_expo)
+      taps = {taps, " exponent,"};
+    if (t.negative_diag)
+      taps = {taps, " negative diagonal,"};
+    if (taps == "")
+      taps = " none,";
+    text = {text, "; taps", taps, $sformatf(" E over PE %0d", t.expo_max - pe)};
+    if (t.first_update >= 0) begin
+      if (erased(t))
+        text = {text, "; erased"};
+      else
+        text = {text, "; kept"};
+    end
+    return text;
+  endfunction
+
+  function automatic void print_burst(string name, burst_t b, bit continued, taps_t t);
+    string source;
+    string start;
+    if (b.growth)
+      source = $sformatf("growth words, seed 0x%0h, amplitude %0d", b.seed, b.amplitude);
+    else
+      source = $sformatf("link %0.0f dB, level %0.8f, channel 0x%0h, seed 0x%0h", b.sc.snr_db, b.sc.level,
+                         b.sc.channel_seed, b.seed);
+    start = "fresh";
+    if (continued)
+      start = "continued";
+    $display("%s: CFG 0x%08h, %s; %s start; %s", name, b.cfg, source, start, tap_text(t, int'(b.cfg[20:16])));
+  endfunction
+
+  // Trains a list of bursts of one context from reset and prints them.
+  task automatic print_stream(string name, burst_t list [$]);
+    ctx_state_t s;
+    ctx_state_t start;
+    state_reset(s);
+    foreach (list[k]) begin
+      logic [63:0] words [148];
+      taps_t t;
+      bit continued;
+      burst_words(list[k], words);
+      continued = list[k].cfg[24] && s.valid;
+      if (k > 0 && list[k].cfg[24] && !start_shows(list[k], s)) begin
+        $display("SEARCH FAIL: %s burst %0d starts the same fresh or continued", name, k);
+        failures++;
+      end
+      start = s;
+      train_taps(words, cfg_decode(list[k].code, list[k].cfg), s, t);
+      if (t.first_update >= 0 && !trip_shows(list[k], start, t)) begin
+        $display("SEARCH FAIL: %s burst %0d has LLRs of 0 with or without its trip", name, k);
+        failures++;
+      end
+      print_burst($sformatf("%s %0d", name, k), list[k], continued, t);
+    end
+  endtask
+
+  // SEARCHES
+
+  // Context 0 at m = 4 and 25 dB: a fresh burst, a continued one that trips on the exponent alone and is kept,
+  // a fresh one that does not trip and a continued one.
+  task automatic carried_trip();
+    for (int c = 1; c <= 400; c++) begin
+      burst_t list [$];
+      ctx_state_t s;
+      ctx_state_t start_state [4];
+      taps_t t [4];
+      bit continued [4];
+      for (int k = 0; k < 4; k++)
+        list.push_back('{code: TSC0, cfg: cfg_word(4, SCALE, 15, 1'b1), sc: link(25.0, 0.25, 64'h6A5E_0000 + 64'(c)),
+                         seed: 64'h6A5E_0000_0000 + 64'(256 * c + k), growth: 1'b0, amplitude: 0});
+      state_reset(s);
+      foreach (list[k]) begin
+        logic [63:0] words [148];
+        burst_words(list[k], words);
+        continued[k] = s.valid;
+        start_state[k] = s;
+        train_taps(words, cfg_decode(list[k].code, list[k].cfg), s, t[k]);
+      end
+      if (t[0].first_update < 0 && continued[1] && t[1].high_expo && !t[1].low_sum && !erased(t[1]) &&
+          t[2].first_update < 0 && continued[3] && start_shows(list[2], start_state[2])) begin
+        print_stream("carried_trip", list);
+        return;
+      end
+    end
+    $display("SEARCH FAIL: no carried exponent trip");
+    failures++;
+  endtask
+
+  // Context 1 at m = 4, PE = 22, 30 dB: a fresh burst, a continued one that is erased and a fresh one that does
+  // not trip. The erased burst has an LLR scale of its own. PE = 22 puts the exponent limit above 31, so only
+  // the sign taps act. An erasure by the negative sum alone is taken if the search finds one.
+  task automatic carried_erase();
+    for (int pass = 0; pass < 2; pass++)
+      for (int c = 1; c <= 400; c++) begin
+        burst_t list [$];
+        ctx_state_t s;
+        ctx_state_t start_state [3];
+        taps_t t [3];
+        bit continued [3];
+        for (int k = 0; k < 3; k++)
+          list.push_back('{code: TSC1, cfg: cfg_word(4, (k == 1) ? ERASE_SCALE : SCALE, 22, 1'b1),
+                           sc: link(30.0, 0.1, 64'h6B5E_0000 + 64'(c)), seed: 64'h6B5E_0000_0000 + 64'(256 * c + k),
+                           growth: 1'b0, amplitude: 0});
+        state_reset(s);
+        foreach (list[k]) begin
+          logic [63:0] words [148];
+          burst_words(list[k], words);
+          continued[k] = s.valid;
+          start_state[k] = s;
+          train_taps(words, cfg_decode(list[k].code, list[k].cfg), s, t[k]);
+        end
+        if (t[0].first_update < 0 && continued[1] && erased(t[1]) && t[2].first_update < 0 &&
+            (pass == 1 || !t[1].negative_diag) && start_shows(list[2], start_state[2])) begin
+          print_stream("carried_erase", list);
+          return;
+        end
+      end
+    $display("SEARCH FAIL: no carried erasure");
+    failures++;
+  endtask
+
+  // A carried stream at an odd m, where floor(3m/2) sets the exponent limit: bursts that continue up to one
+  // that reaches the limit exactly and trips on the exponent alone, kept, then a fresh one. Some burst before
+  // the trip must reach one step below the limit. The shortest such stream is taken.
+  task automatic odd_m(string name, bit [25:0] code, int m);
+    int snr_list [3] = '{25, 30, 35};
+    int limit;
+    burst_t best [$];
+    limit = guard_expo_limit(15, m);
+    foreach (snr_list[n])
+      for (int c = 1; c <= 200; c++) begin
+        burst_t list [$];
+        ctx_state_t s;
+        taps_t t;
+        bit near;
+        state_reset(s);
+        near = 1'b0;
+        for (int k = 0; k < 8 && (best.size() == 0 || k + 2 < best.size()); k++) begin
+          logic [63:0] words [148];
+          ctx_state_t start;
+          list.push_back('{code: code, cfg: cfg_word(m, SCALE, 15, 1'b1),
+                           sc: link(real'(snr_list[n]), 0.25, 64'h6F5E_0000 + 64'(256 * m + c)),
+                           seed: 64'h6F5E_0000_0000 + 64'(4096 * m + 16 * c + k), growth: 1'b0, amplitude: 0});
+          burst_words(list[k], words);
+          start = s;
+          if (k > 0 && !start_shows(list[k], start))
+            break;
+          train_taps(words, cfg_decode(list[k].code, list[k].cfg), s, t);
+          if (t.first_update < 0) begin
+            near |= t.expo_max == limit - 1;
+            continue;
+          end
+          if (k > 0 && near && t.high_expo && !t.low_sum && !erased(t) && t.expo_max == limit) begin
+            list.push_back(list[k]);
+            list[k + 1].seed = 64'h6F5E_0000_0000 + 64'(4096 * m + 16 * c + 15);
+            burst_words(list[k + 1], words);
+            train_taps(words, cfg_decode(list[k + 1].code, list[k + 1].cfg), s, t);
+            if (t.first_update < 0)
+              best = list;
+          end
+          break;
+        end
+      end
+    if (best.size() > 0) begin
+      print_stream(name, best);
+      return;
+    end
+    $display("SEARCH FAIL: no %s stream", name);
+    failures++;
+  endtask
+
+  // Context 0 at m = 4, PE = 15: growth words whose first trip is row 15 of update 141, kept, then a link burst
+  // with carry set.
+  task automatic last_row();
+    for (int seed = 1; seed <= 200; seed++)
+      for (int amplitude = 900; amplitude <= 1700; amplitude += 10) begin
+        burst_t b;
+        ctx_state_t s;
+        taps_t t;
+        logic [63:0] words [148];
+        b = '{code: TSC0, cfg: cfg_word(4, ERASE_SCALE, 15, 1'b0), sc: link(25.0, 0.25, 0),
+              seed: 64'h6C5E_0000 + 64'(seed), growth: 1'b1, amplitude: amplitude};
+        burst_words(b, words);
+        state_reset(s);
+        train_taps(words, cfg_decode(b.code, b.cfg), s, t);
+        if (t.first_update == 141 && t.first_row == 15 && !erased(t) && !t.low_sum) begin
+          burst_t list [$];
+          list = '{b, b};
+          list[1] = '{code: TSC0, cfg: cfg_word(4, SCALE, 15, 1'b1), sc: link(20.0, 0.25, 64'h6C5E_0000),
+                      seed: 64'h6C5E_0000_0100, growth: 1'b0, amplitude: 0};
+          print_stream("last_row", list);
+          return;
+        end
+      end
+    $display("SEARCH FAIL: no trip on row 15 of update 141");
+    failures++;
+  endtask
+
+  // Fresh bursts at m = 4 from a high PE: one that trips on the step 3 sum alone and is kept, one erased by a
+  // negative diagonal with the sum never negative. Each has carry clear and is followed by a 20 dB link burst at
+  // PE = 15 with carry set, which must start fresh and not trip.
+  task automatic fresh_taps(string name, bit [25:0] code, bit diag);
+    int snr_list [3] = '{35, 40, 30};
+    int level_list [10] = '{5, 7, 9, 12, 16, 22, 29, 39, 52, 70};  // in 256ths, exact in the bench's reals
+    foreach (snr_list[n])
+      for (int pe = 21; pe <= 24; pe++)
+        foreach (level_list[step])
+          for (int c = 1; c <= 64; c++) begin
+            burst_t list [$];
+            ctx_state_t s;
+            taps_t t [2];
+            bit found;
+            list.push_back('{code: code, cfg: cfg_word(4, diag ? ERASE_SCALE : SCALE, pe, 1'b0),
+                             sc: link(real'(snr_list[n]), real'(level_list[step]) / 256.0, 64'h6D5E_0000 + 64'(c)),
+                             seed: 64'h6D5E_0000_0000 + 64'(256 * c), growth: 1'b0, amplitude: 0});
+            list.push_back('{code: code, cfg: cfg_word(4, SCALE, 15, 1'b1), sc: link(20.0, 0.25, 64'h6D5E_0000),
+                             seed: 64'h6D5E_0000_0000 + 64'(c), growth: 1'b0, amplitude: 0});
+            state_reset(s);
+            foreach (list[k]) begin
+              logic [63:0] words [148];
+              burst_words(list[k], words);
+              train_taps(words, cfg_decode(list[k].code, list[k].cfg), s, t[k]);
+              if (k == 0) begin
+                if (diag)
+                  found = t[0].negative_diag && !t[0].negative_sum && !t[0].low_sum && !t[0].high_expo;
+                else
+                  found = t[0].low_sum && !t[0].negative_sum && !t[0].high_expo && !t[0].negative_diag;
+                if (!found)
+                  break;
+              end
+            end
+            if (found && t[1].first_update < 0) begin
+              print_stream(name, list);
+              return;
+            end
+          end
+    $display("SEARCH FAIL: no %s burst", name);
+    failures++;
+  endtask
+
+  // A fresh burst of context 0 erased early in training, with room for a compute reset before its end, and two
+  // link bursts for after the reset, the second of which must continue.
+  task automatic early_erase();
+    for (int pe = 22; pe <= 25; pe++)
+      for (int c = 1; c <= 64; c++) begin
+        burst_t b;
+        ctx_state_t s;
+        taps_t t;
+        logic [63:0] words [148];
+        b = '{code: TSC0, cfg: cfg_word(4, ERASE_SCALE, pe, 1'b0), sc: link(35.0, 0.25, 64'h6E5E_0000 + 64'(c)),
+              seed: 64'h6E5E_0000_0000 + 64'(256 * c), growth: 1'b0, amplitude: 0};
+        burst_words(b, words);
+        state_reset(s);
+        train_taps(words, cfg_decode(b.code, b.cfg), s, t);
+        if (erased(t) && t.first_update >= 40 && t.first_update <= 70) begin
+          burst_t list [$];
+          list = '{b};
+          print_stream("early_erase", list);
+          for (int f = 1; f <= 64; f++) begin
+            ctx_state_t follow;
+            taps_t taps [2];
+            list = {};
+            for (int k = 0; k < 2; k++)
+              list.push_back('{code: TSC0, cfg: cfg_word(4, SCALE, 15, 1'b1), sc: link(20.0, 0.25, 64'h6E5E_0000),
+                               seed: 64'h6E5E_0000_0000 + 64'(2 * f + k), growth: 1'b0, amplitude: 0});
+            state_reset(follow);
+            foreach (list[k]) begin
+              burst_words(list[k], words);
+              train_taps(words, cfg_decode(list[k].code, list[k].cfg), follow, taps[k]);
+            end
+            state_reset(follow);
+            burst_words(list[0], words);
+            train_taps(words, cfg_decode(list[0].code, list[0].cfg), follow, taps[0]);
+            if (taps[0].first_update < 0 && taps[1].first_update < 0 && start_shows(list[1], follow)) begin
+              print_stream("reset_follow", list);
+              return;
+            end
+          end
+        end
+      end
+    $display("SEARCH FAIL: no early erasure");
+    failures++;
+  endtask
+
+  initial begin
+    carried_trip();
+    carried_erase();
+    last_row();
+    fresh_taps("fresh_sum", TSC1, 1'b0);
+    fresh_taps("fresh_diag", TSC0, 1'b1);
+    odd_m("odd_m5", TSC1, 5);
+    early_erase();
+    if (failures == 0)
+      $display("SEARCH PASS");
+    $finish;
+  end
+
+endmodule
diff --git a/tests/cases/run.sh b/tests/cases/run.sh
new file mode 100755
index 0000000..23164b5
--- /dev/null
+++ b/tests/cases/run.sh
@@ -0,0 +1,33 @@
+#!/bin/bash
+set -u
+root=$(cd "$(dirname "$0")/../.." && pwd)
+out=$root/build/cases
+
+if ! command -v verilator >/dev/null; then
+  echo "SEARCH FAIL: verilator not found"
+  exit 1
+fi
+rm -rf "$out"
+mkdir -p "$out"
+
+# BUILD
+if ! verilator --binary --timing -Wno-fatal -j 3 --top-module guard_search -Mdir "$out/obj" \
+    "$root/model/dasyure_model_pkg.sv" "$root/tests/cases/guard_search.sv" > "$out/build.log" 2>&1; then
+  tail -n 20 "$out/build.log"
+  echo "SEARCH FAIL: build"
+  exit 1
+fi
+
+# RUN
+if ! timeout 600 "$out/obj/Vguard_search" > "$out/run.log" 2>&1 || ! grep -qx "SEARCH PASS" "$out/run.log"; then
+  grep "SEARCH FAIL" "$out/run.log"
+  echo "SEARCH FAIL"
+  exit 1
+fi
+
+# TABLE
+{
+  echo "# Generated by tests/cases/run.sh from tests/cases/guard_search.sv on the release 1.1 model. Do not edit."
+  grep -E "^(carried_|last_row|fresh_|odd_|early_|reset_)" "$out/run.log"
+} > "$root/tests/cases/guard_cases.txt"
+cat "$root/tests/cases/guard_cases.txt"
