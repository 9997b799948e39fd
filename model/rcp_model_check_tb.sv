// ----------------------------------------------------------------------------
// rcp_model_check_tb.sv : model checks against exact arithmetic
// ----------------------------------------------------------------------------

module rcp_model_check_tb;

  import rcp_model_pkg::*;

  localparam real PI     = 3.14159265358979323846;
  localparam real ROUND  = 0.70710678118654752;   // complex rounding error
  localparam int  FRAMES = 20;

  string           bad;
  int              failures;
  longint unsigned random_state;

  // Cube under construction as real numbers, [pulse][antenna][range]
  real             cube_i [64][4][64];
  real             cube_q [64][4][64];
  logic [31:0]     cube   [64][4][64];
  logic [63:0]     report   [$];
  logic [63:0]     readback [$];

  // ==========================================================================
  // Stimulus helpers
  // ==========================================================================

  function automatic real uniform();
    random_state ^= random_state >> 12;
    random_state ^= random_state << 25;
    random_state ^= random_state >> 27;
    return real'((random_state * 64'h2545_F491_4F6C_DD1D) >> 11) / 9007199254740992.0;
  endfunction

  function automatic real gaussian();
    real sum;
    sum = 0.0;
    for (int n = 0; n < 12; n++)
      sum += uniform();
    return sum - 6.0;
  endfunction

  function automatic logic [15:0] to16(real value);
    return 16'(clamp(round_away(value), -32768, 32767));
  endfunction

  function automatic void clear_cube(real sigma);
    int p;
    int a;
    int r;
    for (int index = 0; index < 16384; index++) begin
      p = index >> 8;
      a = (index >> 6) & 3;
      r = index & 63;
      cube_i[p][a][r] = sigma * gaussian();
      cube_q[p][a][r] = sigma * gaussian();
    end
  endfunction

  function automatic void pack_cube();
    int p;
    int a;
    int r;
    for (int index = 0; index < 16384; index++) begin
      p = index >> 8;
      a = (index >> 6) & 3;
      r = index & 63;
      cube[p][a][r] = {to16(cube_q[p][a][r]), to16(cube_i[p][a][r])};
    end
  endfunction

  // Plane wave from beam angle "angle" in Doppler bin d, range bin r, seen
  // through antenna gains and phase errors.
  function automatic void add_target(int d, int r, real amplitude, real angle, real phase,
                                     real gain [4], real skew [4]);
    real turn;
    int  p;
    int  a;
    for (int index = 0; index < 256; index++) begin
      p    = index >> 2;
      a    = index & 3;
      turn = skew[a] + 2.0 * PI * (real'(a) * angle / 32.0 + real'(d * p) / 64.0) + phase;
      cube_i[p][a][r] += amplitude * gain[a] * $cos(turn);
      cube_q[p][a][r] += amplitude * gain[a] * $sin(turn);
    end
  endfunction

  function automatic void fail(string text);
    failures++;
    $display("FAIL %s", text);
  endfunction

  function automatic real magnitude_of(real value);
    return (value < 0.0) ? -value : value;
  endfunction

  function automatic int signed5(logic [4:0] value);
    return int'($signed(value));
  endfunction

  // ==========================================================================
  // 1 FFT against a windowed DFT in double precision
  // ==========================================================================

  // Error bound of one output, complex magnitude, for input peak magnitude X:
  // window rounding and the three stage roundings add ROUND each; a twiddle
  // quantized by up to ROUND adds |input| x ROUND / 16384 in stages 0 and 1;
  // the window coefficients (63 within 0.5, win[32] off by 1) add at most
  // X x 32.5 / (64 x 65536). No stage saturates while X stays below 23,000.
  function automatic real fft_bound(real peak);
    real stage0_in;
    real stage1_in;
    stage0_in = peak + ROUND;
    stage1_in = stage0_in * (1.0 + ROUND / 16384.0) + ROUND;
    return 4.0 * ROUND + (stage0_in + stage1_in) * ROUND / 16384.0 + peak * 32.5 / (64.0 * 65536.0);
  endfunction

  task automatic check_fft();
    rcp_model    model;
    rcp_config_t cfg;
    real         cosine [64];
    real         sine   [64];
    real         hann   [64];
    real         x_i    [64];
    real         x_q    [64];
    real         reference_i;
    real         reference_q;
    real         model_i;
    real         model_q;
    real         peak;
    real         bound;
    real         error;
    real         worst;
    real         worst_bound;
    real         amplitude;
    real         frequency;
    real         phase;
    logic [31:0] word;
    int          a;
    int          r;
    int          d;
    int          over;

    model = new();
    cfg   = rcp_config_reset();
    for (int n = 0; n < 64; n++) begin
      cosine[n] = $cos(2.0 * PI * real'(n) / 64.0);
      sine[n]   = $sin(2.0 * PI * real'(n) / 64.0);
      hann[n]   = 0.5 * (1.0 - cosine[n]);
    end

    for (int frame = 0; frame < 2; frame++) begin

      // frame 0 random, frame 1 one tone in every range bin and antenna
      clear_cube(0.0);
      for (int column = 0; column < 256; column++) begin
        a         = column >> 6;
        r         = column & 63;
        amplitude = 2000.0 + 21000.0 * uniform();
        frequency = real'(r) + ((a >= 2) ? uniform() - 0.5 : 0.0);
        phase     = 2.0 * PI * uniform();
        for (int p = 0; p < 64; p++) begin
          if (frame == 0) begin
            cube_i[p][a][r] = $floor(32768.0 * uniform()) - 16384.0;
            cube_q[p][a][r] = $floor(32768.0 * uniform()) - 16384.0;
          end
          else begin
            cube_i[p][a][r] = amplitude * $cos(2.0 * PI * frequency * real'(p) / 64.0 + phase);
            cube_q[p][a][r] = amplitude * $sin(2.0 * PI * frequency * real'(p) / 64.0 + phase);
          end
        end
      end
      pack_cube();
      model.run_frame(cube, cfg, report, readback);

      // The reference sees one sample off by 1,000 when the check is meant to fail.
      if (bad == "fft" && frame == 0)
        cube[32][1][7][15:0] = cube[32][1][7][15:0] + 16'd1000;

      worst       = 0.0;
      worst_bound = 0.0;
      over        = 0;
      for (int index = 0; index < 16384; index++) begin
        a = index >> 12;
        r = (index >> 6) & 63;
        d = index & 63;
        if (d == 0) begin
          peak = 0.0;
          for (int p = 0; p < 64; p++) begin
            x_i[p] = real'(signed16(cube[p][a][r][15:0]));
            x_q[p] = real'(signed16(cube[p][a][r][31:16]));
            if ($sqrt(x_i[p] * x_i[p] + x_q[p] * x_q[p]) > peak)
              peak = $sqrt(x_i[p] * x_i[p] + x_q[p] * x_q[p]);
          end
          bound = fft_bound(peak);
        end
        reference_i = 0.0;
        reference_q = 0.0;
        for (int p = 0; p < 64; p++) begin
          reference_i += hann[p] * (x_i[p] * cosine[(p * d) & 63] + x_q[p] * sine[(p * d) & 63]);
          reference_q += hann[p] * (x_q[p] * cosine[(p * d) & 63] - x_i[p] * sine[(p * d) & 63]);
        end
        reference_i /= 64.0;
        reference_q /= 64.0;
        word    = model.doppler[d][a][r];
        model_i = real'(signed16(word[15:0]));
        model_q = real'(signed16(word[31:16]));
        error   = $sqrt((model_i - reference_i) ** 2 + (model_q - reference_q) ** 2);
        if (error > worst) begin
          worst       = error;
          worst_bound = bound;
        end
        if (error > bound) begin
          over++;
          if (over <= 4)
            fail($sformatf("fft frame %0d antenna %0d range %0d bin %0d error %0.3f over bound %0.3f",
                           frame, a, r, d, error, bound));
        end
      end
      $display("fft frame %0d: largest error %0.3f LSB, bound there %0.3f LSB, %0d outputs over bound",
               frame, worst, worst_bound, over);
    end
  endtask

  // ==========================================================================
  // 2 Beam of a plane wave
  // ==========================================================================

  // Nearest beam in exact arithmetic: the m that maximizes the power of the
  // ideal 4-antenna response to a wave from "angle", as a signed beam angle.
  function automatic int exact_beam(real angle);
    real sum_i;
    real sum_q;
    real power;
    real best_power;
    int  best;
    best       = 0;
    best_power = -1.0;
    for (int m = 0; m < 32; m++) begin
      sum_i = 0.0;
      sum_q = 0.0;
      for (int a = 0; a < 4; a++) begin
        sum_i += $cos(2.0 * PI * real'(a) * (angle - real'(m)) / 32.0);
        sum_q += $sin(2.0 * PI * real'(a) * (angle - real'(m)) / 32.0);
      end
      power = sum_i * sum_i + sum_q * sum_q;
      if (power > best_power + 1.0e-9) begin
        best_power = power;
        best       = m;
      end
    end
    return (best >= 16) ? best - 32 : best;
  endfunction

  function automatic rcp_config_t target_config();
    rcp_config_t cfg;
    cfg                 = rcp_config_reset();
    cfg.cfar_train_log2 = 2'd3;
    cfg.cfar_guard      = 3'd2;
    cfg.cfar_scale      = 8'h80;
    return cfg;
  endfunction

  task automatic check_beam();
    rcp_model    model;
    rcp_config_t cfg;
    real         gain     [4] = '{1.0, 0.9, 1.15, 0.8};
    real         skew     [4] = '{0.0, 0.9, -1.7, 2.6};
    real         fraction [8] = '{-14.3, -9.75, -4.6, -0.25, 0.3, 4.7, 9.8, 14.25};
    real         angle    [8];
    int          d;
    int          r;
    bit          found;
    int          beam;
    int          expected;
    int          right;
    int          extra;

    model = new();
    cfg   = target_config();

    // Calibration undoes each antenna's gain and phase, except on a bad run.
    if (bad != "beam")
      for (int a = 0; a < 4; a++)
        cfg.cal[a] = {to16(-16384.0 * $sin(skew[a]) / gain[a]), to16(16384.0 * $cos(skew[a]) / gain[a])};

    right = 0;
    extra = 0;
    for (int frame = 0; frame < 5; frame++) begin
      clear_cube(150.0);
      for (int target = 0; target < 8; target++) begin
        angle[target] = (frame < 4) ? real'(-16 + 4 * target + frame) : fraction[target];
        add_target(3 + 8 * target, 4 + 8 * target, 12000.0, angle[target], 2.0 * PI * uniform(), gain, skew);
      end
      pack_cube();
      model.run_frame(cube, cfg, report, readback);

      extra += model.det_total - 8;
      for (int target = 0; target < 8; target++) begin
        d        = 3 + 8 * target;
        r        = 4 + 8 * target;
        expected = exact_beam(angle[target]);
        found    = 1'b0;
        foreach (model.det_list[i])
          if (model.det_list[i][11:6] == d[5:0] && model.det_list[i][5:0] == r[5:0]) begin
            found = 1'b1;
            beam  = signed5(model.det_list[i][33:29]);
          end
        if (!found)
          fail($sformatf("beam frame %0d: no detection at Doppler %0d range %0d", frame, d, r));
        else if (beam != expected)
          fail($sformatf("beam frame %0d: angle %0.2f gave beam %0d, exact %0d", frame, angle[target], beam, expected));
        else
          right++;
      end
    end
    $display("beam: %0d of 40 plane waves in the exact beam, %0d detections besides the targets", right, extra);
  endtask

  // ==========================================================================
  // 3 Tracking a target at constant range rate
  // ==========================================================================

  // Alpha-beta filter in real numbers, from a new track at frame 0. Inputs:
  // measurements and the errors added to R and V at each update.
  function automatic void exact_filter(input  real alpha,
                                       input  real beta,
                                       input  real measured     [FRAMES],
                                       input  real range_offset [FRAMES],
                                       input  real rate_offset  [FRAMES],
                                       output real range        [FRAMES],
                                       output real rate         [FRAMES]);
    real predicted;
    real residual;
    range[0] = measured[0];
    rate[0]  = 0.0;
    for (int k = 1; k < FRAMES; k++) begin
      predicted = range[k-1] + rate[k-1];
      residual  = measured[k] - predicted;
      range[k]  = predicted + alpha * residual + range_offset[k];
      rate[k]   = rate[k-1] + beta * residual + rate_offset[k];
    end
  endfunction

  task automatic check_track();
    rcp_model    model;
    rcp_config_t cfg;
    real         unity    [4] = '{1.0, 1.0, 1.0, 1.0};
    real         level    [4] = '{0.0, 0.0, 0.0, 0.0};
    real         zero     [FRAMES];
    real         impulse  [FRAMES];
    real         truth    [FRAMES];
    real         measured [FRAMES];
    real         range    [FRAMES];
    real         rate     [FRAMES];
    real         exact_range [FRAMES];
    real         exact_rate  [FRAMES];
    real         range_bound [FRAMES];
    real         rate_bound  [FRAMES];
    real         floor_range [FRAMES];
    real         floor_rate  [FRAMES];
    real         alpha;
    real         beta;
    real         speed;
    real         model_range;
    real         model_rate;
    real         worst_range;
    int          bin;
    int          index;
    int          beats;
    logic [63:0] beat;

    model = new();
    cfg   = target_config();
    alpha = real'(cfg.alpha) / 256.0;
    beta  = real'(cfg.beta) / 256.0;
    speed = 0.4;
    for (int k = 0; k < FRAMES; k++) begin
      zero[k]        = 0.0;
      truth[k]       = 20.3 + speed * real'(k);
      range_bound[k] = 0.0;
      rate_bound[k]  = 0.0;
      floor_range[k] = 0.0;
      floor_rate[k]  = 0.0;
    end

    // Bounds: transient of the exact filter on the truth, plus half a bin of
    // measurement rounding and 1/64 bin for each floored update, each through
    // the sum of the magnitudes of its response.
    exact_filter(alpha, beta, truth, zero, zero, range, rate);
    for (int k = 0; k < FRAMES; k++) begin
      range_bound[k] = magnitude_of(range[k] - truth[k]);
      rate_bound[k]  = magnitude_of(rate[k] - speed);
    end
    for (int i = 0; i < FRAMES; i++) begin
      impulse    = zero;
      impulse[i] = 1.0;
      exact_filter(alpha, beta, impulse, zero, zero, range, rate);
      for (int k = 0; k < FRAMES; k++) begin
        range_bound[k] += 0.5 * magnitude_of(range[k]);
        rate_bound[k]  += 0.5 * magnitude_of(rate[k]);
      end
      exact_filter(alpha, beta, zero, impulse, zero, range, rate);
      for (int k = 0; k < FRAMES; k++) begin
        floor_range[k] += magnitude_of(range[k]) / 64.0;
        floor_rate[k]  += magnitude_of(rate[k]) / 64.0;
      end
      exact_filter(alpha, beta, zero, zero, impulse, range, rate);
      for (int k = 0; k < FRAMES; k++) begin
        floor_range[k] += magnitude_of(range[k]) / 64.0;
        floor_rate[k]  += magnitude_of(rate[k]) / 64.0;
      end
    end
    for (int k = 0; k < FRAMES; k++) begin
      range_bound[k] += floor_range[k];
      rate_bound[k]  += floor_rate[k];
    end

    // A bad run moves the target by 2 bins from frame 10 on.
    for (int k = 0; k < FRAMES; k++)
      measured[k] = real'(round_away(truth[k]) + ((bad == "track" && k >= 10) ? 2 : 0));
    exact_filter(alpha, beta, measured, zero, zero, exact_range, exact_rate);

    index       = -1;
    worst_range = 0.0;
    for (int k = 0; k < FRAMES; k++) begin
      clear_cube(150.0);
      bin = int'(measured[k]);
      add_target(12, bin, 12000.0, 5.0, 2.0 * PI * uniform(), unity, level);
      pack_cube();
      model.run_frame(cube, cfg, report, readback);

      // track of the target, started in frame 0
      if (k == 0)
        for (int n = 1; n < report.size(); n++)
          if (report[n][57:46] == 12'(bin * 64) && report[n][11:6] == 6'd12)
            index = int'(report[n][61:58]);
      beats = 0;
      for (int n = 1; n < report.size(); n++)
        if (int'(report[n][61:58]) == index) begin
          beat = report[n];
          beats++;
        end
      if (index < 0 || beats != 1) begin
        fail($sformatf("track frame %0d: no report of the target's track", k));
        break;
      end

      model_range = real'(beat[57:46]) / 64.0;
      model_rate  = real'($signed(beat[45:34])) / 64.0;
      if (magnitude_of(model_range - truth[k]) > worst_range)
        worst_range = magnitude_of(model_range - truth[k]);
      if (beat[63:62] != ((k >= int'(cfg.confirm) - 1) ? 2'b10 : 2'b01))
        fail($sformatf("track frame %0d: state %b", k, beat[63:62]));
      if (beat[33:23] != 11'd320 || beat[22:12] != 11'd0 || beat[11:6] != 6'd12 || beat[2:0] != 3'd0)
        fail($sformatf("track frame %0d: angle, angle rate, Doppler or misses wrong in %h", k, beat));
      if (magnitude_of(model_range - exact_range[k]) > floor_range[k] + 1.0e-9 ||
          magnitude_of(model_rate - exact_rate[k]) > floor_rate[k] + 1.0e-9)
        fail($sformatf("track frame %0d: range %0.4f rate %0.4f, exact filter %0.4f %0.4f", k,
                       model_range, model_rate, exact_range[k], exact_rate[k]));
      if (magnitude_of(model_range - truth[k]) > range_bound[k] || magnitude_of(model_rate - speed) > rate_bound[k])
        fail($sformatf("track frame %0d: range %0.4f rate %0.4f, truth %0.4f %0.4f, bounds %0.4f %0.4f",
                       k, model_range, model_rate, truth[k], speed, range_bound[k], rate_bound[k]));
      if (k == 0 || k == 1 || k == 2 || k == 5 || k == 10 || k == FRAMES - 1)
        $display("track frame %2d: range %7.4f truth %7.4f bound %0.3f, rate %7.4f truth %0.3f bound %0.3f, live %0d",
                 k, model_range, truth[k], range_bound[k], model_rate, speed, rate_bound[k], int'(report[0][37:33]));
    end
    $display("track: largest range error %0.4f bins over %0d frames", worst_range, FRAMES);
  endtask

  // ==========================================================================
  // 4 Exclusive association
  // ==========================================================================

  task automatic check_association();
    rcp_model    model;
    rcp_config_t cfg;
    real         unity [4] = '{1.0, 1.0, 1.0, 1.0};
    real         level [4] = '{0.0, 0.0, 0.0, 0.0};
    logic [63:0] first;
    logic [63:0] second;

    model = new();
    cfg   = target_config();

    // two tracks 2 bins apart, then one detection between them
    clear_cube(150.0);
    add_target(12, 20, 12000.0, 5.0, 0.3, unity, level);
    add_target(12, 22, 12000.0, 5.0, 1.9, unity, level);
    pack_cube();
    model.run_frame(cube, cfg, report, readback);

    clear_cube(150.0);
    add_target(12, (bad == "assoc") ? 22 : 21, 12000.0, 5.0, 0.7, unity, level);
    pack_cube();
    model.run_frame(cube, cfg, report, readback);

    // Both tracks are equally far, so track 0 takes the detection:
    // R = 20 + 0.5 x 1, V = 0.125 x 1, and track 1 coasts.
    if (report.size() != 3 || report[0][37:33] != 5'd2) begin
      fail($sformatf("association: %0d beats, %0d live tracks", report.size(), report[0][37:33]));
      return;
    end
    first  = report[1];
    second = report[2];
    if (first[61:58] != 4'd0 || first[57:46] != 12'd1312 || first[45:34] != 12'd8 ||
        first[5:3] != 3'd2 || first[2:0] != 3'd0)
      fail($sformatf("association: track beat %h, expected track 0 at range 20.5 rate 0.125", first));
    if (second[61:58] != 4'd1 || second[57:46] != 12'd1408 || second[45:34] != 12'd0 ||
        second[5:3] != 3'd1 || second[2:0] != 3'd1)
      fail($sformatf("association: track beat %h, expected track 1 coasting at range 22", second));
    $display("association: %s", model.track_text(0));
    $display("association: %s", model.track_text(1));
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================

  initial begin : run
    random_state = 64'h0123_4567_89AB_CDEF;
    failures     = 0;
    if (!$value$plusargs("bad=%s", bad))
      bad = "";
    if (bad != "" && bad != "fft" && bad != "beam" && bad != "track" && bad != "assoc")
      fail($sformatf("unknown +bad=%s", bad));

    check_fft();
    check_beam();
    check_track();
    check_association();

    if (failures != 0)
      $fatal(1, "CHECK FAIL: %0d failures", failures);
    $display("CHECK PASS");
    $finish;
  end

endmodule
