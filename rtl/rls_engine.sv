// RLS training engine: update sequencer, gain unit, MAC lanes and the two P SRAMs.
module rls_engine
  import dasyure_pkg::*;
(
  input  logic               clk,
  input  logic               rst,
  input  logic               scan_en,
  input  logic               train_start,
  input  logic [1:0]         train_buffer,
  input  logic [25:0]        train_code,
  input  logic [3:0]         train_m,
  input  logic [7:0]         train_scale,
  input  logic [4:0]         train_pe,
  input  logic               train_carry,
  output logic               busy,
  output logic               win_rd_en,
  output logic [7:0]         win_rd_addr,
  input  logic [63:0]        win_rd_data,
  output logic               job_valid,
  input  logic               job_ready,
  output logic [1:0]         job_buffer,
  output logic [319:0]       job_weights,
  output logic [22:0]        job_fm,
  output logic signed [7:0]  job_fe,
  output logic [1:0]         state_valid,
  output logic               update_first_read,
  output logic               update_last_write
);

  // COARSE GATE
  logic coarse_enable;
  logic engine_clk;

  clock_gate u_gate_engine (.clk(clk), .enable(coarse_enable | rst), .test_enable(scan_en), .gated_clk(engine_clk));

  // SEQUENCER
  lane_ctrl_t      lane_ctrl;
  reduce_ctrl_t    reduce_ctrl;
  norm_ctrl_t      norm_ctrl;
  gain_ctrl_t      gain_ctrl;
  logic [3:0]      lambda_m;
  logic [7:0]      scale;
  logic [4:0]      init_expo;
  logic [1:0]      p_ce;
  logic [1:0]      p_we;
  logic [1:0][5:0] p_addr;
  logic            read_identity;
  logic [3:0]      read_row;
  logic            read_bank;

  update_ctrl u_update_ctrl (
    .clk               (clk),
    .engine_clk        (engine_clk),
    .rst               (rst),
    .scan_en           (scan_en),
    .train_start       (train_start),
    .train_buffer      (train_buffer),
    .train_code        (train_code),
    .train_m           (train_m),
    .train_scale       (train_scale),
    .train_pe          (train_pe),
    .train_carry       (train_carry),
    .job_ready         (job_ready),
    .coarse_enable     (coarse_enable),
    .busy              (busy),
    .job_valid         (job_valid),
    .job_buffer        (job_buffer),
    .state_valid       (state_valid),
    .update_first_read (update_first_read),
    .update_last_write (update_last_write),
    .win_rd_en         (win_rd_en),
    .win_rd_addr       (win_rd_addr),
    .lambda_m          (lambda_m),
    .scale             (scale),
    .init_expo         (init_expo),
    .lane_ctrl         (lane_ctrl),
    .reduce_ctrl       (reduce_ctrl),
    .norm_ctrl         (norm_ctrl),
    .gain_ctrl         (gain_ctrl),
    .p_ce              (p_ce),
    .p_we              (p_we),
    .p_addr            (p_addr),
    .read_identity     (read_identity),
    .read_row          (read_row),
    .read_bank         (read_bank)
  );

  // P SRAMS
  logic [ROW_W-1:0] row_write;
  logic [ROW_W-1:0] row_read0;
  logic [ROW_W-1:0] row_read1;
  logic [ROW_W-1:0] row_in;

  p_ram u_pram0 (
    .clk   (engine_clk),
    .ce    (p_ce[0]),
    .we    (p_we[0]),
    .addr  (p_addr[0]),
    .wdata (row_write),
    .rdata (row_read0)
  );

  p_ram u_pram1 (
    .clk   (engine_clk),
    .ce    (p_ce[1]),
    .we    (p_we[1]),
    .addr  (p_addr[1]),
    .wdata (row_write),
    .rdata (row_read1)
  );

  // A fresh start reads no SRAM word and takes the identity row instead.
  always_comb begin
    if (read_identity) begin
      row_in = '0;
      for (int k = 0; k < 16; k++)
        if (read_row == 4'(k))
          row_in[MANT_W*k +: MANT_W] = 16'd16384;
    end else begin
      row_in = read_bank ? row_read1 : row_read0;
    end
  end

  // GAIN UNIT
  logic [TAPS-1:0][SAMPLE_W-1:0] x_all;
  logic [TAPS-1:0][EXP_W-1:0]    expo_cur;
  logic [TAPS-1:0][MANT_W-1:0]   pm_all;
  logic [TAPS-1:0][6:0]          pe_all;
  logic signed [MANT_W-1:0]      px_mant;
  logic signed [6:0]             px_expo;
  logic signed [MANT_W-1:0]      km;
  logic signed [7:0]             km_shift;
  logic [EXP_W-1:0]              expo_row;
  logic [TAPS-1:0][WEIGHT_W-1:0] weights;
  logic signed [31:0]            row_sum;
  logic [5:0]                    norm_amount;

  gain u_gain (
    .clk         (engine_clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .ctrl        (gain_ctrl),
    .lambda_m    (lambda_m),
    .scale       (scale),
    .win_rd_data (win_rd_data),
    .row_sum     (row_sum),
    .expo_cur    (expo_cur),
    .pm_all      (pm_all),
    .pe_all      (pe_all),
    .x_all       (x_all),
    .px_mant     (px_mant),
    .px_expo     (px_expo),
    .km          (km),
    .km_shift    (km_shift),
    .expo_row    (expo_row),
    .weights     (weights),
    .factor_mant (job_fm),
    .factor_expo (job_fe)
  );

  assign job_weights = weights;

  // LANES
  logic [LANES-1:0][23:0]          prod_high;
  logic [LANES-1:0][23:0]          prod_low;
  logic [LANES-1:0][WIDE_W-2:0]    lead;

  for (genvar J = 0; J < LANES; J++) begin : gen_lane
    logic [ROW_CYCLES-1:0][SAMPLE_W-1:0] x_col;
    logic [ROW_CYCLES-1:0][EXP_W-1:0]    expo_col;
    logic [ROW_CYCLES-1:0][MANT_W-1:0]   pm_col;
    logic [ROW_CYCLES-1:0][6:0]          pe_col;
    logic [ROW_CYCLES-1:0][MANT_W-1:0]   row_out;

    for (genvar S = 0; S < ROW_CYCLES; S++) begin : gen_column
      assign x_col[S] = x_all[J + S * LANES];
      assign expo_col[S] = expo_cur[J + S * LANES];
      assign pm_all[J + S * LANES] = pm_col[S];
      assign pe_all[J + S * LANES] = pe_col[S];
      assign row_write[MANT_W * (J + S * LANES) +: MANT_W] = row_out[S];
    end

    lane #(.J(J)) u_lane (
      .clk         (engine_clk),
      .rst         (rst),
      .scan_en     (scan_en),
      .ctrl        (lane_ctrl),
      .row_in      (row_in),
      .x_col       (x_col),
      .expo_col    (expo_col),
      .expo_row    (expo_row),
      .km          (km),
      .km_shift    (km_shift),
      .lambda_m    (lambda_m),
      .norm_amount (norm_amount),
      .px_mant     (px_mant),
      .px_expo     (px_expo),
      .prod_high   (prod_high[J]),
      .prod_low    (prod_low[J]),
      .lead        (lead[J]),
      .pm_col      (pm_col),
      .pe_col      (pe_col),
      .row_out     (row_out)
    );
  end

  // ADDER TREE AND RENORMALIZATION
  reduce u_reduce (
    .clk       (engine_clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .ctrl      (reduce_ctrl),
    .prod_high (prod_high),
    .prod_low  (prod_low),
    .row_sum   (row_sum)
  );

  row_norm u_row_norm (
    .clk         (engine_clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .ctrl        (norm_ctrl),
    .init_expo   (init_expo),
    .lead        (lead),
    .norm_amount (norm_amount),
    .expo_cur    (expo_cur)
  );

endmodule
