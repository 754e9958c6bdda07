// One window buffer: the SRAM port goes to the intake, the engine or the filter by the buffer's owner.
module window_ram (
  input  logic        clk,
  input  logic [1:0]  owner,          // 1 intake, 2 engine, 3 filter
  input  logic        intake_write,
  input  logic [7:0]  intake_addr,
  input  logic [47:0] intake_data,
  input  logic        engine_read,
  input  logic [7:0]  engine_addr,
  input  logic        filter_read,
  input  logic [7:0]  filter_addr,
  output logic [63:0] rd_data
);

  logic       ce;
  logic       we;
  logic [7:0] addr;

  always_comb begin
    case (owner)
      2'd1: begin
        ce   = intake_write;
        we   = 1'b1;
        addr = intake_addr;
      end
      2'd2: begin
        ce   = engine_read;
        we   = 1'b0;
        addr = engine_addr;
      end
      2'd3: begin
        ce   = filter_read;
        we   = 1'b0;
        addr = filter_addr;
      end
      default: begin
        ce   = 1'b0;
        we   = 1'b0;
        addr = intake_addr;
      end
    endcase
  end

  fakeram_256x64 u_ram (
    .rd_out  (rd_data),
    .addr_in (addr),
    .we_in   (we),
    .wd_in   ({16'h0000, intake_data}),
    .clk     (clk),
    .ce_in   (ce)
  );

endmodule
