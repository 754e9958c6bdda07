// Regressor and gain unit: x, Px conversion, denominator, reciprocal, gain, error, weights, demapper factor.
module gain
  import dasyure_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst,
  input  logic                                scan_en,
  input  gain_ctrl_t                          ctrl,
  input  logic [3:0]                          lambda_m,
  input  logic [7:0]                          scale,
  input  logic [63:0]                         win_rd_data,
  input  logic signed [31:0]                  row_sum,
  input  logic [TAPS-1:0][EXP_W-1:0]          expo_cur,
  input  logic [TAPS-1:0][MANT_W-1:0]         pm_all,
  input  logic [TAPS-1:0][6:0]                pe_all,
  output logic [TAPS-1:0][SAMPLE_W-1:0]       x_all,
  output logic signed [MANT_W-1:0]            px_mant,
  output logic signed [6:0]                   px_expo,
  output logic signed [MANT_W-1:0]            km,
  output logic signed [7:0]                   km_shift,
  output logic [EXP_W-1:0]                    expo_row,
  output logic [TAPS-1:0][WEIGHT_W-1:0]       weights,
  output logic [FM_W-1:0]                     factor_mant,
  output logic signed [FE_W-1:0]              factor_expo
);

  // CLOCK GATES
  logic gclk_m_load;
  logic gclk_word;
  logic gclk_px;
  logic gclk_gain_a;
  logic gclk_gain_b;
  logic gclk_gain1;
  logic gclk_gain2;
  logic gclk_xpm2;
  logic gclk_acc;
  logic gclk_recip1;
  logic gclk_recip2;
  logic gclk_factor;
  logic gclk_wide_op;
  logic gclk_wide1;
  logic gclk_xw2;
  logic gclk_wm2;
  logic gclk_wm3;
  logic gclk_y_acc;
  logic gclk_y_out;
  logic gclk_err;
  logic gclk_ep;

  clock_gate u_gate_m_load  (.clk(clk), .enable(ctrl.m_load | rst),    .test_enable(scan_en), .gated_clk(gclk_m_load));
  clock_gate u_gate_word    (.clk(clk), .enable(ctrl.word_take | rst), .test_enable(scan_en), .gated_clk(gclk_word));
  clock_gate u_gate_px      (.clk(clk), .enable(ctrl.px | rst),        .test_enable(scan_en), .gated_clk(gclk_px));
  clock_gate u_gate_gain_a  (.clk(clk), .enable(ctrl.gain_a | rst),    .test_enable(scan_en), .gated_clk(gclk_gain_a));
  clock_gate u_gate_gain_b  (.clk(clk), .enable(ctrl.gain_b | rst),    .test_enable(scan_en), .gated_clk(gclk_gain_b));
  clock_gate u_gate_gain1   (.clk(clk), .enable(ctrl.gain1 | rst),     .test_enable(scan_en), .gated_clk(gclk_gain1));
  clock_gate u_gate_gain2   (.clk(clk), .enable(ctrl.gain2 | rst),     .test_enable(scan_en), .gated_clk(gclk_gain2));
  clock_gate u_gate_xpm2    (.clk(clk), .enable(ctrl.xpm2 | rst),      .test_enable(scan_en), .gated_clk(gclk_xpm2));
  clock_gate u_gate_acc     (.clk(clk), .enable(ctrl.acc | rst),       .test_enable(scan_en), .gated_clk(gclk_acc));
  clock_gate u_gate_recip1  (.clk(clk), .enable(ctrl.recip1 | rst),    .test_enable(scan_en), .gated_clk(gclk_recip1));
  clock_gate u_gate_recip2  (.clk(clk), .enable(ctrl.recip2 | rst),    .test_enable(scan_en), .gated_clk(gclk_recip2));
  clock_gate u_gate_factor  (.clk(clk), .enable(ctrl.factor | rst),    .test_enable(scan_en), .gated_clk(gclk_factor));
  clock_gate u_gate_wide_op (.clk(clk), .enable(ctrl.wide_op | rst),   .test_enable(scan_en), .gated_clk(gclk_wide_op));
  clock_gate u_gate_wide1   (.clk(clk), .enable(ctrl.wide1 | rst),     .test_enable(scan_en), .gated_clk(gclk_wide1));
  clock_gate u_gate_xw2     (.clk(clk), .enable(ctrl.xw2 | rst),       .test_enable(scan_en), .gated_clk(gclk_xw2));
  clock_gate u_gate_wm2     (.clk(clk), .enable(ctrl.wm2 | rst),       .test_enable(scan_en), .gated_clk(gclk_wm2));
  clock_gate u_gate_wm3     (.clk(clk), .enable(ctrl.wm3 | rst),       .test_enable(scan_en), .gated_clk(gclk_wm3));
  clock_gate u_gate_y_acc   (.clk(clk), .enable(ctrl.y_acc | rst),     .test_enable(scan_en), .gated_clk(gclk_y_acc));
  clock_gate u_gate_y_out   (.clk(clk), .enable(ctrl.y_out | rst),     .test_enable(scan_en), .gated_clk(gclk_y_out));
  clock_gate u_gate_err     (.clk(clk), .enable(ctrl.err | rst),       .test_enable(scan_en), .gated_clk(gclk_err));
  clock_gate u_gate_ep      (.clk(clk), .enable(ctrl.ep_gate | rst),   .test_enable(scan_en), .gated_clk(gclk_ep));

  // REGRESSOR
  logic [47:0] word;

  always_ff @(posedge gclk_word)
    word <= win_rd_data[47:0];

  for (genvar t = 0; t < 4; t++) begin : gen_tap
    logic gclk_tap;
    logic [47:0] tap;

    clock_gate u_gate_tap (.clk(clk), .enable(ctrl.x_write[t] | rst), .test_enable(scan_en), .gated_clk(gclk_tap));

    always_ff @(posedge gclk_tap)
      tap <= derotate(word, ctrl.x_turn);

    assign x_all[4*t +: 4] = tap;
  end

  // PX CONVERSION
  // The row sum is shifted up until its leading bit sits at bit 30, so rnd(SA, h) is the upper half
  // rounded at bit 16 with a fixed guard and sticky. A sum of 15 bits or fewer has only zeros below the upper
  // half and takes no increment. Only 32767 can round out of range, and it stays 32767.
  logic [5:0]                 px_bits;
  logic signed [MANT_W-1:0]   px_mant_next;

  always_comb begin
    logic [31:0] normalized;
    logic [MANT_W-1:0] upper;
    logic inc;
    px_bits = bit_length(63'(row_sum[30:0] ^ {31{row_sum[31]}}));
    normalized = row_sum << (5'd31 - px_bits[4:0]);
    upper = normalized[31:16];
    inc = normalized[15] & (|normalized[14:0] | ~row_sum[31]) & (upper != 16'h7fff);
    px_mant_next = upper + MANT_W'(inc);
  end

  // pe = E - 40 + h with h = b - 15
  always_ff @(posedge gclk_px)
    px_expo <= 7'($signed({2'b00, expo_cur[ctrl.px_row]})) - 7'sd55 + $signed({1'b0, px_bits});

  // GAIN MULTIPLIER
  // One 16 x 16 multiplier forms x(i) pm(i) in phase A, km(i) = rm pm(i) in phase C and the demapper factor.
  // Both multipliers of the unit are modules of their own. Synthesis maps a module against its own deepest
  // path, so the adders and shifts here are not relaxed to the depth of the multipliers.
  logic signed [MANT_W-1:0]   gain_a;
  logic signed [MANT_W-1:0]   gain_b;
  logic signed [6:0]          gain_pe;
  logic [EXP_W-1:0]           gain_expo;
  logic signed [23:0]         gain_low;
  logic signed [23:0]         gain_high;
  logic signed [23:0]         g_low;
  logic signed [23:0]         g_high;
  logic signed [31:0]         g_product;
  logic signed [6:0]          xpm_shift;
  logic signed [7:0]          k_expo;
  logic signed [7:0]          k_shift;
  logic [EXP_W-1:0]           k_row_expo;
  logic signed [MANT_W-1:0]   km_next;
  logic signed [7:0]          ke;
  logic [14:0]                rm_next;
  logic signed [6:0]          recip_expo;

  always_ff @(posedge gclk_gain_a) begin
    case (ctrl.gain_sel)
      GAIN_PX:    gain_a <= px_mant_next;
      GAIN_ROW:   gain_a <= $signed(pm_all[ctrl.gain_row]);
      default:    gain_a <= $signed({8'd0, scale});
    endcase
    gain_pe <= pe_all[ctrl.gain_row];
    gain_expo <= expo_cur[ctrl.gain_row];
  end

  always_ff @(posedge gclk_gain_b)
    if (ctrl.gain_sel == GAIN_PX)
      gain_b <= MANT_W'($signed(x_all[ctrl.px_row]));
    else
      gain_b <= $signed({1'b0, rm_next});

  assign px_mant = gain_a;

  multiply #(.A_W(MANT_W), .B_W(9), .P_W(24)) u_mult_gain_low (
    .a       (gain_a),
    .b       ({1'b0, gain_b[7:0]}),
    .product (gain_low)
  );

  multiply #(.A_W(MANT_W), .B_W(8), .P_W(24)) u_mult_gain_high (
    .a       (gain_a),
    .b       (gain_b[15:8]),
    .product (gain_high)
  );

  always_ff @(posedge gclk_gain1) begin
    logic signed [7:0] expo_sum;
    g_low <= gain_low;
    g_high <= gain_high;
    xpm_shift <= px_expo + 7'sd13;
    expo_sum = 8'(gain_pe) + 8'(recip_expo) + 8'sd15;
    k_expo <= expo_sum;
    k_shift <= expo_sum - $signed({3'b000, gain_expo}) + 8'sd37;
    k_row_expo <= gain_expo;
  end

  assign g_product = (32'(g_high) <<< 8) + 32'(g_low);

  always_comb begin
    logic signed [32:0] rounded;
    rounded = (33'(g_product) + 33'sd16384 - $signed(33'(g_product < 0))) >>> 15;
    if (rounded > 33'sd32767)
      km_next = 16'sh7fff;
    else if (rounded < -33'sd32768)
      km_next = 16'sh8000;
    else
      km_next = rounded[MANT_W-1:0];
  end

  always_ff @(posedge gclk_gain2) begin
    km <= km_next;
    ke <= k_expo;
    km_shift <= k_shift;
    expo_row <= k_row_expo;
  end

  always_ff @(posedge gclk_factor) begin
    factor_mant <= g_product[FM_W-1:0];
    factor_expo <= FE_W'(recip_expo);
  end

  // DENOMINATOR
  logic signed [47:0] term;
  logic               term_inc;
  logic signed [47:0] denom;
  logic [23:0]        lambda_start;    // 2^24 - 2^(24 - m)

  always_ff @(posedge gclk_m_load)
    lambda_start <= 24'((25'd1 << 24) - (25'd1 << (5'd24 - 5'(lambda_m))));

  always_ff @(posedge gclk_xpm2) begin
    logic signed [27:0] product;
    logic [4:0] amount;
    logic signed [28:0] moved;
    logic sticky;
    product = g_product[27:0];
    amount = (xpm_shift < -7'sd28) ? 5'd28 : 5'(-xpm_shift);
    moved = $signed({product, 1'b0}) >>> amount;
    sticky = |(product & ~(28'hfff_ffff << (amount - 5'd1)));
    if (xpm_shift >= 0) begin
      term <= 48'(product) <<< xpm_shift[4:0];
      term_inc <= 1'b0;
    end else begin
      term <= 48'($signed(moved[28:1]));
      term_inc <= moved[0] & (sticky | ~product[27]);
    end
  end

  always_ff @(posedge gclk_acc) begin
    logic signed [49:0] sum;
    sum = (ctrl.acc_first ? $signed(50'(lambda_start)) : 50'(denom)) + 50'(term) + $signed(50'({1'b0, term_inc}));
    if (sum > 50'sh7fff_ffff_ffff)
      denom <= 48'sh7fff_ffff_ffff;
    else if (sum < -50'sh8000_0000_0000)
      denom <= 48'sh8000_0000_0000;
    else
      denom <= sum[47:0];
  end

  // RECIPROCAL
  // The Newton step runs on the wide multiplier as rm = (seed 2^31 + seed d + 2^31) >> 32 with
  // d = 2^31 - a seed, which fits 24 bits for every table entry.
  logic [47:0] error_power;
  logic [15:0] recip_trunc;
  logic        recip_guard;
  logic [5:0]  recip_bits;
  logic        recip_ep;
  logic [15:0] recip_a;
  logic [15:0] seed_next;

  always_ff @(posedge gclk_recip1) begin
    logic [47:0] value;
    logic [5:0] bits;
    if (ctrl.recip_ep)
      value = (error_power < 48'd1048576) ? 48'd1048576 : error_power;
    else
      value = (denom < 48'sd65536) ? 48'd65536 : denom;
    bits = bit_length(63'(value));
    recip_trunc <= 16'(value >> (bits - 6'd16));
    recip_guard <= value[bits - 6'd17];
    recip_bits <= bits;
    recip_ep <= ctrl.recip_ep;
  end

  always_comb begin
    logic [16:0] rounded;
    rounded = {1'b0, recip_trunc} + 17'(recip_guard);
    recip_a = rounded[16] ? 16'hffff : rounded[15:0];
    seed_next = SEED[recip_a[14:7]];
  end

  always_ff @(posedge gclk_recip2)
    recip_expo <= (recip_ep ? 7'sd16 : 7'sd10) - $signed({1'b0, recip_bits});

  // WIDE MULTIPLIER
  // One 24 x 20 multiplier forms x(j) w(j), the error square, both Newton products and km(i) times the error.
  logic signed [23:0]         wide_a;
  logic signed [19:0]         wide_b;
  logic signed [34:0]         wide_low;
  logic signed [33:0]         wide_high;
  logic signed [34:0]         w_low;
  logic signed [33:0]         w_high;
  logic signed [43:0]         wide_product;
  logic signed [7:0]          w_shift;
  logic signed [39:0]         xw_product;
  logic signed [35:0]         y_sum;
  logic signed [WEIGHT_W-1:0] y;
  logic signed [WEIGHT_W-1:0] err;
  logic signed [20:0]         w_inc;
  logic [TAPS-1:0][WEIGHT_W-1:0] weight_ctx [2];

  always_ff @(posedge gclk_wide_op)
    case (ctrl.wide_sel)
      WIDE_XW: begin
        wide_a <= 24'($signed(weight_ctx[ctrl.ctx][ctrl.xw_row]));
        wide_b <= 20'($signed(x_all[ctrl.xw_row]));
      end
      WIDE_ERR2: begin
        wide_a <= 24'(err);
        wide_b <= err;
      end
      WIDE_RECIP_A: begin
        wide_a <= {8'd0, recip_a};
        wide_b <= {4'd0, seed_next};
      end
      WIDE_RECIP_D: begin
        wide_a <= -(24'(w_high) <<< 10) - 24'(w_low);
        wide_b <= wide_b;
      end
      default: begin
        wide_a <= 24'(err);
        wide_b <= 20'(km_next);
      end
    endcase

  multiply #(.A_W(24), .B_W(11), .P_W(35)) u_mult_wide_low (
    .a       (wide_a),
    .b       ({1'b0, wide_b[9:0]}),
    .product (wide_low)
  );

  multiply #(.A_W(24), .B_W(10), .P_W(34)) u_mult_wide_high (
    .a       (wide_a),
    .b       (wide_b[19:10]),
    .product (wide_high)
  );

  always_ff @(posedge gclk_wide1) begin
    w_low <= wide_low;
    w_high <= wide_high;
    w_shift <= ke;
  end

  assign wide_product = (44'(w_high) <<< 10) + 44'(w_low);

  // The Newton sum takes the two partial products directly, so that it is one carry-save adder and not an
  // adder behind wide_product.
  always_comb begin
    logic signed [49:0] total;
    logic signed [17:0] r;
    total = (50'($signed({1'b0, wide_b[15:0]})) <<< 31) + (50'(w_high) <<< 10) + 50'(w_low) + (50'sd1 <<< 31);
    r = 18'(total >>> 32);
    rm_next = (r > 18'sd32767) ? 15'd32767 : r[14:0];
  end

  // A PRIORI OUTPUT, ERROR AND ERROR POWER
  always_ff @(posedge gclk_xw2)
    xw_product <= wide_product[39:0];

  always_ff @(posedge gclk_y_acc)
    y_sum <= (ctrl.y_first ? 36'sd0 : y_sum) + 36'(xw_product);

  always_ff @(posedge gclk_ep) begin
    logic [48:0] sum;
    sum = {1'b0, error_power} + 49'(xw_product);
    if (ctrl.ep_clear)
      error_power <= '0;
    else
      error_power <= sum[48] ? {48{1'b1}} : sum[47:0];
  end

  always_ff @(posedge gclk_y_out) begin
    logic signed [35:0] rounded;
    rounded = (y_sum + 36'sd1024 - $signed(36'(y_sum < 0))) >>> 11;
    if (rounded > 36'sd524287)
      y <= 20'sh7ffff;
    else if (rounded < -36'sd524288)
      y <= 20'sh80000;
    else
      y <= rounded[WEIGHT_W-1:0];
  end

  always_ff @(posedge gclk_err) begin
    logic reference_negative;
    logic signed [21:0] difference;
    reference_negative = ctrl.directed ? y[WEIGHT_W-1] : ctrl.code_bit;
    difference = (reference_negative ? -22'sd32768 : 22'sd32768) - 22'(y);
    if (difference > 22'sd524287)
      err <= 20'sh7ffff;
    else if (difference < -22'sd524288)
      err <= 20'sh80000;
    else
      err <= difference[WEIGHT_W-1:0];
  end

  // WEIGHTS
  // The increment takes two cycles, the product and then its shift. The old weight of the row is read with
  // the shift, a cycle ahead of the write, which keeps the context and row selection off the adder.
  logic signed [35:0]         w_product;
  logic                       w_up;         // ke >= 0, a left shift
  logic [3:0]                 w_left;
  logic [5:0]                 w_right;
  logic signed [WEIGHT_W-1:0] weight_old;

  always_ff @(posedge gclk_wm2) begin
    w_product <= wide_product[35:0];
    w_up <= !w_shift[7];
    w_left <= w_shift[3:0];
    w_right <= (w_shift < -8'sd36) ? 6'd36 : 6'(-w_shift);
  end

  always_ff @(posedge gclk_wm3) begin
    logic signed [63:0] moved;
    logic signed [36:0] shifted;
    logic sticky;
    logic inc;
    shifted = $signed({w_product, 1'b0}) >>> w_right;
    sticky = |(w_product & ~(36'hf_ffff_ffff << (w_right - 6'd1)));
    inc = shifted[0] & (sticky | ~w_product[35]);
    if (w_up)
      moved = 64'(w_product) <<< w_left;
    else
      moved = 64'($signed(shifted[36:1])) + 64'(inc);
    if (moved > 64'sd1048575)
      w_inc <= 21'sh0fffff;
    else if (moved < -64'sd1048576)
      w_inc <= 21'sh100000;
    else
      w_inc <= moved[20:0];
    weight_old <= weight_ctx[ctrl.ctx][ctrl.w_read_row];
  end

  // One adder serves both contexts, since only the training context is written.
  logic signed [WEIGHT_W-1:0] weight_new;

  always_comb begin
    logic signed [21:0] sum;
    sum = 22'(weight_old) + 22'(w_inc);
    if (sum > 22'sd524287)
      weight_new = 20'sh7ffff;
    else if (sum < -22'sd524288)
      weight_new = 20'sh80000;
    else
      weight_new = sum[WEIGHT_W-1:0];
  end

  for (genvar c = 0; c < 2; c++) begin : gen_weight_ctx
    logic gclk_weight;
    logic [TAPS-1:0][WEIGHT_W-1:0] entry;

    clock_gate u_gate_weight (.clk(clk), .enable(ctrl.w_gate[c] | rst), .test_enable(scan_en), .gated_clk(gclk_weight));

    always_ff @(posedge gclk_weight)
      for (int j = 0; j < TAPS; j++)
        if (ctrl.w_clear)
          entry[j] <= '0;
        else if (ctrl.w_row == 4'(j))
          entry[j] <= weight_new;

    assign weight_ctx[c] = entry;
  end

  assign weights = weight_ctx[ctrl.ctx];

endmodule
