// Update sequencer: burst start, the fixed schedule of every update, step 11 and the filter job handshake.
module update_ctrl
  import dasyure_pkg::*;
(
  input  logic                  clk,
  input  logic                  engine_clk,
  input  logic                  rst,
  input  logic                  scan_en,
  input  logic                  train_start,
  input  logic [1:0]            train_buffer,
  input  logic [25:0]           train_code,
  input  logic [3:0]            train_m,
  input  logic [7:0]            train_scale,
  input  logic [4:0]            train_pe,
  input  logic                  train_carry,
  input  logic                  job_ready,
  output logic                  coarse_enable,
  output logic                  busy,
  output logic                  job_valid,
  output logic [1:0]            job_buffer,
  output logic [1:0]            state_valid,
  output logic                  update_first_read,
  output logic                  update_last_write,
  output logic                  win_rd_en,
  output logic [7:0]            win_rd_addr,
  output logic [3:0]            lambda_m,
  output logic [7:0]            scale,
  output logic [4:0]            init_expo,
  output lane_ctrl_t            lane_ctrl,
  output reduce_ctrl_t          reduce_ctrl,
  output norm_ctrl_t            norm_ctrl,
  output gain_ctrl_t            gain_ctrl,
  output logic [1:0]            p_ce,
  output logic [1:0]            p_we,
  output logic [1:0][5:0]       p_addr,
  output logic                  read_identity,
  output logic [3:0]            read_row,
  output logic                  read_bank
);

  localparam int K = ROW_CYCLES;
  localparam int A_END = 16 * K;               // last phase A operand load
  localparam int RECIP = 16 * K + 8;           // first reciprocal stage
  localparam int GAIN_OP = 16 * K + 13;        // gain operand of row 0
  localparam int C0 = 16 * K + 16;             // phase C multiply of row 0
  localparam int C_END = C0 + 16 * K - 1;
  localparam int WINDOW = 16 * K + 8;          // window reads for the next update
  localparam int PROLOGUE_LEN = 6;
  localparam int FINISH_LEN = 8;

  typedef enum logic [2:0] {
    IDLE,
    PROLOGUE,
    RUN,
    FINISH,
    DONE
  } state_t;

  // START AND COARSE GATE
  // These two flops see train_start while the engine clock is stopped, so they run on the free clock.
  logic start_q;

  always_ff @(posedge clk)
    if (rst)
      start_q <= 1'b0;
    else
      start_q <= train_start;

  // CONFIGURATION OF THE BURST
  logic        gclk_config;
  logic [25:0] code;
  logic        carry;
  logic        ctx;

  clock_gate u_gate_config (.clk(clk), .enable(train_start | rst), .test_enable(scan_en), .gated_clk(gclk_config));

  always_ff @(posedge gclk_config) begin
    code <= train_code;
    lambda_m <= train_m;
    scale <= train_scale;
    init_expo <= train_pe;
    carry <= train_carry;
    job_buffer <= train_buffer;
  end

  assign ctx = job_buffer[1];

  // SEQUENCE
  state_t     state;
  state_t     state_next;
  logic [6:0] step;
  logic [6:0] step_next;
  logic [7:0] update;
  logic [7:0] update_next;
  logic       fresh;
  logic [1:0] bank;

  always_comb begin
    state_next = state;
    step_next = step + 7'd1;
    update_next = update;
    case (state)
      IDLE: begin
        step_next = '0;
        if (start_q)
          state_next = PROLOGUE;
      end
      PROLOGUE:
        if (int'(step) == PROLOGUE_LEN - 1) begin
          state_next = RUN;
          step_next = '0;
          update_next = '0;
        end
      RUN:
        if (int'(step) == U - 1) begin
          step_next = '0;
          if (int'(update) == UPDATES - 1)
            state_next = FINISH;
          else
            update_next = update + 8'd1;
        end
      FINISH:
        if (int'(step) == FINISH_LEN - 1) begin
          state_next = DONE;
          step_next = '0;
        end
      default: begin
        step_next = '0;
        if (job_ready)
          state_next = IDLE;
      end
    endcase
  end

  always_ff @(posedge clk)
    if (rst)
      coarse_enable <= 1'b0;
    else
      coarse_enable <= train_start | (state_next != IDLE);

  always_ff @(posedge engine_clk)
    if (rst) begin
      state <= IDLE;
      step <= '0;
      update <= '0;
    end else begin
      state <= state_next;
      step <= step_next;
      update <= update_next;
    end

  assign busy = start_q | (state != IDLE);
  assign job_valid = state == DONE;

  // CONTEXT STATE
  // V drops when a burst starts and rises when its last update has written P and W.
  always_ff @(posedge engine_clk)
    if (rst) begin
      state_valid <= '0;
      bank <= '0;
      fresh <= 1'b0;
    end else begin
      if (state == IDLE && start_q) begin
        fresh <= !(carry && state_valid[ctx]);
        state_valid[ctx] <= 1'b0;
      end
      if (state == RUN && int'(step) == U - 1) begin
        bank[ctx] <= ~bank[ctx];
        fresh <= 1'b0;
        if (int'(update) == UPDATES - 1)
          state_valid[ctx] <= 1'b1;
      end
    end

  // SYMBOL OF AN UPDATE
  function automatic logic [7:0] symbol(logic [7:0] u);
    return (u < 8'd84) ? 8'd61 + u : 8'd144 - u;
  endfunction

  // SCHEDULE
  // Every control below is computed from the next state and registered, so it is a flop in the cycle it acts.
  lane_ctrl_t   lane_d;
  reduce_ctrl_t reduce_d;
  norm_ctrl_t   norm_d;
  gain_ctrl_t   gain_d;
  logic [1:0]   p_ce_d;
  logic [1:0]   p_we_d;
  logic [1:0][5:0] p_addr_d;
  logic         read_identity_d;
  logic [3:0]   read_row_d;
  logic         read_bank_d;
  logic         first_read_d;
  logic         last_write_d;
  logic         win_rd_en_d;
  logic [7:0]   win_rd_addr_d;

  always_comb begin
    int t;
    logic run;
    logic directed;
    logic fresh_next;
    logic cur;
    logic [7:0] next_symbol;

    next_symbol = '0;
    lane_d = '0;
    reduce_d = '0;
    norm_d = '0;
    gain_d = '0;
    p_ce_d = '0;
    p_we_d = '0;
    p_addr_d = p_addr;
    read_identity_d = read_identity;
    read_row_d = read_row;
    read_bank_d = read_bank;
    first_read_d = 1'b0;
    last_write_d = 1'b0;
    win_rd_en_d = 1'b0;
    win_rd_addr_d = win_rd_addr;

    t = int'(step_next);
    run = state_next == RUN;
    directed = update_next >= 8'd26;
    fresh_next = (state == IDLE) ? !(carry && state_valid[ctx]) : fresh;
    if (state == RUN && int'(step) == U - 1)
      fresh_next = 1'b0;
    cur = bank[ctx];
    if (state == RUN && int'(step) == U - 1)
      cur = ~bank[ctx];

    norm_d.ctx = ctx;
    norm_d.bank = cur;
    gain_d.ctx = ctx;
    gain_d.directed = directed;
    gain_d.code_bit = (update_next < 8'd26) ? code[5'(update_next)] : 1'b0;
    lane_d.store_shift = lane_ctrl.store_shift;
    gain_d.x_turn = gain_ctrl.x_turn;

    // Window reads of the first update, and the fresh state
    if (state_next == PROLOGUE) begin
      if (t < 4) begin
        win_rd_en_d = 1'b1;
        win_rd_addr_d = 8'd60 + 8'(t);
      end
      if (t >= 1 && t <= 4)
        gain_d.word_take = 1'b1;
      if (t >= 2 && t <= 5) begin
        gain_d.x_write[t - 2] = 1'b1;
        gain_d.x_turn = 2'(60 + t - 2);
      end
      if (t == 1) begin
        lane_d.m_load = 1'b1;
        gain_d.m_load = 1'b1;
        gain_d.ep_gate = 1'b1;
        gain_d.ep_clear = 1'b1;
        if (fresh_next) begin
          norm_d.expo_gate[{ctx, cur}] = 1'b1;
          norm_d.expo_init = 1'b1;
          gain_d.w_gate[ctx] = 1'b1;
          gain_d.w_clear = 1'b1;
        end
      end
    end

    if (run) begin
      // P SRAM reads, phase A and phase C
      if (t < A_END && t % K == 0) begin
        p_ce_d[cur] = !fresh_next;
        p_addr_d[cur] = {1'b0, ctx, 4'(t / K)};
      end
      if (t >= C0 - 1 && t < C_END && (t - C0 + 1) % K == 0) begin
        p_ce_d[cur] = !fresh_next;
        p_addr_d[cur] = {1'b0, ctx, 4'((t - C0 + 1) / K)};
      end
      if ((t >= 1 && t <= A_END && (t - 1) % K == 0) || (t >= C0 && t <= C_END && (t - C0) % K == 0)) begin
        read_identity_d = fresh_next;
        read_row_d = (t < C0) ? 4'((t - 1) / K) : 4'((t - C0) / K);
        read_bank_d = cur;
        lane_d.row_hold = K > 1;
      end
      first_read_d = t == 0;

      // P SRAM writes
      if (t >= C0 + 7 + K && (t - C0 - 7 - K) % K == 0 && t <= C0 + 7 + K + 15 * K) begin
        p_ce_d[!cur] = 1'b1;
        p_we_d[!cur] = 1'b1;
        p_addr_d[!cur] = {1'b0, ctx, 4'((t - C0 - 7 - K) / K)};
        last_write_d = t == U - 1;
      end

      // Lane multiplier
      if (t >= 1 && t <= A_END) begin
        lane_d.op_a = 1'b1;
        lane_d.op_sub = sub_t'((t - 1) % K);
        lane_d.op_b = (K > 1) || (t == 1);
        lane_d.op_b_px = 1'b0;
      end
      if (t >= C0 - 1 && t < C_END) begin
        lane_d.op_b = (K > 1) || (t == C0 - 1);
        lane_d.op_b_px = 1'b1;
        lane_d.op_sub = sub_t'((t - C0 + 1) % K);
      end
      lane_d.mult = (t >= 2 && t <= A_END + 1) || (t >= C0 && t <= C_END);

      // Lane phase C pipeline
      if (t >= C0 && t <= C_END) begin
        lane_d.c_load = 1'b1;
        lane_d.c_sub = sub_t'((t - C0) % K);
        lane_d.c_row = 4'((t - C0) / K);
      end
      lane_d.q_shift = t >= C0 + 1 && t <= C_END + 1;
      lane_d.diff = t >= C0 + 2 && t <= C_END + 2;
      lane_d.lambda1 = t >= C0 + 3 && t <= C_END + 3;
      lane_d.lambda2 = t >= C0 + 4 && t <= C_END + 4;
      lane_d.lambda3 = t >= C0 + 5 && t <= C_END + 5;
      for (int s = 0; s < K; s++)
        lane_d.keep[s] = t >= C0 + 6 + s && t <= C_END + 6 && (t - C0 - 6 - s) % K == 0;
      lane_d.row_out = t >= C0 + 6 + K && t <= C_END + 7 && (t - C0 - 6 - K) % K == 0;

      // Lower-triangle store and Px capture of each column
      if (t < C0)
        lane_d.store_shift = 1'b0;
      else
        lane_d.store_shift = 1'b1;
      for (int c = 0; c < TAPS; c++) begin
        lane_d.store[c] = (t == K * c + 1) ||
                          (t >= C0 && t <= C_END && (t - C0) % K == c / LANES && (t - C0) / K > c);
        lane_d.px_take[c] = t == K * c + 5 + K;
      end

      // Adder tree
      reduce_d.group = t >= 3 && t <= A_END + 2;
      reduce_d.total = t >= 4 && t <= A_END + 3;
      reduce_d.total_acc = (t - 4) % K != 0;

      // Renormalization
      if (K > 1)
        norm_d.lead_acc = t >= C0 + 6 && t <= C_END + 6 && (t - C0 - 6) % K != K - 1;
      if (t >= C0 + 4 + K && t <= C_END + 5 && (t - C0 - 4 - K) % K == 0) begin
        norm_d.take = 1'b1;
        norm_d.take_row = 4'((t - C0 - 4 - K) / K);
      end
      if (t >= C0 + 5 + K && t <= C_END + 6 && (t - C0 - 5 - K) % K == 0) begin
        norm_d.norm = 1'b1;
        norm_d.norm_row = 4'((t - C0 - 5 - K) / K);
        norm_d.expo_gate[{ctx, !cur}] = 1'b1;
      end

      // Px conversion and denominator on the gain multiplier
      if (t >= 4 + K && t < 4 + K + A_END && (t - 4 - K) % K == 0) begin
        gain_d.px = 1'b1;
        gain_d.gain_a = 1'b1;
        gain_d.gain_b = 1'b1;
        gain_d.gain_sel = GAIN_PX;
        gain_d.px_row = 4'((t - 4 - K) / K);
      end
      gain_d.gain1 = (t >= 5 + K && t < 5 + K + A_END && (t - 5 - K) % K == 0) ||
                     (t >= GAIN_OP + 1 && t < GAIN_OP + 1 + A_END && (t - GAIN_OP - 1) % K == 0);
      gain_d.xpm2 = t >= 6 + K && t < 6 + K + A_END && (t - 6 - K) % K == 0;
      gain_d.acc = t >= 7 + K && t < 7 + K + A_END && (t - 7 - K) % K == 0;
      gain_d.acc_first = t == 7 + K;

      // Reciprocal of the denominator on the wide multiplier
      gain_d.recip1 = t == RECIP;
      if (t == RECIP + 1) begin
        gain_d.recip2 = 1'b1;
        gain_d.wide_op = 1'b1;
        gain_d.wide_sel = WIDE_RECIP_A;
      end
      if (t == RECIP + 3) begin
        gain_d.wide_op = 1'b1;
        gain_d.wide_sel = WIDE_RECIP_D;
      end
      if (t == RECIP + 5)
        gain_d.gain_b = 1'b1;

      // Gains, one row every K cycles, and the weight increments
      if (t >= GAIN_OP && t < GAIN_OP + A_END && (t - GAIN_OP) % K == 0) begin
        gain_d.gain_a = 1'b1;
        gain_d.gain_sel = GAIN_ROW;
        gain_d.gain_row = 4'((t - GAIN_OP) / K);
      end
      if (t >= GAIN_OP + 2 && t < GAIN_OP + 2 + A_END && (t - GAIN_OP - 2) % K == 0) begin
        gain_d.gain2 = 1'b1;
        gain_d.wide_op = 1'b1;
        gain_d.wide_sel = WIDE_GAIN;
      end
      gain_d.wm2 = t >= C0 + 1 && t < C0 + 1 + A_END && (t - C0 - 1) % K == 0;
      if (t >= C0 + 2 && t < C0 + 2 + A_END && (t - C0 - 2) % K == 0) begin
        gain_d.wm3 = 1'b1;
        gain_d.w_read_row = 4'((t - C0 - 2) / K);
      end
      if (t >= C0 + 3 && t < C0 + 3 + A_END && (t - C0 - 3) % K == 0) begin
        gain_d.w_gate[ctx] = 1'b1;
        gain_d.w_row = 4'((t - C0 - 3) / K);
      end

      // A priori output, error and error power
      if (t <= 15) begin
        gain_d.wide_op = 1'b1;
        gain_d.wide_sel = WIDE_XW;
        gain_d.xw_row = 4'(t);
      end
      if (t == 21 && directed) begin
        gain_d.wide_op = 1'b1;
        gain_d.wide_sel = WIDE_ERR2;
      end
      gain_d.wide1 = (t >= 1 && t <= 16) || (t == 22 && directed) || t == RECIP + 2 || t == RECIP + 4 ||
                     (t >= C0 && t < C0 + A_END && (t - C0) % K == 0);
      gain_d.xw2 = (t >= 2 && t <= 17) || (t == 23 && directed);
      gain_d.y_acc = t >= 3 && t <= 18;
      gain_d.y_first = t == 3;
      gain_d.y_out = t == 19;
      gain_d.err = t == 20;
      gain_d.ep_gate = t == 24 && directed;

      // Window reads of the next update
      if (int'(update_next) < UPDATES - 1) begin
        next_symbol = symbol(update_next + 8'd1);
        if (t >= WINDOW && t < WINDOW + 4) begin
          win_rd_en_d = 1'b1;
          win_rd_addr_d = next_symbol - 8'd1 + 8'(t - WINDOW);
        end
        if (t >= WINDOW + 1 && t <= WINDOW + 4)
          gain_d.word_take = 1'b1;
        if (t >= WINDOW + 2 && t <= WINDOW + 5) begin
          gain_d.x_write[t - WINDOW - 2] = 1'b1;
          gain_d.x_turn = 2'(next_symbol - 8'd1 + 8'(t - WINDOW - 2));
        end
      end
    end

    // Step 11, the demapper factor
    if (state_next == FINISH) begin
      gain_d.recip1 = t == 0;
      gain_d.recip_ep = t == 0;
      if (t == 1) begin
        gain_d.recip2 = 1'b1;
        gain_d.wide_op = 1'b1;
        gain_d.wide_sel = WIDE_RECIP_A;
      end
      if (t == 3) begin
        gain_d.wide_op = 1'b1;
        gain_d.wide_sel = WIDE_RECIP_D;
      end
      gain_d.wide1 = t == 2 || t == 4;
      if (t == 5) begin
        gain_d.gain_a = 1'b1;
        gain_d.gain_b = 1'b1;
        gain_d.gain_sel = GAIN_SCALE;
      end
      gain_d.gain1 = t == 6;
      gain_d.factor = t == 7;
    end
  end

  always_ff @(posedge engine_clk)
    if (rst) begin
      lane_ctrl <= '0;
      reduce_ctrl <= '0;
      norm_ctrl <= '0;
      gain_ctrl <= '0;
      p_ce <= '0;
      p_we <= '0;
      p_addr <= '0;
      read_identity <= 1'b0;
      read_row <= '0;
      read_bank <= 1'b0;
      update_first_read <= 1'b0;
      update_last_write <= 1'b0;
      win_rd_en <= 1'b0;
      win_rd_addr <= '0;
    end else begin
      lane_ctrl <= lane_d;
      reduce_ctrl <= reduce_d;
      norm_ctrl <= norm_d;
      gain_ctrl <= gain_d;
      p_ce <= p_ce_d;
      p_we <= p_we_d;
      p_addr <= p_addr_d;
      read_identity <= read_identity_d;
      read_row <= read_row_d;
      read_bank <= read_bank_d;
      update_first_read <= first_read_d;
      update_last_write <= last_write_d;
      win_rd_en <= win_rd_en_d;
      win_rd_addr <= win_rd_addr_d;
    end

endmodule
