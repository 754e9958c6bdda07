// Adder tree of the lane products, one P row sum per row in phase A.
module reduce
  import dasyure_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst,
  input  logic                          scan_en,
  input  reduce_ctrl_t                  ctrl,
  input  logic [LANES-1:0][23:0]        prod_high,
  input  logic [LANES-1:0][23:0]        prod_low,
  output logic signed [31:0]            row_sum
);

  // A phase A product M x is at most 2^26 in magnitude, a group of four at most 2^28.
  localparam int GROUPS = LANES / 4;

  logic gclk_group;
  logic gclk_total;

  clock_gate u_gate_group (.clk(clk), .enable(ctrl.group | rst), .test_enable(scan_en), .gated_clk(gclk_group));
  clock_gate u_gate_total (.clk(clk), .enable(ctrl.total | rst), .test_enable(scan_en), .gated_clk(gclk_total));

  // GROUPS OF FOUR LANES
  logic signed [29:0] group_sum [GROUPS];

  always_ff @(posedge gclk_group)
    for (int g = 0; g < GROUPS; g++) begin
      logic signed [29:0] sum;
      sum = '0;
      for (int k = 4 * g; k < 4 * g + 4; k++)
        sum = sum + (30'($signed(prod_high[k])) <<< 8) + 30'($signed(prod_low[k]));
      group_sum[g] <= sum;
    end

  // ROW SUM
  logic signed [31:0] total;

  always_comb begin
    total = ctrl.total_acc ? row_sum : '0;
    for (int g = 0; g < GROUPS; g++)
      total = total + 32'(group_sum[g]);
  end

  always_ff @(posedge gclk_total)
    row_sum <= total;

endmodule
