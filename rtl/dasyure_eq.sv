// Dasyure-EQ top: widely-linear RLS burst equalizer with its sample, LLR and register ports.
module dasyure_eq (
  input  logic         clk,
  input  logic         clk_reg,
  input  logic         rst_n,
  input  logic         rst_reg_n,
  input  logic         smp_valid,
  output logic         smp_ready,
  input  logic [47:0]  smp_data,
  input  logic [2:0]   smp_tag,
  output logic         llr_valid,
  input  logic         llr_ready,
  output logic [95:0]  llr_data,
  output logic [2:0]   llr_tag,
  input  logic         reg_req,
  input  logic         reg_we,
  input  logic [7:0]   reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,
  input  logic         scan_en,
  input  logic [11:0]  scan_in,
  output logic [11:0]  scan_out
);

  // RESETS
  logic rst;                           // compute reset
  logic rst_reg;                       // register reset
  logic rst_handshake;                 // register reset on clk

  reset_sync u_rst_compute (
    .clk      (clk),
    .rst_in_n (rst_n),
    .rst      (rst)
  );

  reset_sync u_rst_register (
    .clk      (clk_reg),
    .rst_in_n (rst_reg_n),
    .rst      (rst_reg)
  );

  sync_2ff u_rst_handshake (
    .clk (clk),
    .rst (1'b0),
    .d   (rst_reg),
    .q   (rst_handshake)
  );

  // Scan chains are stitched in the flow, which rewires these outputs.
  assign scan_out = 12'd0;

  // REGISTER PORT
  logic        access_pending;
  logic        access;
  logic        access_write;
  logic [7:0]  access_addr;
  logic [31:0] access_wdata;
  logic [31:0] access_rdata;
  logic        enable;
  logic [43:0] config0;
  logic [43:0] config1;

  reg_port u_reg_port (
    .clk            (clk),
    .clk_reg        (clk_reg),
    .rst            (rst),
    .rst_reg        (rst_reg),
    .rst_handshake  (rst_handshake),
    .scan_en        (scan_en),
    .reg_req        (reg_req),
    .reg_we         (reg_we),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_ack        (reg_ack),
    .reg_rdata      (reg_rdata),
    .access_pending (access_pending),
    .access         (access),
    .write          (access_write),
    .addr           (access_addr),
    .wdata          (access_wdata),
    .rdata          (access_rdata)
  );

  logic [11:0] buffer_state;
  logic        engine_busy;
  logic        filter_busy;
  logic [1:0]  state_valid;
  logic [15:0] update_max;
  logic [23:0] burst_last;
  logic [31:0] burst_count;

  regs u_regs (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .access_pending (access_pending),
    .access         (access),
    .write          (access_write),
    .addr           (access_addr),
    .wdata          (access_wdata),
    .rdata          (access_rdata),
    .enable         (enable),
    .config0        (config0),
    .config1        (config1),
    .buffer_state   (buffer_state),
    .engine_busy    (engine_busy),
    .filter_busy    (filter_busy),
    .state_valid    (state_valid),
    .update_max     (update_max),
    .burst_last     (burst_last),
    .burst_count    (burst_count)
  );

  // INTAKE
  logic        accept;
  logic        intake_write;
  logic [7:0]  intake_addr;
  logic [47:0] intake_data;
  logic [3:0]  first_sel;
  logic [3:0]  last_sel;
  logic [2:0]  first_tag;
  logic [43:0] first_config;
  logic [3:0]  buffer_free;

  intake u_intake (
    .clk          (clk),
    .rst          (rst),
    .smp_valid    (smp_valid),
    .smp_ready    (smp_ready),
    .smp_data     (smp_data),
    .smp_tag      (smp_tag),
    .enable       (enable),
    .buffer_free  (buffer_free),
    .config0      (config0),
    .config1      (config1),
    .accept       (accept),
    .win_write    (intake_write),
    .win_addr     (intake_addr),
    .win_data     (intake_data),
    .first_sel    (first_sel),
    .last_sel     (last_sel),
    .first_tag    (first_tag),
    .first_config (first_config)
  );

  // BURST CONTROL
  logic         train_start;
  logic [1:0]   train_buffer;
  logic [25:0]  train_code;
  logic [3:0]   train_m;
  logic [7:0]   train_scale;
  logic [4:0]   train_pe;
  logic         train_carry;
  logic         job_valid;
  logic         job_ready;
  logic [1:0]   job_buffer;
  logic [319:0] job_weights;
  logic [22:0]  job_fm;
  logic [7:0]   job_fe;
  logic [2:0]   job_tag;
  logic         filter_done;
  logic         update_first_read;
  logic         update_last_write;
  logic [1:0]   training_buffer;
  logic [7:0]   buffer_owner;

  burst_ctrl u_burst_ctrl (
    .clk               (clk),
    .rst               (rst),
    .scan_en           (scan_en),
    .accept            (accept),
    .first_sel         (first_sel),
    .last_sel          (last_sel),
    .first_tag         (first_tag),
    .first_config      (first_config),
    .train_start       (train_start),
    .train_buffer      (train_buffer),
    .train_code        (train_code),
    .train_m           (train_m),
    .train_scale       (train_scale),
    .train_pe          (train_pe),
    .train_carry       (train_carry),
    .job_valid         (job_valid),
    .job_ready         (job_ready),
    .job_buffer        (job_buffer),
    .job_tag           (job_tag),
    .filter_done       (filter_done),
    .update_first_read (update_first_read),
    .update_last_write (update_last_write),
    .training_buffer   (training_buffer),
    .buffer_state      (buffer_state),
    .buffer_free       (buffer_free),
    .buffer_owner      (buffer_owner),
    .update_max        (update_max),
    .burst_last        (burst_last),
    .burst_count       (burst_count)
  );

  // WINDOW BUFFERS
  logic        engine_read;
  logic [7:0]  engine_addr;
  logic [63:0] engine_data;
  logic        filter_read;
  logic [7:0]  filter_addr;
  logic [47:0] filter_data;
  logic [1:0]  filter_buffer;
  logic [63:0] window_data [4];

  window_ram u_window0 (
    .clk          (clk),
    .owner        (buffer_owner[1:0]),
    .intake_write (intake_write),
    .intake_addr  (intake_addr),
    .intake_data  (intake_data),
    .engine_read  (engine_read),
    .engine_addr  (engine_addr),
    .filter_read  (filter_read),
    .filter_addr  (filter_addr),
    .rd_data      (window_data[0])
  );

  window_ram u_window1 (
    .clk          (clk),
    .owner        (buffer_owner[3:2]),
    .intake_write (intake_write),
    .intake_addr  (intake_addr),
    .intake_data  (intake_data),
    .engine_read  (engine_read),
    .engine_addr  (engine_addr),
    .filter_read  (filter_read),
    .filter_addr  (filter_addr),
    .rd_data      (window_data[1])
  );

  window_ram u_window2 (
    .clk          (clk),
    .owner        (buffer_owner[5:4]),
    .intake_write (intake_write),
    .intake_addr  (intake_addr),
    .intake_data  (intake_data),
    .engine_read  (engine_read),
    .engine_addr  (engine_addr),
    .filter_read  (filter_read),
    .filter_addr  (filter_addr),
    .rd_data      (window_data[2])
  );

  window_ram u_window3 (
    .clk          (clk),
    .owner        (buffer_owner[7:6]),
    .intake_write (intake_write),
    .intake_addr  (intake_addr),
    .intake_data  (intake_data),
    .engine_read  (engine_read),
    .engine_addr  (engine_addr),
    .filter_read  (filter_read),
    .filter_addr  (filter_addr),
    .rd_data      (window_data[3])
  );

  assign engine_data = window_data[training_buffer];
  assign filter_data = window_data[filter_buffer][47:0];

  // ENGINE
  rls_engine u_engine (
    .clk               (clk),
    .rst               (rst),
    .scan_en           (scan_en),
    .train_start       (train_start),
    .train_buffer      (train_buffer),
    .train_code        (train_code),
    .train_m           (train_m),
    .train_scale       (train_scale),
    .train_pe          (train_pe),
    .train_carry       (train_carry),
    .busy              (engine_busy),
    .win_rd_en         (engine_read),
    .win_rd_addr       (engine_addr),
    .win_rd_data       (engine_data),
    .job_valid         (job_valid),
    .job_ready         (job_ready),
    .job_buffer        (job_buffer),
    .job_weights       (job_weights),
    .job_fm            (job_fm),
    .job_fe            (job_fe),
    .state_valid       (state_valid),
    .update_first_read (update_first_read),
    .update_last_write (update_last_write)
  );

  // FILTER
  filter u_filter (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .job_valid   (job_valid),
    .job_ready   (job_ready),
    .job_buffer  (job_buffer),
    .job_weights (job_weights),
    .job_fm      (job_fm),
    .job_fe      (job_fe),
    .job_tag     (job_tag),
    .buffer      (filter_buffer),
    .win_read    (filter_read),
    .win_addr    (filter_addr),
    .win_data    (filter_data),
    .llr_valid   (llr_valid),
    .llr_ready   (llr_ready),
    .llr_data    (llr_data),
    .llr_tag     (llr_tag),
    .busy        (filter_busy),
    .done        (filter_done)
  );

endmodule
