// Burst and context control: buffer states, training queue, filter hand-over and performance counters.
module burst_ctrl (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         accept,
  input  logic [3:0]   first_sel,
  input  logic [3:0]   last_sel,
  input  logic [2:0]   first_tag,
  input  logic [43:0]  first_config,     // {carry, pe, scale, m, code}
  output logic         train_start,
  output logic [1:0]   train_buffer,
  output logic [25:0]  train_code,
  output logic [3:0]   train_m,
  output logic [7:0]   train_scale,
  output logic [4:0]   train_pe,
  output logic         train_carry,
  input  logic         job_valid,
  input  logic         job_ready,
  input  logic [1:0]   job_buffer,
  output logic [2:0]   job_tag,
  input  logic         filter_done,
  input  logic         update_first_read,
  input  logic         update_last_write,
  output logic [1:0]   training_buffer,
  output logic [11:0]  buffer_state,
  output logic [3:0]   buffer_free,
  output logic [7:0]   buffer_owner,     // per buffer: 1 intake, 2 engine, 3 filter
  output logic [15:0]  update_max,
  output logic [23:0]  burst_last,
  output logic [31:0]  burst_count
);

  localparam logic [2:0] FREE      = 3'd0;
  localparam logic [2:0] FILLING   = 3'd1;
  localparam logic [2:0] READY     = 3'd2;
  localparam logic [2:0] TRAINING  = 3'd3;
  localparam logic [2:0] TRAINED   = 3'd4;
  localparam logic [2:0] FILTERING = 3'd5;

  logic        active;
  logic        ctrl_clk;
  logic        count_clk;
  logic        result_clk;
  logic [3:0]  record_clk;
  logic [3:0]  stamp_clk;
  logic [2:0]  state [4];
  logic [46:0] record [4];             // {tag, carry, pe, scale, m, code}
  logic [23:0] stamp [4];              // time of the last sample
  logic [1:0]  queue [4];
  logic [1:0]  queue_head;
  logic [2:0]  queue_count;
  logic        push;
  logic [1:0]  push_buffer;
  logic        take;
  logic        engine_held;            // from train_start until the filter takes the job
  logic [1:0]  filtering_buffer;
  logic        any_busy;
  logic [23:0] now;
  logic        update_running;
  logic [15:0] update_count;
  logic [15:0] update_length;

  // COARSE GATE
  always_comb begin
    any_busy = 1'b0;
    for (int b = 0; b < 4; b++) any_busy |= (state[b] != FREE);
  end

  always_ff @(posedge clk) begin
    active <= accept | any_busy;
  end

  clock_gate u_cg_ctrl (
    .clk         (clk),
    .enable      (active | rst),
    .test_enable (scan_en),
    .gated_clk   (ctrl_clk)
  );

  // BUFFER RECORDS
  for (genvar b = 0; b < 4; b++) begin : gen_record
    logic [46:0] record_value;
    logic [23:0] stamp_value;

    clock_gate u_cg_record (
      .clk         (ctrl_clk),
      .enable      (first_sel[b]),
      .test_enable (scan_en),
      .gated_clk   (record_clk[b])
    );

    always_ff @(posedge record_clk[b]) begin
      record_value <= {first_tag, first_config};
    end

    assign record[b] = record_value;

    clock_gate u_cg_stamp (
      .clk         (ctrl_clk),
      .enable      (last_sel[b]),
      .test_enable (scan_en),
      .gated_clk   (stamp_clk[b])
    );

    always_ff @(posedge stamp_clk[b]) begin
      stamp_value <= now;
    end

    assign stamp[b] = stamp_value;
  end

  // TRAINING QUEUE
  assign push        = |last_sel;
  assign push_buffer = {last_sel[2] | last_sel[3], last_sel[1] | last_sel[3]};
  assign take        = job_valid & job_ready;

  always_ff @(posedge ctrl_clk) begin
    if (push) queue[2'(queue_head + 2'(queue_count))] <= push_buffer;
  end

  always_ff @(posedge ctrl_clk) begin
    if (rst) begin
      queue_head  <= 2'd0;
      queue_count <= 3'd0;
      train_start <= 1'b0;
      engine_held <= 1'b0;
    end else begin
      if (train_start) queue_head <= queue_head + 2'd1;
      queue_count <= queue_count + 3'(push) - 3'(train_start);
      train_start <= ~train_start & ~engine_held & (queue_count != 3'd0);
      if (train_start) engine_held <= 1'b1;
      else if (take)   engine_held <= 1'b0;
    end
  end

  assign train_buffer = queue[queue_head];
  assign {train_carry, train_pe, train_scale, train_m, train_code} = record[train_buffer][43:0];
  assign job_tag = record[job_buffer][46:44];

  // BUFFER STATES
  always_ff @(posedge ctrl_clk) begin
    if (rst) begin
      for (int b = 0; b < 4; b++) state[b] <= FREE;
    end else begin
      for (int b = 0; b < 4; b++) begin
        if (first_sel[b])
          state[b] <= FILLING;
        else if (last_sel[b])
          state[b] <= READY;
        else if (train_start && train_buffer == 2'(b))
          state[b] <= TRAINING;
        else if (take && job_buffer == 2'(b))
          state[b] <= FILTERING;
        else if (job_valid && job_buffer == 2'(b) && state[b] == TRAINING)
          state[b] <= TRAINED;
        else if (filter_done && filtering_buffer == 2'(b))
          state[b] <= FREE;
      end
    end
  end

  always_ff @(posedge ctrl_clk) begin
    if (train_start) training_buffer  <= train_buffer;
    if (take)        filtering_buffer <= job_buffer;
  end

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      buffer_state[3*b +: 3] = state[b];
      buffer_free[b]         = (state[b] == FREE);
      case (state[b])
        FILLING:   buffer_owner[2*b +: 2] = 2'd1;
        TRAINING:  buffer_owner[2*b +: 2] = 2'd2;
        FILTERING: buffer_owner[2*b +: 2] = 2'd3;
        default:   buffer_owner[2*b +: 2] = 2'd0;
      endcase
    end
  end

  // UPDATE LATENCY
  clock_gate u_cg_count (
    .clk         (ctrl_clk),
    .enable      (engine_held | rst),
    .test_enable (scan_en),
    .gated_clk   (count_clk)
  );

  assign update_length = update_count + 16'd1;

  always_ff @(posedge count_clk) begin
    if (rst) begin
      update_running <= 1'b0;
      update_max     <= 16'd0;
    end else begin
      if (update_last_write && update_running && update_length > update_max)
        update_max <= update_length;
      if (update_first_read) begin
        update_running <= 1'b1;
        update_count   <= 16'd1;
      end else if (update_last_write) begin
        update_running <= 1'b0;
      end else if (update_running && update_count != 16'hFFFE) begin
        update_count <= update_count + 16'd1;
      end
    end
  end

  // BURST COUNTERS
  always_ff @(posedge ctrl_clk) begin
    now <= now + 24'd1;
  end

  clock_gate u_cg_result (
    .clk         (ctrl_clk),
    .enable      (filter_done | rst),
    .test_enable (scan_en),
    .gated_clk   (result_clk)
  );

  always_ff @(posedge result_clk) begin
    if (rst) begin
      burst_last  <= 24'd0;
      burst_count <= 32'd0;
    end else begin
      burst_last  <= now - stamp[filtering_buffer];
      burst_count <= burst_count + 32'd1;
    end
  end

endmodule
