// Row renormalization: common leading bit of a phase C row, shift amount and new row exponent.
module row_norm
  import dasyure_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst,
  input  logic                            scan_en,
  input  norm_ctrl_t                      ctrl,
  input  logic [4:0]                      init_expo,
  input  logic [LANES-1:0][WIDE_W-2:0]    lead,
  output logic [5:0]                      norm_amount,    // h + 23
  output logic [TAPS-1:0][EXP_W-1:0]      expo_cur
);

  logic gclk_take;
  logic gclk_norm;

  clock_gate u_gate_take (.clk(clk), .enable(ctrl.take | rst), .test_enable(scan_en), .gated_clk(gclk_take));
  clock_gate u_gate_norm (.clk(clk), .enable(ctrl.norm | rst), .test_enable(scan_en), .gated_clk(gclk_norm));

  // LEADING BITS OF THE ROW
  logic [WIDE_W-2:0] lead_lanes;
  logic [WIDE_W-2:0] lead_row;

  always_comb begin
    lead_lanes = '0;
    for (int j = 0; j < LANES; j++)
      lead_lanes = lead_lanes | lead[j];
  end

  if (ROW_CYCLES > 1) begin : gen_lead_acc
    logic gclk_lead;
    logic [WIDE_W-2:0] lead_prev;

    clock_gate u_gate_lead (.clk(clk), .enable(ctrl.lead_acc | rst), .test_enable(scan_en), .gated_clk(gclk_lead));

    always_ff @(posedge gclk_lead)
      lead_prev <= lead_lanes;

    assign lead_row = lead_lanes | lead_prev;
  end else begin : gen_lead_direct
    assign lead_row = lead_lanes;
  end

  // OLD EXPONENT OF THE ROW
  // The row's old exponent E is taken a cycle ahead, with the amounts of both clamps, which keeps the
  // exponent banks off the path from the lanes. With b the bit length of the row, E' = E - 23 + b and
  // h = b - 15. A clamp at 0 gives h = 8 - E, a clamp at 31 gives h = 39 - E.
  logic signed [7:0] expo_base;      // E - 23
  logic [5:0]        amount_low;     // 31 - E
  logic [5:0]        amount_high;    // 62 - E

  always_ff @(posedge gclk_take) begin
    expo_base <= $signed({3'b000, expo_cur[ctrl.take_row]}) - 8'sd23;
    amount_low <= 6'd31 - 6'(expo_cur[ctrl.take_row]);
    amount_high <= 6'd62 - 6'(expo_cur[ctrl.take_row]);
  end

  // SHIFT AND NEW EXPONENT
  logic [5:0]        bits;
  logic signed [7:0] expo_sum;
  logic [5:0]        amount_new;
  logic [EXP_W-1:0]  expo_new;

  always_comb begin
    bits = bit_length(63'(lead_row));
    expo_sum = expo_base + $signed({2'b00, bits});
    if (expo_sum < 0) begin
      amount_new = amount_low;
      expo_new = '0;
    end else if (expo_sum > 8'sd31) begin
      amount_new = amount_high;
      expo_new = 5'd31;
    end else begin
      amount_new = bits + 6'd8;
      expo_new = expo_sum[EXP_W-1:0];
    end
  end

  always_ff @(posedge gclk_norm)
    norm_amount <= amount_new;

  // ROW EXPONENTS OF BOTH BANKS OF BOTH CONTEXTS
  logic [3:0][TAPS-1:0][EXP_W-1:0] expo;

  for (genvar g = 0; g < 4; g++) begin : gen_bank
    logic gclk_bank;
    logic [TAPS-1:0][EXP_W-1:0] entry;

    clock_gate u_gate_bank (.clk(clk), .enable(ctrl.expo_gate[g] | rst), .test_enable(scan_en), .gated_clk(gclk_bank));

    always_ff @(posedge gclk_bank)
      for (int i = 0; i < TAPS; i++)
        if (ctrl.expo_init)
          entry[i] <= init_expo;
        else if (ctrl.norm_row == 4'(i))
          entry[i] <= expo_new;

    assign expo[g] = entry;
  end

  assign expo_cur = expo[{ctrl.ctx, ctrl.bank}];

endmodule
