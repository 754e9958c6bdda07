// Sizing, formats and shared constant functions of the equalizer.
package dasyure_pkg;

  // SIZING
  localparam int LANES = 8;                     // 16 or 8
  localparam int ROW_CYCLES = 16 / LANES;       // cycles to issue one P row
  localparam int U = 512 / LANES + 24;          // cycles of one RLS update
  localparam int TAPS = 16;                     // regressor length
  localparam int UPDATES = 142;                 // updates of one burst
  localparam int SYMBOLS = 148;                 // transfers of one burst
  localparam int DATA_SYMBOLS = 116;

  // FORMATS
  localparam int SAMPLE_W = 12;                 // regressor element, scale 2^-11
  localparam int MANT_W = 16;                   // P mantissa
  localparam int EXP_W = 5;                     // P row exponent
  localparam int WEIGHT_W = 20;                 // weight, scale 2^-15
  localparam int WIDE_W = 40;                   // phase C row value, eight guard bits
  localparam int ACC_W = 48;                    // denominator and error power
  localparam int ROW_W = TAPS * MANT_W;         // one P SRAM word
  localparam int FM_W = 23;                     // demapper factor mantissa
  localparam int FE_W = 8;                      // demapper factor exponent
  localparam int LLR_W = 6;

  typedef logic signed [SAMPLE_W-1:0] sample_t;
  typedef logic signed [MANT_W-1:0]   mant_t;
  typedef logic        [EXP_W-1:0]    expo_t;
  typedef logic signed [WEIGHT_W-1:0] weight_t;
  typedef logic signed [WIDE_W-1:0]   wide_t;

  // RECIPROCAL SEED TABLE
  typedef logic [15:0] seed_table_t [256];

  function automatic logic [15:0] seed_entry(int k);
    longint unsigned quotient;
    quotient = (64'd1 << 32) / longint'(32832 + 128 * k);
    return 16'((quotient + 64'd1) >> 1);
  endfunction

  function automatic seed_table_t seed_table();
    seed_table_t table_out;
    for (int k = 0; k < 256; k++)
      table_out[k] = seed_entry(k);
    return table_out;
  endfunction

  localparam seed_table_t SEED = seed_table();

  // ENGINE CONTROL
  // Every field is a flop of update_ctrl, set one cycle ahead of the cycle in which it acts.
  localparam int SUB_W = (ROW_CYCLES > 1) ? $clog2(ROW_CYCLES) : 1;

  typedef logic [SUB_W-1:0] sub_t;

  typedef struct packed {
    logic                  m_load;        // selects of m, once a burst
    logic                  op_a;          // operand A from the read row
    logic                  row_hold;      // later columns of the read row
    logic                  op_b;          // operand B load
    logic                  op_b_px;       // operand B takes pm and the multiplier km, else x and operand A
    sub_t                  op_sub;
    logic                  mult;
    logic                  c_load;        // phase C element and shift amounts
    sub_t                  c_sub;
    logic [3:0]            c_row;
    logic                  q_shift;
    logic                  diff;
    logic                  lambda1;
    logic                  lambda2;
    logic                  lambda3;
    logic [ROW_CYCLES-1:0] keep;          // L held for the renormalization
    logic                  row_out;       // new mantissas
    logic [TAPS-1:0]       store;         // lower-triangle store of each column
    logic                  store_shift;   // phase C shift, else phase A load
    logic [TAPS-1:0]       px_take;       // pm and pe of each column
  } lane_ctrl_t;

  typedef struct packed {
    logic       group;
    logic       total;
    logic       total_acc;     // adds a later column group of the same row
  } reduce_ctrl_t;

  typedef struct packed {
    logic       lead_acc;      // leading bits of an earlier column group
    logic       take;          // old exponent of the next row to renormalize
    logic [3:0] take_row;
    logic       norm;
    logic [3:0] norm_row;
    logic [3:0] expo_gate;     // exponent banks, index 2 * context + bank
    logic       expo_init;
    logic       ctx;
    logic       bank;
  } norm_ctrl_t;

  // Operand sources of the two gain unit multipliers
  typedef enum logic [2:0] {
    WIDE_XW,        // x(j) w(j)
    WIDE_ERR2,      // error squared
    WIDE_RECIP_A,   // a seed
    WIDE_RECIP_D,   // seed d
    WIDE_GAIN       // km(i) error
  } wide_sel_t;

  typedef enum logic [1:0] {
    GAIN_PX,        // pm(i), with x(i) as operand B
    GAIN_ROW,       // pm(i) of a lane, with rm as operand B
    GAIN_SCALE      // LLR scale, with the rm of the error power as operand B
  } gain_sel_t;

  typedef struct packed {
    logic       m_load;        // lambda of the burst
    logic       word_take;
    logic [3:0] x_write;       // one-hot tap
    logic [1:0] x_turn;
    logic       px;
    logic [3:0] px_row;
    logic       gain_a;        // gain multiplier operand A
    logic       gain_b;        // gain multiplier operand B
    gain_sel_t  gain_sel;
    logic [3:0] gain_row;
    logic       gain1;
    logic       gain2;         // km, ke and the lane shift base
    logic       xpm2;
    logic       acc;
    logic       acc_first;
    logic       recip1;
    logic       recip_ep;      // reciprocal of the error power, F = 30
    logic       recip2;
    logic       factor;
    logic       wide_op;       // wide multiplier operands
    wide_sel_t  wide_sel;
    logic [3:0] xw_row;
    logic       wide1;
    logic       xw2;
    logic       wm2;
    logic       wm3;
    logic [1:0] w_gate;        // weight bank of each context
    logic       w_clear;
    logic [3:0] w_row;
    logic [3:0] w_read_row;    // old weight, a cycle ahead of its write
    logic       y_acc;
    logic       y_first;
    logic       y_out;
    logic       err;
    logic       ep_gate;
    logic       ep_clear;
    logic       directed;
    logic       code_bit;
    logic       ctx;
  } gain_ctrl_t;

  // BIT LENGTH
  // Bits needed for an unsigned value, its leading one plus one. A one appended below bit 0 makes the
  // position of the leading one the answer, found by a tree of halves.
  function automatic logic [5:0] bit_length(logic [62:0] value);
    logic [63:0]      found;
    logic [63:0][5:0] position;
    found = {value, 1'b1};
    position = '0;
    for (int level = 0; level < 6; level++)
      for (int g = 0; g < (32 >> level); g++) begin
        position[g] = found[2 * g + 1] ? (position[2 * g + 1] | 6'(1 << level)) : position[2 * g];
        found[g] = found[2 * g] | found[2 * g + 1];
      end
    return position[0];
  endfunction

  // DEROTATION
  // The negation saturates, so -(-2048) gives 2047.
  function automatic sample_t negate_sample(sample_t v);
    return (v == sample_t'(-2048)) ? sample_t'(2047) : -v;
  endfunction

  // Returns the derotated I and Q of both phases in the word order phase 0 I, Q, phase 1 I, Q.
  function automatic logic [47:0] derotate(logic [47:0] word, logic [1:0] turn);
    logic [47:0] result;
    for (int p = 0; p < 2; p++) begin
      sample_t in_i;
      sample_t in_q;
      sample_t out_i;
      sample_t out_q;
      in_i = word[24*p +: 12];
      in_q = word[24*p + 12 +: 12];
      case (turn)
        2'd0: begin
          out_i = in_i;
          out_q = in_q;
        end
        2'd1: begin
          out_i = in_q;
          out_q = negate_sample(in_i);
        end
        2'd2: begin
          out_i = negate_sample(in_i);
          out_q = negate_sample(in_q);
        end
        default: begin
          out_i = negate_sample(in_q);
          out_q = in_i;
        end
      endcase
      result[24*p +: 12] = out_i;
      result[24*p + 12 +: 12] = out_q;
    end
    return result;
  endfunction

endpackage
