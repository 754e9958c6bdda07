package dasyure_model_pkg;

  // Every function but the waveform builder carries Verilator's no_inline_task pragma. Inlined into a
  // bench's process, the model takes minutes to compile and runs about thirty times slower.

  localparam int SYMBOLS = 148;
  localparam int DATA_SYMBOLS = 116;
  localparam int UPDATES = 142;
  localparam int TAPS = 16;
  localparam real PI = 3.14159265358979323846;

  // TYPES

  typedef struct {
    int mant [16][16];
    int expo [16];
    int w    [16];
    bit valid;
  } ctx_state_t;

  typedef struct {
    bit [25:0] code;
    int        m;
    int        scale;
    int        pe;
    bit        carry;
  } burst_cfg_t;

  typedef struct {
    int     w [16];
    longint fm;
    int     fe;
    longint ep;
  } filter_job_t;

  typedef struct {
    real             snr_db;
    real             sir_db;        // 99 or more: no interferer
    int              taps;
    real             level;
    longint unsigned channel_seed;  // zero: drawn from the burst seed
  } scenario_t;

  typedef struct {
    longint sa [16];
    int     pm [16];
    int     pe [16];
    longint a;
    int     rm;
    int     re;
    int     km [16];
    int     ke [16];
    int     y;
    int     d;
    int     err;
  } update_trace_t;

  typedef struct {
    real p [16][16];
    real w [16];
    bit  valid;
  } real_state_t;

  // ARITHMETIC HELPERS

  // Shifts past 62 bits are clamped rather than wrapped. Every shifted value is saturated to 48 bits or
  // fewer afterwards, so the clamp gives the exact result of the unbounded integer arithmetic.
  localparam longint BIG = 64'sh4000_0000_0000_0000;

  function automatic int bitlen(longint v);
    /* verilator no_inline_task */
    longint u;
    int n;
    u = (v < 0) ? ~v : v;
    n = 0;
    for (int step = 32; step > 0; step = step / 2)
      if ((u >>> step) != 0) begin
        u = u >>> step;
        n += step;
      end
    return n + int'(u);
  endfunction

  function automatic longint rnd(longint v, int s);
    /* verilator no_inline_task */
    if (s <= 0) begin
      if (v == 0)
        return 0;
      if (-s > 61 || (((v < 0) ? ~v : v) >>> (61 + s)) != 0)
        return (v < 0) ? -BIG : BIG;
      return v <<< -s;
    end
    if (s > 62)
      return 0;
    return (v + (64'sd1 <<< (s - 1)) - ((v < 0) ? 64'sd1 : 64'sd0)) >>> s;
  endfunction

  function automatic longint shl(longint v, int k);
    /* verilator no_inline_task */
    return rnd(v, -k);
  endfunction

  function automatic longint sat(longint v, int n);
    /* verilator no_inline_task */
    longint hi;
    hi = (64'sd1 <<< (n - 1)) - 1;
    if (v > hi)
      return hi;
    if (v < -hi - 1)
      return -hi - 1;
    return v;
  endfunction

  function automatic longint usat(longint v, int n);
    /* verilator no_inline_task */
    longint hi;
    hi = (64'sd1 <<< n) - 1;
    if (v > hi)
      return hi;
    if (v < 0)
      return 0;
    return v;
  endfunction

  function automatic int seed_entry(int k);
    /* verilator no_inline_task */
    longint unsigned q;
    q = (64'd1 << 32) / longint'(32832 + 128 * k);
    return int'((q + 1) >> 1);
  endfunction

  function automatic void reciprocal(input longint v, input int f, output int rm, output int re);
    /* verilator no_inline_task */
    int n;
    longint a;
    longint seed;
    longint t;
    longint u;
    n = bitlen(v);
    a = rnd(v, n - 16);
    if (a > 65535)
      a = 65535;
    seed = seed_entry(int'((a >> 7) & 255));
    t = a * seed;
    u = (64'sd1 <<< 32) - t;
    t = rnd(seed * u, 32);
    rm = int'((t > 32767) ? 32767 : t);
    re = f - 14 - n;
  endfunction

  function automatic int negate12(int v);
    /* verilator no_inline_task */
    return (v == -2048) ? 2047 : -v;
  endfunction

  // CONFIGURATION AND STATE

  function automatic burst_cfg_t cfg_decode(bit [25:0] code, bit [31:0] cfg_word);
    /* verilator no_inline_task */
    burst_cfg_t cfg;
    cfg.code = code;
    cfg.m = int'(cfg_word[3:0]);
    if (cfg.m < 4)
      cfg.m = 4;
    if (cfg.m > 8)
      cfg.m = 8;
    cfg.scale = int'(cfg_word[15:8]);
    cfg.pe = int'(cfg_word[20:16]);
    cfg.carry = cfg_word[24];
    return cfg;
  endfunction

  function automatic void state_fresh(output ctx_state_t s, input int pe);
    /* verilator no_inline_task */
    for (int i = 0; i < TAPS; i++) begin
      for (int j = 0; j < TAPS; j++)
        s.mant[i][j] = (i == j) ? 16384 : 0;
      s.expo[i] = pe;
      s.w[i] = 0;
    end
    s.valid = 1'b0;
  endfunction

  function automatic void state_reset(output ctx_state_t s);
    /* verilator no_inline_task */
    state_fresh(s, 15);
  endfunction

  // REGRESSOR

  function automatic void regressor(input logic [63:0] words [148], input int n, output int x [16]);
    /* verilator no_inline_task */
    for (int t = 0; t < 4; t++) begin
      int s;
      int i0;
      int q0;
      int i1;
      int q1;
      logic [63:0] word;
      s = n - 1 + t;
      word = words[s];
      i0 = int'(signed'(word[11:0]));
      q0 = int'(signed'(word[23:12]));
      i1 = int'(signed'(word[35:24]));
      q1 = int'(signed'(word[47:36]));
      case (s % 4)
        0: begin
          x[4*t] = i0;
          x[4*t+1] = q0;
          x[4*t+2] = i1;
          x[4*t+3] = q1;
        end
        1: begin
          x[4*t] = q0;
          x[4*t+1] = negate12(i0);
          x[4*t+2] = q1;
          x[4*t+3] = negate12(i1);
        end
        2: begin
          x[4*t] = negate12(i0);
          x[4*t+1] = negate12(q0);
          x[4*t+2] = negate12(i1);
          x[4*t+3] = negate12(q1);
        end
        default: begin
          x[4*t] = negate12(q0);
          x[4*t+1] = i0;
          x[4*t+2] = negate12(q1);
          x[4*t+3] = i1;
        end
      endcase
    end
  endfunction

  // ONE UPDATE

  // Steps 1 to 7: Px, denominator, reciprocal, gain, a priori error and the weight write.
  function automatic void update_gain(inout ctx_state_t s, input int x [16], input int m, input bit directed,
                                      input int reference, output update_trace_t tr);
    /* verilator no_inline_task */
    longint yacc;

    // phase A
    for (int i = 0; i < TAPS; i++) begin
      int h;
      tr.sa[i] = 0;
      for (int j = 0; j < TAPS; j++)
        tr.sa[i] += longint'(s.mant[i][j]) * longint'(x[j]);
      h = bitlen(tr.sa[i]) - 15;
      tr.pm[i] = int'(sat(rnd(tr.sa[i], h), 16));
      tr.pe[i] = s.expo[i] - 40 + h;
    end

    // denominator
    tr.a = (64'sd1 <<< 24) - (64'sd1 <<< (24 - m));
    for (int i = 0; i < TAPS; i++)
      tr.a = sat(tr.a + sat(shl(longint'(x[i]) * tr.pm[i], tr.pe[i] + 13), 48), 48);
    if (tr.a < (64'sd1 <<< 16))
      tr.a = 64'sd1 <<< 16;

    // reciprocal and gain
    reciprocal(tr.a, 24, tr.rm, tr.re);
    for (int i = 0; i < TAPS; i++) begin
      tr.km[i] = int'(sat(rnd(longint'(tr.rm) * tr.pm[i], 15), 16));
      tr.ke[i] = tr.pe[i] + tr.re + 15;
    end

    // a priori output and error
    yacc = 0;
    for (int j = 0; j < TAPS; j++)
      yacc += longint'(x[j]) * longint'(s.w[j]);
    tr.y = int'(sat(rnd(yacc, 11), 20));
    if (directed)
      tr.d = (tr.y >= 0) ? 32768 : -32768;
    else
      tr.d = reference;
    tr.err = int'(sat(longint'(tr.d) - tr.y, 20));

    // weights
    for (int j = 0; j < TAPS; j++)
      s.w[j] = int'(sat(longint'(s.w[j]) + shl(longint'(tr.km[j]) * tr.err, tr.ke[j]), 20));
  endfunction

  function automatic longint lambda_divide(longint dw, int m);
    /* verilator no_inline_task */
    longint l1;
    longint l2;
    l1 = sat(dw + rnd(dw, m), 40);
    l2 = sat(l1 + rnd(l1, 2 * m), 40);
    return sat(l2 + rnd(l2, 4 * m), 40);
  endfunction

  function automatic void row_renorm(input longint row [16], input int expo, output int mant [16],
                                     output int expo_new);
    /* verilator no_inline_task */
    int b;
    int h;
    b = 0;
    for (int j = 0; j < TAPS; j++)
      if (bitlen(row[j]) > b)
        b = bitlen(row[j]);
    h = b - 15;
    expo_new = expo - 8 + h;
    if (expo_new < 0) begin
      h = h - expo_new;
      expo_new = 0;
    end
    if (expo_new > 31) begin
      h = h - (expo_new - 31);
      expo_new = 31;
    end
    for (int j = 0; j < TAPS; j++)
      mant[j] = int'(sat(rnd(row[j], h), 16));
  endfunction

  // Steps 9 and 10. Every lower element comes from the old upper element of the other row.
  function automatic void update_p(inout ctx_state_t s, input int m, input update_trace_t tr);
    /* verilator no_inline_task */
    int mant_new [16][16];
    int expo_new [16];
    for (int i = 0; i < TAPS; i++) begin
      longint row [16];
      int row_mant [16];
      for (int j = 0; j < TAPS; j++) begin
        longint pw;
        longint qw;
        if (j >= i)
          pw = longint'(s.mant[i][j]) <<< 8;
        else
          pw = sat(shl(s.mant[j][i], s.expo[j] - s.expo[i] + 8), 40);
        qw = sat(shl(longint'(tr.km[i]) * tr.pm[j], tr.ke[i] + tr.pe[j] - s.expo[i] + 37), 40);
        row[j] = lambda_divide(sat(pw - qw, 40), m);
      end
      row_renorm(row, s.expo[i], row_mant, expo_new[i]);
      mant_new[i] = row_mant;
    end
    s.mant = mant_new;
    s.expo = expo_new;
  endfunction

  function automatic void rls_update(inout ctx_state_t s, input int x [16], input int m, input bit directed,
                                     input int reference, output update_trace_t tr);
    /* verilator no_inline_task */
    update_gain(s, x, m, directed, reference, tr);
    update_p(s, m, tr);
  endfunction

  // TRAINING

  function automatic int training_symbol(int u);
    /* verilator no_inline_task */
    if (u < 26)
      return 61 + u;
    if (u < 84)
      return 87 + (u - 26);
    return 60 - (u - 84);
  endfunction

  function automatic int training_reference(bit [25:0] code, int u);
    /* verilator no_inline_task */
    return code[u] ? -32768 : 32768;
  endfunction

  function automatic void train_burst(input logic [63:0] words [148], input burst_cfg_t cfg,
                                      inout ctx_state_t s, output filter_job_t job);
    /* verilator no_inline_task */
    longint ep;
    longint ep_floor;
    int rm;
    int re;
    if (!(cfg.carry && s.valid))
      state_fresh(s, cfg.pe);
    ep = 0;

    // updates
    for (int u = 0; u < UPDATES; u++) begin
      int x [16];
      update_trace_t tr;
      regressor(words, training_symbol(u), x);
      rls_update(s, x, cfg.m, u >= 26, (u < 26) ? training_reference(cfg.code, u) : 0, tr);
      if (u >= 26)
        ep = usat(ep + longint'(tr.err) * tr.err, 48);
    end
    s.valid = 1'b1;

    // demapper factor
    ep_floor = (ep < (64'sd1 <<< 20)) ? (64'sd1 <<< 20) : ep;
    reciprocal(ep_floor, 30, rm, re);
    job.w = s.w;
    job.fm = longint'(cfg.scale) * rm;
    job.fe = re;
    job.ep = ep;
  endfunction

  // FILTER

  function automatic int data_symbol(int q);
    /* verilator no_inline_task */
    return (q < 58) ? 3 + q : 29 + q;
  endfunction

  function automatic void filter_llrs(input logic [63:0] words [148], input filter_job_t job,
                                      output int llr [116]);
    /* verilator no_inline_task */
    for (int q = 0; q < DATA_SYMBOLS; q++) begin
      int x [16];
      longint acc;
      longint yf;
      regressor(words, data_symbol(q), x);
      acc = 0;
      for (int j = 0; j < TAPS; j++)
        acc += longint'(x[j]) * longint'(job.w[j]);
      yf = sat(rnd(acc, 11), 20);
      llr[q] = int'(sat(shl(yf * job.fm, job.fe - 15), 6));
    end
  endfunction

  function automatic void pack_beats(input int llr [116], output logic [95:0] beats [8]);
    /* verilator no_inline_task */
    for (int b = 0; b < 8; b++) begin
      beats[b] = '0;
      for (int k = 0; k < 16; k++)
        if (16 * b + k < DATA_SYMBOLS)
          beats[b][6*k +: 6] = llr[16*b + k][5:0];
    end
  endfunction

  function automatic void filter_burst(input logic [63:0] words [148], input filter_job_t job,
                                       output logic [95:0] beats [8]);
    /* verilator no_inline_task */
    int llr [116];
    filter_llrs(words, job, llr);
    pack_beats(llr, beats);
  endfunction

  // PRNG

  function automatic longint unsigned next_seed(inout longint unsigned state);
    /* verilator no_inline_task */
    longint unsigned z;
    state = state + 64'h9E37_79B9_7F4A_7C15;
    z = state;
    z = (z ^ (z >> 30)) * 64'hBF58_476D_1CE4_E5B9;
    z = (z ^ (z >> 27)) * 64'h94D0_49BB_1331_11EB;
    return z ^ (z >> 31);
  endfunction

  function automatic real uniform(inout longint unsigned state);
    /* verilator no_inline_task */
    return real'(next_seed(state) >> 11) / 9007199254740992.0;
  endfunction

  function automatic int random_sign(inout longint unsigned state);
    /* verilator no_inline_task */
    longint unsigned z;
    z = next_seed(state);
    return z[40] ? -1 : 1;
  endfunction

  function automatic void gaussian_pair(inout longint unsigned state, output real a, output real b);
    /* verilator no_inline_task */
    real radius;
    real angle;
    radius = $sqrt(-2.0 * $ln(1.0 - uniform(state)));
    angle = 2.0 * PI * uniform(state);
    a = radius * $cos(angle);
    b = radius * $sin(angle);
  endfunction

  // BURST GENERATOR

  localparam int PAD_BEFORE = 8;
  localparam int PAD_AFTER = 4;
  localparam int PADDED = PAD_BEFORE + SYMBOLS + PAD_AFTER;
  localparam int PULSE_HALF = 8;  // phase pulse tabulated over +-4 symbols in half-symbol steps

  function automatic real normal_cdf(real x);
    /* verilator no_inline_task */
    real t;
    real z;
    real tail;
    z = (x < 0.0) ? -x : x;
    t = 1.0 / (1.0 + 0.2316419 * z);
    tail = 0.3989422804014327 * $exp(-0.5 * z * z) *
           (t * (0.319381530 + t * (-0.356563782 + t * (1.781477937 + t * (-1.821255978 + t * 1.330274429)))));
    return (x < 0.0) ? tail : 1.0 - tail;
  endfunction

  // Integral of the normal distribution function, x Phi(x) + phi(x).
  function automatic real normal_cdf_integral(real x);
    /* verilator no_inline_task */
    return x * normal_cdf(x) + 0.3989422804014327 * $exp(-0.5 * x * x);
  endfunction

  // GMSK phase pulse q(t) for BT = 0.3, rising from 0 to 1/2 around t = 0 (t in symbols).
  function automatic real gmsk_phase_pulse(real t);
    /* verilator no_inline_task */
    real alpha;
    alpha = 2.0 * PI * 0.3 / $sqrt($ln(2.0));
    return (normal_cdf_integral(alpha * (t + 0.5)) - normal_cdf_integral(alpha * (t - 0.5))) / (2.0 * alpha);
  endfunction

  // Samples at half-symbol steps from symbol -PAD_BEFORE, phase 0 of symbol n at index 2 (n + PAD_BEFORE).
  // Symbol k's frequency pulse is centred half a symbol before symbol k's phase-0 sample, so a quarter-turn
  // derotation of symbol n leaves roughly b(n) b(-PAD_BEFORE) times the carrier phasor.
  function automatic void gmsk_waveform(input int b [PADDED], input real phase0, input real pulse [2*PULSE_HALF+1],
                                        output real re [2*PADDED], output real im [2*PADDED]);
    for (int i = 0; i < 2 * PADDED; i++) begin
      real theta;
      theta = phase0;
      for (int k = 1; k < PADDED; k++) begin
        int a;
        int offset;
        a = b[k] * b[k-1];
        offset = i - 2 * k + 1;
        if (offset > PULSE_HALF)
          theta += a * PI / 2.0;
        else if (offset >= -PULSE_HALF)
          theta += a * PI * pulse[offset + PULSE_HALF];
      end
      re[i] = $cos(theta);
      im[i] = $sin(theta);
    end
  endfunction

  function automatic int quantize12(real v);
    /* verilator no_inline_task */
    if (v > 2047.0)
      return 2047;
    if (v < -2048.0)
      return -2048;
    return int'(v);
  endfunction

  function automatic void gen_burst(input longint unsigned seed, input scenario_t sc, input bit [25:0] code,
                                    output logic [63:0] words [148], output int symbols [148]);
    /* verilator no_inline_task */
    longint unsigned state;
    longint unsigned channel_state;
    real pulse [2*PULSE_HALF+1];
    int b [PADDED];
    int bi [PADDED];
    real sig_re [2*PADDED];
    real sig_im [2*PADDED];
    real int_re [2*PADDED];
    real int_im [2*PADDED];
    real h_re [3];
    real h_im [3];
    real energy;
    real phase_desired;
    real phase_interferer;
    real interferer_gain;
    real interferer_power;
    real noise_sigma;
    real gain;
    int taps;

    state = seed;
    channel_state = (sc.channel_seed != 0) ? sc.channel_seed : next_seed(state);
    taps = (sc.taps < 1) ? 1 : (sc.taps > 3) ? 3 : sc.taps;
    for (int j = 0; j <= 2 * PULSE_HALF; j++)
      pulse[j] = gmsk_phase_pulse(real'(j - PULSE_HALF) / 2.0);

    // symbols
    // The first padded symbol is held at +1, so the derotated signal has the sign of b in every burst and
    // weights carried from an earlier burst of the same channel still fit.
    for (int k = 0; k < PADDED; k++) begin
      int n;
      n = k - PAD_BEFORE;
      if (k == 0)
        b[k] = 1;
      else if (n >= 61 && n <= 86)
        b[k] = code[n - 61] ? -1 : 1;
      else
        b[k] = random_sign(state);
      bi[k] = random_sign(state);
    end
    for (int n = 0; n < SYMBOLS; n++)
      symbols[n] = b[n + PAD_BEFORE];

    // channel, carrier and interferer phase
    phase_desired = 2.0 * PI * uniform(channel_state);
    phase_interferer = 2.0 * PI * uniform(channel_state);
    energy = 0.0;
    for (int l = 0; l < 3; l++) begin
      real tap_power;
      gaussian_pair(channel_state, h_re[l], h_im[l]);
      tap_power = (l < taps) ? $pow(0.5, real'(l)) : 0.0;
      h_re[l] *= $sqrt(tap_power / 2.0);
      h_im[l] *= $sqrt(tap_power / 2.0);
      energy += h_re[l] * h_re[l] + h_im[l] * h_im[l];
    end
    for (int l = 0; l < 3; l++) begin
      h_re[l] /= $sqrt(energy);
      h_im[l] /= $sqrt(energy);
    end

    // modulation
    gmsk_waveform(b, phase_desired, pulse, sig_re, sig_im);
    interferer_power = (sc.sir_db >= 99.0) ? 0.0 : $pow(10.0, -sc.sir_db / 10.0);
    if (interferer_power > 0.0)
      gmsk_waveform(bi, phase_interferer, pulse, int_re, int_im);
    interferer_gain = $sqrt(interferer_power);
    noise_sigma = $sqrt($pow(10.0, -sc.snr_db / 10.0) / 2.0);
    gain = sc.level * 2048.0 / $sqrt(1.0 + interferer_power + 2.0 * noise_sigma * noise_sigma);

    // channel, interferer, noise and quantization
    for (int n = 0; n < SYMBOLS; n++) begin
      int field [4];
      for (int phase = 0; phase < 2; phase++) begin
        int i;
        real acc_re;
        real acc_im;
        real noise_re;
        real noise_im;
        i = 2 * (n + PAD_BEFORE) + phase;
        acc_re = 0.0;
        acc_im = 0.0;
        for (int l = 0; l < taps; l++) begin
          acc_re += h_re[l] * sig_re[i - 2*l] - h_im[l] * sig_im[i - 2*l];
          acc_im += h_re[l] * sig_im[i - 2*l] + h_im[l] * sig_re[i - 2*l];
        end
        if (interferer_power > 0.0) begin
          acc_re += interferer_gain * int_re[i];
          acc_im += interferer_gain * int_im[i];
        end
        gaussian_pair(state, noise_re, noise_im);
        acc_re += noise_sigma * noise_re;
        acc_im += noise_sigma * noise_im;
        field[2*phase] = quantize12(gain * acc_re);
        field[2*phase+1] = quantize12(gain * acc_im);
      end
      words[n] = {16'h0000, field[3][11:0], field[2][11:0], field[1][11:0], field[0][11:0]};
    end
  endfunction

  // DOUBLE-PRECISION RLS

  // The same regressor, order and references in floating point. P is kept symmetric by building the lower
  // triangle from the upper one, as the fixed-point update does.
  function automatic void train_burst_real(input logic [63:0] words [148], input burst_cfg_t cfg,
                                           inout real_state_t s);
    /* verilator no_inline_task */
    real lambda;
    lambda = 1.0 - $pow(2.0, -real'(cfg.m));
    if (!(cfg.carry && s.valid)) begin
      for (int i = 0; i < TAPS; i++) begin
        for (int j = 0; j < TAPS; j++)
          s.p[i][j] = (i == j) ? $pow(2.0, real'(cfg.pe - 15)) : 0.0;
        s.w[i] = 0.0;
      end
    end

    for (int u = 0; u < UPDATES; u++) begin
      int xi [16];
      real x [16];
      real px [16];
      real alpha;
      real y;
      real d;
      regressor(words, training_symbol(u), xi);
      for (int j = 0; j < TAPS; j++)
        x[j] = real'(xi[j]) / 2048.0;
      alpha = lambda;
      y = 0.0;
      for (int i = 0; i < TAPS; i++) begin
        px[i] = 0.0;
        for (int j = 0; j < TAPS; j++)
          px[i] += s.p[i][j] * x[j];
        alpha += x[i] * px[i];
        y += s.w[i] * x[i];
      end
      if (u < 26)
        d = cfg.code[u] ? -1.0 : 1.0;
      else
        d = (y >= 0.0) ? 1.0 : -1.0;
      for (int i = 0; i < TAPS; i++)
        s.w[i] += px[i] / alpha * (d - y);
      for (int i = 0; i < TAPS; i++)
        for (int j = i; j < TAPS; j++) begin
          s.p[i][j] = (s.p[i][j] - px[i] * px[j] / alpha) / lambda;
          s.p[j][i] = s.p[i][j];
        end
    end
    s.valid = 1'b1;
  endfunction

endpackage
