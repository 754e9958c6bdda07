`timescale 1ns / 1ps

module reset_x_tb;

  localparam real CLK_HALF_NS = 0.588;
  localparam real REG_HALF_NS = 2.5;
  localparam real RESET_NS = 200.0;
  localparam real RUN_NS = 600.0;
  localparam logic [31:0] ID = 32'h4451_0001;

  // DESIGN
  logic        clk = 1'b0;
  logic        clk_reg = 1'b0;
  logic        rst_n = 1'b0;
  logic        rst_reg_n = 1'b0;
  logic        smp_ready;
  logic        llr_valid;
  logic [95:0] llr_data;
  logic [2:0]  llr_tag;
  logic        reg_req = 1'b0;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic [11:0] scan_out;

  dasyure_eq dut (
    .clk       (clk),
    .clk_reg   (clk_reg),
    .rst_n     (rst_n),
    .rst_reg_n (rst_reg_n),
    .smp_valid (1'b0),
    .smp_ready (smp_ready),
    .smp_data  (48'd0),
    .smp_tag   (3'd0),
    .llr_valid (llr_valid),
    .llr_ready (1'b0),
    .llr_data  (llr_data),
    .llr_tag   (llr_tag),
    .reg_req   (reg_req),
    .reg_we    (1'b0),
    .reg_addr  (8'h00),
    .reg_wdata (32'd0),
    .reg_ack   (reg_ack),
    .reg_rdata (reg_rdata),
    .scan_en   (1'b0),
    .scan_in   (12'd0),
    .scan_out  (scan_out)
  );

  // CLOCKS
  // The register clock starts a third of a period late, so that the two
  // clocks never share an edge.
  initial forever #(CLK_HALF_NS) clk = ~clk;

  initial begin
    #(REG_HALF_NS / 3.0);
    forever #(REG_HALF_NS) clk_reg = ~clk_reg;
  end

  // SAMPLING
  // Outputs are read at the falling edge of their clock, from the fourth
  // edge of the reset on, by which time the synchronizers have acted.
  int  clk_edges = 0;
  int  reg_edges = 0;
  int  unknown = 0;
  int  samples = 0;
  logic reading = 1'b0;
  logic read_done = 1'b0;
  logic [31:0] read_value;

  function automatic bit known(logic [127:0] value, int width);
    for (int k = 0; k < width; k++)
      if (value[k] !== 1'b0 && value[k] !== 1'b1)
        return 1'b0;
    return 1'b1;
  endfunction

  task automatic report(string name, logic [127:0] value, int width);
    if (!known(value, width)) begin
      if (unknown < 10)
        $display("FAIL: %s is %0b at %0.3f ns", name, value, $realtime);
      unknown = unknown + 1;
    end
  endtask

  always @(posedge clk)
    clk_edges = clk_edges + 1;

  always @(posedge clk_reg)
    reg_edges = reg_edges + 1;

  always @(negedge clk)
    if (clk_edges >= 4) begin
      samples = samples + 1;
      report("smp_ready", {127'd0, smp_ready}, 1);
      report("llr_valid", {127'd0, llr_valid}, 1);
    end

  always @(negedge clk_reg)
    if (reg_edges >= 4) begin
      samples = samples + 1;
      report("reg_ack", {127'd0, reg_ack}, 1);
      if (reg_ack === 1'b1)
        report("reg_rdata while reg_ack is high", {96'd0, reg_rdata}, 32);
    end

  // STIMULUS
  // One read of ID after the resets end shows the read data known while
  // reg_ack is high.
  initial begin
    #(RESET_NS);
    rst_n = 1'b1;
    rst_reg_n = 1'b1;
    repeat (20) @(posedge clk_reg);
    reg_req <= 1'b1;
    wait (reg_ack === 1'b1);
    @(negedge clk_reg);
    read_value = reg_rdata;
    @(posedge clk_reg);
    reg_req <= 1'b0;
    wait (reg_ack === 1'b0);
    read_done = 1'b1;
  end

  initial begin
    #(RESET_NS + RUN_NS);
    $display("FIGURE reset_x_samples %0d", samples);
    $display("FIGURE reset_x_unknown %0d", unknown);
    if (!read_done)
      $display("FAIL: the read of ID after the resets did not complete");
    else if (read_value !== ID)
      $display("FAIL: ID read as %h after the resets, not %h", read_value, ID);
    if (unknown == 0 && read_done && read_value === ID)
      $display("PASS: no control output unknown after the resets");
    $finish;
  end

endmodule
