// Reset synchronizer with two retiming flops, giving an active-high synchronous reset.
module reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  output logic rst
);

  logic [1:0] release_n;   // asynchronous clear, released on clk
  logic       retime;

  always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) release_n <= 2'b00;
    else           release_n <= {release_n[0], 1'b1};
  end

  // The synchronizer output falls asynchronously, so it passes two plain flops before any logic uses it.
  always_ff @(posedge clk) begin
    retime <= ~release_n[1];
    rst    <= retime;
  end

endmodule
