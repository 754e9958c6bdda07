// Burst intake: sample handshake, buffer allocation and window writes.
module intake (
  input  logic        clk,
  input  logic        rst,
  input  logic        smp_valid,
  output logic        smp_ready,
  input  logic [47:0] smp_data,
  input  logic [2:0]  smp_tag,
  input  logic        enable,
  input  logic [3:0]  buffer_free,
  input  logic [43:0] config0,         // {carry, pe, scale, m, code} of context 0
  input  logic [43:0] config1,
  output logic        accept,
  output logic        win_write,
  output logic [7:0]  win_addr,
  output logic [47:0] win_data,
  output logic [3:0]  first_sel,       // one-hot buffer of a first transfer, a cycle after acceptance
  output logic [3:0]  last_sel,        // one-hot buffer of a 148th transfer, a cycle after acceptance
  output logic [2:0]  first_tag,
  output logic [43:0] first_config
);

  logic [7:0] position;                // transfer index of the next sample, 0 at a boundary
  logic [7:0] position_next;
  logic [1:0] buffer;                  // buffer of the burst in progress
  logic [1:0] buffer_now;
  logic       at_boundary;
  logic       last_transfer;
  logic       both_free;

  // HANDSHAKE
  assign accept        = smp_valid & smp_ready;
  assign at_boundary   = (position == 8'd0);
  assign last_transfer = (position == 8'd147);
  assign both_free     = (buffer_free[0] | buffer_free[1]) & (buffer_free[2] | buffer_free[3]);

  always_comb begin
    position_next = position;
    if (accept) position_next = last_transfer ? 8'd0 : position + 8'd1;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      smp_ready <= 1'b0;
      position  <= 8'd0;
    end else begin
      smp_ready <= (position_next != 8'd0) | (enable & both_free);
      position  <= position_next;
    end
  end

  // ALLOCATION
  assign buffer_now = at_boundary ? {smp_tag[0], ~buffer_free[{smp_tag[0], 1'b0}]} : buffer;

  always_ff @(posedge clk) begin
    if (accept && at_boundary) buffer <= buffer_now;
  end

  // CAPTURE
  always_ff @(posedge clk) begin
    if (rst) begin
      win_write <= 1'b0;
      first_sel <= 4'd0;
      last_sel  <= 4'd0;
    end else begin
      win_write <= accept;
      first_sel <= (accept && at_boundary)   ? 4'(1) << buffer_now : 4'd0;
      last_sel  <= (accept && last_transfer) ? 4'(1) << buffer_now : 4'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      win_addr <= position;
      win_data <= smp_data;
    end
  end

  always_ff @(posedge clk) begin
    if (accept && at_boundary) begin
      first_tag    <= smp_tag;
      first_config <= smp_tag[0] ? config1 : config0;
    end
  end

endmodule
