module dasyure_eq_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import dasyure_model_pkg::*;

  // REGISTER MAP
  localparam bit [7:0] REG_ID          = 8'h00;
  localparam bit [7:0] REG_CTRL        = 8'h01;
  localparam bit [7:0] REG_STATUS      = 8'h02;
  localparam bit [7:0] REG_PARAM       = 8'h03;
  localparam bit [7:0] REG_CODE0       = 8'h04;
  localparam bit [7:0] REG_CFG0        = 8'h05;
  localparam bit [7:0] REG_CODE1       = 8'h06;
  localparam bit [7:0] REG_CFG1        = 8'h07;
  localparam bit [7:0] REG_UPDATE_MAX  = 8'h08;
  localparam bit [7:0] REG_BURST_LAST  = 8'h09;
  localparam bit [7:0] REG_BURST_COUNT = 8'h0A;

  localparam bit [31:0] ID_VALUE  = 32'h4451_0001;
  localparam bit [31:0] CFG_RESET = 32'h000F_1006;

  // GSM training sequence codes 0 and 1, bit q for midamble symbol q
  localparam bit [25:0] TSC0 = 26'b11101001000100001110100100;
  localparam bit [25:0] TSC1 = 26'b11101101000111101110110100;

  localparam int MAX_BURSTS = 160;
  localparam int MAX_ERRORS = 12;

  localparam int SINK_ALWAYS  = 0;
  localparam int SINK_RANDOM  = 1;
  localparam int SINK_STRETCH = 2;
  localparam int SINK_STOPPED = 3;

  localparam int KIND_LINK  = 0;
  localparam int KIND_ZERO  = 1;
  localparam int KIND_NOISE = 2;
  localparam int KIND_MIN   = 3;
  localparam int KIND_LOUD  = 4;
  localparam int KIND_QUIET = 5;
  localparam int KIND_CLEAN = 6;    // no noise or interferer, so the error power falls below its floor
  localparam int KIND_SPARSE = 7;   // one derotated component strong, so the P rows drift far apart in exponent
  localparam int KIND_IDEAL = 8;    // the symbols alone on derotated phase 0 I, which the filter can fit exactly
  localparam int KIND_IMPULSE = 9;  // one element at a time ahead of the midamble, so single rows of P collapse
  localparam int KIND_PAIR = 10;    // rows of P left with two small values in the columns of one lane
  localparam int KIND_RESIDUE = 11; // row 6 of P left with a rounding residue of 4 or 6 bits in column 6

  // PORTS
  logic        clk = 1'b0;
  logic        clk_reg = 1'b0;
  logic        rst_n = 1'b0;
  logic        rst_reg_n = 1'b0;
  logic        smp_valid = 1'b0;
  logic        smp_ready;
  logic [47:0] smp_data = '0;
  logic [2:0]  smp_tag = '0;
  logic        llr_valid;
  logic        llr_ready = 1'b0;
  logic [95:0] llr_data;
  logic [2:0]  llr_tag;
  logic        reg_req = 1'b0;
  logic        reg_we = 1'b0;
  logic [7:0]  reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic        scan_en = 1'b0;
  logic [11:0] scan_in = '0;
  logic [11:0] scan_out;

  dasyure_eq dut (
    .clk       (clk),
    .clk_reg   (clk_reg),
    .rst_n     (rst_n),
    .rst_reg_n (rst_reg_n),
    .smp_valid (smp_valid),
    .smp_ready (smp_ready),
    .smp_data  (smp_data),
    .smp_tag   (smp_tag),
    .llr_valid (llr_valid),
    .llr_ready (llr_ready),
    .llr_data  (llr_data),
    .llr_tag   (llr_tag),
    .reg_req   (reg_req),
    .reg_we    (reg_we),
    .reg_addr  (reg_addr),
    .reg_wdata (reg_wdata),
    .reg_ack   (reg_ack),
    .reg_rdata (reg_rdata),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // RUN OPTIONS
  string test_name = "workload";
  int    seed = 1;
  real   clk_period_ns = 1.176;
  real   reg_period_ns = 5.0;
  real   time_limit_ns = 400000.0;

  longint unsigned test_rng = 64'h0;
  longint unsigned source_rng = 64'h0;
  longint unsigned sink_rng = 64'h0;

  // PASS AND FAIL
  int error_count = 0;

  function automatic void fail(string message);
    error_count++;
    if (error_count <= MAX_ERRORS)
      $display("BENCH FAIL at %0.3f ns: %s", $realtime, message);
    if (error_count == MAX_ERRORS) begin
      $display("BENCH FAIL stopped after %0d errors", error_count);
      $finish;
    end
  endfunction

  function automatic void note(string message);
    $display("[%0.3f ns] %s", $realtime, message);
  endfunction

  // RANDOM NUMBERS
  function automatic int draw(inout longint unsigned state, input int low, input int high);
    longint unsigned value;
    value = next_seed(state);
    return low + int'(value % longint'(high - low + 1));
  endfunction

  function automatic bit chance(inout longint unsigned state, input int percent);
    return draw(state, 0, 99) < percent;
  endfunction

  // CLOCKS
  initial begin
    void'($value$plusargs("period_ns=%f", clk_period_ns));
    forever begin
      #(clk_period_ns / 2.0);
      clk = ~clk;
    end
  end

  initial begin
    #(reg_phase_start());
    forever begin
      #(reg_period_ns / 2.0);
      clk_reg = ~clk_reg;
    end
  end

  function automatic real reg_phase_start();
    string name;
    int value;
    real phase;
    name = "workload";
    value = 1;
    void'($value$plusargs("test=%s", name));
    void'($value$plusargs("seed=%d", value));
    case (name)
      "workload":      phase = 0.371;
      "quarter":       phase = 1.133;
      "idle":          phase = 2.719;
      "backpressure":  phase = 0.937;
      "reset_compute": phase = 3.071;
      "reset_reg":     phase = 4.409;
      "config":        phase = 1.597;
      "handshake":     phase = 2.231;
      "contexts":      phase = 3.833;
      "carry":         phase = 0.513;
      default:         phase = 0.113 + real'((value * 1373) % 4871) / 1000.0;
    endcase
    void'($value$plusargs("reg_phase_ns=%f", phase));
    return phase;
  endfunction

  // RESET TRACKING
  // A fall of either reset pin counts from its own edge, so pulses shorter than a clock period are seen
  // by the clocked monitors below. Time zero counts as a fall because both pins start low.
  int compute_reset_falls = 1;
  int register_reset_falls = 1;
  int register_reset_rises = 0;

  always @(negedge rst_n) compute_reset_falls++;
  always @(negedge rst_reg_n) register_reset_falls++;
  always @(posedge rst_reg_n) register_reset_rises++;

  // BURST STORE
  logic [63:0] store_words [MAX_BURSTS][148];
  logic [95:0] store_beats [MAX_BURSTS][8];
  int          store_symbols [MAX_BURSTS][148];
  bit [2:0]    store_tag [MAX_BURSTS];
  int          store_kind [MAX_BURSTS];
  longint unsigned store_seed [MAX_BURSTS];
  scenario_t   store_scenario [MAX_BURSTS];
  bit [25:0]   store_code [MAX_BURSTS];
  int          store_variant [MAX_BURSTS];
  int          store_amplitude [MAX_BURSTS];    // field of a residue burst
  int          sparse_count = 0;
  burst_cfg_t  store_cfg [MAX_BURSTS];
  bit          store_carried [MAX_BURSTS];
  longint      first_sample_cycle [MAX_BURSTS];
  longint      last_sample_cycle [MAX_BURSTS];
  longint      first_beat_cycle [MAX_BURSTS];
  longint      last_beat_cycle [MAX_BURSTS];
  int          arrival_index [MAX_BURSTS];
  bit          idle_at_last_sample [MAX_BURSTS];
  int          burst_total = 0;
  int          last_sent = -1;

  // SHADOW REGISTERS
  bit        shadow_enable = 1'b0;
  bit [25:0] shadow_code [2] = '{26'd0, 26'd0};
  bit [31:0] shadow_cfg [2] = '{CFG_RESET, CFG_RESET};
  bit        config_write_pending [2] = '{1'b0, 1'b0};   // no burst of the context may start
  bit        config_write_raised [2] = '{1'b0, 1'b0};    // its request is up
  bit        ctrl_write_pending = 1'b0;
  int        lanes = 0;
  int        budget_u = 0;
  bit [31:0] param_value = '0;

  // SCOREBOARD STATE
  ctx_state_t model_state [2];
  int         expected_queue [$];
  int         beat_index = 0;
  int         busy [2] = '{0, 0};
  int         busy_low [2] = '{0, 0};
  int         busy_high [2] = '{0, 0};
  bit         trained_since_reset [2] = '{1'b0, 1'b0};
  int         arrivals_since_reset = 0;
  int         outputs_started = 0;
  int         done_since_reset = 0;
  int         done_low = 0;
  int         done_high = 0;
  int         last_done_id = -1;
  int         bursts_checked = 0;
  int         bursts_carried = 0;
  int         bursts_dropped = 0;
  longint     beats_checked = 0;
  longint     llrs_saturated = 0;
  longint     llrs_zero = 0;
  longint     sign_errors = 0;
  longint     burst_cycles_idle = 0;
  longint     burst_cycles_back = 0;

  // PORT STATE
  longint cycle = 0;
  longint progress_cycle = 0;
  int     seen_compute_falls = 0;
  int     compute_edges = 0;          // clk edges since the last rst_n fall
  bit     compute_armed = 1'b0;
  bit     ready_blocked = 1'b1;       // smp_ready must stay low until an enable write is requested
  bit     llr_blocked = 1'b1;         // llr_valid must stay low until a burst is accepted
  bit     llr_waiting = 1'b0;
  logic [95:0] llr_data_held = '0;
  logic [2:0]  llr_tag_held = '0;
  bit     check_bounds = 1'b0;

  // SAMPLE SOURCE
  int  source_queue [$];
  int  source_id = -1;
  int  source_index = 0;
  bit  source_presenting = 1'b0;
  int  source_gap_percent = 0;
  int  source_spacing = 0;
  int  source_wait = 0;

  // LLR SINK
  int  sink_mode = SINK_ALWAYS;
  int  sink_percent = 100;
  int  sink_on_max = 40;
  int  sink_off_max = 40;
  int  sink_count = 0;
  bit  sink_level = 1'b1;

  event clk_edge;
  event reg_edge;

  // SCOREBOARD

  function automatic void start_expected(int id);
    int ctx;
    burst_cfg_t cfg;
    filter_job_t job;
    logic [63:0] words [148];
    logic [95:0] beats [8];
    ctx_state_t state;
    ctx = int'(store_tag[id][0]);
    words = store_words[id];
    cfg = cfg_decode(shadow_code[ctx], shadow_cfg[ctx]);
    state = model_state[ctx];
    store_cfg[id] = cfg;
    store_carried[id] = cfg.carry && state.valid;
    train_burst(words, cfg, state, job);
    model_state[ctx] = state;
    filter_burst(words, job, beats);
    store_beats[id] = beats;
    first_sample_cycle[id] = cycle;
    arrival_index[id] = arrivals_since_reset;
    arrivals_since_reset++;
    expected_queue.push_back(id);
    busy[ctx]++;
    llr_blocked = 1'b0;
  endfunction

  function automatic void report_mismatch(int id, logic [95:0] got, logic [2:0] got_tag);
    int shown;
    string text;
    string start;
    start = store_carried[id] ? "continued" : "fresh";
    text = $sformatf("burst %0d (context %0d, tag %0d, m %0d, scale %0d, pe %0d, carry %0d, %s) beat %0d",
                     id, store_tag[id][0], store_tag[id], store_cfg[id].m, store_cfg[id].scale, store_cfg[id].pe,
                     store_cfg[id].carry, start, beat_index);
    if (got_tag !== store_tag[id])
      text = {text, $sformatf(" tag %0d expected %0d", got_tag, store_tag[id])};
    shown = 0;
    for (int k = 0; k < 16; k++) begin
      if (got[6*k +: 6] !== store_beats[id][beat_index][6*k +: 6] && shown < 4) begin
        text = {text, $sformatf(" LLR %0d got %0d expected %0d;", 16 * beat_index + k,
                                $signed(got[6*k +: 6]), $signed(store_beats[id][beat_index][6*k +: 6]))};
        shown++;
      end
    end
    fail({"LLR mismatch: ", text});
  endfunction

  function automatic void take_beat();
    int id;
    int ctx;
    if (expected_queue.size() == 0) begin
      fail($sformatf("LLR beat with no burst outstanding (tag %0d)", llr_tag));
      return;
    end
    id = expected_queue[0];
    ctx = int'(store_tag[id][0]);
    if (beat_index == 0) begin
      first_beat_cycle[id] = cycle;
      outputs_started++;
    end
    if (llr_data !== store_beats[id][beat_index] || llr_tag !== store_tag[id])
      report_mismatch(id, llr_data, llr_tag);
    for (int k = 0; k < 16; k++) begin
      int q;
      int value;
      q = 16 * beat_index + k;
      if (q < 116) begin
        value = $signed(llr_data[6*k +: 6]);
        if (value == 31 || value == -32)
          llrs_saturated++;
        if (value == 0)
          llrs_zero++;
        if ((store_kind[id] == KIND_LINK || store_kind[id] == KIND_CLEAN) && value != 0 &&
            (value > 0) != (store_symbols[id][(q < 58) ? 3 + q : 29 + q] > 0))
          sign_errors++;
      end
    end
    beats_checked++;
    progress_cycle = cycle;
    if (beat_index < 7) begin
      beat_index++;
      return;
    end

    // burst complete
    beat_index = 0;
    void'(expected_queue.pop_front());
    last_beat_cycle[id] = cycle;
    busy[ctx]--;
    trained_since_reset[ctx] = 1'b1;
    done_since_reset++;
    bursts_checked++;
    if (store_carried[id])
      bursts_carried++;
    if (idle_at_last_sample[id] && last_beat_cycle[id] - last_sample_cycle[id] > burst_cycles_idle)
      burst_cycles_idle = last_beat_cycle[id] - last_sample_cycle[id];
    if (last_done_id >= 0 && last_sample_cycle[id] < first_beat_cycle[last_done_id] &&
        last_beat_cycle[id] - last_beat_cycle[last_done_id] > burst_cycles_back)
      burst_cycles_back = last_beat_cycle[id] - last_beat_cycle[last_done_id];
    last_done_id = id;
  endfunction

  function automatic bit enable_may_be_set();
    return shadow_enable || ctrl_write_pending;
  endfunction

  function automatic void take_sample();
    int id;
    int ctx;
    id = source_id;
    ctx = int'(store_tag[id][0]);
    if (smp_data !== store_words[id][source_index][47:0])
      fail("bench error: sample data changed under smp_valid");
    if (source_index == 0) begin
      if (busy[0] >= 2 || busy[1] >= 2)
        fail($sformatf("first transfer of burst %0d accepted while buffers are busy (context 0: %0d, context 1: %0d)",
                       id, busy[0], busy[1]));
      if (!enable_may_be_set())
        fail($sformatf("first transfer of burst %0d accepted with the enable bit clear", id));
      if (config_write_raised[ctx])
        fail("bench error: burst started under a configuration write");
      start_expected(id);
    end
    progress_cycle = cycle;
    if (source_index == 147) begin
      last_sample_cycle[id] = cycle;
      idle_at_last_sample[id] = (outputs_started == arrival_index[id]);
      source_id = -1;
      source_index = 0;
      source_wait = source_spacing;
    end else begin
      source_index++;
    end
  endfunction

  // Drops every burst in flight, as the compute reset does once it acts.
  function automatic void compute_flush();
    if (expected_queue.size() != 0) begin
      bursts_dropped += expected_queue.size();
      note($sformatf("compute reset drops %0d burst(s), %0d beat(s) of the oldest already sent",
                     expected_queue.size(), beat_index));
    end
    expected_queue.delete();
    beat_index = 0;
    busy = '{0, 0};
    if (source_index > 0) begin
      note($sformatf("compute reset drops burst %0d after %0d transfers", source_id, source_index));
      bursts_dropped++;
      source_id = -1;
      source_index = 0;
      source_presenting = 1'b0;
    end
    state_reset(model_state[0]);
    state_reset(model_state[1]);
    trained_since_reset = '{1'b0, 1'b0};
    shadow_enable = 1'b0;
    shadow_code = '{26'd0, 26'd0};
    shadow_cfg = '{CFG_RESET, CFG_RESET};
    ready_blocked = !ctrl_write_pending;
    llr_blocked = 1'b1;
    arrivals_since_reset = 0;
    outputs_started = 0;
    done_since_reset = 0;
    last_done_id = -1;
  endfunction

  // SOURCE AND SINK DRIVERS

  function automatic void drive_source(bit transferred);
    int next_ctx;
    longint unsigned junk;
    if (source_presenting && !transferred)
      return;
    source_presenting = 1'b0;
    if (source_id < 0) begin
      if (source_wait > 0) begin
        source_wait--;
      end else if (source_queue.size() != 0) begin
        next_ctx = int'(store_tag[source_queue[0]][0]);
        if (!config_write_pending[next_ctx]) begin
          source_id = source_queue.pop_front();
          make_words(source_id);
          source_index = 0;
          source_presenting = 1'b1;
        end
      end
    end else begin
      source_presenting = !(source_gap_percent > 0 && chance(source_rng, source_gap_percent));
    end
    if (source_presenting) begin
      smp_valid <= 1'b1;
      smp_data <= store_words[source_id][source_index][47:0];
      smp_tag <= (source_index == 0) ? store_tag[source_id] : 3'(draw(source_rng, 0, 7));
    end else begin
      // Junk while idle shows that data without smp_valid is ignored.
      junk = next_seed(source_rng);
      smp_valid <= 1'b0;
      smp_data <= junk[47:0];
      smp_tag <= 3'(draw(source_rng, 0, 7));
    end
  endfunction

  function automatic void drive_sink();
    bit level;
    case (sink_mode)
      SINK_RANDOM:  level = chance(sink_rng, sink_percent);
      SINK_STRETCH: begin
        if (sink_count <= 0) begin
          sink_level = !sink_level;
          sink_count = sink_level ? draw(sink_rng, 1, sink_on_max) : draw(sink_rng, 1, sink_off_max);
        end
        sink_count--;
        level = sink_level;
      end
      SINK_STOPPED: level = 1'b0;
      default:      level = 1'b1;
    endcase
    llr_ready <= level;
  endfunction

  // CLK SIDE MONITOR
  always @(posedge clk) begin
    bit transferred;
    cycle++;
    if (seen_compute_falls != compute_reset_falls) begin
      seen_compute_falls = compute_reset_falls;
      compute_edges = 0;
    end
    if (compute_edges < 1000000)
      compute_edges++;

    // port rules
    if (compute_armed) begin
      if ($isunknown({smp_ready, llr_valid}))
        fail("smp_ready or llr_valid unknown after reset");
      if (llr_valid && $isunknown({llr_data, llr_tag}))
        fail("llr_data or llr_tag unknown while llr_valid");
    end
    if (compute_armed && compute_edges >= 4 && ready_blocked && smp_ready === 1'b1)
      fail("smp_ready high during or after a compute reset before the enable bit was written");
    if (compute_armed && compute_edges >= 4 && llr_blocked && llr_valid === 1'b1)
      fail("llr_valid high during or after a compute reset with no burst accepted");
    if (compute_armed && compute_edges > 4 && llr_waiting) begin
      if (llr_valid !== 1'b1)
        fail("llr_valid dropped before the beat was taken");
      else if (llr_data !== llr_data_held || llr_tag !== llr_tag_held)
        fail("llr_data or llr_tag changed while llr_valid and not llr_ready");
    end
    if (compute_armed && compute_edges > 4 && source_id >= 0 && source_index > 0 && smp_ready !== 1'b1)
      fail($sformatf("smp_ready low inside burst %0d at transfer %0d", source_id, source_index));
    if (compute_armed && compute_edges > 4 && source_index == 0 && smp_ready === 1'b1) begin
      if (busy[0] >= 2 || busy[1] >= 2)
        fail($sformatf("smp_ready high at a burst boundary while buffers are busy (context 0: %0d, context 1: %0d)",
                       busy[0], busy[1]));
      if (!enable_may_be_set())
        fail("smp_ready high at a burst boundary with the enable bit clear");
    end

    // transfers, judged only once the power-up reset has acted
    if (compute_armed && llr_valid === 1'b1 && llr_ready)
      take_beat();
    llr_waiting = (llr_valid === 1'b1) && !llr_ready;
    llr_data_held = llr_data;
    llr_tag_held = llr_tag;
    transferred = compute_armed && smp_valid && smp_ready === 1'b1;
    if (transferred)
      take_sample();

    // The compute reset acts within three edges, so transfers up to then still count. At power-up the
    // pin has no falling edge and the synchronizer clears on the first clock edge, one edge later.
    if (compute_edges == 3)
      compute_flush();
    if (compute_edges == 5)
      compute_armed = 1'b1;

    for (int c = 0; c < 2; c++) begin
      if (busy[c] < busy_low[c])
        busy_low[c] = busy[c];
      if (busy[c] > busy_high[c])
        busy_high[c] = busy[c];
    end
    if (done_since_reset < done_low)
      done_low = done_since_reset;
    if (done_since_reset > done_high)
      done_high = done_since_reset;

    drive_source(transferred);
    drive_sink();
    -> clk_edge;
  end

  // CLK_REG SIDE MONITOR
  int        seen_register_falls = 0;
  int        seen_register_rises = 0;
  int        register_edges = 0;        // clk_reg edges since the last rst_reg_n fall
  int        register_rise_edges = 0;   // clk_reg edges since the last rst_reg_n rise
  bit        register_armed = 1'b0;
  logic      sampled_ack = 1'b0;
  logic [31:0] sampled_rdata = '0;
  logic      ack_before = 1'b0;
  logic      ack_earlier = 1'b0;
  logic      req_before = 1'b0;
  int        back_to_back = 0;          // requests raised in the cycle after reg_ack fell
  bit        access_is_read = 1'b0;
  logic [31:0] rdata_held = '0;
  bit        register_reset_during_ack = 1'b0;
  int        request_compute_falls = 0;
  bit        request_in_compute_reset = 1'b0;

  always @(posedge clk_reg) begin
    if (seen_register_falls != register_reset_falls) begin
      seen_register_falls = register_reset_falls;
      register_edges = 0;
      register_reset_during_ack = 1'b1;
    end
    if (seen_register_rises != register_reset_rises) begin
      seen_register_rises = register_reset_rises;
      register_rise_edges = 0;
    end
    if (register_edges < 1000000)
      register_edges++;
    if (register_rise_edges < 1000000)
      register_rise_edges++;
    sampled_ack = reg_ack;
    sampled_rdata = reg_rdata;

    if (register_armed) begin
      if ($isunknown(reg_ack))
        fail("reg_ack unknown after reset");
      if (register_edges >= 4 && (!rst_reg_n || register_rise_edges <= 4) && reg_ack !== 1'b0)
        fail("reg_ack high while the register reset acts");
      if (reg_ack === 1'b1 && !ack_before) begin
        if (!req_before && register_edges > 4)
          fail("reg_ack rose without a request");
        if (!rst_n && request_in_compute_reset && request_compute_falls == compute_reset_falls)
          fail("register access completed while the compute reset acts");
        if (access_is_read && $isunknown(reg_rdata))
          fail("reg_rdata unknown with reg_ack");
        rdata_held = reg_rdata;
        register_reset_during_ack = 1'b0;
      end else if (reg_ack === 1'b1 && access_is_read && reg_rdata !== rdata_held) begin
        fail($sformatf("reg_rdata changed while reg_ack high (0x%08x to 0x%08x)", rdata_held, reg_rdata));
      end
      if (reg_ack === 1'b0 && ack_before && req_before && !register_reset_during_ack && register_edges > 6)
        fail("reg_ack fell while reg_req was high");
    end
    if (register_edges == 5)
      register_armed = 1'b1;
    if (reg_req && !req_before && !ack_before && ack_earlier)
      back_to_back++;
    ack_earlier = ack_before;
    ack_before = (reg_ack === 1'b1);
    req_before = reg_req;
    -> reg_edge;
  end

  // REGISTER MASTER
  realtime master_time = -1.0;
  int      master_gap = 0;
  int      master_setup = 0;
  int      master_hold = 0;

  function automatic bit [31:0] stored_cfg(bit [31:0] data);
    bit [31:0] value;
    int m;
    m = int'(data[3:0]);
    if (m < 4)
      m = 4;
    if (m > 8)
      m = 8;
    value = '0;
    value[3:0] = 4'(m);
    value[15:8] = data[15:8];
    value[20:16] = data[20:16];
    value[24] = data[24];
    return value;
  endfunction

  function automatic void shadow_write(bit [7:0] addr, bit [31:0] data);
    case (addr)
      REG_CTRL:  shadow_enable = data[0];
      REG_CODE0: shadow_code[0] = data[25:0];
      REG_CFG0:  shadow_cfg[0] = stored_cfg(data);
      REG_CODE1: shadow_code[1] = data[25:0];
      REG_CFG1:  shadow_cfg[1] = stored_cfg(data);
      default: ;
    endcase
  endfunction

  function automatic bit [31:0] shadow_read(bit [7:0] addr);
    case (addr)
      REG_ID:    return ID_VALUE;
      REG_CTRL:  return {31'd0, shadow_enable};
      REG_PARAM: return param_value;
      REG_CODE0: return {6'd0, shadow_code[0]};
      REG_CFG0:  return shadow_cfg[0];
      REG_CODE1: return {6'd0, shadow_code[1]};
      REG_CFG1:  return shadow_cfg[1];
      default:   return 32'd0;
    endcase
  endfunction

  task automatic align_register_edge();
    if (master_time != $realtime)
      @(reg_edge);
  endtask

  task automatic raise_request(bit we, bit [7:0] addr, bit [31:0] data);
    reg_we = we;
    reg_addr = addr;
    reg_wdata = data;
    reg_req = 1'b1;
    access_is_read = !we;
    if (we && (addr == REG_CODE0 || addr == REG_CFG0))
      config_write_raised[0] = 1'b1;
    if (we && (addr == REG_CODE1 || addr == REG_CFG1))
      config_write_raised[1] = 1'b1;
    request_compute_falls = compute_reset_falls;
    request_in_compute_reset = !rst_n && compute_edges >= 3;
    if (we && addr == REG_CTRL && data[0])
      ready_blocked = 1'b0;
  endtask

  task automatic drop_request();
    reg_req = 1'b0;
    reg_we = 1'(draw(test_rng, 0, 1));
    reg_addr = 8'(draw(test_rng, 0, 255));
    reg_wdata = 32'(next_seed(test_rng));
  endtask

  // Waits for reg_ack at the given level; cycles under a compute reset do not count.
  task automatic wait_ack(bit level, output bit seen);
    int waited;
    waited = 0;
    seen = 1'b0;
    while (waited < 200) begin
      @(reg_edge);
      if (sampled_ack === level) begin
        seen = 1'b1;
        break;
      end
      if (rst_n)
        waited++;
    end
  endtask

  task automatic reg_access(bit we, bit [7:0] addr, bit [31:0] data, output bit [31:0] rdata);
    bit seen;
    int falls;
    align_register_edge();
    repeat (master_gap) @(reg_edge);
    if (master_setup > 0) begin
      reg_we = we;
      reg_addr = addr;
      reg_wdata = data;
      repeat (master_setup) @(reg_edge);
    end
    raise_request(we, addr, data);
    falls = compute_reset_falls;
    wait_ack(1'b1, seen);
    rdata = sampled_rdata;
    if (!seen) begin
      fail($sformatf("no reg_ack for %s of register 0x%02x", we ? "a write" : "a read", addr));
      rdata = 'x;
    end
    if (we && seen) begin
      if (falls == compute_reset_falls)
        shadow_write(addr, data);
      else
        note($sformatf("write of register 0x%02x met a compute reset and is not tracked", addr));
    end
    repeat (master_hold) @(reg_edge);
    drop_request();
    wait_ack(1'b0, seen);
    if (!seen)
      fail("reg_ack stayed high after reg_req fell");
    master_time = $realtime;
  endtask

  task automatic guarded_access(bit we, bit [7:0] addr, bit [31:0] data, output bit [31:0] rdata);
    int ctx;
    ctx = -1;
    if (!we) begin
      reg_access(1'b0, addr, data, rdata);
      return;
    end
    if (addr == REG_CODE0 || addr == REG_CFG0)
      ctx = 0;
    if (addr == REG_CODE1 || addr == REG_CFG1)
      ctx = 1;

    // A source never starts a burst of the written context until reg_ack, so the copy is never ambiguous.
    // With no burst queued the wait is skipped, which keeps back-to-back writes back to back.
    if (ctx >= 0) begin
      config_write_pending[ctx] = 1'b1;
      if (source_id >= 0 || source_queue.size() != 0)
        repeat (2) @(clk_edge);
      while (source_id >= 0 && source_index == 0 && int'(store_tag[source_id][0]) == ctx && enable_may_be_set())
        @(clk_edge);
    end
    if (addr == REG_CTRL)
      ctrl_write_pending = 1'b1;
    reg_access(1'b1, addr, data, rdata);
    if (ctx >= 0) begin
      config_write_pending[ctx] = 1'b0;
      config_write_raised[ctx] = 1'b0;
    end
    if (addr == REG_CTRL)
      ctrl_write_pending = 1'b0;
  endtask

  // Every access goes through one master process, so the simulator builds the access sequence once rather
  // than at each call. A request queued while the previous one ends still follows it back to back.
  typedef struct {
    bit        we;
    bit [7:0]  addr;
    bit [31:0] data;
  } access_t;

  access_t   master_queue [$];
  bit [31:0] master_rdata = '0;
  int        master_issued = 0;
  int        master_completed = 0;
  event      master_kick;
  event      master_finished;

  initial begin
    access_t access;
    bit [31:0] value;
    forever begin
      while (master_queue.size() == 0)
        @(master_kick);
      access = master_queue[0];
      guarded_access(access.we, access.addr, access.data, value);
      void'(master_queue.pop_front());
      master_rdata = value;
      master_completed++;
      -> master_finished;
    end
  end

  task automatic queue_access(bit we, bit [7:0] addr, bit [31:0] data, output bit [31:0] rdata);
    int ticket;
    access_t access;
    ticket = master_issued;
    master_issued++;
    access.we = we;
    access.addr = addr;
    access.data = data;
    master_queue.push_back(access);
    -> master_kick;
    while (master_completed <= ticket)
      @(master_finished);
    rdata = master_rdata;
  endtask

  task automatic reg_write(bit [7:0] addr, bit [31:0] data);
    bit [31:0] unused;
    queue_access(1'b1, addr, data, unused);
  endtask

  // Reads drive random write data, which the block must ignore.
  task automatic reg_read(bit [7:0] addr, output bit [31:0] data);
    queue_access(1'b0, addr, 32'(next_seed(test_rng)), data);
  endtask

  task automatic reg_expect(bit [7:0] addr, bit [31:0] expected, string what);
    bit [31:0] value;
    reg_read(addr, value);
    if (value !== expected)
      fail($sformatf("%s: register 0x%02x read 0x%08x, expected 0x%08x", what, addr, value, expected));
  endtask

  task automatic reg_expect_shadow(bit [7:0] addr, string what);
    reg_expect(addr, shadow_read(addr), what);
  endtask

  // Reads STATUS or a counter and checks it against the bench's view over the access.
  task automatic reg_sample(bit [7:0] addr, output bit [31:0] value);
    busy_low = busy;
    busy_high = busy;
    done_low = done_since_reset;
    done_high = done_since_reset;
    reg_read(addr, value);
    case (addr)
      REG_STATUS: begin
        for (int b = 0; b < 4; b++) begin
          if (value[4*b +: 3] > 3'd5)
            fail($sformatf("STATUS buffer %0d state %0d is not a state code", b, value[4*b +: 3]));
        end
        for (int c = 0; c < 2; c++) begin
          int used;
          used = (value[8*c +: 3] != 3'd0) + (value[8*c + 4 +: 3] != 3'd0);
          if (used < busy_low[c] || used > busy_high[c])
            fail($sformatf("STATUS shows %0d busy buffers of context %0d, bench saw %0d to %0d",
                           used, c, busy_low[c], busy_high[c]));
        end
        if ((value & 32'hFFE0_8888) != 0)
          fail($sformatf("STATUS unused bits set: 0x%08x", value));
        if (!ctrl_write_pending && value[20] != shadow_enable)
          fail($sformatf("STATUS enable bit %0d, expected %0d", value[20], shadow_enable));
      end
      REG_BURST_COUNT: begin
        if (value < done_low || value > done_high)
          fail($sformatf("BURST_COUNT %0d, bench saw %0d to %0d bursts", value, done_low, done_high));
      end
      REG_UPDATE_MAX: begin
        if (value > budget_u)
          fail($sformatf("UPDATE_MAX %0d above U = %0d", value, budget_u));
      end
      default: ;
    endcase
  endtask

  // STIMULUS

  function automatic scenario_t link_scenario(real snr_db, real sir_db, int taps, real level);
    scenario_t sc;
    sc.snr_db = snr_db;
    sc.sir_db = sir_db;
    sc.taps = taps;
    sc.level = level;
    sc.channel_seed = 0;
    return sc;
  endfunction

  function automatic int new_burst(bit [2:0] tag, scenario_t sc, bit [25:0] code, int kind = KIND_LINK);
    int id;
    if (burst_total >= MAX_BURSTS) begin
      fail("bench error: burst store full");
      return 0;
    end
    id = burst_total;
    burst_total++;
    store_seed[id] = next_seed(test_rng);
    store_scenario[id] = sc;
    store_code[id] = code;
    store_tag[id] = tag;
    store_kind[id] = kind;
    store_variant[id] = sparse_count;
    if (kind == KIND_SPARSE)
      sparse_count++;
    first_sample_cycle[id] = -1;
    last_sample_cycle[id] = -1;
    first_beat_cycle[id] = -1;
    last_beat_cycle[id] = -1;
    idle_at_last_sample[id] = 1'b0;
    return id;
  endfunction

  // Words are made when the source takes the burst, so the generator has a single call site.
  function automatic void make_words(int id);
    logic [63:0] words [148];
    int symbols [148];
    longint unsigned burst_seed;
    scenario_t sc;
    int kind;
    burst_seed = store_seed[id];
    sc = store_scenario[id];
    kind = store_kind[id];
    case (kind)
      KIND_ZERO: begin
        for (int s = 0; s < 148; s++)
          words[s] = '0;
      end
      KIND_NOISE: begin
        for (int s = 0; s < 148; s++) begin
          longint unsigned value;
          value = next_seed(burst_seed);
          words[s] = {16'd0, value[47:0]};
        end
      end
      KIND_MIN: begin
        for (int s = 0; s < 148; s++)
          words[s] = {16'd0, {4{12'h800}}};
      end
      default: begin
        if (kind == KIND_LOUD)
          sc.level = 0.9;
        if (kind == KIND_QUIET)
          sc.level = 0.004;
        if (kind == KIND_CLEAN) begin
          sc.snr_db = 80.0;
          sc.sir_db = 99.0;
          sc.taps = 1;
        end
        gen_burst(burst_seed, sc, store_code[id], words, symbols);
        // Derotation swaps I and Q on odd symbols, so the kept field alternates with the symbol index.
        // The four patterns keep derotated phase 0 I, phase 1 I, phase 0 Q and phase 1 Q in turn.
        if (kind == KIND_SPARSE) begin
          int pattern;
          pattern = store_variant[id] % 4;
          for (int s = 0; s < 148; s++)
            for (int f = 0; f < 4; f++)
              if (f != 2 * (pattern % 2) + ((s % 2) ^ (pattern / 2)))
                words[s][12*f +: 12] = 12'($signed(words[s][12*f +: 12]) >>> 9);
        end

        // Words 57 to 79 are cleared except one field in word 60 and in every fourth word from 64. Each
        // regressor of updates 0 to 16 then holds a single element near full scale, which under PE = 31
        // collapses that row of P to a few bits while its exponent stays large. Rows collapse at different
        // updates, so their exponents stay far apart for the rest of the burst.
        if (kind == KIND_IMPULSE) begin
          for (int s = 57; s < 80; s++)
            words[s] = '0;
          words[60][11:0] = 12'(1840);
          for (int k = 0; k < 4; k++)
            words[64 + 4 * k][12 * k +: 12] = 12'(1840);
        end

        // Four fields in words 63 to 69, found with the model for m = 8 and PE = 31. Some row of P then keeps
        // only two values of 7 bits, in columns c and c + 8, which one lane computes in both halves of the row.
        if (kind == KIND_PAIR) begin
          for (int s = 57; s < 80; s++)
            words[s] = '0;
          words[63][35:24] = 12'(1900);
          words[67][23:12] = 12'(700);
          words[68][35:24] = 12'(1500);
          words[69][23:12] = 12'(-2020);
        end

        // Only phase 1 I of word 72 is left in words 57 to 79. Update 11 has it as element 6 alone while row 6
        // still holds its initial exponent, so the new row 6 is a single value in column 6, the rounding residue
        // of 256 M(6, 6) less the aligned km(6) pm(6). The amplitudes used leave 4 or 6 bits there, so that
        // column 6 alone sets the row's shift amount at a short even bit length.
        if (kind == KIND_RESIDUE) begin
          for (int s = 57; s < 80; s++)
            words[s] = '0;
          words[72][35:24] = 12'(store_amplitude[id]);
        end

        // Symbol s is placed where derotation by s mod 4 brings it to phase 0 I.
        if (kind == KIND_IDEAL) begin
          int amplitude;
          amplitude = int'(sc.level * 2048.0);
          if (amplitude > 2047)
            amplitude = 2047;
          for (int s = 0; s < 148; s++) begin
            logic [11:0] value;
            value = 12'(symbols[s] * amplitude * ((s % 4 >= 2) ? -1 : 1));
            words[s] = '0;
            if (s % 2 == 0)
              words[s][11:0] = value;
            else
              words[s][23:12] = value;
          end
        end
      end
    endcase
    store_words[id] = words;
    store_symbols[id] = symbols;
  endfunction

  task automatic send(bit [2:0] tag, int kind = KIND_LINK);
    last_sent = new_burst(tag, link_scenario(20.0, 10.0, 2, 0.25), shadow_code[tag[0]], kind);
    source_queue.push_back(last_sent);
  endtask

  task automatic send_scenario(bit [2:0] tag, scenario_t sc, int kind = KIND_LINK);
    last_sent = new_burst(tag, sc, shadow_code[tag[0]], kind);
    source_queue.push_back(last_sent);
  endtask

  // A quiet link keeps the weight of element 6 leaning on the collapsed row of P for most of the burst.
  task automatic send_residue(bit [2:0] tag, int amplitude);
    last_sent = new_burst(tag, link_scenario(30.0, 99.0, 2, 0.1), shadow_code[tag[0]], KIND_RESIDUE);
    store_amplitude[last_sent] = amplitude;
    source_queue.push_back(last_sent);
  endtask

  task automatic wait_cycles(int count);
    repeat (count) @(clk_edge);
  endtask

  function automatic bit traffic_done();
    return source_queue.size() == 0 && source_id < 0 && expected_queue.size() == 0;
  endfunction

  task automatic wait_done(string what);
    longint start;
    start = cycle;
    while (!traffic_done()) begin
      @(clk_edge);
      if (cycle - progress_cycle > 60000) begin
        fail($sformatf("%s: no transfer for 60000 cycles with %0d burst(s) queued and %0d outstanding",
                       what, source_queue.size() + (source_id >= 0), expected_queue.size()));
        return;
      end
    end
  endtask

  task automatic wait_transfer(int id, int index);
    while (!(source_id == id && source_index >= index) && last_sample_cycle[id] < 0)
      @(clk_edge);
  endtask

  task automatic wait_beats(int count);
    longint target;
    target = beats_checked + count;
    while (beats_checked < target)
      @(clk_edge);
  endtask

  task automatic wait_last_sample(int id);
    while (last_sample_cycle[id] < 0)
      @(clk_edge);
  endtask

  // RESETS

  task automatic pulse_compute_reset(real width_ns);
    @(clk_edge);
    #(clk_period_ns * 0.37);
    rst_n = 1'b0;
    #(width_ns);
    rst_n = 1'b1;
  endtask

  task automatic pulse_register_reset(real width_ns, real offset_ns = 1.3);
    @(reg_edge);
    #(offset_ns);
    rst_reg_n = 1'b0;
    #(width_ns);
    rst_reg_n = 1'b1;
  endtask

  function automatic bit [31:0] reset_value(bit [7:0] addr);
    case (addr)
      REG_ID:    return ID_VALUE;
      REG_PARAM: return param_value;
      REG_CFG0:  return CFG_RESET;
      REG_CFG1:  return CFG_RESET;
      default:   return 32'd0;
    endcase
  endfunction

  task automatic check_reset_values();
    for (int addr = 0; addr <= 11; addr++)
      if (addr != REG_PARAM || lanes != 0)
        reg_expect(8'(addr), reset_value(8'(addr)), "reset value");
  endtask

  task automatic read_param();
    bit [31:0] value;
    reg_read(REG_PARAM, value);
    param_value = value;
    lanes = int'(value[4:0]);
    budget_u = int'(value[15:8]);
    if (lanes != 8 && lanes != 16)
      fail($sformatf("PARAM LANES is %0d", lanes));
    if (lanes != 0 && budget_u != 512 / lanes + 24)
      fail($sformatf("PARAM U is %0d, expected %0d", budget_u, 512 / lanes + 24));
    if ((value & 32'hFFFF_00E0) != 0)
      fail($sformatf("PARAM unused bits set: 0x%08x", value));
    if (budget_u == 0)
      budget_u = 56;
  endtask

  task automatic configure(int ctx, bit [25:0] code, bit [31:0] cfg);
    reg_write(ctx ? REG_CODE1 : REG_CODE0, {6'd0, code});
    reg_write(ctx ? REG_CFG1 : REG_CFG0, cfg);
  endtask

  function automatic bit [31:0] cfg_word(int m, int scale, int pe, bit carry);
    return {7'd0, carry, 3'd0, 5'(pe), 8'(scale), 4'd0, 4'(m)};
  endfunction

  task automatic enable(bit on);
    reg_write(REG_CTRL, {31'd0, on});
  endtask

  // Releases both resets after power-up, reads PARAM, loads both contexts and sets the enable bit.
  task automatic start_up(bit set_enable = 1'b1);
    #(23.3);
    rst_reg_n = 1'b1;
    #(3.1);
    rst_n = 1'b1;
    repeat (6) @(reg_edge);
    master_time = -1.0;
    read_param();
    check_reset_values();
    configure(0, TSC0, cfg_word(6, 96, 15, 1'b0));
    configure(1, TSC1, cfg_word(5, 80, 14, 1'b0));
    if (set_enable)
      enable(1'b1);
  endtask

  task automatic check_idle_registers(string what);
    bit [31:0] value;
    bit [31:0] expected;
    expected = {11'd0, shadow_enable, trained_since_reset[1], trained_since_reset[0], 18'd0};
    reg_expect(REG_STATUS, expected, {what, " STATUS"});
    reg_expect(REG_BURST_COUNT, done_since_reset, {what, " BURST_COUNT"});
    reg_read(REG_BURST_LAST, value);
    if (last_done_id < 0) begin
      if (value != 0)
        fail($sformatf("%s BURST_LAST %0d with no burst since reset", what, value));
    end else if (longint'(value) < last_beat_cycle[last_done_id] - last_sample_cycle[last_done_id] - 1 ||
                 longint'(value) > last_beat_cycle[last_done_id] - last_sample_cycle[last_done_id] + 1) begin
      fail($sformatf("%s BURST_LAST %0d, bench measured %0d", what, value,
                     last_beat_cycle[last_done_id] - last_sample_cycle[last_done_id]));
    end
    reg_read(REG_UPDATE_MAX, value);
    if (last_done_id < 0 && value != 0)
      fail($sformatf("%s UPDATE_MAX %0d with no burst since reset", what, value));
    if (last_done_id >= 0 && (value == 0 || value > budget_u))
      fail($sformatf("%s UPDATE_MAX %0d, expected 1 to U = %0d", what, value, budget_u));
    for (int c = 0; c < 2; c++)
      reg_expect_shadow(c ? REG_CFG1 : REG_CFG0, what);
    reg_expect_shadow(REG_CODE0, what);
    reg_expect_shadow(REG_CODE1, what);
    reg_expect_shadow(REG_CTRL, what);
  endtask

  function automatic int burst_bound();
    return 142 * budget_u + 800;
  endfunction

  task automatic finish_run();
    if (!traffic_done())
      fail($sformatf("run ends with %0d burst(s) queued and %0d outstanding",
                     source_queue.size() + (source_id >= 0), expected_queue.size()));
    if (check_bounds && burst_cycles_idle + burst_cycles_back > 0 &&
        (burst_cycles_idle > burst_bound() || burst_cycles_back > burst_bound()))
      fail($sformatf("burst cycles %0d from idle and %0d back to back, bound %0d", burst_cycles_idle,
                     burst_cycles_back, burst_bound()));
    note($sformatf("%0d bursts checked (%0d continued from the context state), %0d dropped by resets, %0d beats",
                   bursts_checked, bursts_carried, bursts_dropped, beats_checked));
    if (beats_checked > 0)
      note($sformatf("LLRs saturated %0.1f%%, zero %0.1f%%, sign errors on generated links %0d",
                     100.0 * real'(llrs_saturated) / real'(beats_checked * 116 / 8),
                     100.0 * real'(llrs_zero) / real'(beats_checked * 116 / 8), sign_errors));
    note($sformatf("burst cycles from idle %0d, back to back %0d", burst_cycles_idle, burst_cycles_back));
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL with %0d error(s)", error_count);
    $finish;
  endtask

  // WATCHDOG
  initial begin
    #(1.0);
    while ($realtime < time_limit_ns)
      #(1000.0);
    fail($sformatf("watchdog: %s did not finish within %0.0f ns", test_name, time_limit_ns));
    $display("BENCH FAIL watchdog");
    $finish;
  end

  // TESTS

  // Back-to-back bursts in both contexts from a link scenario, for throughput and power.
  task automatic test_workload();
    bit [2:0] tags [10] = '{3'd0, 3'd1, 3'd2, 3'd3, 3'd5, 3'd4, 3'd7, 3'd6, 3'd0, 3'd1};
    bit [31:0] value;
    start_up();
    check_bounds = 1'b1;
    $display("FIGURE window_from_ns %0d", longint'($realtime));
    foreach (tags[i])
      send(tags[i]);
    wait_done("workload");
    $display("FIGURE window_to_ns %0d", longint'($realtime));
    check_idle_registers("after the workload");
    reg_read(REG_UPDATE_MAX, value);
    $display("FIGURE lanes %0d", lanes);
    $display("FIGURE burst_cycles %0d", (burst_cycles_idle > burst_cycles_back) ? burst_cycles_idle
                                                                               : burst_cycles_back);
    $display("FIGURE update_cycles %0d", value);
    if (burst_cycles_idle == 0 || burst_cycles_back == 0)
      fail("workload measured no burst from idle or no back-to-back pair");
    if (value > budget_u)
      fail($sformatf("update cycles %0d above U = %0d", value, budget_u));
  endtask

  // One burst every four burst slots.
  task automatic test_quarter();
    longint slot;
    longint start;
    start_up();
    check_bounds = 1'b1;
    slot = 142 * budget_u + 40;
    start = cycle;
    $display("FIGURE window_from_ns %0d", longint'($realtime));
    for (int i = 0; i < 3; i++) begin
      send(3'(i));
      while (cycle < start + (i + 1) * 4 * slot)
        @(clk_edge);
    end
    $display("FIGURE window_to_ns %0d", longint'($realtime));
    wait_done("quarter");
    check_idle_registers("after the quarter load");
  endtask

  // Configured and idle, then one burst from a long idle.
  task automatic test_idle();
    start_up();
    check_bounds = 1'b1;
    wait_cycles(200);
    $display("FIGURE window_from_ns %0d", longint'($realtime));
    wait_cycles(24000);
    $display("FIGURE window_to_ns %0d", longint'($realtime));
    reg_expect(REG_STATUS, 32'h0010_0000, "STATUS while idle");
    send(3'd5);
    wait_done("idle");
    check_idle_registers("after the burst from idle");
  endtask

  task automatic test_backpressure();
    start_up();
    sink_mode = SINK_STRETCH;
    sink_on_max = 30;
    sink_off_max = 6000;
    for (int i = 0; i < 4; i++)
      send(3'(i));
    wait_beats(10);

    // decoder stopped long enough for the engine to finish the next burst and stall
    sink_mode = SINK_STOPPED;
    send(3'd4);
    send(3'd6);
    wait_cycles(3 * 142 * budget_u);
    sink_mode = SINK_RANDOM;
    sink_percent = 15;
    send(3'd1);
    send(3'd3);
    wait_beats(30);
    sink_mode = SINK_STRETCH;
    sink_on_max = 3;
    sink_off_max = 400;
    wait_done("backpressure");
    check_idle_registers("after backpressure");
  endtask

  // Register access raced by a compute reset starting a given number of clk_reg edges into it.
  task automatic access_across_compute_reset(int offset, real width_ns);
    bit [31:0] value;
    fork
      reg_read(REG_ID, value);
      begin
        @(reg_edge);
        repeat (offset) @(reg_edge);
        #(0.9);
        rst_n = 1'b0;
        #(width_ns);
        rst_n = 1'b1;
      end
    join
    if (value !== ID_VALUE)
      fail($sformatf("read of ID across a compute reset (offset %0d, %0.1f ns) returned 0x%08x",
                     offset, width_ns, value));
    reg_expect(REG_PARAM, param_value, "read after a compute reset in mid-access");
    reg_expect(REG_CFG1, CFG_RESET, "read after a compute reset in mid-access");
  endtask

  task automatic restore_config(bit carry);
    configure(0, TSC0, cfg_word(6, 100, 15, carry));
    configure(1, TSC1, cfg_word(5, 72, 13, carry));
    enable(1'b1);
  endtask

  task automatic test_reset_compute();
    int id;
    bit [31:0] value;
    start_up(1'b0);
    restore_config(1'b1);

    // both contexts trained, so their state-valid flags are set
    send(3'd0);
    send(3'd1);
    wait_done("first bursts");

    // mid-burst reset, source restarts at the next burst
    source_gap_percent = 50;
    send(3'd2);
    id = last_sent;
    send(3'd3);
    wait_transfer(id, 70);
    pulse_compute_reset(12.0);
    wait_cycles(400);
    check_reset_values();
    source_gap_percent = 0;
    restore_config(1'b1);
    wait_done("after the mid-burst reset");

    // mid-output reset, with the other context training
    sink_mode = SINK_RANDOM;
    sink_percent = 50;
    send(3'd4);
    send(3'd5);
    send(3'd6);
    wait_beats(11);
    pulse_compute_reset(33.0);
    wait_cycles(300);
    sink_mode = SINK_ALWAYS;
    check_reset_values();
    restore_config(1'b1);
    send(3'd0);
    send(3'd1);
    wait_done("after the mid-output reset");

    // one-cycle pulse in mid-burst
    source_gap_percent = 30;
    send(3'd1);
    id = last_sent;
    send(3'd0);
    wait_transfer(id, 40);
    pulse_compute_reset((clk_period_ns > 1.0) ? clk_period_ns : 1.0);
    wait_cycles(200);
    source_gap_percent = 0;
    check_reset_values();
    restore_config(1'b0);
    wait_done("after the one-cycle reset");

    // resets during register accesses, short and long
    for (int offset = 0; offset < 7; offset++) begin
      access_across_compute_reset(offset, 5.0);
      access_across_compute_reset(offset, 47.0);
    end

    // a write requested while the reset acts is performed after it
    @(clk_edge);
    #(0.4);
    rst_n = 1'b0;
    wait_cycles(8);
    fork
      reg_write(REG_CODE0, 32'h0155_AA33);
      begin
        #(40.0);
        rst_n = 1'b1;
      end
    join
    reg_expect(REG_CODE0, 32'h0155_AA33, "write held over a compute reset");

    // an access and a sample in the first cycle after the reset ends
    send(3'd2);
    wait_cycles(4);
    @(clk_edge);
    #(0.7);
    rst_n = 1'b0;
    #(25.0);
    rst_n = 1'b1;
    @(reg_edge);
    master_time = $realtime;
    reg_expect(REG_CFG0, CFG_RESET, "read in the first cycle after a compute reset");
    reg_write(REG_CODE1, {6'd0, TSC0});
    reg_expect(REG_CODE1, {6'd0, TSC0}, "write after a compute reset");
    wait_cycles(100);
    restore_config(1'b1);
    send(3'd3);
    send(3'd0);
    wait_done("after the access in the first cycle");
    check_idle_registers("after compute resets");
  endtask

  // Manual accesses for the register reset cases.
  task automatic manual_request(bit we, bit [7:0] addr, bit [31:0] data);
    align_register_edge();
    raise_request(we, addr, data);
    master_time = -1.0;
  endtask

  task automatic expect_ack(string what, output bit [31:0] data);
    bit seen;
    wait_ack(1'b1, seen);
    data = sampled_rdata;
    if (!seen)
      fail({"no reg_ack: ", what});
    drop_request();
    wait_ack(1'b0, seen);
    if (!seen)
      fail({"reg_ack stayed high: ", what});
    master_time = $realtime;
  endtask

  task automatic expect_no_ack(int cycles, string what);
    repeat (cycles) begin
      @(reg_edge);
      if (sampled_ack === 1'b1) begin
        fail({"unrequested reg_ack: ", what});
        break;
      end
    end
    master_time = $realtime;
  endtask

  task automatic test_reset_reg();
    bit [31:0] value;
    bit seen;
    bit [25:0] old_code;
    start_up();
    sink_mode = SINK_RANDOM;
    sink_percent = 60;
    for (int i = 0; i < 6; i++)
      send(3'(i));
    wait_beats(3);

    // register reset alone with the master idle, then an access in its first cycle
    pulse_register_reset(20.0);
    @(reg_edge);
    master_time = $realtime;
    reg_expect(REG_ID, ID_VALUE, "access in the first clk_reg cycle after a register reset");

    // reset in mid-access with the master dropping the request
    for (int offset = 0; offset < 7; offset++) begin
      manual_request(1'b0, REG_CFG0, 32'd0);
      repeat (offset) @(reg_edge);
      #(1.1);
      rst_reg_n = 1'b0;
      drop_request();
      #(15.0);
      rst_reg_n = 1'b1;
      settle_register_reset();
      expect_no_ack(30, "abandoned read");
      reg_expect(REG_ID, ID_VALUE, "read after an abandoned access");
    end

    // Writes below go to CODE1, so context 1 bursts wait for them to finish.
    config_write_pending[1] = 1'b1;
    wait_cycles(2);
    while (source_id >= 0 && source_index == 0 && store_tag[source_id][0])
      @(clk_edge);
    old_code = shadow_code[1];

    // short pulse after a performed write, request still high, new address and data behind it
    manual_request(1'b1, REG_CODE1, {6'd0, old_code});
    wait_ack(1'b1, seen);
    if (!seen)
      fail("no reg_ack for the write before the short register reset");
    #(0.8);
    rst_reg_n = 1'b0;
    #(0.6);
    reg_addr = REG_ID;
    reg_wdata = 32'h02AB_CDEF;
    #(1.2);
    rst_reg_n = 1'b1;
    settle_register_reset();
    expect_ack("request held over a short register reset", value);
    reg_expect(REG_CODE1, {6'd0, old_code}, "CODE1 after a short register reset with a changed request");
    reg_expect(REG_ID, ID_VALUE, "ID after a short register reset with a changed request");

    // the same request kept over the pulse is performed once more
    manual_request(1'b1, REG_CODE1, {6'd0, old_code});
    wait_ack(1'b1, seen);
    #(1.7);
    rst_reg_n = 1'b0;
    #(1.9);
    rst_reg_n = 1'b1;
    settle_register_reset();
    expect_ack("unchanged request held over a short register reset", value);
    reg_expect(REG_CODE1, {6'd0, old_code}, "CODE1 after a repeated request");

    // request dropped during the pulse, new address and data: no access may follow
    manual_request(1'b1, REG_CODE1, {6'd0, old_code});
    wait_ack(1'b1, seen);
    #(2.1);
    rst_reg_n = 1'b0;
    reg_req = 1'b0;
    reg_addr = REG_CODE1;
    reg_wdata = 32'h0123_4567;
    #(1.4);
    rst_reg_n = 1'b1;
    settle_register_reset();
    expect_no_ack(30, "dropped request after a short register reset");
    reg_expect(REG_CODE1, {6'd0, old_code}, "CODE1 after a dropped request");

    // short pulses at every point of a write that changes the code, request dropped
    for (int offset = 0; offset < 7; offset++) begin
      bit [25:0] new_code;
      new_code = 26'(next_seed(test_rng));
      manual_request(1'b1, REG_CODE1, {6'd0, new_code});
      repeat (offset) @(reg_edge);
      #(1.9);
      rst_reg_n = 1'b0;
      #(1.3);
      reg_req = 1'b0;
      rst_reg_n = 1'b1;
      settle_register_reset();
      expect_no_ack(30, "write dropped at a short register reset");
      reg_read(REG_CODE1, value);
      if (value != {6'd0, new_code} && value != {6'd0, shadow_code[1]})
        fail($sformatf("CODE1 0x%08x after an abandoned write, expected the old or the new code", value));
      shadow_code[1] = value[25:0];
    end
    config_write_pending[1] = 1'b0;
    config_write_raised[1] = 1'b0;

    // a request high when the reset ends is performed once
    for (int offset = 0; offset < 7; offset++) begin
      manual_request(1'b0, (offset % 2) ? REG_PARAM : REG_ID, 32'd0);
      repeat (offset) @(reg_edge);
      #(2.3);
      rst_reg_n = 1'b0;
      #((offset % 3 == 0) ? 1.5 : 12.0);
      rst_reg_n = 1'b1;
      settle_register_reset();
      expect_ack("read held over a register reset", value);
      if (value !== ((offset % 2) ? param_value : ID_VALUE))
        fail($sformatf("read held over a register reset returned 0x%08x", value));
    end

    wait_done("register resets");
    check_idle_registers("after register resets");
  endtask

  // Waits until a register reset has surely acted, so an acknowledge seen later is a new one.
  task automatic settle_register_reset();
    repeat (6) @(reg_edge);
  endtask

  task automatic test_config();
    int first;
    bit [31:0] value;
    int m_values [5] = '{4, 5, 6, 7, 8};
    start_up(1'b0);
    configure(0, TSC0, cfg_word(4, 60, 15, 1'b0));
    configure(1, TSC1, cfg_word(6, 90, 15, 1'b0));
    enable(1'b1);

    // scale written while a burst trains with a same-context burst queued
    send(3'd0);
    first = last_sent;
    send(3'd2);
    wait_last_sample(first);
    wait_last_sample(first + 1);
    wait_cycles(2000);
    reg_write(REG_CFG0, cfg_word(4, 200, 15, 1'b0));
    send(3'd4);
    send(3'd1);

    // code written while the current burst of that context waits in the ready state
    send(3'd3);
    send(3'd6);
    wait_last_sample(last_sent);
    reg_write(REG_CODE0, {6'd0, TSC1});
    send(3'd0);
    wait_done("scale and code changes");

    // m written in and out of range
    for (int raw = 0; raw < 16; raw++) begin
      reg_write(REG_CFG1, cfg_word(raw, 16, 15, 1'b0));
      reg_expect_shadow(REG_CFG1, "m saturation");
    end
    reg_write(REG_CFG0, 32'hFFFF_FFFF);
    reg_expect(REG_CFG0, 32'h011F_FF08, "CFG0 all ones");
    foreach (m_values[i]) begin
      reg_write((i % 2) ? REG_CFG1 : REG_CFG0, cfg_word(m_values[i], 40 + 25 * i, 12 + i, 1'b0));
      send(3'(i % 2));
    end
    wait_done("m sweep");

    // carry on and off
    reg_write(REG_CFG0, cfg_word(5, 70, 15, 1'b1));
    reg_write(REG_CFG1, cfg_word(7, 120, 18, 1'b1));
    send(3'd0);
    send(3'd1);
    send(3'd0);
    wait_done("carry on");
    reg_write(REG_CFG0, cfg_word(5, 70, 15, 1'b0));
    send(3'd0);
    send(3'd1);
    wait_done("carry off");
    reg_write(REG_CFG0, cfg_word(5, 255, 0, 1'b1));
    reg_write(REG_CFG1, cfg_word(8, 0, 31, 1'b0));
    send(3'd0);
    send(3'd1);
    wait_done("extreme scale and exponent");

    // crafted bursts at the corners of the arithmetic
    reg_write(REG_CFG0, cfg_word(4, 128, 20, 1'b0));
    reg_write(REG_CFG1, cfg_word(8, 96, 15, 1'b0));
    for (int kind = KIND_ZERO; kind <= KIND_IDEAL; kind++)
      if (kind != KIND_SPARSE)
        send(3'(kind % 2), kind);
    reg_write(REG_CFG0, cfg_word(4, 128, 15, 1'b0));
    reg_write(REG_CFG1, cfg_word(8, 100, 31, 1'b0));
    for (int i = 0; i < 4; i++)
      send(3'(i), KIND_SPARSE);
    send_scenario(3'd1, link_scenario(20.0, 99.0, 1, 1.0), KIND_IDEAL);
    reg_write(REG_CFG0, cfg_word(4, 128, 31, 1'b1));
    send_scenario(3'd2, link_scenario(20.0, 99.0, 1, 0.3), KIND_IDEAL);
    wait_done("crafted bursts");

    // rows of P collapsed to a few bits under the largest initial exponent
    reg_write(REG_CFG1, cfg_word(8, 128, 31, 1'b0));
    send(3'd1, KIND_IMPULSE);
    send(3'd3, KIND_PAIR);

    // The two amplitudes and the quiet link were picked by a model scan over all amplitudes and 64 link seeds.
    send_residue(3'd1, 1541);
    send_residue(3'd3, -1456);
    wait_done("collapsed rows");

    // enable cleared inside a burst: it finishes, the next waits
    source_gap_percent = 70;
    send(3'd2);
    first = last_sent;
    send(3'd3);
    wait_transfer(first, 20);
    enable(1'b0);
    wait_last_sample(first);
    wait_cycles(3000);
    if (first_sample_cycle[first + 1] >= 0)
      fail("burst accepted after the enable bit was cleared");
    source_gap_percent = 0;
    enable(1'b1);
    wait_done("enable cleared");
    check_idle_registers("after configuration changes");
  endtask

  task automatic test_handshake();
    bit [31:0] value;
    bit [7:0] unmapped [8] = '{8'h0B, 8'h0C, 8'h0F, 8'h10, 8'h40, 8'h7F, 8'h80, 8'hFF};
    bit [7:0] read_only [6] = '{REG_ID, REG_STATUS, REG_PARAM, REG_UPDATE_MAX, REG_BURST_LAST, REG_BURST_COUNT};
    start_up();

    // unmapped and read-only registers
    foreach (unmapped[i]) begin
      reg_write(unmapped[i], 32'hFFFF_FFFF);
      reg_expect(unmapped[i], 32'd0, "unmapped address");
    end
    foreach (read_only[i])
      reg_write(read_only[i], 32'h5A5A_5A5A);
    check_reset_values_except_config();
    reg_expect_shadow(REG_CTRL, "CTRL after ignored writes");
    reg_expect_shadow(REG_CODE0, "CODE0 after ignored writes");
    reg_expect_shadow(REG_CFG1, "CFG1 after ignored writes");
    reg_write(REG_CTRL, 32'hFFFF_FFFE);
    reg_expect(REG_CTRL, 32'd0, "CTRL unused bits");
    reg_write(REG_CODE1, 32'hFFFF_FFFF);
    reg_expect(REG_CODE1, 32'h03FF_FFFF, "CODE1 unused bits");
    reg_write(REG_CODE1, {6'd0, TSC1});
    enable(1'b1);

    // back-to-back requests
    for (int i = 0; i < 32; i++) begin
      bit [7:0] addr;
      addr = 8'(draw(test_rng, 0, 11));
      if (addr == REG_STATUS || addr >= REG_UPDATE_MAX && addr <= REG_BURST_COUNT)
        reg_sample(addr, value);
      else if (i % 3 == 2 && (addr == REG_CODE0 || addr == REG_CFG1))
        reg_write(addr, shadow_read(addr) ^ 32'h0000_0100);
      else
        reg_expect_shadow(addr, "back-to-back access");
    end

    note($sformatf("%0d back-to-back requests", back_to_back));
    if (back_to_back < 30)
      fail($sformatf("only %0d back-to-back requests", back_to_back));

    // slow master
    master_gap = 5;
    master_setup = 3;
    master_hold = 4;
    reg_write(REG_CFG0, cfg_word(5, 100, 14, 1'b0));
    reg_expect_shadow(REG_CFG0, "slow master");
    reg_expect(REG_ID, ID_VALUE, "slow master");
    master_gap = 0;
    master_setup = 0;
    master_hold = 0;

    // reads of status and counters during traffic
    sink_mode = SINK_RANDOM;
    sink_percent = 80;
    for (int i = 0; i < 6; i++)
      send(3'(draw(test_rng, 0, 7)));
    while (!traffic_done()) begin
      bit [7:0] addr;
      case (draw(test_rng, 0, 5))
        0: addr = REG_BURST_COUNT;
        1: addr = REG_UPDATE_MAX;
        2: addr = REG_BURST_LAST;
        3: addr = REG_ID;
        default: addr = REG_STATUS;
      endcase
      master_gap = draw(test_rng, 0, 40);
      master_hold = draw(test_rng, 0, 2);
      reg_sample(addr, value);
      if (addr == REG_ID && value !== ID_VALUE)
        fail($sformatf("ID read 0x%08x during traffic", value));
      if (cycle - progress_cycle > 60000) begin
        fail("no progress during the handshake traffic");
        break;
      end
    end
    master_gap = 0;
    master_hold = 0;
    check_idle_registers("after the handshake run");
  endtask

  task automatic check_reset_values_except_config();
    reg_expect(REG_ID, ID_VALUE, "ID");
    reg_expect(REG_PARAM, param_value, "PARAM");
    reg_expect(REG_STATUS, {11'd0, shadow_enable, 20'd0}, "STATUS");
    reg_expect(REG_UPDATE_MAX, 32'd0, "UPDATE_MAX");
    reg_expect(REG_BURST_LAST, 32'd0, "BURST_LAST");
    reg_expect(REG_BURST_COUNT, 32'd0, "BURST_COUNT");
  endtask

  task automatic test_contexts();
    bit [2:0] mixed [8] = '{3'd6, 3'd3, 3'd3, 3'd4, 3'd7, 3'd0, 3'd5, 3'd2};
    start_up();
    sink_mode = SINK_RANDOM;
    sink_percent = 90;

    // context 0 filled while context 1 bursts wait at the boundary
    send(3'd0);
    send(3'd2);
    send(3'd1);
    send(3'd4);
    send(3'd3);
    wait_done("one context filled");

    // alternating, then mixed
    for (int i = 0; i < 4; i++)
      send(3'(i));
    foreach (mixed[i])
      send(mixed[i]);
    wait_done("alternating and mixed");
    check_idle_registers("after context streams");
  endtask

  task automatic test_carry();
    scenario_t sc [2];
    start_up(1'b0);
    configure(0, TSC0, cfg_word(4, 64, 15, 1'b1));
    configure(1, TSC1, cfg_word(4, 110, 9, 1'b1));
    enable(1'b1);
    for (int c = 0; c < 2; c++) begin
      sc[c] = link_scenario(18.0 + 4.0 * c, 8.0, 2 + c, 0.2 + 0.1 * c);
      sc[c].channel_seed = 64'h5EED_0000 + 64'(c);
    end
    for (int i = 0; i < 24; i++)
      send_scenario(3'(i % 2 + 2 * (i % 3)), sc[i % 2]);
    wait_done("carried bursts");
    if (bursts_carried < bursts_checked - 2)
      fail($sformatf("only %0d of %0d bursts continued from the context state", bursts_carried, bursts_checked));
    check_idle_registers("after carried bursts");
  endtask

  // Random streams, configurations, gaps and decoder patterns.
  task automatic test_random();
    bit [31:0] value;
    start_up(1'b0);
    configure(0, TSC0, cfg_word(draw(test_rng, 0, 15), draw(test_rng, 48, 160), draw(test_rng, 8, 20), 1'b0));
    configure(1, TSC1, cfg_word(draw(test_rng, 0, 15), draw(test_rng, 48, 160), draw(test_rng, 8, 20), 1'b1));
    enable(1'b1);
    for (int i = 0; i < 12; i++) begin
      int ctx;
      int kind;
      scenario_t sc;
      ctx = draw(test_rng, 0, 1);
      source_gap_percent = chance(test_rng, 30) ? draw(test_rng, 1, 60) : 0;
      source_spacing = chance(test_rng, 30) ? draw(test_rng, 1, 3000) : 0;
      case (draw(test_rng, 0, 3))
        0: begin
          sink_mode = SINK_RANDOM;
          sink_percent = draw(test_rng, 5, 100);
        end
        1: begin
          sink_mode = SINK_STRETCH;
          sink_on_max = draw(test_rng, 1, 50);
          sink_off_max = draw(test_rng, 1, 3000);
        end
        default: sink_mode = SINK_ALWAYS;
      endcase
      if (chance(test_rng, 50)) begin
        bit [31:0] cfg;
        cfg = cfg_word(draw(test_rng, 0, 15), chance(test_rng, 80) ? draw(test_rng, 48, 160) : draw(test_rng, 0, 255),
                       draw(test_rng, 0, 31), 1'(draw(test_rng, 0, 1)));
        if (chance(test_rng, 70))
          cfg[20:16] = 5'(draw(test_rng, 9, 19));
        reg_write(ctx ? REG_CFG1 : REG_CFG0, cfg);
      end
      if (chance(test_rng, 20))
        reg_write(ctx ? REG_CODE1 : REG_CODE0, {6'd0, 26'(next_seed(test_rng))});
      if (chance(test_rng, 40))
        reg_sample(REG_STATUS, value);
      case (draw(test_rng, 0, 12))
        0: kind = KIND_ZERO;
        1: kind = KIND_NOISE;
        2: kind = KIND_MIN;
        3: kind = KIND_LOUD;
        4: kind = KIND_QUIET;
        5: kind = KIND_CLEAN;
        6: kind = KIND_SPARSE;
        7: kind = KIND_IDEAL;
        default: kind = KIND_LINK;
      endcase
      sc = link_scenario(real'(draw(test_rng, 3, 30)), chance(test_rng, 30) ? 99.0 : real'(draw(test_rng, -3, 15)),
                         draw(test_rng, 1, 3), 0.05 + 0.01 * real'(draw(test_rng, 0, 40)));
      source_queue.push_back(new_burst(3'(2 * draw(test_rng, 0, 3) + ctx), sc, shadow_code[ctx], kind));
      wait_cycles(draw(test_rng, 0, 9000));
    end
    source_spacing = 0;
    source_gap_percent = 0;
    sink_mode = SINK_RANDOM;
    sink_percent = 50;
    wait_done("random stream");
    check_idle_registers("after the random stream");
  endtask

  // MAIN
  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", clk_period_ns));
    test_rng = 64'h7E57_0000_0000_0000 + longint'(seed) * 64'd7919;
    source_rng = test_rng ^ 64'h0050_5552_4345;
    sink_rng = test_rng ^ 64'h0000_5349_4E4B;
    for (int i = 0; i < test_name.len(); i++)
      test_rng = test_rng * 64'd31 + 64'(test_name[i]);
    state_reset(model_state[0]);
    state_reset(model_state[1]);
    case (test_name)
      "workload":      time_limit_ns = 250000.0;
      "quarter":       time_limit_ns = 300000.0;
      "idle":          time_limit_ns = 100000.0;
      "backpressure":  time_limit_ns = 300000.0;
      "reset_compute": time_limit_ns = 300000.0;
      "reset_reg":     time_limit_ns = 150000.0;
      "config":        time_limit_ns = 800000.0;
      "handshake":     time_limit_ns = 160000.0;
      "contexts":      time_limit_ns = 400000.0;
      "carry":         time_limit_ns = 600000.0;
      default:         time_limit_ns = 300000.0;
    endcase
    note($sformatf("test %s, seed %0d, clk %0.3f ns, clk_reg %0.1f ns from %0.3f ns", test_name, seed,
                   clk_period_ns, reg_period_ns, reg_phase_start()));
    case (test_name)
      "workload":      test_workload();
      "quarter":       test_quarter();
      "idle":          test_idle();
      "backpressure":  test_backpressure();
      "reset_compute": test_reset_compute();
      "reset_reg":     test_reset_reg();
      "config":        test_config();
      "handshake":     test_handshake();
      "contexts":      test_contexts();
      "carry":         test_carry();
      "random":        test_random();
      default:         fail({"unknown test ", test_name});
    endcase
    finish_run();
  end

endmodule
