diff --git a/rtl/dasyure_eq.sv b/rtl/dasyure_eq.sv
index 9ebf2b2..33341cb 100644
--- a/rtl/dasyure_eq.sv
+++ b/rtl/dasyure_eq.sv
@@ -89,6 +89,7 @@ module dasyure_eq (
   logic [15:0] update_max;
   logic [23:0] burst_last;
   logic [31:0] burst_count;
+  logic [1:0]  trips_add;
 
   regs u_regs (
     .clk            (clk),
@@ -109,7 +110,8 @@ module dasyure_eq (
     .state_valid    (state_valid),
     .update_max     (update_max),
     .burst_last     (burst_last),
-    .burst_count    (burst_count)
+    .burst_count    (burst_count),
+    .trips_add      (trips_add)
   );
 
   // INTAKE
@@ -285,6 +287,7 @@ module dasyure_eq (
     .job_fm            (job_fm),
     .job_fe            (job_fe),
     .state_valid       (state_valid),
+    .trips_add         (trips_add),
     .update_first_read (update_first_read),
     .update_last_write (update_last_write)
   );
diff --git a/rtl/gain.sv b/rtl/gain.sv
index 6a218d0..2f16ede 100644
--- a/rtl/gain.sv
+++ b/rtl/gain.sv
@@ -21,7 +21,9 @@ module gain
   output logic [EXP_W-1:0]                    expo_row,
   output logic [TAPS-1:0][WEIGHT_W-1:0]       weights,
   output logic [FM_W-1:0]                     factor_mant,
-  output logic signed [FE_W-1:0]              factor_expo
+  output logic signed [FE_W-1:0]              factor_expo,
+  output logic                                sum_low,        // A < 2^24 - 2^(24 - m)
+  output logic                                sum_negative
 );
 
   // CLOCK GATES
@@ -235,6 +237,11 @@ module gain
       denom <= sum[47:0];
   end
 
+  // GUARD TAPS
+  // The sum before its floor stays in denom until the next update's first accumulation.
+  assign sum_negative = denom[47];
+  assign sum_low = denom[47] | (denom[46:24] == '0 && denom[23:0] < lambda_start);
+
   // RECIPROCAL
   // The Newton step runs on the wide multiplier as rm = (seed 2^31 + seed d + 2^31) >> 32 with
   // d = 2^31 - a seed, which fits 24 bits for every table entry.
diff --git a/rtl/regs.sv b/rtl/regs.sv
index df2531a..842ab5a 100644
--- a/rtl/regs.sv
+++ b/rtl/regs.sv
@@ -20,7 +20,8 @@ module regs
   input  logic [1:0]  state_valid,
   input  logic [15:0] update_max,
   input  logic [23:0] burst_last,
-  input  logic [31:0] burst_count
+  input  logic [31:0] burst_count,
+  input  logic [1:0]  trips_add        // a tripped burst of each context
 );
 
   localparam logic [31:0] ID_VALUE   = 32'h4451_0001;
@@ -38,6 +39,7 @@ module regs
   logic        write_cfg0;
   logic        write_code1;
   logic        write_cfg1;
+  logic        write_trips;
   logic [31:0] status;
   logic [31:0] param;
 
@@ -47,6 +49,7 @@ module regs
   assign write_cfg0  = access & write & (addr == 8'h05);
   assign write_code1 = access & write & (addr == 8'h06);
   assign write_cfg1  = access & write & (addr == 8'h07);
+  assign write_trips = access & write & (addr == 8'h0B);
 
   always_comb begin
     m_written = wdata[3:0];
@@ -83,6 +86,61 @@ module regs
   assign config0 = {cfg0, code0};
   assign config1 = {cfg1, code1};
 
+  // TRIP COUNTS
+  // The command fields change between accesses while clk runs, so the TRIPS write is taken under the
+  // configuration gate, and the count gate opens on flops alone. The write and the trip both reach the counts
+  // two cycles late, so a write still wins over a trip of its own cycle.
+  logic        trips_clk;
+  logic [7:0]  trips [2];
+  logic        trips_write;            // the last access wrote TRIPS
+  logic [15:0] trips_data;
+  logic        access_done;
+  logic        trips_load;
+  logic [1:0]  trips_event;
+  logic [1:0]  trips_count;
+  logic        trips_enable;
+
+  always_ff @(posedge config_clk)
+    if (rst) begin
+      trips_write <= 1'b0;
+    end else begin
+      trips_write <= write_trips;
+      if (write_trips) trips_data <= wdata[15:0];
+    end
+
+  always_ff @(posedge clk)
+    if (rst) begin
+      access_done  <= 1'b0;
+      trips_event  <= 2'b00;
+      trips_load   <= 1'b0;
+      trips_count  <= 2'b00;
+      trips_enable <= 1'b0;
+    end else begin
+      access_done  <= access;
+      trips_event  <= trips_add;
+      trips_load   <= trips_write & access_done;
+      trips_count  <= trips_event;
+      trips_enable <= (trips_write & access_done) | (|trips_event);
+    end
+
+  clock_gate u_cg_trips (
+    .clk         (clk),
+    .enable      (trips_enable | rst),
+    .test_enable (scan_en),
+    .gated_clk   (trips_clk)
+  );
+
+  always_ff @(posedge trips_clk) begin
+    for (int c = 0; c < 2; c++) begin
+      if (rst)
+        trips[c] <= 8'd0;
+      else if (trips_load)
+        trips[c] <= trips_data[8*c +: 8];
+      else if (trips_count[c] && trips[c] != 8'd255)
+        trips[c] <= trips[c] + 8'd1;
+    end
+  end
+
   // READ
   assign status = {11'd0, enable, state_valid, filter_busy, engine_busy,
                    1'b0, buffer_state[11:9], 1'b0, buffer_state[8:6],
@@ -102,6 +160,7 @@ module regs
       8'h08:   rdata = {16'd0, update_max};
       8'h09:   rdata = {8'd0, burst_last};
       8'h0A:   rdata = burst_count;
+      8'h0B:   rdata = {16'd0, trips[1], trips[0]};
       default: rdata = 32'd0;
     endcase
   end
diff --git a/rtl/rls_engine.sv b/rtl/rls_engine.sv
index b16c39d..a03cb83 100644
--- a/rtl/rls_engine.sv
+++ b/rtl/rls_engine.sv
@@ -23,6 +23,7 @@ module rls_engine
   output logic [22:0]        job_fm,
   output logic signed [7:0]  job_fe,
   output logic [1:0]         state_valid,
+  output logic [1:0]         trips_add,
   output logic               update_first_read,
   output logic               update_last_write
 );
@@ -47,6 +48,11 @@ module rls_engine
   logic            read_identity;
   logic [3:0]      read_row;
   logic            read_bank;
+  logic            sum_low;
+  logic            sum_negative;
+  expo_t           expo_written;
+  logic [TAPS-1:0] row_sign;
+  logic            erase;
 
   update_ctrl u_update_ctrl (
     .clk               (clk),
@@ -61,11 +67,17 @@ module rls_engine
     .train_pe          (train_pe),
     .train_carry       (train_carry),
     .job_ready         (job_ready),
+    .sum_low           (sum_low),
+    .sum_negative      (sum_negative),
+    .expo_written      (expo_written),
+    .row_sign          (row_sign),
     .coarse_enable     (coarse_enable),
     .busy              (busy),
     .job_valid         (job_valid),
     .job_buffer        (job_buffer),
     .state_valid       (state_valid),
+    .erase             (erase),
+    .trips_add         (trips_add),
     .update_first_read (update_first_read),
     .update_last_write (update_last_write),
     .win_rd_en         (win_rd_en),
@@ -134,32 +146,38 @@ module rls_engine
   logic [TAPS-1:0][WEIGHT_W-1:0] weights;
   logic signed [31:0]            row_sum;
   logic [5:0]                    norm_amount;
+  logic [FM_W-1:0]               factor_mant;
 
   gain u_gain (
-    .clk         (engine_clk),
-    .rst         (rst),
-    .scan_en     (scan_en),
-    .ctrl        (gain_ctrl),
-    .lambda_m    (lambda_m),
-    .scale       (scale),
-    .win_rd_data (win_rd_data),
-    .row_sum     (row_sum),
-    .expo_cur    (expo_cur),
-    .pm_all      (pm_all),
-    .pe_all      (pe_all),
-    .x_all       (x_all),
-    .px_mant     (px_mant),
-    .px_expo     (px_expo),
-    .km          (km),
-    .km_shift    (km_shift),
-    .expo_row    (expo_row),
-    .weights     (weights),
-    .factor_mant (job_fm),
-    .factor_expo (job_fe)
+    .clk          (engine_clk),
+    .rst          (rst),
+    .scan_en      (scan_en),
+    .ctrl         (gain_ctrl),
+    .lambda_m     (lambda_m),
+    .scale        (scale),
+    .win_rd_data  (win_rd_data),
+    .row_sum      (row_sum),
+    .expo_cur     (expo_cur),
+    .pm_all       (pm_all),
+    .pe_all       (pe_all),
+    .x_all        (x_all),
+    .px_mant      (px_mant),
+    .px_expo      (px_expo),
+    .km           (km),
+    .km_shift     (km_shift),
+    .expo_row     (expo_row),
+    .weights      (weights),
+    .factor_mant  (factor_mant),
+    .factor_expo  (job_fe),
+    .sum_low      (sum_low),
+    .sum_negative (sum_negative)
   );
 
   assign job_weights = weights;
 
+  // An erased burst hands over a zero demapper factor, so every LLR of the burst is 0.
+  assign job_fm = erase ? '0 : factor_mant;
+
   // LANES
   logic [LANES-1:0][23:0]          prod_high;
   logic [LANES-1:0][23:0]          prod_low;
@@ -204,6 +222,11 @@ module rls_engine
     );
   end
 
+  // SIGNS OF THE WRITTEN ROW
+  for (genvar C = 0; C < TAPS; C++) begin : gen_row_sign
+    assign row_sign[C] = row_write[MANT_W * C + MANT_W - 1];
+  end
+
   // ADDER TREE AND RENORMALIZATION
   reduce u_reduce (
     .clk       (engine_clk),
@@ -216,14 +239,15 @@ module rls_engine
   );
 
   row_norm u_row_norm (
-    .clk         (engine_clk),
-    .rst         (rst),
-    .scan_en     (scan_en),
-    .ctrl        (norm_ctrl),
-    .init_expo   (init_expo),
-    .lead        (lead),
-    .norm_amount (norm_amount),
-    .expo_cur    (expo_cur)
+    .clk          (engine_clk),
+    .rst          (rst),
+    .scan_en      (scan_en),
+    .ctrl         (norm_ctrl),
+    .init_expo    (init_expo),
+    .lead         (lead),
+    .norm_amount  (norm_amount),
+    .expo_cur     (expo_cur),
+    .expo_written (expo_written)
   );
 
 endmodule
diff --git a/rtl/row_norm.sv b/rtl/row_norm.sv
index e7be561..f59bff1 100644
--- a/rtl/row_norm.sv
+++ b/rtl/row_norm.sv
@@ -9,7 +9,8 @@ module row_norm
   input  logic [4:0]                      init_expo,
   input  logic [LANES-1:0][WIDE_W-2:0]    lead,
   output logic [5:0]                      norm_amount,    // h + 23
-  output logic [TAPS-1:0][EXP_W-1:0]      expo_cur
+  output logic [TAPS-1:0][EXP_W-1:0]      expo_cur,
+  output logic [EXP_W-1:0]                expo_written    // E' of the row in its shift cycle
 );
 
   logic gclk_take;
@@ -80,6 +81,17 @@ module row_norm
   always_ff @(posedge gclk_norm)
     norm_amount <= amount_new;
 
+  // NEW EXPONENT FOR THE GUARD
+  // E' = E + h - 8 holds through both clamps, so E' is the old exponent plus the amount less 31. With two or
+  // more cycles a row, the old exponent is still held in the row's shift cycle and E' costs only an adder.
+  // With one, the next row's exponent has replaced it by then, so E' is kept instead.
+  if (ROW_CYCLES > 1) begin : gen_expo_sum
+    assign expo_written = EXP_W'(expo_base) + EXP_W'(norm_amount) - EXP_W'(8);
+  end else begin : gen_expo_kept
+    always_ff @(posedge gclk_norm)
+      expo_written <= expo_new;
+  end
+
   // ROW EXPONENTS OF BOTH BANKS OF BOTH CONTEXTS
   logic [3:0][TAPS-1:0][EXP_W-1:0] expo;
 
diff --git a/rtl/update_ctrl.sv b/rtl/update_ctrl.sv
index 01a3f03..2eea200 100644
--- a/rtl/update_ctrl.sv
+++ b/rtl/update_ctrl.sv
@@ -1,4 +1,4 @@
-// Update sequencer: burst start, the fixed schedule of every update, step 11 and the filter job handshake.
+// Update sequencer: burst start, the fixed schedule of every update, the guard, step 11 and the job handshake.
 module update_ctrl
   import dasyure_pkg::*;
 (
@@ -14,11 +14,17 @@ module update_ctrl
   input  logic [4:0]            train_pe,
   input  logic                  train_carry,
   input  logic                  job_ready,
+  input  logic                  sum_low,
+  input  logic                  sum_negative,
+  input  logic [EXP_W-1:0]      expo_written,
+  input  logic [TAPS-1:0]       row_sign,
   output logic                  coarse_enable,
   output logic                  busy,
   output logic                  job_valid,
   output logic [1:0]            job_buffer,
   output logic [1:0]            state_valid,
+  output logic                  erase,
+  output logic [1:0]            trips_add,
   output logic                  update_first_read,
   output logic                  update_last_write,
   output logic                  win_rd_en,
@@ -152,8 +158,55 @@ module update_ctrl
   assign busy = start_q | (state != IDLE);
   assign job_valid = state == DONE;
 
+  // CARRIED-STATE GUARD
+  // Every tap is a flop of its unit, read in the cycle its control flop names, so the flags are the only new
+  // stage. The sum is read at the first reciprocal stage, the new exponent of a row in its shift cycle and the
+  // new diagonal mantissa at the row's write.
+  logic       trip;
+  logic       trip_now;
+  logic       erase_now;
+  logic       sum_tap;
+  logic [3:0] write_row;
+  logic [4:0] expo_margin;
+  logic [5:0] expo_limit;
+  logic       verdict;
+
+  always_comb
+    case (lambda_m)
+      4'd4:    expo_margin = 5'd10;
+      4'd5:    expo_margin = 5'd9;
+      4'd6:    expo_margin = 5'd7;
+      4'd7:    expo_margin = 5'd6;
+      default: expo_margin = 5'd4;
+    endcase
+
+  assign expo_limit = {1'b0, init_expo} + {1'b0, expo_margin};
+  assign sum_tap = gain_ctrl.recip1 & ~gain_ctrl.recip_ep;
+  assign write_row = p_we[1] ? p_addr[1][3:0] : p_addr[0][3:0];
+
+  assign erase_now = (sum_tap & sum_negative) | (|p_we & row_sign[write_row]);
+  assign trip_now = erase_now | (sum_tap & sum_low) | (lane_ctrl.row_out & ({1'b0, expo_written} >= expo_limit));
+
+  always_ff @(posedge engine_clk)
+    if (rst) begin
+      trip <= 1'b0;
+      erase <= 1'b0;
+    end else if (state == IDLE && start_q) begin
+      trip <= 1'b0;
+      erase <= 1'b0;
+    end else begin
+      if (trip_now)
+        trip <= 1'b1;
+      if (erase_now)
+        erase <= 1'b1;
+    end
+
+  // The flags are read in the first cycle after the last row write, once its taps have settled.
+  assign verdict = state == FINISH && step == '0;
+  assign trips_add = (verdict && trip) ? 2'(1 << ctx) : 2'b00;
+
   // CONTEXT STATE
-  // V drops when a burst starts and rises when its last update has written P and W.
+  // V drops when a burst starts and rises after its last update has written P and W, unless the burst tripped.
   always_ff @(posedge engine_clk)
     if (rst) begin
       state_valid <= '0;
@@ -167,9 +220,9 @@ module update_ctrl
       if (state == RUN && int'(step) == U - 1) begin
         bank[ctx] <= ~bank[ctx];
         fresh <= 1'b0;
-        if (int'(update) == UPDATES - 1)
-          state_valid[ctx] <= 1'b1;
       end
+      if (verdict && !trip)
+        state_valid[ctx] <= 1'b1;
     end
 
   // SYMBOL OF AN UPDATE
