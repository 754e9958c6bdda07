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
  output logic signed [6:0]               norm_shift,
  output logic [TAPS-1:0][EXP_W-1:0]      expo_cur
);

  logic gclk_norm;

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

  // SHIFT AND NEW EXPONENT
  // The exponent clamps to 0 .. 31 and the shift absorbs what the clamp removed.
  logic [5:0]        bits;
  logic signed [7:0] expo_new;
  logic signed [7:0] shift_new;
  logic [EXP_W-1:0]  expo_row;

  assign expo_row = expo_cur[ctrl.norm_row];

  always_comb begin
    bits = '0;
    for (int k = 0; k < WIDE_W - 1; k++)
      if (lead_row[k])
        bits = 6'(k + 1);
    shift_new = $signed({2'b00, bits}) - 8'sd15;
    expo_new = $signed({3'b000, expo_row}) - 8'sd8 + shift_new;
    if (expo_new < 0) begin
      shift_new = shift_new - expo_new;
      expo_new = '0;
    end else if (expo_new > 8'sd31) begin
      shift_new = shift_new - (expo_new - 8'sd31);
      expo_new = 8'sd31;
    end
  end

  always_ff @(posedge gclk_norm)
    norm_shift <= shift_new[6:0];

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
          entry[i] <= expo_new[EXP_W-1:0];

    assign expo[g] = entry;
  end

  assign expo_cur = expo[{ctrl.ctx, ctrl.bank}];

endmodule
