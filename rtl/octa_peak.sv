// Peak tracker: pairing, centre, window loads, arg-max, fraction and launch
//
// We pair each current A-line with the loaded window at its cur_start, and
// when its sums are final we take the arg-max in three stages, clamp the step
// and let the next window load move the centre by it. The fraction runs off
// that loop through a four-step divider, and the result pipeline is launched
// at a fixed distance from the A-line's cur_sol.
module octa_peak #(
  parameter int LAGS = 16
) (
  input  logic                           clk,
  input  logic                           rst_n,

  input  logic                           cur_start,
  input  logic                           cur_start_buf,
  input  logic                           cur_start_sob,
  input  logic                           cur_done,
  input  logic                           cur_broken,

  input  logic                           ref_start,
  input  logic                           ref_start_sob,
  input  logic                           ref_done,

  input  logic signed [8:0]              set_lo,
  input  logic signed [8:0]              set_hi,
  input  logic signed [8:0]              set_init,
  input  logic                           set_track,
  input  logic                           set_fraction,

  input  logic                           stage_ready,
  input  logic [1:0]                     window_buf,
  input  logic [LAGS-1:0][26:0]          sums,
  output logic                           correlate,
  output logic signed [8:0]              stage_base,
  output logic                           load,
  output logic signed [$clog2(LAGS)-1:0] load_offset,
  output logic signed [8:0]              load_centre,

  output logic                           launch,
  output logic                           launch_cur_buf,
  output logic [1:0]                     launch_ref_buf,
  output logic [15:0]                    launch_shift,
  output logic                           launch_sob,
  output logic                           no_ref
);

  localparam int H            = LAGS / 2;
  localparam int STEP_WIDTH   = $clog2(LAGS);
  localparam int PAIRS        = LAGS / 2;
  localparam int CANDIDATES   = (PAIRS + 1) / 2;

  // reference age window at cur_start, in cycles after its ref_sol
  localparam logic [10:0] AGE_MIN   = 11'd1036;
  localparam logic [10:0] AGE_MAX   = 11'd1044;
  localparam logic [10:0] AGE_LIMIT = 11'd2047;

  // cur_done is in cycle k+1024 and launch must be in cycle k+1048
  localparam logic [4:0]  LAUNCH_DELAY = 5'd23;

  // window load decided at the latest 10 cycles after L, and the correlator
  // takes it a cycle later, so the new window is in place in L+12
  localparam logic [3:0]  WATCH_LIMIT = 4'd10;

  localparam logic signed [STEP_WIDTH:0] STEP_LOW  = (STEP_WIDTH + 1)'(-H);
  localparam logic signed [STEP_WIDTH:0] STEP_HIGH = (STEP_WIDTH + 1)'(H - 1);

  if (!((LAGS % 2 == 0) && (LAGS >= 12) && (LAGS <= 20))) begin : g_lags_check
    // an unknown module stops elaboration for an illegal LAGS
    octa_lags_must_be_even_from_12_to_20 u_lags_check ();
  end

  logic                          first_pending;
  logic                          stage_is_base;
  logic [10:0]                   latest_age;
  logic                          latest_complete;

  logic                          window_loaded;
  logic                          window_used;
  logic                          window_complete;
  logic                          window_latest;
  logic [10:0]                   window_age;

  logic signed [8:0]             centre;
  logic signed [8:0]             centre_next;
  logic signed [8:0]             init_raised;
  logic signed [8:0]             initial_centre;
  logic                          pair_now;
  logic                          in_use;
  logic                          follow_step;

  logic                          running;
  logic                          unpaired;
  logic                          line_cur_buf;
  logic                          line_sob;
  logic [1:0]                    line_ref_buf;
  logic                          line_track;
  logic                          line_fraction;
  logic signed [9:0]             low_gap;
  logic signed [9:0]             high_gap;
  logic signed [STEP_WIDTH:0]    step_min;
  logic signed [STEP_WIDTH:0]    step_max;

  logic [4:0]                    done_delay;
  logic [26:0]                   leaf_value [LAGS];
  logic [PAIRS-1:0]              pair_pick;
  logic [26:0]                   pair_value [PAIRS];
  logic [PAIRS-1:0]              pair_pick_q;
  logic [26:0]                   pair_value_q [PAIRS];
  logic                          pair_valid;
  logic [CANDIDATES-1:0]         group_pick;
  logic [26:0]                   group_value [CANDIDATES];
  logic [CANDIDATES-1:0]         candidate_pair;
  logic [CANDIDATES-1:0]         candidate_pick;
  logic [26:0]                   candidate_value [CANDIDATES];
  logic [STEP_WIDTH-1:0]         candidate_index [CANDIDATES];
  logic                          candidate_valid;
  logic [CANDIDATES-1:0]         above [CANDIDATES];
  logic [CANDIDATES-1:0]         winner;
  logic [STEP_WIDTH-1:0]         best_next;
  logic [STEP_WIDTH-1:0]         best_index;
  logic                          best_valid;

  logic signed [STEP_WIDTH:0]    arg_step;
  logic signed [STEP_WIDTH:0]    raised_step;
  logic signed [STEP_WIDTH:0]    clamped_step;
  logic                          step_known;
  logic signed [STEP_WIDTH-1:0]  step;
  logic signed [8:0]             position;
  logic                          fraction_allowed;

  logic [STEP_WIDTH-1:0]         select;
  logic [26:0]                   sums_at_select;
  logic [26:0]                   selected_sum;
  logic [4:0]                    phase;
  logic [26:0]                   peak_sum;
  logic [26:0]                   left_gap;
  logic [26:0]                   right_gap;
  logic [27:0]                   curvature;
  logic signed [27:0]            slope;
  logic [27:0]                   numerator;
  logic                          slope_negative;
  logic [3:0]                    quotient;
  logic                          quotient_done;
  logic signed [4:0]             fraction;
  logic [15:0]                   shift_word;

  logic [4:0]                    countdown;
  logic                          pending_cur_buf;
  logic                          pending_sob;
  logic [1:0]                    pending_ref_buf;

  logic                          stage_ready_previous;
  logic                          watching;
  logic [3:0]                    watch_count;

  // pairing and window loads
  assign pair_now    = cur_start && window_loaded && !window_used && window_complete && (window_age >= AGE_MIN) && (window_age <= AGE_MAX);
  assign in_use      = window_used && !step_known;
  assign load        = stage_ready && !in_use && !pair_now;
  assign follow_step = !stage_is_base && window_used;
  assign load_offset = follow_step ? step : '0;
  assign load_centre = follow_step ? position : stage_base;
  assign centre_next = load ? load_centre : centre;

  assign init_raised    = (set_init < set_lo) ? set_lo : set_init;
  assign initial_centre = (init_raised > set_hi) ? set_hi : init_raised;

  // incoming reference and its base
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_pending   <= 1'b1;
      stage_is_base   <= 1'b0;
      stage_base      <= '0;
      latest_age      <= AGE_LIMIT;
      latest_complete <= 1'b0;
    end else begin
      if (ref_start) begin
        first_pending   <= 1'b0;
        stage_is_base   <= ref_start_sob || first_pending;
        stage_base      <= (ref_start_sob || first_pending) ? initial_centre : centre_next;
        latest_age      <= 11'd1;
        latest_complete <= 1'b0;
      end else begin
        if (latest_age != AGE_LIMIT) begin
          latest_age <= latest_age + 11'd1;
        end
        if (ref_done) begin
          latest_complete <= 1'b1;
        end
      end
    end
  end

  // loaded window and centre
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_loaded   <= 1'b0;
      window_used     <= 1'b0;
      window_complete <= 1'b0;
      window_latest   <= 1'b0;
      window_age      <= AGE_LIMIT;
      centre          <= '0;
    end else begin
      centre <= centre_next;
      if (load) begin
        window_loaded   <= 1'b1;
        window_used     <= 1'b0;
        window_complete <= latest_complete || ref_done;
        window_latest   <= !ref_start;
        window_age      <= (latest_age == AGE_LIMIT) ? AGE_LIMIT : latest_age + 11'd1;
      end else begin
        if (pair_now) begin
          window_used <= 1'b1;
        end
        if (ref_done && window_latest) begin
          window_complete <= 1'b1;
        end
        if (ref_start) begin
          window_latest <= 1'b0;
        end
        if (window_age != AGE_LIMIT) begin
          window_age <= window_age + 11'd1;
        end
      end
    end
  end

  // current A-line
  assign low_gap  = 10'(set_lo) - 10'(centre);
  assign high_gap = 10'(set_hi) - 10'(centre);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      correlate     <= 1'b0;
      running       <= 1'b0;
      unpaired      <= 1'b0;
      no_ref        <= 1'b0;
      line_cur_buf  <= 1'b0;
      line_sob      <= 1'b0;
      line_ref_buf  <= '0;
      line_track    <= 1'b0;
      line_fraction <= 1'b0;
      step_min      <= '0;
      step_max      <= '0;
    end else begin
      correlate <= pair_now;
      no_ref    <= cur_done && unpaired;
      if (pair_now) begin
        running       <= 1'b1;
        line_cur_buf  <= cur_start_buf;
        line_sob      <= cur_start_sob;
        line_ref_buf  <= window_buf;
        line_track    <= set_track;
        line_fraction <= set_fraction;
        step_min      <= limit_step(low_gap);
        step_max      <= limit_step(high_gap);
      end else if (cur_done || cur_broken) begin
        running <= 1'b0;
      end
      if (cur_start && !pair_now) begin
        unpaired <= 1'b1;
      end else if (cur_done || cur_broken) begin
        unpaired <= 1'b0;
      end
    end
  end

  // arg-max, first stage
  // Leaves are in rank order p = 0, -1, 1, -2, ... and a node keeps its left
  // input on a tie, so the lag nearest zero wins and the negative one of two
  // at equal distance. The stages keep only which input won beside each value,
  // and the lag of a candidate follows from those picks.
  always_comb begin
    for (int r = 0; r < LAGS; r++) begin
      leaf_value[r] = sums[rank_lag(r)];
    end
    for (int n = 0; n < PAIRS; n++) begin
      pair_pick[n]  = leaf_value[2*n+1] > leaf_value[2*n];
      pair_value[n] = pair_pick[n] ? leaf_value[2*n+1] : leaf_value[2*n];
    end
  end

  // arg-max, second stage: pairs of pairs
  // With an odd number of pairs the last group has one pair, which passes.
  for (genvar c = 0; c < CANDIDATES; c++) begin : g_group
    if (2 * c + 1 < PAIRS) begin : g_two_pairs
      logic upper;
      logic upper_q;

      assign upper          = pair_value_q[2*c+1] > pair_value_q[2*c];
      assign group_value[c] = upper ? pair_value_q[2*c+1] : pair_value_q[2*c];
      assign group_pick[c]  = upper ? pair_pick_q[2*c+1] : pair_pick_q[2*c];

      always_ff @(posedge clk) begin
        if (pair_valid) begin
          upper_q <= upper;
        end
      end

      assign candidate_pair[c] = upper_q;
    end else begin : g_one_pair
      assign group_value[c]    = pair_value_q[2*c];
      assign group_pick[c]     = pair_pick_q[2*c];
      assign candidate_pair[c] = 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done_delay      <= '0;
      pair_valid      <= 1'b0;
      candidate_valid <= 1'b0;
    end else begin
      done_delay      <= {done_delay[3:0], cur_done && running};
      pair_valid      <= done_delay[4];
      candidate_valid <= pair_valid;
    end
  end

  // No reset: pairs and candidates are read only after their valid flags.
  // Two compare-and-select levels in one stage missed the slow
  // corner by 2.2 ns after placement, so the pairs are registered.
  always_ff @(posedge clk) begin
    if (done_delay[4]) begin
      for (int n = 0; n < PAIRS; n++) begin
        pair_value_q[n] <= pair_value[n];
        pair_pick_q[n]  <= pair_pick[n];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pair_valid) begin
      for (int c = 0; c < CANDIDATES; c++) begin
        candidate_value[c] <= group_value[c];
        candidate_pick[c]  <= group_pick[c];
      end
    end
  end

  // lag of each candidate, from its leaf
  always_comb begin
    for (int c = 0; c < CANDIDATES; c++) begin
      case ({candidate_pair[c], candidate_pick[c]})
        2'b00:   candidate_index[c] = STEP_WIDTH'(rank_lag(4 * c));
        2'b01:   candidate_index[c] = STEP_WIDTH'(rank_lag(4 * c + 1));
        2'b10:   candidate_index[c] = STEP_WIDTH'(rank_lag(4 * c + 2));
        default: candidate_index[c] = STEP_WIDTH'(rank_lag(4 * c + 3));
      endcase
    end
  end

  // arg-max, third stage
  // Every pair of groups is compared at once. A group wins when it is above
  // every group of lower rank and no group of higher rank is above it.
  always_comb begin
    for (int c = 0; c < CANDIDATES; c++) begin
      for (int d = 0; d < CANDIDATES; d++) begin
        if (d < c) begin
          above[c][d] = candidate_value[c] > candidate_value[d];
        end else begin
          above[c][d] = 1'b0;
        end
      end
    end
    for (int c = 0; c < CANDIDATES; c++) begin
      winner[c] = 1'b1;
      for (int d = 0; d < CANDIDATES; d++) begin
        if (d < c && !above[c][d]) begin
          winner[c] = 1'b0;
        end
        if (d > c && above[d][c]) begin
          winner[c] = 1'b0;
        end
      end
    end
    best_next = '0;
    for (int c = 0; c < CANDIDATES; c++) begin
      if (winner[c]) begin
        best_next = best_next | candidate_index[c];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      best_index <= '0;
      best_valid <= 1'b0;
    end else begin
      best_valid <= candidate_valid;
      if (candidate_valid) begin
        best_index <= best_next;
      end
    end
  end

  // step clamp
  assign arg_step     = signed'({1'b0, best_index}) - (STEP_WIDTH + 1)'(H);
  assign raised_step  = (arg_step < step_min) ? step_min : arg_step;
  assign clamped_step = (raised_step > step_max) ? step_max : raised_step;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step_known       <= 1'b0;
      step             <= '0;
      position         <= '0;
      fraction_allowed <= 1'b0;
    end else begin
      if (load) begin
        step_known <= 1'b0;
      end else if (best_valid || (cur_broken && running)) begin
        step_known <= 1'b1;
      end
      if (best_valid) begin
        step             <= line_track ? STEP_WIDTH'(clamped_step) : '0;
        position         <= line_track ? 9'(centre + 9'(clamped_step)) : centre;
        fraction_allowed <= line_track && line_fraction && (clamped_step == arg_step) && (best_index != '0) && (best_index != STEP_WIDTH'(LAGS - 1));
      end else if (cur_broken && running) begin
        step     <= '0;
        position <= centre;
      end
    end
  end

  // fraction, N = S[i*+1] - S[i*-1] and D = 2 S[i*] - S[i*-1] - S[i*+1]
  // We read the three sums one after the other through one lag select and
  // form them as gaps below the peak, which are never negative.
  always_comb begin
    sums_at_select = '0;
    for (int i = 0; i < LAGS; i++) begin
      if (select == STEP_WIDTH'(i)) begin
        sums_at_select = sums[i];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= '0;
    end else begin
      phase <= {phase[3:0], best_valid};
    end
  end

  // No reset: each register is written in an earlier phase than it is read.
  always_ff @(posedge clk) begin
    if (candidate_valid) begin
      select <= best_next;
    end else if (best_valid) begin
      select <= best_index - 1'b1;
    end else if (phase[0]) begin
      select <= best_index + 1'b1;
    end
    selected_sum <= sums_at_select;
    if (phase[0]) begin
      peak_sum <= selected_sum;
    end
    if (phase[1]) begin
      left_gap <= peak_sum - selected_sum;
    end
    if (phase[2]) begin
      right_gap <= peak_sum - selected_sum;
    end
    if (phase[3]) begin
      curvature <= {1'b0, left_gap} + {1'b0, right_gap};
      slope     <= signed'({1'b0, left_gap}) - signed'({1'b0, right_gap});
    end
  end

  // divide |N| by D, sign kept aside
  assign numerator = slope[27] ? 28'(-slope) : 28'(slope);

  always_ff @(posedge clk) begin
    if (phase[4]) begin
      slope_negative <= slope[27];
    end
  end

  octa_fraction_divider u_divider (
    .clk        (clk),
    .rst_n      (rst_n),
    .start      (phase[4]),
    .numerator  (numerator),
    .denominator(curvature),
    .quotient   (quotient),
    .done       (quotient_done)
  );

  assign fraction = (fraction_allowed && (curvature != '0)) ? (slope_negative ? -signed'({1'b0, quotient}) : signed'({1'b0, quotient})) : 5'sd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      shift_word <= '0;
    end else if (quotient_done) begin
      shift_word <= {{3{position[8]}}, position, 4'b0000} + 16'(fraction);
    end
  end

  // launch of the result pipeline
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      countdown       <= '0;
      pending_cur_buf <= 1'b0;
      pending_sob     <= 1'b0;
      pending_ref_buf <= '0;
      launch          <= 1'b0;
      launch_cur_buf  <= 1'b0;
      launch_ref_buf  <= '0;
      launch_shift    <= '0;
      launch_sob      <= 1'b0;
    end else begin
      if (cur_done && running) begin
        countdown       <= LAUNCH_DELAY;
        pending_cur_buf <= line_cur_buf;
        pending_sob     <= line_sob;
        pending_ref_buf <= line_ref_buf;
      end else if (countdown != '0) begin
        countdown <= countdown - 1'b1;
      end
      launch <= (countdown == 5'd1);
      if (countdown == 5'd1) begin
        launch_cur_buf <= pending_cur_buf;
        launch_ref_buf <= pending_ref_buf;
        launch_shift   <= shift_word;
        launch_sob     <= pending_sob;
      end
    end
  end

  // 12-cycle loop check
  // Counts from L, the cycle before cur_done, when staging was complete by L.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_ready_previous <= 1'b0;
      watching             <= 1'b0;
      watch_count          <= '0;
    end else begin
      stage_ready_previous <= stage_ready;
      if (cur_done && running && stage_ready_previous) begin
        watching    <= 1'b1;
        watch_count <= 4'd2;
      end else if (watching) begin
        if (load || (watch_count == WATCH_LIMIT)) begin
          watching <= 1'b0;
        end
        watch_count <= watch_count + 4'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (watching && (watch_count == WATCH_LIMIT)) begin
      assert (load || !stage_ready);
    end
  end

  function automatic int rank_lag(input int rank);
    if (rank % 2 == 0) begin
      return H + rank / 2;
    end
    return H - (rank + 1) / 2;
  endfunction

  function automatic logic signed [STEP_WIDTH:0] limit_step(input logic signed [9:0] gap);
    if (gap < 10'(STEP_LOW)) begin
      return STEP_LOW;
    end
    if (gap > 10'(STEP_HIGH)) begin
      return STEP_HIGH;
    end
    return (STEP_WIDTH + 1)'(gap);
  endfunction

endmodule
