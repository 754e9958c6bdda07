// Final filter and soft demapper: four MACs over a sliding window of derotated words, LLR beats out.
module filter (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         job_valid,
  output logic         job_ready,
  input  logic [1:0]   job_buffer,
  input  logic [319:0] job_weights,
  input  logic [22:0]  job_fm,
  input  logic [7:0]   job_fe,
  input  logic [2:0]   job_tag,
  output logic [1:0]   buffer,
  output logic         win_read,
  output logic [7:0]   win_addr,
  input  logic [47:0]  win_data,
  output logic         llr_valid,
  input  logic         llr_ready,
  output logic [95:0]  llr_data,
  output logic [2:0]   llr_tag,
  output logic         busy,
  output logic         done
);

  localparam logic [2:0] IDLE    = 3'd0;
  localparam logic [2:0] PREFILL = 3'd1;
  localparam logic [2:0] COMPUTE = 3'd2;
  localparam logic [2:0] HOLD    = 3'd3;
  localparam logic [2:0] DRAIN   = 3'd4;

  // COARSE GATE
  logic on;
  logic unit_clk;

  always_ff @(posedge clk) begin
    if (rst) on <= 1'b0;
    else     on <= job_valid | job_ready | busy;
  end

  clock_gate u_cg_filter (
    .clk         (clk),
    .enable      (on | rst),
    .test_enable (scan_en),
    .gated_clk   (unit_clk)
  );

  // JOB
  logic                job_clk;
  logic signed [19:0]  weight [16];
  logic [22:0]         fm;
  logic [5:0]          shift;          // right shift before the final rounding, 14 - FE
  logic [2:0]          tag;

  clock_gate u_cg_job (
    .clk         (unit_clk),
    .enable      (job_ready),
    .test_enable (scan_en),
    .gated_clk   (job_clk)
  );

  always_ff @(posedge job_clk) begin
    for (int j = 0; j < 16; j++) weight[j] <= job_weights[20*j +: 20];
    fm     <= job_fm;
    shift  <= 6'(8'sd14 - job_fe);
    buffer <= job_buffer;
    tag    <= job_tag;
  end

  // SEQUENCER
  logic [2:0] mode;
  logic [2:0] mode_next;
  logic       segment;
  logic       segment_next;
  logic [1:0] prefill;
  logic [1:0] prefill_next;
  logic [5:0] symbol;                  // symbol within the segment, 0 to 57
  logic [5:0] symbol_next;
  logic [1:0] tap;
  logic [1:0] tap_next;
  logic [1:0] slot;                    // window slot of the current tap
  logic [1:0] slot_next;
  logic [6:0] index;                   // data index of the current symbol
  logic [6:0] index_next;
  logic       read_next;
  logic [7:0] addr_next;
  logic       step;                    // a MAC step this cycle
  logic       output_full;
  logic       beat_full;               // a finished beat waits for the output register
  logic       llr_last;
  logic       last_beat_taken;

  assign output_full = llr_valid | beat_full;
  assign busy        = (mode != IDLE);

  always_comb begin
    mode_next    = mode;
    segment_next = segment;
    prefill_next = prefill;
    symbol_next  = symbol;
    tap_next     = tap;
    slot_next    = slot;
    index_next   = index;
    read_next    = 1'b0;
    addr_next    = win_read ? win_addr + 8'd1 : win_addr;
    case (mode)
      PREFILL: begin
        read_next = 1'b1;
        if (prefill == 2'd2) begin
          mode_next   = COMPUTE;
          symbol_next = 6'd0;
          tap_next    = 2'd0;
          slot_next   = 2'd2;
        end else begin
          prefill_next = prefill + 2'd1;
        end
      end
      COMPUTE: begin
        if (tap != 2'd3) begin
          tap_next  = tap + 2'd1;
          slot_next = slot + 2'd1;
          read_next = (tap == 2'd0) && (symbol != 6'd57);
        end else if (symbol == 6'd57) begin
          index_next = index + 7'd1;
          if (!segment) begin
            mode_next    = PREFILL;
            segment_next = 1'b1;
            prefill_next = 2'd0;
            read_next    = 1'b1;
            addr_next    = 8'd86;
          end else begin
            mode_next = DRAIN;
          end
        end else begin
          symbol_next = symbol + 6'd1;
          tap_next    = 2'd0;
          slot_next   = slot - 2'd2;
          index_next  = index + 7'd1;
          // A new beat starts only when the beat before it can move straight on to the output register.
          if (index_next[3:0] == 4'd0 && output_full) mode_next = HOLD;
        end
      end
      HOLD: begin
        if (!output_full) mode_next = COMPUTE;
      end
      DRAIN: begin
        if (done) mode_next = IDLE;
      end
      default: begin                   // IDLE
        if (job_ready) begin
          mode_next    = PREFILL;
          segment_next = 1'b0;
          prefill_next = 2'd0;
          index_next   = 7'd0;
          read_next    = 1'b1;
          addr_next    = 8'd2;
        end
      end
    endcase
  end

  always_ff @(posedge unit_clk) begin
    if (rst) begin
      mode      <= IDLE;
      job_ready <= 1'b0;
      step      <= 1'b0;
      win_read  <= 1'b0;
    end else begin
      mode      <= mode_next;
      job_ready <= job_valid & (mode == IDLE) & ~job_ready;
      step      <= (mode_next == COMPUTE);
      win_read  <= read_next;
    end
  end

  always_ff @(posedge unit_clk) begin
    segment  <= segment_next;
    prefill  <= prefill_next;
    symbol   <= symbol_next;
    tap      <= tap_next;
    slot     <= slot_next;
    index    <= index_next;
    win_addr <= addr_next;
  end

  // WINDOW
  logic        read_d1;
  logic [1:0]  read_slot_d1;
  logic [3:0]  slot_load;
  logic        data_clk;
  logic [47:0] read_data;
  logic [3:0]  slot_clk;
  logic [47:0] window [4];

  always_ff @(posedge unit_clk) begin
    if (rst) begin
      read_d1   <= 1'b0;
      slot_load <= 4'd0;
    end else begin
      read_d1   <= win_read;
      slot_load <= read_d1 ? 4'(1) << read_slot_d1 : 4'd0;
    end
  end

  always_ff @(posedge unit_clk) begin
    if (win_read) read_slot_d1 <= win_addr[1:0];
  end

  clock_gate u_cg_data (
    .clk         (unit_clk),
    .enable      (read_d1),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    read_data <= win_data;
  end

  // Slot k holds the words whose symbol index is k mod 4, so its derotation is fixed.
  for (genvar k = 0; k < 4; k++) begin : gen_slot
    logic [47:0] slot_value;

    clock_gate u_cg_slot (
      .clk         (unit_clk),
      .enable      (slot_load[k]),
      .test_enable (scan_en),
      .gated_clk   (slot_clk[k])
    );

    always_ff @(posedge slot_clk[k]) begin
      slot_value <= dasyure_pkg::derotate(read_data, 2'(k));
    end

    assign window[k] = slot_value;
  end

  // MAC OPERANDS
  logic               operand_clk;
  logic signed [11:0] sample [4];
  logic signed [19:0] coefficient [4];

  clock_gate u_cg_operand (
    .clk         (unit_clk),
    .enable      (step),
    .test_enable (scan_en),
    .gated_clk   (operand_clk)
  );

  always_ff @(posedge operand_clk) begin
    for (int m = 0; m < 4; m++) begin
      sample[m]      <= window[slot][12*m +: 12];
      coefficient[m] <= weight[4*tap + m];
    end
  end

  // MAC PIPELINE
  logic               step_d1;
  logic               step_d2;
  logic               step_d3;
  logic               first_d1;
  logic               first_d2;
  logic               first_d3;
  logic               last_d1;
  logic               last_d2;
  logic               last_d3;
  logic [9:4]         result_valid;    // result of a finished symbol at pipeline stage 4 to 9
  logic               product_clk;
  logic               sum_clk;
  logic               acc_clk;
  logic signed [21:0] product_low [4];  // sample times the unsigned low ten weight bits
  logic signed [21:0] product_high [4]; // sample times the signed high ten weight bits
  logic signed [23:0] sum_low;
  logic signed [23:0] sum_high;
  logic signed [35:0] acc;

  always_ff @(posedge unit_clk) begin
    if (rst) begin
      step_d1      <= 1'b0;
      step_d2      <= 1'b0;
      step_d3      <= 1'b0;
      result_valid <= '0;
    end else begin
      step_d1      <= step;
      step_d2      <= step_d1;
      step_d3      <= step_d2;
      result_valid <= {result_valid[8:4], step_d3 & last_d3};
    end
  end

  always_ff @(posedge unit_clk) begin
    first_d1 <= (tap == 2'd0);
    first_d2 <= first_d1;
    first_d3 <= first_d2;
    last_d1  <= (tap == 2'd3);
    last_d2  <= last_d1;
    last_d3  <= last_d2;
  end

  clock_gate u_cg_product (
    .clk         (unit_clk),
    .enable      (step_d1),
    .test_enable (scan_en),
    .gated_clk   (product_clk)
  );

  // Each 12 x 20 product is split at weight bit 10 so that no stage holds a whole multiplier.
  always_ff @(posedge product_clk) begin
    for (int m = 0; m < 4; m++) begin
      product_low[m]  <= sample[m] * signed'({1'b0, coefficient[m][9:0]});
      product_high[m] <= sample[m] * signed'(coefficient[m][19:10]);
    end
  end

  clock_gate u_cg_sum (
    .clk         (unit_clk),
    .enable      (step_d2),
    .test_enable (scan_en),
    .gated_clk   (sum_clk)
  );

  always_ff @(posedge sum_clk) begin
    sum_low  <= 24'(product_low[0]) + 24'(product_low[1]) + 24'(product_low[2]) + 24'(product_low[3]);
    sum_high <= 24'(product_high[0]) + 24'(product_high[1]) + 24'(product_high[2]) + 24'(product_high[3]);
  end

  clock_gate u_cg_acc (
    .clk         (unit_clk),
    .enable      (step_d3),
    .test_enable (scan_en),
    .gated_clk   (acc_clk)
  );

  always_ff @(posedge acc_clk) begin
    acc <= (first_d3 ? 36'sd0 : acc) + (36'(sum_high) <<< 10) + 36'(sum_low);
  end

  // DEMAPPER
  logic               yf_clk;
  logic               partial_clk;
  logic               scaled_clk;
  logic               biased_clk;
  logic               shifted_clk;
  logic signed [35:0] acc_rounded;
  logic signed [24:0] yf_round;
  logic signed [19:0] yf;
  logic signed [28:0] partial [3];     // yf times FM bits 7:0, 15:8 and 22:16
  logic signed [43:0] scaled;
  logic signed [43:0] biased;
  logic signed [43:0] shifted_full;
  logic signed [7:0]  shifted;
  logic signed [8:0]  llr_round;
  logic signed [5:0]  llr;

  clock_gate u_cg_yf (
    .clk         (unit_clk),
    .enable      (result_valid[4]),
    .test_enable (scan_en),
    .gated_clk   (yf_clk)
  );

  assign acc_rounded = acc + (acc[35] ? 36'sd1023 : 36'sd1024);
  assign yf_round    = 25'(acc_rounded >>> 11);

  always_ff @(posedge yf_clk) begin
    if (yf_round > 25'sd524287)       yf <= 20'sd524287;
    else if (yf_round < -25'sd524288) yf <= -20'sd524288;
    else                              yf <= yf_round[19:0];
  end

  clock_gate u_cg_partial (
    .clk         (unit_clk),
    .enable      (result_valid[5]),
    .test_enable (scan_en),
    .gated_clk   (partial_clk)
  );

  always_ff @(posedge partial_clk) begin
    partial[0] <= yf * signed'({1'b0, fm[7:0]});
    partial[1] <= yf * signed'({1'b0, fm[15:8]});
    partial[2] <= yf * signed'({1'b0, fm[22:16]});
  end

  clock_gate u_cg_scaled (
    .clk         (unit_clk),
    .enable      (result_valid[6]),
    .test_enable (scan_en),
    .gated_clk   (scaled_clk)
  );

  always_ff @(posedge scaled_clk) begin
    scaled <= (44'(partial[2]) <<< 16) + (44'(partial[1]) <<< 8) + 44'(partial[0]);
  end

  // Rounding to nearest with ties away from zero is a floor rounding of the value less one when negative.
  clock_gate u_cg_biased (
    .clk         (unit_clk),
    .enable      (result_valid[7]),
    .test_enable (scan_en),
    .gated_clk   (biased_clk)
  );

  always_ff @(posedge biased_clk) begin
    biased <= scaled[43] ? scaled - 44'sd1 : scaled;
  end

  clock_gate u_cg_shifted (
    .clk         (unit_clk),
    .enable      (result_valid[8]),
    .test_enable (scan_en),
    .gated_clk   (shifted_clk)
  );

  assign shifted_full = biased >>> shift;

  always_ff @(posedge shifted_clk) begin
    if (shifted_full > 44'sd127)       shifted <= 8'sd127;
    else if (shifted_full < -44'sd128) shifted <= -8'sd128;
    else                               shifted <= shifted_full[7:0];
  end

  assign llr_round = (9'(shifted) + 9'sd1) >>> 1;

  always_comb begin
    if (llr_round > 9'sd31)       llr = 6'sd31;
    else if (llr_round < -9'sd32) llr = -6'sd32;
    else                          llr = llr_round[5:0];
  end

  // BEAT ASSEMBLY
  logic        beat_clk;
  logic [95:0] beat;
  logic [6:0]  llr_count;
  logic        beat_last;
  logic        beat_end;
  logic        transfer;

  clock_gate u_cg_beat (
    .clk         (unit_clk),
    .enable      (result_valid[9]),
    .test_enable (scan_en),
    .gated_clk   (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    for (int k = 0; k < 16; k++)
      if (llr_count[3:0] == 4'(k))
        beat[6*k +: 6] <= llr;
  end

  always_ff @(posedge unit_clk) begin
    if (job_ready)            llr_count <= 7'd0;
    else if (result_valid[9]) llr_count <= llr_count + 7'd1;
  end

  assign beat_end = result_valid[9] & ((llr_count[3:0] == 4'd15) | (llr_count == 7'd115));

  // OUTPUT REGISTER
  // The output register follows llr_ready, which no flop knows a cycle ahead, so it stays on the free clock.
  assign transfer        = beat_full & (~llr_valid | llr_ready);
  assign last_beat_taken = llr_valid & llr_ready & llr_last;

  always_ff @(posedge clk) begin
    if (rst) begin
      beat_full <= 1'b0;
      llr_valid <= 1'b0;
      done      <= 1'b0;
    end else begin
      if (beat_end)      beat_full <= 1'b1;
      else if (transfer) beat_full <= 1'b0;
      if (transfer)       llr_valid <= 1'b1;
      else if (llr_ready) llr_valid <= 1'b0;
      done <= last_beat_taken;
    end
  end

  always_ff @(posedge clk) begin
    if (beat_end) beat_last <= (llr_count == 7'd115);
  end

  always_ff @(posedge clk) begin
    if (transfer) begin
      llr_data <= beat_last ? {72'd0, beat[23:0]} : beat;
      llr_tag  <= tag;
      llr_last <= beat_last;
    end
  end

endmodule
