// Four-phase register handshake between clk_reg and clk.
module reg_port (
  input  logic        clk,
  input  logic        clk_reg,
  input  logic        rst,             // compute reset, on clk
  input  logic        rst_reg,         // register reset, on clk_reg
  input  logic        rst_handshake,   // register reset synchronized to clk
  input  logic        scan_en,
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  output logic        access_pending,
  output logic        access,
  output logic        write,
  output logic [7:0]  addr,
  output logic [31:0] wdata,
  input  logic [31:0] rdata
);

  logic        request;                // registered reg_req
  logic        request_seen;           // request level on clk
  logic        ack_level;              // acknowledge level on clk
  logic        ack_seen;               // acknowledge level on clk_reg
  logic        start;
  logic [31:0] read_hold;
  logic        command_clk;
  logic        rdata_clk;
  logic        hold_clk;

  // CLK_REG SIDE
  always_ff @(posedge clk_reg) begin
    if (rst_reg) request <= 1'b0;
    else         request <= reg_req;
  end

  // Command fields load only while no request is registered, so they stay still while clk reads them.
  clock_gate u_cg_command (
    .clk         (clk_reg),
    .enable      (~request),
    .test_enable (scan_en),
    .gated_clk   (command_clk)
  );

  always_ff @(posedge command_clk) begin
    write <= reg_we;
    addr  <= reg_addr;
    wdata <= reg_wdata;
  end

  sync_2ff u_sync_ack (
    .clk (clk_reg),
    .rst (rst_reg),
    .d   (ack_level),
    .q   (ack_seen)
  );

  always_ff @(posedge clk_reg) begin
    if (rst_reg) reg_ack <= 1'b0;
    else         reg_ack <= ack_seen;
  end

  // The read-hold register is still while the acknowledge level is seen high, so reg_rdata may load then.
  clock_gate u_cg_rdata (
    .clk         (clk_reg),
    .enable      (ack_seen | rst_reg),
    .test_enable (scan_en),
    .gated_clk   (rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    if (rst_reg) reg_rdata <= 32'd0;
    else         reg_rdata <= read_hold;
  end

  // CLK SIDE
  sync_2ff u_sync_request (
    .clk (clk),
    .rst (rst_handshake),
    .d   (request),
    .q   (request_seen)
  );

  assign start  = request_seen & ~ack_level & ~access_pending & ~rst;
  assign access = access_pending & ~rst;

  always_ff @(posedge clk) begin
    if (rst_handshake) begin
      access_pending <= 1'b0;
      ack_level      <= 1'b0;
    end else begin
      access_pending <= start;
      if (access)             ack_level <= 1'b1;
      else if (!request_seen) ack_level <= 1'b0;
    end
  end

  clock_gate u_cg_hold (
    .clk         (clk),
    .enable      (access_pending),
    .test_enable (scan_en),
    .gated_clk   (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    if (access) read_hold <= rdata;
  end

endmodule
