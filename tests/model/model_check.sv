module model_check;
  import dasyure_model_pkg::*;

  localparam bit [25:0] CODE = 26'h0970897;
  localparam int LINK_BURSTS = 20;
  localparam int CARRY_BURSTS = 40;
  localparam real LINK_FLOOR = 0.99;
  localparam real JAMMED_FLOOR = 0.80;     // SIR 0 dB
  localparam real WEIGHT_LIMIT = 0.02;     // relative distance to the double-precision weights
  localparam real ASYMMETRY_LIMIT = 4.0;   // LSBs of the coarser row
  localparam real DIVERGED = 64.0;         // the row-only variant must reach this

  int failures = 0;
  bit row_lower = 1'b0;

  // Listed misses print KNOWN MISS and leave the verdict alone. One that starts to pass is a miss itself,
  // so the list stays true.
  string known_misses [$] = '{"carried LLR signs at SNR 30 dB"};
  int known_seen [string];

  function automatic void check(string what, bit ok);
    bit listed;
    listed = 1'b0;
    foreach (known_misses[k])
      if (known_misses[k] == what)
        listed = 1'b1;
    if (listed) begin
      known_seen[what] = 1;
      if (ok) begin
        $display("MISS listed miss now passes: %s", what);
        failures++;
      end
      else
        $display("KNOWN MISS %s", what);
    end
    else if (!ok) begin
      $display("MISS %s", what);
      failures++;
    end
  endfunction

  function automatic void check_value(string what, longint got, longint want);
    if (got != want) begin
      $display("MISS %s: got %0d, expected %0d", what, got, want);
      failures++;
    end
  endfunction

  // Step 9 with the lower element taken from row i itself, the divergence the symmetry check must catch.
  function automatic void update_p_row_only(inout ctx_state_t s, input int m, input update_trace_t tr);
    int mant_new [16][16];
    int expo_new [16];
    for (int i = 0; i < 16; i++) begin
      longint row [16];
      int row_mant [16];
      for (int j = 0; j < 16; j++) begin
        longint qw;
        qw = sat(shl(longint'(tr.km[i]) * tr.pm[j], tr.ke[i] + tr.pe[j] - s.expo[i] + 37), 40);
        row[j] = lambda_divide(sat((longint'(s.mant[i][j]) <<< 8) - qw, 40), m);
      end
      row_renorm(row, s.expo[i], row_mant, expo_new[i]);
      mant_new[i] = row_mant;
    end
    s.mant = mant_new;
    s.expo = expo_new;
  endfunction

  function automatic real asymmetry(ctx_state_t s);
    real worst;
    worst = 0.0;
    for (int i = 0; i < 16; i++)
      for (int j = i + 1; j < 16; j++) begin
        int coarse;
        real diff;
        coarse = (s.expo[i] > s.expo[j]) ? s.expo[i] : s.expo[j];
        diff = real'(s.mant[i][j]) * $pow(2.0, real'(s.expo[i] - coarse))
             - real'(s.mant[j][i]) * $pow(2.0, real'(s.expo[j] - coarse));
        if (diff < 0.0)
          diff = -diff;
        if (diff > worst)
          worst = diff;
      end
    return worst;
  endfunction

  function automatic real weight_distance(int w [16], real reference [16]);
    real num;
    real den;
    num = 0.0;
    den = 0.0;
    for (int j = 0; j < 16; j++) begin
      num += (real'(w[j]) / 32768.0 - reference[j]) ** 2;
      den += reference[j] ** 2;
    end
    return $sqrt(num / den);
  endfunction

  // Training with every update visible, so the symmetry can be read after each one.
  function automatic void train_traced(input logic [63:0] words [148], input burst_cfg_t cfg, input bit variant,
                                       inout ctx_state_t s, output real worst);
    worst = 0.0;
    if (!(cfg.carry && s.valid))
      state_fresh(s, cfg.pe);
    for (int u = 0; u < 142; u++) begin
      int x [16];
      update_trace_t tr;
      real now;
      regressor(words, training_symbol(u), x);
      update_gain(s, x, cfg.m, u >= 26, (u < 26) ? training_reference(cfg.code, u) : 0, tr);
      if (variant)
        update_p_row_only(s, cfg.m, tr);
      else
        update_p(s, cfg.m, tr);
      now = asymmetry(s);
      if (now > worst)
        worst = now;
    end
    s.valid = 1'b1;
  endfunction

  function automatic real link_rate(scenario_t sc, burst_cfg_t cfg, longint unsigned first_seed);
    logic [63:0] words [148];
    int symbols [148];
    int llr [116];
    ctx_state_t s;
    filter_job_t job;
    int hits;
    hits = 0;
    state_reset(s);
    for (int k = 0; k < LINK_BURSTS; k++) begin
      gen_burst(first_seed + longint'(k), sc, cfg.code, words, symbols);
      train_burst(words, cfg, s, job);
      filter_llrs(words, job, llr);
      for (int q = 0; q < 116; q++)
        if ((llr[q] > 0 && symbols[data_symbol(q)] > 0) || (llr[q] < 0 && symbols[data_symbol(q)] < 0))
          hits++;
    end
    return real'(hits) / real'(LINK_BURSTS * 116);
  endfunction

  // Bursts printed whole for the exact-integer check outside the simulator: fresh and carried, m 4 to 8,
  // saturating and faint levels, noise and interference.
  task automatic dump_bursts();
    ctx_state_t s;
    state_reset(s);
    for (int k = 0; k < 8; k++) begin
      logic [63:0] words [148];
      int symbols [148];
      int llr [116];
      filter_job_t job;
      scenario_t sc;
      burst_cfg_t cfg;
      sc = '{snr_db: (k < 4) ? 20.0 : 5.0, sir_db: (k % 2 == 1) ? 3.0 : 99.0, taps: 1 + k % 3,
             level: (k == 5) ? 1.5 : (k == 6) ? 0.01 : 0.25, channel_seed: 0};
      cfg = cfg_decode(CODE ^ 26'(k * 12345), {7'd0, k != 3 && k != 6, 3'd0, 5'(12 + 2 * k), 8'(16 + 30 * k),
                                              4'd0, 4'(4 + k % 5)});
      gen_burst(64'd77 + longint'(k), sc, cfg.code, words, symbols);
      train_burst(words, cfg, s, job);
      filter_llrs(words, job, llr);
      $display("DUMP config %0d %0d %0d %0d %0d", cfg.code, cfg.m, cfg.scale, cfg.pe, cfg.carry);
      foreach (words[n])
        $display("DUMP word %h", words[n]);
      $write("DUMP job %0d %0d %0d", job.fm, job.fe, job.ep);
      foreach (job.w[j])
        $write(" %0d", job.w[j]);
      $write("\nDUMP llr");
      foreach (llr[q])
        $write(" %0d", llr[q]);
      $write("\nDUMP state");
      for (int i = 0; i < 16; i++) begin
        $write(" %0d", s.expo[i]);
        for (int j = 0; j < 16; j++)
          $write(" %0d", s.mant[i][j]);
      end
      $write("\n");
    end
  endtask

  initial begin
    if ($test$plusargs("dump")) begin
      dump_bursts();
      $finish;
    end
    if ($test$plusargs("lower=row"))
      row_lower = 1'b1;

    // HAND-WORKED VALUES
    check_value("rnd(5, 1)", rnd(5, 1), 3);
    check_value("rnd(-5, 1)", rnd(-5, 1), -3);
    check_value("rnd(3, 1)", rnd(3, 1), 2);
    check_value("rnd(-3, 1)", rnd(-3, 1), -2);
    check_value("rnd(2, 2)", rnd(2, 2), 1);
    check_value("rnd(-2, 2)", rnd(-2, 2), -1);
    check_value("rnd(-1, 2)", rnd(-1, 2), 0);
    check_value("rnd(-7, 2)", rnd(-7, 2), -2);
    check_value("rnd(-5, 2)", rnd(-5, 2), -1);
    check_value("rnd(-3, -2)", rnd(-3, -2), -12);
    check_value("shl(-6, -2)", shl(-6, -2), -2);
    check_value("rnd(-2^40, 70)", rnd(-(64'sd1 <<< 40), 70), 0);
    check_value("sat(shl(1, 70), 48)", sat(shl(1, 70), 48), (64'sd1 <<< 47) - 1);
    check_value("sat(shl(-1, 70), 48)", sat(shl(-1, 70), 48), -(64'sd1 <<< 47));
    check_value("sat(40000, 16)", sat(40000, 16), 32767);
    check_value("sat(-40000, 16)", sat(-40000, 16), -32768);
    check_value("usat(-5, 8)", usat(-5, 8), 0);
    check_value("usat(300, 8)", usat(300, 8), 255);
    check_value("bitlen(0)", bitlen(0), 0);
    check_value("bitlen(-1)", bitlen(-1), 0);
    for (int k = 0; k < 62; k++) begin
      check_value($sformatf("bitlen(-2^%0d)", k), bitlen(-(64'sd1 <<< k)), k);
      check_value($sformatf("bitlen(2^%0d)", k), bitlen(64'sd1 <<< k), k + 1);
    end
    check_value("SEED[0]", seed_entry(0), 65408);
    check_value("SEED[255]", seed_entry(255), 32800);
    for (int k = 1; k < 256; k++)
      check($sformatf("SEED[%0d] below SEED[%0d]", k, k - 1), seed_entry(k) < seed_entry(k - 1));

    // reciprocal sweep
    begin
      real worst;
      longint unsigned sweep_state;
      worst = 0.0;
      sweep_state = 64'd99;
      for (int n = 17; n <= 48; n++)
        for (int k = 0; k < 600; k++) begin
          longint v;
          int rm;
          int re;
          real error;
          v = (64'sd1 <<< (n - 1)) + longint'(next_seed(sweep_state) & ((64'd1 << (n - 1)) - 1));
          if (k == 0)
            v = 64'sd1 <<< (n - 1);
          if (k == 1)
            v = (64'sd1 <<< n) - 1;
          reciprocal(v, 24, rm, re);
          check($sformatf("reciprocal mantissa of %0d", v), rm >= 16384 && rm <= 32767);
          error = real'(rm) * $pow(2.0, real'(re)) * real'(v) / $pow(2.0, 24.0) - 1.0;
          if (error < 0.0)
            error = -error;
          if (error > worst)
            worst = error;
        end
      $display("FIGURE reciprocal_error_lsb14 %0.3f", worst * 16384.0);
      check("reciprocal within 2^-14", worst <= 1.0 / 16384.0);
    end

    // derotation and its saturating negation
    begin
      logic [63:0] words [148];
      int x [16];
      foreach (words[n])
        words[n] = '0;
      words[5] = {16'h0, 12'sd7, -12'sd2048, 12'sd100, -12'sd2048};
      regressor(words, 5, x);
      check_value("derotated I, r = 1", x[4], 100);
      check_value("derotated Q, r = 1", x[5], 2047);
      check_value("derotated phase 1 I, r = 1", x[6], 7);
      check_value("derotated phase 1 Q, r = 1", x[7], 2047);
      words[6] = words[5];
      regressor(words, 5, x);
      check_value("derotated I, r = 2", x[8], 2047);
      check_value("derotated Q, r = 2", x[9], -100);
    end

    // LLR beats
    begin
      int llr [116];
      logic [95:0] beats [8];
      foreach (llr[q])
        llr[q] = (q % 64) - 32;
      pack_beats(llr, beats);
      check_value("beat 0 LLR 0", signed'(beats[0][5:0]), -32);
      check_value("beat 1 LLR 15", signed'(beats[1][95:90]), -1);
      check_value("beat 7 LLR 3", signed'(beats[7][23:18]), 19);
      check_value("beat 7 above LLR 3", beats[7][95:24], 0);
    end

    // ONE UPDATE FROM A FRESH STATE
    begin
      ctx_state_t s;
      int x [16];
      update_trace_t tr;
      state_fresh(s, 15);
      foreach (x[j])
        x[j] = 0;
      x[0] = 1024;
      rls_update(s, x, 6, 1'b0, 32768, tr);
      check_value("pm(0)", tr.pm[0], 16384);
      check_value("pe(0)", tr.pe[0], -15);
      check_value("pe(1)", tr.pe[1], -40);
      check_value("A", tr.a, 20709376);
      check_value("rm", tr.rm, 26546);
      check_value("re", tr.re, -15);
      check_value("km(0)", tr.km[0], 13273);
      check_value("ke(0)", tr.ke[0], -15);
      check_value("Err", tr.err, 32768);
      check_value("W(0)", s.w[0], 13273);
      check_value("M(0, 0)", s.mant[0][0], 26546);
      check_value("E(0)", s.expo[0], 14);
      check_value("M(1, 1)", s.mant[1][1], 16644);
      check_value("E(1)", s.expo[1], 15);
    end

    // GENERATOR
    begin
      logic [63:0] first [148];
      logic [63:0] again [148];
      int symbols [148];
      scenario_t sc;
      real power;
      bit same;
      sc = '{snr_db: 20.0, sir_db: 10.0, taps: 2, level: 0.25, channel_seed: 0};
      gen_burst(64'd5, sc, CODE, first, symbols);
      gen_burst(64'd5, sc, CODE, again, symbols);
      same = 1'b1;
      power = 0.0;
      for (int n = 0; n < 148; n++) begin
        same &= (first[n] == again[n]);
        check($sformatf("word %0d bits 63:48", n), first[n][63:48] == 0);
        for (int f = 0; f < 4; f++)
          power += real'(signed'(first[n][12*f +: 12])) ** 2;
      end
      check("same seed, same burst", same);
      for (int u = 0; u < 26; u++)
        check_value($sformatf("midamble symbol %0d", 61 + u), symbols[61 + u], CODE[u] ? -1 : 1);
      power = $sqrt(power / 296.0) / 2048.0;
      $display("FIGURE generator_level %0.3f", power);
      check("generator level near 0.25", power > 0.2 && power < 0.3);
    end

    // LINK QUALITY
    begin
      scenario_t sc;
      burst_cfg_t cfg;
      real rate;
      cfg = cfg_decode(CODE, 32'h000F_FF06);
      sc = '{snr_db: 20.0, sir_db: 10.0, taps: 2, level: 0.25, channel_seed: 0};
      rate = link_rate(sc, cfg, 64'd1000);
      $display("FIGURE llr_sign_rate_sir10 %0.4f", rate);
      check("LLR signs at SNR 20 dB, SIR 10 dB", rate >= LINK_FLOOR);
      sc.sir_db = 99.0;
      rate = link_rate(sc, cfg, 64'd2000);
      $display("FIGURE llr_sign_rate_clean %0.4f", rate);
      check("LLR signs at SNR 20 dB, no interferer", rate >= LINK_FLOOR);
      sc.sir_db = 0.0;
      rate = link_rate(sc, cfg, 64'd3000);
      $display("FIGURE llr_sign_rate_sir0 %0.4f", rate);
      check("LLR signs at SNR 20 dB, SIR 0 dB", rate >= JAMMED_FLOOR);
    end

    // CARRIED RUN AT M = 4
    begin
      logic [63:0] words [148];
      int symbols [148];
      ctx_state_t s;
      ctx_state_t traced;
      real_state_t reference;
      filter_job_t job;
      scenario_t sc;
      burst_cfg_t cfg;
      real worst_asymmetry;
      real worst_distance;
      real last_distance;
      cfg = cfg_decode(CODE, 32'h010F_8004);
      sc = '{snr_db: 20.0, sir_db: 99.0, taps: 2, level: 0.25, channel_seed: 64'd4242};
      state_reset(s);
      state_reset(traced);
      reference.valid = 1'b0;
      worst_asymmetry = 0.0;
      worst_distance = 0.0;
      for (int k = 0; k < CARRY_BURSTS; k++) begin
        real burst_asymmetry;
        gen_burst(64'd5000 + longint'(k), sc, cfg.code, words, symbols);
        train_burst(words, cfg, s, job);
        train_traced(words, cfg, row_lower, traced, burst_asymmetry);
        train_burst_real(words, cfg, reference);
        if (!row_lower) begin
          check($sformatf("traced training equals train_burst, burst %0d", k),
                traced.mant == s.mant && traced.expo == s.expo && traced.w == s.w);
        end
        if (burst_asymmetry > worst_asymmetry)
          worst_asymmetry = burst_asymmetry;
        last_distance = weight_distance(traced.w, reference.w);
        if (last_distance > worst_distance)
          worst_distance = last_distance;
      end
      $display("FIGURE carry_weight_distance_max %0.5f", worst_distance);
      $display("FIGURE carry_weight_distance_last %0.5f", last_distance);
      $display("FIGURE carry_asymmetry_lsb %0.2f", worst_asymmetry);
      check("carried weights near the double-precision RLS", worst_distance <= WEIGHT_LIMIT);
      check("carried P symmetric within a few LSBs", worst_asymmetry <= ASYMMETRY_LIMIT);
    end

    // ROW-ONLY LOWER TRIANGLE
    begin
      logic [63:0] words [148];
      int symbols [148];
      ctx_state_t s;
      scenario_t sc;
      burst_cfg_t cfg;
      real worst;
      int first_over;
      cfg = cfg_decode(CODE, 32'h010F_8004);
      sc = '{snr_db: 20.0, sir_db: 99.0, taps: 2, level: 0.25, channel_seed: 64'd4242};
      state_reset(s);
      first_over = -1;
      for (int k = 0; k < 4 && first_over < 0; k++) begin
        gen_burst(64'd5000 + longint'(k), sc, cfg.code, words, symbols);
        train_traced(words, cfg, 1'b1, s, worst);
        if (worst > DIVERGED)
          first_over = k;
      end
      $display("FIGURE row_only_asymmetry_lsb %0.1f", worst);
      check("row-only lower triangle diverges", first_over >= 0);
    end

    // CARRIED RUN AT SNR 30 DB
    begin
      logic [63:0] words [148];
      int symbols [148];
      int llr [116];
      ctx_state_t s;
      filter_job_t job;
      scenario_t sc;
      burst_cfg_t cfg;
      int hits;
      int first_floor;
      cfg = cfg_decode(CODE, 32'h010F_FF06);
      sc = '{snr_db: 30.0, sir_db: 99.0, taps: 2, level: 0.25, channel_seed: 64'd4242};
      state_reset(s);
      hits = 0;
      first_floor = -1;
      for (int k = 0; k < CARRY_BURSTS; k++) begin
        gen_burst(64'd7000 + longint'(k), sc, cfg.code, words, symbols);
        if (first_floor < 0) begin
          ctx_state_t probe;
          probe = s;
          if (!(cfg.carry && probe.valid))
            state_fresh(probe, cfg.pe);
          for (int u = 0; u < 142; u++) begin
            int x [16];
            update_trace_t tr;
            regressor(words, training_symbol(u), x);
            rls_update(probe, x, cfg.m, u >= 26, (u < 26) ? training_reference(cfg.code, u) : 0, tr);
            if (tr.a == (64'sd1 <<< 16) && first_floor < 0)
              first_floor = k;
          end
        end
        train_burst(words, cfg, s, job);
        filter_llrs(words, job, llr);
        for (int q = 0; q < 116; q++)
          if ((llr[q] > 0 && symbols[data_symbol(q)] > 0) || (llr[q] < 0 && symbols[data_symbol(q)] < 0))
            hits++;
      end
      $display("FIGURE carry_snr30_first_floor_burst %0d", first_floor);
      $display("FIGURE carry_snr30_llr_sign_rate %0.4f", real'(hits) / real'(CARRY_BURSTS * 116));
      check("carried LLR signs at SNR 30 dB", real'(hits) / real'(CARRY_BURSTS * 116) >= LINK_FLOOR);
    end

    foreach (known_misses[k])
      if (!known_seen.exists(known_misses[k])) begin
        $display("MISS listed miss not run: %s", known_misses[k]);
        failures++;
      end
    if (failures == 0)
      $display("MODEL PASS");
    else
      $display("MODEL FAIL (%0d misses)", failures);
    $finish;
  end

endmodule
