// Reference model of the angiography engine, bit-exact at A-line level
package octa_model_pkg;

  localparam int PIXELS = 1024;
  localparam int LAGS = 14;
  localparam int HALF = LAGS / 2;
  localparam int LAGS_MAX = 20;

  localparam int CUR_SPACING = 1040;
  localparam int REF_SPACING = 1032;
  localparam int AGE_MIN = 1036;
  localparam int AGE_MAX = 1044;
  localparam int LAUNCH_LATENCY = 1048;
  localparam int RESULT_LATENCY = 1088;
  localparam int SHIFT_LATENCY = RESULT_LATENCY + PIXELS;

  // window load after the last pixel L of the A-line that used the previous window
  localparam int LOAD_EARLIEST = 9;
  localparam int LOAD_LATEST = 12;

  typedef logic [31:0] word_t;
  typedef word_t aline_t [PIXELS];
  typedef int amp_t [PIXELS];
  typedef int sample_t [PIXELS];
  typedef logic [15:0] result_t [PIXELS];
  typedef longint sums_t [LAGS_MAX];

  typedef struct {
    bit track;
    bit fraction;
    int lo;
    int hi;
    int init;
  } settings_t;

  typedef struct {
    sums_t sums;
    int best;
    int p_arg;
    int p_min;
    int p_max;
    int step;
    int fraction;
    logic [15:0] shift;
  } peak_t;

  // Catmull-Rom taps h_-1, h_0, h_1, h_2 for the 16 phases
  localparam int TAPS [16][4] = '{
    '{  0, 256,   0,   0},
    '{ -7, 254,  10,   0},
    '{-12, 247,  23,  -2},
    '{-16, 236,  39,  -4},
    '{-18, 222,  58,  -6},
    '{-19, 205,  78,  -9},
    '{-19, 186, 100, -11},
    '{-18, 166, 122, -14},
    '{-16, 144, 144, -16},
    '{-14, 122, 166, -18},
    '{-11, 100, 186, -19},
    '{ -9,  78, 205, -19},
    '{ -6,  58, 222, -18},
    '{ -4,  39, 236, -16},
    '{ -2,  23, 247, -12},
    '{  0,  10, 254,  -7}
  };

  function automatic int min_int(int a, int b);
    return a < b ? a : b;
  endfunction

  function automatic int max_int(int a, int b);
    return a > b ? a : b;
  endfunction

  function automatic int clamp(int value, int lo, int hi);
    return min_int(max_int(value, lo), hi);
  endfunction

  function automatic int field9(logic [15:0] value);
    return int'(signed'(value[8:0]));
  endfunction

  function automatic int real_part(word_t w);
    return int'(signed'(w[31:16]));
  endfunction

  function automatic int imag_part(word_t w);
    return int'(signed'(w[15:0]));
  endfunction

  // Leading-one log 16 e + f, with f the four bits below the leading one
  function automatic int log_code(longint unsigned m);
    int e;
    longint unsigned f;
    if (m == 0)
      return 0;
    e = 63;
    while (m[e] == 1'b0)
      e--;
    if (e >= 4)
      f = (m >> (e - 4)) & 64'd15;
    else
      f = (m << (4 - e)) & 64'd15;
    return 16 * e + int'(f);
  endfunction

  function automatic int compand(word_t w);
    int i;
    int q;
    int a;
    int b;
    i = real_part(w);
    q = imag_part(w);
    if (i < 0)
      i = -i;
    if (q < 0)
      q = -q;
    a = max_int(i, q);
    b = min_int(i, q);
    return log_code(longint'(a + (b >> 1)));
  endfunction

  function automatic void amplitudes(input aline_t line, output amp_t amp);
    for (int x = 0; x < PIXELS; x++)
      amp[x] = compand(line[x]);
  endfunction

  // integer mean of the 1,024 amplitudes of an A-line
  function automatic int mean_amplitude(input amp_t amp);
    int total = 0;
    foreach (amp[x])
      total += amp[x];
    return total / PIXELS;
  endfunction

  // Correlator bank, at any even lag count from 12 to LAGS_MAX. Every lag sums over the same
  // current pixels, those whose lag positions x + c - H to x + c + H - 1 all lie inside the A-line,
  // and each current amplitude enters less `mean`, which is M, the mean amplitude of the paired reference.
  function automatic void correlate(input amp_t current, input amp_t reference, input int centre, input int mean,
                                    output sums_t sums, input int lags = LAGS);
    int half = lags / 2;
    foreach (sums[i])
      sums[i] = 0;
    for (int x = 0; x < PIXELS; x++) begin
      if (x + centre - half >= 0 && x + centre + half - 1 < PIXELS) begin
        for (int i = 0; i < lags; i++)
          sums[i] += longint'((current[x] - mean) * reference[x + centre + i - half]);
      end
    end
  endfunction

  // Arg-max in rank order 0, -1, 1, -2, 2, ...
  function automatic int arg_max(input sums_t sums, input int lags = LAGS);
    int half = lags / 2;
    int best = half;
    for (int rank = 1; rank < lags; rank++) begin
      int lag = (rank % 2 == 1) ? -((rank + 1) / 2) : rank / 2;
      if (sums[lag + half] > sums[best])
        best = lag + half;
    end
    return best;
  endfunction

  // Peak tracker, giving step, fraction and shift word of one A-line
  function automatic peak_t track(input sums_t sums, input int centre, input settings_t mode,
                                  input int lags = LAGS);
    peak_t peak;
    int half = lags / 2;
    longint n;
    longint d;
    longint magnitude;
    peak.sums = sums;
    peak.best = arg_max(sums, lags);
    peak.p_arg = peak.best - half;
    peak.p_min = max_int(-half, min_int(mode.lo - centre, half - 1));
    peak.p_max = min_int(half - 1, max_int(mode.hi - centre, -half));
    peak.step = min_int(max_int(peak.p_arg, peak.p_min), peak.p_max);
    if (!mode.track)
      peak.step = 0;

    peak.fraction = 0;
    if (mode.track && mode.fraction && peak.step == peak.p_arg && peak.best != 0 && peak.best != lags - 1) begin
      d = 2 * sums[peak.best] - sums[peak.best - 1] - sums[peak.best + 1];
      n = sums[peak.best + 1] - sums[peak.best - 1];
      if (d > 0) begin
        magnitude = n < 0 ? -n : n;
        magnitude = (8 * magnitude) / d;
        peak.fraction = int'(n < 0 ? -magnitude : magnitude);
      end
    end
    peak.shift = 16'(16 * (centre + peak.step) + peak.fraction);
    return peak;
  endfunction

  // one correlated A-line, with M taken from its own reference
  function automatic peak_t correlate_and_track(input aline_t current, input aline_t reference, input int centre,
                                                input settings_t mode, input int lags = LAGS);
    amp_t current_amp;
    amp_t reference_amp;
    sums_t sums;
    amplitudes(current, current_amp);
    amplitudes(reference, reference_amp);
    correlate(current_amp, reference_amp, centre, mean_amplitude(reference_amp), sums, lags);
    return track(sums, centre, mode, lags);
  endfunction

  function automatic int saturate16(int value);
    return clamp(value, -32768, 32767);
  endfunction

  // Warp interpolator
  function automatic void warp(input aline_t current, input logic [15:0] shift,
                               output sample_t warped_i, output sample_t warped_q);
    int negated;
    int offset;
    int phase;
    negated = -int'(signed'(shift));
    offset = negated >>> 4;
    phase = negated & 15;
    for (int x = 0; x < PIXELS; x++) begin
      int acc_i = 0;
      int acc_q = 0;
      for (int j = -1; j <= 2; j++) begin
        int position = x + offset + j;
        if (position >= 0 && position < PIXELS) begin
          acc_i += TAPS[phase][j + 1] * real_part(current[position]);
          acc_q += TAPS[phase][j + 1] * imag_part(current[position]);
        end
      end
      warped_i[x] = saturate16((acc_i + 128) >>> 8);
      warped_q[x] = saturate16((acc_q + 128) >>> 8);
    end
  endfunction

  function automatic longint abs64(longint value);
    return value < 0 ? -value : value;
  endfunction

  function automatic logic [7:0] decorrelation(longint cre, longint cim, longint p1, longint p2);
    longint a;
    longint b;
    longint magnitude;
    int delta;
    int octave;
    int step;
    if (p1 == 0 || p2 == 0)
      return 8'd0;
    a = abs64(cre) > abs64(cim) ? abs64(cre) : abs64(cim);
    b = abs64(cre) > abs64(cim) ? abs64(cim) : abs64(cre);
    magnitude = a + (b >>> 1);
    delta = max_int(0, ((log_code(p1) + log_code(p2)) >> 1) - log_code(magnitude));
    octave = delta >> 4;
    step = delta % 16;
    if (octave >= 13)
      return 8'd255;
    return 8'(255 - ((255 * (32 - step)) >> (octave + 5)));
  endfunction

  // Differential unit over the five-pixel axial window
  function automatic void differential(input sample_t warped_i, input sample_t warped_q,
                                       input aline_t reference, output result_t result);
    longint cre_term [PIXELS];
    longint cim_term [PIXELS];
    longint p1_term [PIXELS];
    longint p2_term [PIXELS];
    for (int x = 0; x < PIXELS; x++) begin
      longint wi = warped_i[x];
      longint wq = warped_q[x];
      longint ri = real_part(reference[x]);
      longint rq = imag_part(reference[x]);
      cre_term[x] = wi * ri + wq * rq;
      cim_term[x] = wq * ri - wi * rq;
      p1_term[x] = wi * wi + wq * wq;
      p2_term[x] = ri * ri + rq * rq;
    end
    for (int x = 0; x < PIXELS; x++) begin
      longint cre = 0;
      longint cim = 0;
      longint p1 = 0;
      longint p2 = 0;
      int amplitude;
      for (int y = x - 2; y <= x + 2; y++) begin
        if (y >= 0 && y < PIXELS) begin
          cre += cre_term[y];
          cim += cim_term[y];
          p1 += p1_term[y];
          p2 += p2_term[y];
        end
      end
      amplitude = min_int(255, log_code(longint'(p1 + p2)) >> 1);
      result[x] = {decorrelation(cre, cim, p1, p2), 8'(amplitude)};
    end
  endfunction

  function automatic void aline_results(input aline_t current, input aline_t reference,
                                        input logic [15:0] shift, output result_t result);
    sample_t warped_i;
    sample_t warped_q;
    warp(current, shift, warped_i, warped_q);
    differential(warped_i, warped_q, reference, result);
  endfunction

  // Stream framing, one cycle at a time
  class octa_framing;
    int spacing;
    bit active;
    int pixel;
    bit seen;
    longint last_sol;

    bit start;
    bit start_sob;
    bit written;
    int index;
    bit done;
    bit broken;
    bit error;

    function new(int spacing);
      this.spacing = spacing;
      reset();
    endfunction

    function void reset();
      active = 0;
      pixel = 0;
      seen = 0;
      last_sol = 0;
      clear_events();
    endfunction

    function void clear_events();
      start = 0;
      start_sob = 0;
      written = 0;
      index = 0;
      done = 0;
      broken = 0;
      error = 0;
    endfunction

    function void step(longint cycle, bit valid, bit sol, bit sob);
      clear_events();
      if (active) begin
        // a missing pixel or a second sol breaks the A-line, and that sol is never accepted
        if (!valid || sol) begin
          active = 0;
          broken = 1;
          error = 1;
          return;
        end
        written = 1;
        index = pixel;
        pixel++;
        if (pixel == PIXELS) begin
          active = 0;
          done = 1;
        end
      end else if (valid && sol) begin
        if (!seen || cycle - last_sol >= spacing) begin
          active = 1;
          seen = 1;
          last_sol = cycle;
          pixel = 1;
          start = 1;
          start_sob = sob;
          written = 1;
          index = 0;
        end else begin
          error = 1;
        end
      end else if (valid) begin
        error = 1;
      end
    endfunction
  endclass

  // Centre register, staging, window loads and pairing of current A-lines with references. Times
  // are pixel cycles. `problem` names a schedule whose outcome the rules leave open.
  class octa_tracker;
    int centre;
    int centre_alt;
    bit centre_known;
    bit first_ref;

    bit staging;
    int staging_ref;
    int staging_base;
    int staging_alt;
    bit staging_scan;
    longint staging_min;
    longint staging_max;

    bit window;
    int window_ref;
    bit window_used;
    bit window_alt;

    bit user_ended;
    int user_step;
    longint user_end;

    int next_ref;
    longint ref_sol [int];
    bit ref_complete [int];
    bit ref_broken [int];

    string problem;

    function new();
      reset();
    endfunction

    function void reset();
      centre = 0;
      centre_alt = 0;
      centre_known = 0;
      first_ref = 1;
      staging = 0;
      window = 0;
      window_used = 0;
      window_alt = 0;
      user_ended = 0;
      user_step = 0;
      ref_sol.delete();
      ref_complete.delete();
      ref_broken.delete();
    endfunction

    function void flag(string text);
      if (problem == "")
        problem = text;
    endfunction

    // earliest and latest cycle of the pending window load, or 0 while it waits
    function bit load_window(output longint earliest, output longint latest, output int kind);
      earliest = 0;
      latest = 0;
      kind = 0;
      if (!staging)
        return 0;
      // a B-scan start waits for the step of an A-line still correlating, then drops it
      if (staging_scan) begin
        kind = 1;
        if (window && window_used && !user_ended)
          return 0;
        earliest = staging_min;
        latest = staging_max;
        if (window && window_used) begin
          earliest = staging_min > user_end + LOAD_EARLIEST ? staging_min : user_end + LOAD_EARLIEST;
          latest = staging_max > user_end + LOAD_LATEST ? staging_max : user_end + LOAD_LATEST;
        end
        return 1;
      end
      if (window && !window_used) begin
        kind = 2;
        earliest = staging_min;
        latest = staging_max;
        return 1;
      end
      if (window && window_used && user_ended) begin
        kind = 3;
        earliest = staging_min > user_end + LOAD_EARLIEST ? staging_min : user_end + LOAD_EARLIEST;
        latest = staging_max > user_end + LOAD_LATEST ? staging_max : user_end + LOAD_LATEST;
        return 1;
      end
      return 0;
    endfunction

    function void do_load(int kind);
      case (kind)
        1: begin
          centre = staging_base;
          centre_alt = staging_alt;
          centre_known = 1;
        end
        2: begin
          if (!centre_known)
            flag("window load from an unknown centre");
        end
        default: begin
          if (window_alt && centre != centre_alt)
            flag("an open initial centre carried into the next A-line");
          centre = centre + user_step;
          centre_alt = centre;
        end
      endcase
      window_alt = kind != 3 && centre != centre_alt;
      window = 1;
      window_ref = staging_ref;
      window_used = 0;
      user_ended = 0;
      staging = 0;
    endfunction

    // resolve a load that happens before cycle `now`
    function void advance(longint now);
      longint earliest;
      longint latest;
      int kind;
      if (load_window(earliest, latest, kind)) begin
        if (latest < now)
          do_load(kind);
        else if (earliest <= now)
          flag($sformatf("window load between cycles %0d and %0d, event in cycle %0d", earliest, latest, now));
      end
    endfunction

    function void staging_times(longint sol, int base);
      int top = min_int(base + LAGS - 1, PIXELS - 1);
      int bottom = max_int(base - LAGS, 0);
      if (top < 0 || bottom > PIXELS - 1) begin
        staging_min = sol + 1;
        staging_max = sol + 64;
      end else begin
        staging_min = sol + 8 + top;
        staging_max = sol + max_int(top, bottom + 2 * LAGS) + 48;
      end
    endfunction

    // accepted ref_sol in cycle `now`, with the settings in force (and another candidate copy in `alt`)
    function int ref_start(longint now, bit sob, settings_t set, settings_t alt);
      int id;
      advance(now);
      id = next_ref++;
      ref_sol[id] = now;
      ref_complete[id] = 0;
      ref_broken[id] = 0;
      staging = 1;
      staging_ref = id;
      staging_scan = sob || first_ref;
      first_ref = 0;
      if (staging_scan) begin
        staging_base = clamp(set.init, set.lo, set.hi);
        staging_alt = clamp(alt.init, alt.lo, alt.hi);
      end else begin
        if (!centre_known)
          flag("reference staged around an unknown centre");
        staging_base = centre;
        staging_alt = centre_alt;
      end
      staging_times(now, staging_base);
      return id;
    endfunction

    function void ref_done(longint now, int id);
      advance(now);
      ref_complete[id] = 1;
    endfunction

    function void ref_break(longint now, int id);
      advance(now);
      ref_broken[id] = 1;
      if (staging && staging_ref == id)
        staging = 0;
    endfunction

    // accepted cur_sol in cycle `now`, returning the reference id or -1 for none
    function int cur_start(longint now, output int centre_used, output int centre_other);
      longint age;
      advance(now);
      centre_used = centre;
      centre_other = centre_alt;
      if (!window || window_used)
        return -1;
      age = now - ref_sol[window_ref];
      if (age < AGE_MIN || age > AGE_MAX || !ref_complete[window_ref])
        return -1;
      window_used = 1;
      user_ended = 0;
      return window_ref;
    endfunction

    // end of a correlated A-line with its step, 0 when it broke
    function void cur_end(longint now, int step);
      advance(now);
      user_ended = 1;
      user_step = step;
      user_end = now;
    endfunction
  endclass

endpackage
