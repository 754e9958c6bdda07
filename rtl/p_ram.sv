// One P SRAM, sixteen mantissas of a row in each word.
module p_ram
  import dasyure_pkg::*;
(
  input  logic             clk,
  input  logic             ce,
  input  logic             we,
  input  logic [5:0]       addr,
  input  logic [ROW_W-1:0] wdata,
  output logic [ROW_W-1:0] rdata
);

  fakeram7_64x256 u_ram (
    .rd_out  (rdata),
    .addr_in (addr),
    .we_in   (we),
    .wd_in   (wdata),
    .clk     (clk),
    .ce_in   (ce)
  );

endmodule
