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
  input  logic [5:0]                             norm_amount,    // h + 23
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

  // One factor of the division by lambda, x + rnd(x, step * m) saturated to 40 bits. Pick is one-hot in
  // m = 4 .. 8, so every shift, guard and sticky term is a fixed wiring and m only gates it. The floor and
  // the increment share the sign of x, so the sum overflows exactly when its sign differs from that of x.
  function automatic wide_t lambda_step(wide_t value, logic [4:0] pick, int step);
    wide_t floor_part;
    logic guard;
    logic sticky;
    logic inc;
    logic [WIDE_W:0] total;
    floor_part = '0;
    guard = 1'b0;
    sticky = 1'b0;
    for (int k = 4; k <= 8; k++) begin
      wide_t shifted;
      // The shift has a signed variable of its own. Inside the unsigned AND it would be a logical shift.
      shifted = value >>> (k * step);
      floor_part = floor_part | ({WIDE_W{pick[k - 4]}} & shifted);
      guard = guard | (pick[k - 4] & value[k * step - 1]);
      sticky = sticky | (pick[k - 4] & |(value & ~({WIDE_W{1'b1}} << (k * step - 1))));
    end
    inc = guard & (sticky | ~value[WIDE_W-1]);
    total = {value, 1'b1} + {floor_part, inc};
    if (total[WIDE_W] != value[WIDE_W-1])
      return {value[WIDE_W-1], {(WIDE_W-1){~value[WIDE_W-1]}}};
    return total[WIDE_W:1];
  endfunction

  // CLOCK GATES
  logic gclk_m_load;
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

  clock_gate u_gate_m_load  (.clk(clk), .enable(ctrl.m_load | rst),  .test_enable(scan_en), .gated_clk(gclk_m_load));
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

  // SELECTS OF M
  // A local one-hot copy of m, taken once a burst, keeps the decode and the fanout of m off the lambda steps.
  // Any m outside 4 .. 7 divides as m = 8.
  logic [4:0] lambda_pick;

  always_ff @(posedge gclk_m_load)
    for (int k = 4; k <= 8; k++)
      lambda_pick[k - 4] <= (k == 8) ? (lambda_m < 4'd4 || lambda_m > 4'd7) : lambda_m == 4'(k);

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
  // In phase C the multiplier takes km instead of operand A. The choice is loaded with operand B, a cycle
  // ahead of the product, so that the select is a local flop.
  logic signed [MANT_W-1:0] op_a;
  logic signed [MANT_W-1:0] op_b;
  logic                     use_gain;

  always_ff @(posedge gclk_op_a)
    op_a <= row_value[ctrl.op_sub];

  always_ff @(posedge gclk_op_b) begin
    if (ctrl.op_b_px)
      op_b <= pm_col[ctrl.op_sub];
    else
      op_b <= MANT_W'($signed(x_col[ctrl.op_sub]));
    use_gain <= ctrl.op_b_px;
  end

  // MULTIPLY, TWO STAGES
  // The first stage forms the two byte products of operand B; the lane sum or the phase C shift adds them.
  // Each multiplier is a module of its own. Synthesis maps a module against its own deepest path, so the
  // shorter lane stages are not relaxed to the depth of the multipliers.
  logic signed [MANT_W-1:0] mult_a;
  logic signed [23:0]       product_low;
  logic signed [23:0]       product_high;

  assign mult_a = use_gain ? km : op_a;

  multiply #(.A_W(MANT_W), .B_W(9), .P_W(24)) u_mult_low (
    .a       (mult_a),
    .b       ({1'b0, op_b[7:0]}),
    .product (product_low)
  );

  multiply #(.A_W(MANT_W), .B_W(8), .P_W(24)) u_mult_high (
    .a       (mult_a),
    .b       (op_b[15:8]),
    .product (product_high)
  );

  always_ff @(posedge gclk_mult) begin
    prod_low <= product_low;
    prod_high <= product_high;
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
    lambda1 <= lambda_step(diff, lambda_pick, 1);

  always_ff @(posedge gclk_lambda2)
    lambda2 <= lambda_step(lambda1, lambda_pick, 2);

  always_ff @(posedge gclk_lambda3)
    lambda3 <= lambda_step(lambda2, lambda_pick, 4);

  assign lead = lambda3[WIDE_W-2:0] ^ {(WIDE_W-1){lambda3[WIDE_W-1]}};

  // RENORMALIZED MANTISSAS
  // Each kept value also keeps its reach, its bit length plus eight, so that the shift cycle only compares
  // it with the amount.
  logic [ROW_CYCLES-1:0][WIDE_W-1:0] keep;
  logic [ROW_CYCLES-1:0][6:0]        keep_reach;

  for (genvar s = 0; s < ROW_CYCLES; s++) begin : gen_keep
    logic gclk_keep;

    clock_gate u_gate_keep (.clk(clk), .enable(ctrl.keep[s] | rst), .test_enable(scan_en), .gated_clk(gclk_keep));

    always_ff @(posedge gclk_keep) begin
      keep[s] <= lambda3;
      keep_reach[s] <= 7'(bit_length(63'(lead))) + 7'd8;
    end
  end

  // Bit k of the mask is set when L bit k lies below the guard bit of the shift.
  logic [WIDE_W-1:0] below_guard;

  always_comb
    for (int k = 0; k < WIDE_W; k++)
      below_guard[k] = int'(norm_amount) > k + 24;

  // The row value sits 24 bits up, so left shifts of up to 23 places become right shifts by h + 23 that leave
  // a guard bit. A value whose reach exceeds the amount has its leading bit above the result range and
  // saturates. Otherwise only a rounding of 32767 upward can overflow, and that keeps 32767.
  function automatic logic [MANT_W-1:0] renormalize(wide_t value, logic [6:0] reach, logic [5:0] amount,
                                                    logic [WIDE_W-1:0] below);
    logic signed [MANT_W+1:0] moved;
    logic [MANT_W-1:0] mant;
    logic inc;
    moved = (MANT_W+2)'($signed({value, 24'd0}) >>> amount);
    mant = moved[MANT_W:1];
    inc = moved[0] & (|(value & below) | ~value[WIDE_W-1]) & (mant != 16'h7fff);
    if (reach > {1'b0, amount})
      return value[WIDE_W-1] ? 16'h8000 : 16'h7fff;
    return mant + MANT_W'(inc);
  endfunction

  always_ff @(posedge gclk_row_out)
    for (int s = 0; s < ROW_CYCLES; s++)
      row_out[s] <= renormalize(keep[s], keep_reach[s], norm_amount, below_guard);

endmodule
