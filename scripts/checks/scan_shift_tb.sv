`timescale 1ns / 1ps

module scan_shift_tb;

  `include "scan_chains.svh"

  localparam int PATTERN = 256;        // bits checked at each chain output
  localparam real HALF_NS = 5.0;       // shift clock of 100 MHz

  // DESIGN
  logic              clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;
  logic              smp_ready;
  logic              llr_valid;
  logic [95:0]       llr_data;
  logic [2:0]        llr_tag;
  logic              reg_ack;
  logic [31:0]       reg_rdata;

  // Both clocks run in phase while shifting, and the resets stay released.
  dasyure_eq dut (
    .clk       (clk),
    .clk_reg   (clk),
    .rst_n     (1'b1),
    .rst_reg_n (1'b1),
    .smp_valid (1'b0),
    .smp_ready (smp_ready),
    .smp_data  (48'd0),
    .smp_tag   (3'd0),
    .llr_valid (llr_valid),
    .llr_ready (1'b0),
    .llr_data  (llr_data),
    .llr_tag   (llr_tag),
    .reg_req   (1'b0),
    .reg_we    (1'b0),
    .reg_addr  (8'd0),
    .reg_wdata (32'd0),
    .reg_ack   (reg_ack),
    .reg_rdata (reg_rdata),
    .scan_en   (1'b1),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // PATTERN
  // One 31-bit LFSR per chain drives the input. A second copy of it, started
  // once the chain is full, gives the bits expected at the output.
  function automatic logic [30:0] lfsr_step(logic [30:0] state);
    return {state[29:0], state[30] ^ state[27]};
  endfunction

  function automatic logic [30:0] seed(int chain);
    return 31'h1234567 + 31'(chain) * 31'h0101_0101;
  endfunction

  logic [30:0] sent [CHAINS];
  logic [30:0] expected [CHAINS];
  int          errors [CHAINS];
  int          unknown [CHAINS];
  int          compared [CHAINS];
  int          longest;
  int          passing;
  logic        bit_out;
  logic        bit_expected;

  // SHIFT AND COMPARE
  // Before edge n the output shows what entered before edge n - length.
  initial begin
    longest = 0;
    for (int c = 0; c < CHAINS; c++) begin
      sent[c] = seed(c);
      expected[c] = seed(c);
      errors[c] = 0;
      unknown[c] = 0;
      compared[c] = 0;
      if (chain_length(c) > longest)
        longest = chain_length(c);
    end
    #(HALF_NS);
    for (int n = 1; n <= longest + PATTERN; n++) begin
      for (int c = 0; c < CHAINS; c++) begin
        if (n > chain_length(c) && n <= chain_length(c) + PATTERN) begin
          expected[c] = lfsr_step(expected[c]);
          bit_expected = expected[c][0] ^ chain_inverted(c);
          bit_out = scan_out[c];
          compared[c] = compared[c] + 1;
          if (bit_out !== 1'b0 && bit_out !== 1'b1) begin
            unknown[c] = unknown[c] + 1;
            errors[c] = errors[c] + 1;
          end else if (bit_out !== bit_expected) begin
            if (errors[c] < 3)
              $display("chain %0d: before edge %0d the output is %b, expected %b", c, n, bit_out, bit_expected);
            errors[c] = errors[c] + 1;
          end
        end
        sent[c] = lfsr_step(sent[c]);
        scan_in[c] = sent[c][0];
      end
      #(HALF_NS) clk = 1'b1;
      #(HALF_NS) clk = 1'b0;
    end

    // RESULT
    passing = 0;
    for (int c = 0; c < CHAINS; c++) begin
      if (errors[c] == 0 && compared[c] == PATTERN) begin
        passing = passing + 1;
        $display("chain %0d: %0d flops, %0d bits arrived after %0d edges%s", c, chain_length(c), PATTERN,
                 chain_length(c), chain_inverted(c) ? ", inverted" : "");
      end else begin
        $display("FAIL: chain %0d of %0d flops: %0d of %0d bits wrong, %0d unknown", c, chain_length(c), errors[c],
                 compared[c], unknown[c]);
      end
    end
    $display("FIGURE scan_chains_passing %0d", passing);
    $display("FIGURE scan_shift_edges %0d", longest);
    if (passing == CHAINS)
      $display("PASS: scan shift through %0d chains", CHAINS);
    else
      $display("FAIL: %0d of %0d chains shift wrongly", CHAINS - passing, CHAINS);
    $finish;
  end

endmodule
