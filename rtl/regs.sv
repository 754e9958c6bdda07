// Register file of the register port, on clk and reset by the compute reset.
module regs
  import dasyure_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        access_pending,  // an access may be performed this cycle
  input  logic        access,          // the access is performed this cycle
  input  logic        write,
  input  logic [7:0]  addr,
  input  logic [31:0] wdata,
  output logic [31:0] rdata,
  output logic        enable,
  output logic [43:0] config0,         // {carry, pe, scale, m, code}
  output logic [43:0] config1,
  input  logic [11:0] buffer_state,
  input  logic        engine_busy,
  input  logic        filter_busy,
  input  logic [1:0]  state_valid,
  input  logic [15:0] update_max,
  input  logic [23:0] burst_last,
  input  logic [31:0] burst_count
);

  localparam logic [31:0] ID_VALUE   = 32'h4451_0001;
  localparam logic [17:0] CFG_RESET  = {1'b0, 5'd15, 8'h10, 4'd6};

  logic        config_clk;
  logic [25:0] code0;
  logic [25:0] code1;
  logic [17:0] cfg0;                   // {carry, pe, scale, m}
  logic [17:0] cfg1;
  logic [17:0] cfg_written;
  logic [3:0]  m_written;
  logic        write_ctrl;
  logic        write_code0;
  logic        write_cfg0;
  logic        write_code1;
  logic        write_cfg1;
  logic [31:0] status;
  logic [31:0] param;

  // WRITE DECODE
  assign write_ctrl  = access & write & (addr == 8'h01);
  assign write_code0 = access & write & (addr == 8'h04);
  assign write_cfg0  = access & write & (addr == 8'h05);
  assign write_code1 = access & write & (addr == 8'h06);
  assign write_cfg1  = access & write & (addr == 8'h07);

  always_comb begin
    m_written = wdata[3:0];
    if (wdata[3:0] < 4'd4) m_written = 4'd4;
    if (wdata[3:0] > 4'd8) m_written = 4'd8;
  end

  assign cfg_written = {wdata[24], wdata[20:16], wdata[15:8], m_written};

  // CONFIGURATION
  clock_gate u_cg_config (
    .clk         (clk),
    .enable      (access_pending | rst),
    .test_enable (scan_en),
    .gated_clk   (config_clk)
  );

  always_ff @(posedge config_clk) begin
    if (rst) begin
      enable <= 1'b0;
      code0  <= 26'd0;
      code1  <= 26'd0;
      cfg0   <= CFG_RESET;
      cfg1   <= CFG_RESET;
    end else begin
      if (write_ctrl)  enable <= wdata[0];
      if (write_code0) code0  <= wdata[25:0];
      if (write_cfg0)  cfg0   <= cfg_written;
      if (write_code1) code1  <= wdata[25:0];
      if (write_cfg1)  cfg1   <= cfg_written;
    end
  end

  assign config0 = {cfg0, code0};
  assign config1 = {cfg1, code1};

  // READ
  assign status = {11'd0, enable, state_valid, filter_busy, engine_busy,
                   1'b0, buffer_state[11:9], 1'b0, buffer_state[8:6],
                   1'b0, buffer_state[5:3], 1'b0, buffer_state[2:0]};
  assign param  = {16'd0, 8'(U), 3'd0, 5'(LANES)};

  always_comb begin
    case (addr)
      8'h00:   rdata = ID_VALUE;
      8'h01:   rdata = {31'd0, enable};
      8'h02:   rdata = status;
      8'h03:   rdata = param;
      8'h04:   rdata = {6'd0, code0};
      8'h05:   rdata = {7'd0, cfg0[17], 3'd0, cfg0[16:12], cfg0[11:4], 4'd0, cfg0[3:0]};
      8'h06:   rdata = {6'd0, code1};
      8'h07:   rdata = {7'd0, cfg1[17], 3'd0, cfg1[16:12], cfg1[11:4], 4'd0, cfg1[3:0]};
      8'h08:   rdata = {16'd0, update_max};
      8'h09:   rdata = {8'd0, burst_last};
      8'h0A:   rdata = burst_count;
      default: rdata = 32'd0;
    endcase
  end

endmodule
