// One MAC lane: P times x in phase A, the P update of its columns in phase C.
module lane
  import dasyure_pkg::*;
#(
  parameter int J = 0
) (
  input  logic                                   clk,
  input  logic                                   rst,
  input  logic                                   scan_en,
  input  lane_ctrl_t                             ctrl,
  input  logic [ROW_W-1:0]                       row_in,
  input  logic [ROW_CYCLES-1:0][SAMPLE_W-1:0]    x_col,
  input  logic [ROW_CYCLES-1:0][EXP_W-1:0]       expo_col,
  input  logic [EXP_W-1:0]                       expo_row,
  input  logic signed [MANT_W-1:0]               km,
  input  logic signed [7:0]                      km_shift,       // ke(i) - E(i) + 37
  input  logic [3:0]                             lambda_m,
  input  logic signed [6:0]                      norm_shift,
  input  logic signed [MANT_W-1:0]               px_mant,
  input  logic signed [6:0]                      px_expo,
  output logic signed [23:0]                     prod_high,
  output logic signed [23:0]                     prod_low,
  output logic [WIDE_W-2:0]                      lead,
  output logic [ROW_CYCLES-1:0][MANT_W-1:0]      pm_col,
  output logic [ROW_CYCLES-1:0][6:0]             pe_col,
  output logic [ROW_CYCLES-1:0][MANT_W-1:0]      row_out
);

  function automatic int column(int s);
    return J + s * LANES;
  endfunction

  function automatic logic signed [MANT_W-1:0] row_element(logic [ROW_W-1:0] row, int c);
    return row[MANT_W*c +: MANT_W];
  endfunction

  function automatic wide_t saturate_wide(logic signed [63:0] value);
    if (value > 64'sd549755813887)
      return {1'b0, {(WIDE_W-1){1'b1}}};
    if (value < -64'sd549755813888)
      return {1'b1, {(WIDE_W-1){1'b0}}};
    return value[WIDE_W-1:0];
  endfunction

  // One factor of the division by lambda, x + rnd(x, step * m) saturated to 40 bits. The five shift amounts
  // are constant selections, so m only steers a multiplexer.
  function automatic wide_t lambda_step(wide_t value, logic [3:0] m, int step);
    wide_t floor_part;
    logic guard;
    logic sticky;
    logic inc;
    logic signed [WIDE_W+1:0] total;
    floor_part = value >>> (8 * step);
    guard = value[8 * step - 1];
    sticky = |(value & ~({WIDE_W{1'b1}} << (8 * step - 1)));
    for (int k = 4; k < 8; k++) begin
      if (m == 4'(k)) begin
        floor_part = value >>> (k * step);
        guard = value[k * step - 1];
        sticky = |(value & ~({WIDE_W{1'b1}} << (k * step - 1)));
      end
    end
    inc = guard & (sticky | ~value[WIDE_W-1]);
    total = ($signed({value[WIDE_W-1], value, 1'b1}) + $signed({floor_part[WIDE_W-1], floor_part, inc})) >>> 1;
    return saturate_wide(64'(total));
  endfunction

  // CLOCK GATES
  logic gclk_op_a;
  logic gclk_op_b;
  logic gclk_mult;
  logic gclk_c_load;
  logic gclk_q_shift;
  logic gclk_diff;
  logic gclk_lambda1;
  logic gclk_lambda2;
  logic gclk_lambda3;
  logic gclk_row_out;

  clock_gate u_gate_op_a    (.clk(clk), .enable(ctrl.op_a | rst),    .test_enable(scan_en), .gated_clk(gclk_op_a));
  clock_gate u_gate_op_b    (.clk(clk), .enable(ctrl.op_b | rst),    .test_enable(scan_en), .gated_clk(gclk_op_b));
  clock_gate u_gate_mult    (.clk(clk), .enable(ctrl.mult | rst),    .test_enable(scan_en), .gated_clk(gclk_mult));
  clock_gate u_gate_c_load  (.clk(clk), .enable(ctrl.c_load | rst),  .test_enable(scan_en), .gated_clk(gclk_c_load));
  clock_gate u_gate_q_shift (.clk(clk), .enable(ctrl.q_shift | rst), .test_enable(scan_en), .gated_clk(gclk_q_shift));
  clock_gate u_gate_diff    (.clk(clk), .enable(ctrl.diff | rst),    .test_enable(scan_en), .gated_clk(gclk_diff));
  clock_gate u_gate_lambda1 (.clk(clk), .enable(ctrl.lambda1 | rst), .test_enable(scan_en), .gated_clk(gclk_lambda1));
  clock_gate u_gate_lambda2 (.clk(clk), .enable(ctrl.lambda2 | rst), .test_enable(scan_en), .gated_clk(gclk_lambda2));
  clock_gate u_gate_lambda3 (.clk(clk), .enable(ctrl.lambda3 | rst), .test_enable(scan_en), .gated_clk(gclk_lambda3));
  clock_gate u_gate_row_out (.clk(clk), .enable(ctrl.row_out | rst), .test_enable(scan_en), .gated_clk(gclk_row_out));

  // READ ROW
  // Column J is used in the read data cycle itself, later columns from a hold register.
  logic [ROW_CYCLES-1:0][MANT_W-1:0] row_value;

  for (genvar s = 0; s < ROW_CYCLES; s++) begin : gen_hold
    if (s == 0) begin : gen_direct
      assign row_value[s] = row_element(row_in, J);
    end else begin : gen_held
      logic gclk_hold;
      logic [MANT_W-1:0] held;

      clock_gate u_gate_hold (.clk(clk), .enable(ctrl.row_hold | rst), .test_enable(scan_en), .gated_clk(gclk_hold));

      always_ff @(posedge gclk_hold)
        held <= row_element(row_in, column(s));

      assign row_value[s] = held;
    end
  end

  // LOWER-TRIANGLE STORE
  // Column c keeps M(c, c + 1) .. M(c, 15) from the phase A read of row c, the head being the next one due.
  logic [ROW_CYCLES-1:0][MANT_W-1:0] store_head;

  for (genvar s = 0; s < ROW_CYCLES; s++) begin : gen_store
    localparam int C = J + s * LANES;
    localparam int DEPTH = TAPS - 1 - C;

    if (DEPTH > 0) begin : gen_entries
      logic gclk_store;
      logic [DEPTH-1:0][MANT_W-1:0] entry;

      clock_gate u_gate_store (.clk(clk), .enable(ctrl.store[C] | rst), .test_enable(scan_en), .gated_clk(gclk_store));

      always_ff @(posedge gclk_store)
        for (int k = 0; k < DEPTH; k++)
          if (!ctrl.store_shift)
            entry[k] <= row_element(row_in, C + 1 + k);
          else if (k < DEPTH - 1)
            entry[k] <= entry[k + 1];

      assign store_head[s] = entry[0];
    end else begin : gen_empty
      assign store_head[s] = '0;
    end
  end

  // PX OF OWN COLUMNS
  for (genvar s = 0; s < ROW_CYCLES; s++) begin : gen_px
    logic gclk_px;

    clock_gate u_gate_px (.clk(clk), .enable(ctrl.px_take[J + s * LANES] | rst), .test_enable(scan_en), .gated_clk(gclk_px));

    always_ff @(posedge gclk_px) begin
      pm_col[s] <= px_mant;
      pe_col[s] <= px_expo;
    end
  end

  // MULTIPLIER OPERANDS
  logic signed [MANT_W-1:0] op_a;
  logic signed [MANT_W-1:0] op_b;

  always_ff @(posedge gclk_op_a)
    op_a <= row_value[ctrl.op_sub];

  always_ff @(posedge gclk_op_b)
    if (ctrl.op_b_px)
      op_b <= pm_col[ctrl.op_sub];
    else
      op_b <= MANT_W'($signed(x_col[ctrl.op_sub]));

  // MULTIPLY, TWO STAGES
  // The first stage forms the two byte products of operand B; the lane sum or the phase C shift adds them.
  logic signed [MANT_W-1:0] mult_a;

  assign mult_a = ctrl.mult_gain ? km : op_a;

  always_ff @(posedge gclk_mult) begin
    prod_low <= 24'(mult_a * $signed({1'b0, op_b[7:0]}));
    prod_high <= 24'(mult_a * $signed(op_b[15:8]));
  end

  // PHASE C ELEMENT
  // The upper triangle comes from the read row, the lower one from the store, aligned to row i.
  logic signed [MANT_W-1:0] elem;
  logic signed [6:0]        elem_shift;
  logic signed [7:0]        q_amount;
  logic                     upper;
  int                       c_now;

  assign c_now = column(int'(ctrl.c_sub));
  assign upper = c_now >= int'(ctrl.c_row);

  always_ff @(posedge gclk_c_load) begin
    if (upper) begin
      elem <= row_value[ctrl.c_sub];
      elem_shift <= 7'sd8;
    end else begin
      elem <= store_head[ctrl.c_sub];
      elem_shift <= 7'($signed({2'b00, expo_col[ctrl.c_sub]}) - $signed({2'b00, expo_row}) + 7'sd8);
    end
    q_amount <= km_shift + 8'($signed(pe_col[ctrl.c_sub]));
  end

  // QW AND PW
  // The rounding increment of Qw is kept apart and enters the subtraction as its carry.
  wide_t q_trunc;
  logic  q_inc;
  wide_t p_wide;

  logic signed [31:0] q_full;
  logic signed [63:0] q_left;
  logic [4:0]         q_left_amount;
  logic [5:0]         q_right_amount;
  logic signed [32:0] q_right;
  logic               q_sticky;
  logic signed [63:0] p_left;
  logic [4:0]         p_right_amount;
  logic signed [MANT_W:0] p_right;
  logic               p_sticky;
  logic               p_inc;

  // A right shift keeps one bit more than the result, its guard bit, and the sticky bit collects the rest.
  always_comb begin
    q_full = (32'(prod_high) <<< 8) + 32'(prod_low);
    q_left_amount = (q_amount > 8'sd31) ? 5'd31 : q_amount[4:0];
    q_right_amount = (q_amount < -8'sd32) ? 6'd32 : 6'(-q_amount);
    q_left = 64'(q_full) <<< q_left_amount;
    q_right = $signed({q_full, 1'b0}) >>> q_right_amount;
    q_sticky = |(q_full & ~(32'hffff_ffff << (q_right_amount - 6'd1)));

    p_left = 64'(elem) <<< elem_shift[5:0];
    p_right_amount = (elem_shift < -7'sd17) ? 5'd17 : 5'(-elem_shift);
    p_right = $signed({elem, 1'b0}) >>> p_right_amount;
    p_sticky = |(elem & ~(16'hffff << (p_right_amount - 5'd1)));
    p_inc = p_right[0] & (p_sticky | ~elem[MANT_W-1]);
  end

  always_ff @(posedge gclk_q_shift) begin
    if (q_amount >= 0) begin
      q_trunc <= saturate_wide(q_left);
      q_inc <= 1'b0;
    end else begin
      q_trunc <= WIDE_W'($signed(q_right[32:1]));
      q_inc <= q_right[0] & (q_sticky | ~q_full[31]);
    end
    if (elem_shift >= 0)
      p_wide <= saturate_wide(p_left);
    else
      p_wide <= WIDE_W'($signed(p_right[MANT_W:1])) + WIDE_W'(p_inc);
  end

  // DIFFERENCE AND DIVISION BY LAMBDA
  wide_t diff;
  wide_t lambda1;
  wide_t lambda2;
  wide_t lambda3;

  // Pw - Qt - inc in one adder, as (2 Pw + 1) + (2 ~Qt + ~inc) halved.
  logic signed [WIDE_W+1:0] diff_sum;

  assign diff_sum = $signed({p_wide[WIDE_W-1], p_wide, 1'b1}) + $signed({~q_trunc[WIDE_W-1], ~q_trunc, ~q_inc});

  always_ff @(posedge gclk_diff)
    diff <= saturate_wide(64'(diff_sum >>> 1));

  always_ff @(posedge gclk_lambda1)
    lambda1 <= lambda_step(diff, lambda_m, 1);

  always_ff @(posedge gclk_lambda2)
    lambda2 <= lambda_step(lambda1, lambda_m, 2);

  always_ff @(posedge gclk_lambda3)
    lambda3 <= lambda_step(lambda2, lambda_m, 4);

  assign lead = lambda3[WIDE_W-2:0] ^ {(WIDE_W-1){lambda3[WIDE_W-1]}};

  // RENORMALIZED MANTISSAS
  logic [ROW_CYCLES-1:0][WIDE_W-1:0] keep;

  for (genvar s = 0; s < ROW_CYCLES; s++) begin : gen_keep
    logic gclk_keep;

    clock_gate u_gate_keep (.clk(clk), .enable(ctrl.keep[s] | rst), .test_enable(scan_en), .gated_clk(gclk_keep));

    always_ff @(posedge gclk_keep)
      keep[s] <= lambda3;
  end

  // Left shifts reach 23 places, so the row value is placed 24 bits up and every shift becomes a right shift
  // that leaves a guard bit. A value whose leading bit lies above the result range saturates.
  function automatic logic [MANT_W-1:0] renormalize(wide_t value, logic signed [6:0] shift);
    logic [5:0] amount;
    logic signed [MANT_W+1:0] moved;
    logic [WIDE_W-1:0] magnitude;
    logic [5:0] bits;
    logic sticky;
    logic inc;
    logic signed [MANT_W+1:0] rounded;
    amount = 6'(shift + 7'sd23);
    moved = (MANT_W+2)'($signed({value, 24'd0}) >>> amount);
    sticky = |(value & (~({WIDE_W{1'b1}} << shift[5:0]) >> 1));
    inc = moved[0] & (sticky | ~value[WIDE_W-1]) & ~shift[6];
    rounded = (MANT_W+2)'($signed(moved[MANT_W+1:1])) + (MANT_W+2)'(inc);
    magnitude = value ^ {WIDE_W{value[WIDE_W-1]}};
    bits = '0;
    for (int k = 0; k < WIDE_W; k++)
      if (magnitude[k])
        bits = 6'(k + 1);
    if ($signed({1'b0, bits}) > 7'sd15 + shift)
      return value[WIDE_W-1] ? 16'h8000 : 16'h7fff;
    if (rounded > (MANT_W+2)'(32767))
      return 16'h7fff;
    return rounded[MANT_W-1:0];
  endfunction

  always_ff @(posedge gclk_row_out)
    for (int s = 0; s < ROW_CYCLES; s++)
      row_out[s] <= renormalize(keep[s], norm_shift);

endmodule
