// Top-level testbench of the angiography engine, checked against the reference model
module octa_tb;
  import octa_model_pkg::*;

  localparam int PAIRS = 12;
  localparam real REG_PERIOD = 40.0;
  localparam real REG_ORIGIN = 7.071;
  localparam real SETTLE_NS = 1000.0;
  localparam real RESET_MIN_NS = 4 * REG_PERIOD;
  localparam real WATCHDOG_NS = 2.5e6;

  localparam logic [7:0] ADDR_ID = 8'h00;
  localparam logic [7:0] ADDR_MODE = 8'h01;
  localparam logic [7:0] ADDR_LO = 8'h02;
  localparam logic [7:0] ADDR_HI = 8'h03;
  localparam logic [7:0] ADDR_INIT = 8'h04;
  localparam logic [7:0] ADDR_STATUS = 8'h08;
  localparam logic [7:0] ADDR_ALINES = 8'h09;
  localparam logic [7:0] ADDR_SHIFT = 8'h0A;

  localparam int CUR_FRAME = 0;
  localparam int REF_FRAME = 1;
  localparam int NO_REF = 2;

  // pattern sources, after the vector pairs
  localparam int BLANK = PAIRS + 0;
  localparam int BLANK_CURRENT = PAIRS + 1;

  // ports
  logic clk_pix = 0;
  logic clk_reg = 0;
  // Both resets start high and fall at time 0 in start_up. A reset that is low from the start makes
  // no edge, so with every register starting at 1 the reset synchronizers would let the first
  // rising edge of each clock run the whole domain from that state.
  logic rst_pix_n = 1;
  logic rst_reg_n = 1;
  logic [31:0] cur_data = 0;
  logic cur_valid = 0;
  logic cur_sol = 0;
  logic cur_sob = 0;
  logic [31:0] ref_data = 0;
  logic ref_valid = 0;
  logic ref_sol = 0;
  logic ref_sob = 0;
  logic [15:0] res_data;
  logic res_valid;
  logic res_sol;
  logic res_sob;
  logic res_shift;
  logic reg_req = 0;
  logic reg_we = 0;
  logic [7:0] reg_addr = 0;
  logic [15:0] reg_wdata = 0;
  logic reg_ack;
  logic [15:0] reg_rdata;
  logic scan_en = 0;
  logic scan_mode = 0;
  logic [7:0] scan_in = 0;
  logic [7:0] scan_out;

  octa dut (
    .cur_data(cur_data),
    .cur_valid(cur_valid),
    .cur_sol(cur_sol),
    .cur_sob(cur_sob),
    .ref_data(ref_data),
    .ref_valid(ref_valid),
    .ref_sol(ref_sol),
    .ref_sob(ref_sob),
    .res_data(res_data),
    .res_valid(res_valid),
    .res_sol(res_sol),
    .res_sob(res_sob),
    .res_shift(res_shift),
    .reg_req(reg_req),
    .reg_we(reg_we),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .clk_pix(clk_pix),
    .clk_reg(clk_reg),
    .rst_pix_n(rst_pix_n),
    .rst_reg_n(rst_reg_n),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  string test_name = "workload";
  int seed = 1;
  bit verbose = 0;

  // failures
  int failures = 0;
  realtime first_failure = 0;

  function automatic void fail(string text);
    failures++;
    if (failures == 1)
      first_failure = $realtime;
    if (failures <= 6)
      $display("MISMATCH at %0.3f ns: %s", $realtime, text);
  endfunction

  function automatic void schedule_problem(string text);
    fail({"bench schedule: ", text});
  endfunction

  // clocks
  real pix_period = 12.019;
  real pix_high = 6.010;
  realtime pix_origin = 5.0;
  longint pix_rises = 0;
  bit pix_running = 1;
  bit pix_stop = 0;

  initial begin : pixel_clock
    realtime rise;
    forever begin
      rise = pix_origin + pix_rises * pix_period;
      #(rise - $realtime);
      clk_pix = 1;
      #(rise + pix_high - $realtime);
      clk_pix = 0;
      pix_rises++;
      if (pix_stop) begin
        pix_running = 0;
        wait (!pix_stop);
        pix_origin = $realtime + pix_period;
        pix_rises = 0;
        pix_running = 1;
      end
    end
  end

  initial begin : register_clock
    longint rises;
    realtime rise;
    rises = 0;
    forever begin
      rise = REG_ORIGIN + rises * REG_PERIOD;
      #(rise - $realtime);
      clk_reg = 1;
      #(rise + REG_PERIOD / 2 - $realtime);
      clk_reg = 0;
      rises++;
    end
  end

  function automatic real phase_of(realtime t, real origin, real period);
    real r;
    r = t - origin;
    return r - period * $floor(r / period);
  endfunction

  function automatic bit near_edge(real phase, real high, real period);
    return phase < 0.5 || (phase > high - 0.5 && phase < high + 0.5) || phase > period - 0.5;
  endfunction

  function automatic bit clear_of_edges(realtime t);
    if (pix_running && near_edge(phase_of(t, pix_origin, pix_period), pix_high, pix_period))
      return 0;
    return !near_edge(phase_of(t, REG_ORIGIN, REG_PERIOD), REG_PERIOD / 2, REG_PERIOD);
  endfunction

  // pixel cycle whose rising edge is the last one at or before time t (t not earlier than now)
  longint cycle = 0;

  function automatic longint cycle_at(realtime t);
    return cycle + longint'($floor((t - pix_origin) / pix_period)) - longint'($floor(($realtime - pix_origin) / pix_period));
  endfunction

  // stream drivers
  typedef struct {
    longint start;
    int source;
    bit sob;
    bit sol;
    int length;
    int second_sol;
  } burst_t;

  class stream_driver;
    string name;
    word_t data [];
    int sources;
    burst_t plan [$];
    burst_t active;
    bit busy;
    int position;
    string problem;

    function new(string name);
      this.name = name;
      sources = 0;
      busy = 0;
      position = 0;
    endfunction

    function int add_source(aline_t line);
      data = new[(sources + 1) * PIXELS](data);
      for (int x = 0; x < PIXELS; x++)
        data[sources * PIXELS + x] = line[x];
      sources++;
      return sources - 1;
    endfunction

    function word_t word(int source, int x);
      return data[source * PIXELS + x];
    endfunction

    function void insert(burst_t burst);
      int index = 0;
      while (index < plan.size() && plan[index].start <= burst.start)
        index++;
      plan.insert(index, burst);
    endfunction

    function bit idle();
      return !busy && plan.size() == 0;
    endfunction

    function void cut();
      busy = 0;
    endfunction

    function void drop_before(longint limit);
      while (plan.size() > 0 && plan[0].start < limit)
        void'(plan.pop_front());
    endfunction

    function void step(longint now, output bit valid, output bit sol, output bit sob, output word_t value);
      valid = 0;
      sol = 0;
      sob = 1'($urandom);
      value = $urandom;
      if (!busy && plan.size() > 0 && plan[0].start < now) begin
        problem = $sformatf("%s burst planned for cycle %0d, now %0d", name, plan[0].start, now);
        void'(plan.pop_front());
      end
      if (plan.size() > 0 && plan[0].start == now) begin
        if (busy)
          problem = $sformatf("%s bursts overlap at cycle %0d", name, now);
        active = plan.pop_front();
        busy = 1;
        position = 0;
      end
      if (!busy)
        return;
      valid = 1;
      sol = (position == 0 && active.sol) || position == active.second_sol;
      if (sol)
        sob = active.sob;
      value = word(active.source, position % PIXELS);
      position++;
      if (position >= active.length)
        busy = 0;
    endfunction
  endclass

  stream_driver cur_driver;
  stream_driver ref_driver;
  int pair_shift [PAIRS];
  bit pair_identical [PAIRS];

  // settings in force on the pixel side
  typedef struct {
    settings_t value;
    bit unknown;
    realtime t_min;
    realtime t_max;
    bit may_abort;
  } copy_t;

  copy_t copies [$];
  settings_t reg_file;
  settings_t found [$];
  bit found_unknown;

  function automatic settings_t default_settings();
    settings_t s;
    s.track = 1;
    s.fraction = 1;
    s.lo = -64;
    s.hi = 63;
    s.init = 0;
    return s;
  endfunction

  function automatic void add_copy(settings_t value, bit unknown, realtime t_min, realtime t_max);
    copy_t entry;
    entry.value = value;
    entry.unknown = unknown;
    entry.t_min = t_min;
    entry.t_max = t_max;
    entry.may_abort = 0;
    copies.push_back(entry);
  endfunction

  function automatic void settings_at(realtime t);
    int last = -1;
    found.delete();
    found_unknown = 0;
    for (int i = 0; i < copies.size(); i++)
      if (!copies[i].may_abort && copies[i].t_max <= t)
        last = i;
    for (int i = last < 0 ? 0 : last; i < copies.size(); i++) begin
      if (i == last || copies[i].t_min < t) begin
        found.push_back(copies[i].value);
        found_unknown |= copies[i].unknown;
      end
    end
  endfunction

  function automatic int initial_centre(settings_t s);
    return clamp(s.init, s.lo, s.hi);
  endfunction

  function automatic bit same_modes(settings_t a, settings_t b);
    return a.track == b.track && a.fraction == b.fraction && a.lo == b.lo && a.hi == b.hi;
  endfunction

  // status histories as seen from the register side
  class history;
    realtime t_min [$];
    realtime t_max [$];
    int value [$];
    bit either [$];
    int first;

    function new();
      first = 0;
    endfunction

    function int last();
      return value.size() > 0 ? value[value.size() - 1] : first;
    endfunction

    function bit surely_one();
      return value.size() > 0 ? value[value.size() - 1] == 1 && !either[value.size() - 1] : first == 1;
    endfunction

    function void change(realtime a, realtime b, int v, bit open);
      t_min.push_back(a);
      t_max.push_back(b);
      value.push_back(v);
      either.push_back(open);
    endfunction

    function void open_last();
      if (either.size() > 0)
        either[either.size() - 1] = 1;
    endfunction

    // a read at t shows the pixel-side value of some moment within the last microsecond
    function bit allows(realtime t, int v);
      for (int i = -1; i < value.size(); i++) begin
        bit reached = i < 0 || t_min[i] <= t;
        bit lasting = i + 1 >= value.size() || t_max[i + 1] >= t - SETTLE_NS;
        bit equal = i < 0 ? first == v : (value[i] == v || either[i]);
        if (reached && lasting && equal)
          return 1;
      end
      return 0;
    endfunction
  endclass

  history status_bits [3];
  history alines_history;
  history shift_history;
  int alines_count = 0;
  realtime reg_copy_reset_from = -1.0;
  realtime reg_copy_reset_until = -1.0;
  realtime copy_quiet_from = 1.0e12;

  function automatic void status_set(int bit_index);
    if (!status_bits[bit_index].surely_one())
      status_bits[bit_index].change($realtime, $realtime, 1, 0);
  endfunction

  // pixel side: framing, pairing and expected results
  octa_framing cur_frame;
  octa_framing ref_frame;
  octa_tracker tracker;

  class aline_buffer;
    aline_t data;
  endclass

  class current_record;
    int number;
    longint k;
    bit sob;
    int reference;
    int centre;
    int centre_other;
    settings_t modes [$];
    bit modes_unknown;
    aline_buffer buffer;
  endclass

  class expected_aline;
    int number;
    longint start;
    bit sob;
    int count;
    result_t pixels [2];
    logic [15:0] shift [2];
    bit alive [2];
    peak_t peak [2];
    int centre [2];
  endclass

  typedef struct {
    longint cycle;
    logic [15:0] shift;
    bit open;
  } launch_t;

  aline_buffer references [int];
  int reference_id = -1;
  current_record current;
  int current_count = 0;
  expected_aline board [$];
  launch_t launches [$];
  realtime ref_open_time = 1.0e12;
  int pix_run = 0;
  bit pix_reset_seen = 0;

  int lines_checked = 0;
  int lines_expected = 0;
  longint pixels_checked = 0;
  int reads_checked = 0;

  function automatic void reference_events();
    settings_t first_choice;
    settings_t other_choice;
    ref_frame.step(cycle, ref_valid, ref_sol, ref_sob);
    if (ref_frame.error)
      status_set(REF_FRAME);
    if (ref_frame.start) begin
      settings_at($realtime);
      first_choice = found[0];
      other_choice = found[0];
      for (int i = 1; i < found.size(); i++) begin
        int base = initial_centre(found[i]);
        if (base != initial_centre(first_choice) && base != initial_centre(other_choice)) begin
          if (initial_centre(other_choice) != initial_centre(first_choice))
            schedule_problem("more than two initial centres possible at a reference");
          other_choice = found[i];
        end
      end
      if (found_unknown && (ref_sob || tracker.first_ref))
        schedule_problem("reference sampled the settings before any copy arrived");
      reference_id = tracker.ref_start(cycle, ref_sob, first_choice, other_choice);
      references[reference_id] = new;
      if (verbose)
        $display("reference %0d starts in cycle %0d, staged around %0d", reference_id, cycle, tracker.staging_base);
    end
    if (ref_frame.written)
      references[reference_id].data[ref_frame.index] = ref_data;
    if (ref_frame.done)
      tracker.ref_done(cycle, reference_id);
    if (ref_frame.broken)
      tracker.ref_break(cycle, reference_id);
  endfunction

  function automatic void finish_current();
    expected_aline entry;
    settings_t modes;
    entry = new;
    modes = current.modes[0];
    for (int i = 1; i < current.modes.size(); i++)
      if (!same_modes(modes, current.modes[i]))
        schedule_problem($sformatf("A-line %0d sampled MODE or limits while a copy was open", current.number));
    if (current.modes_unknown)
      schedule_problem($sformatf("A-line %0d sampled settings before any copy arrived", current.number));
    entry.number = current.number;
    entry.start = current.k + RESULT_LATENCY;
    entry.sob = current.sob;
    entry.count = current.centre == current.centre_other ? 1 : 2;
    entry.centre[0] = current.centre;
    entry.centre[1] = current.centre_other;
    for (int c = 0; c < entry.count; c++) begin
      entry.peak[c] = correlate_and_track(current.buffer.data, references[current.reference].data, entry.centre[c],
                                          modes);
      aline_results(current.buffer.data, references[current.reference].data, entry.peak[c].shift, entry.pixels[c]);
      entry.shift[c] = entry.peak[c].shift;
      entry.alive[c] = 1;
      if (verbose)
        $display("A-line %0d at cycle %0d: centre %0d, p_arg %0d, step %0d (limits %0d..%0d), fraction %0d, shift %0d",
                 current.number, current.k, entry.centre[c], entry.peak[c].p_arg, entry.peak[c].step,
                 entry.peak[c].p_min, entry.peak[c].p_max, entry.peak[c].fraction, int'(signed'(entry.peak[c].shift)));
    end
    tracker.cur_end(cycle, entry.peak[0].step);
    board.push_back(entry);
    launches.push_back('{current.k + LAUNCH_LATENCY, entry.shift[0], entry.count > 1});
    lines_expected++;
  endfunction

  function automatic void current_events();
    cur_frame.step(cycle, cur_valid, cur_sol, cur_sob);
    if (cur_frame.error)
      status_set(CUR_FRAME);
    if (cur_frame.start) begin
      current = new;
      current.buffer = new;
      current.number = current_count++;
      current.k = cycle;
      current.sob = cur_sob;
      settings_at($realtime);
      current.modes = found;
      current.modes_unknown = found_unknown;
      current.reference = tracker.cur_start(cycle, current.centre, current.centre_other);
      if (current.reference < 0)
        status_bits[NO_REF].change($realtime, $realtime + (PIXELS + 16) * pix_period, 1, 0);
      if (verbose)
        $display("A-line %0d starts in cycle %0d%s", current.number, cycle, current.reference < 0 ? " without a reference" : "");
    end
    if (cur_frame.written)
      current.buffer.data[cur_frame.index] = cur_data;
    if (cur_frame.done && current.reference >= 0)
      finish_current();
    if (cur_frame.broken) begin
      if (current.reference >= 0)
        tracker.cur_end(cycle, 0);
      else
        status_bits[NO_REF].open_last();
    end
  endfunction

  function automatic void pixel_step();
    while (launches.size() > 0 && launches[0].cycle <= cycle) begin
      alines_count = (alines_count + 1) % 65536;
      alines_history.change($realtime, $realtime, alines_count, 0);
      shift_history.change($realtime, $realtime, int'(launches[0].shift), launches[0].open);
      void'(launches.pop_front());
    end
    if ($realtime >= ref_open_time)
      reference_events();
    else if (ref_valid)
      schedule_problem("reference pixel while the settings copy after a pixel reset may be missing");
    current_events();
    if (tracker.problem != "") begin
      schedule_problem(tracker.problem);
      tracker.problem = "";
    end
  endfunction

  always @(posedge clk_pix) begin
    cycle++;
    pix_run = (rst_pix_n && !pix_reset_seen) ? pix_run + 1 : 0;
    pix_reset_seen = 0;
    if (pix_run >= 3)
      pixel_step();
  end

  // result monitor and stream drive, in the middle of each pixel cycle
  longint scan_last_sol = 0;
  bit scan_open = 0;
  longint figure_sum = 0;
  int figure_count = 0;

  function automatic void check_results(longint now);
    logic [15:0] data_expected;
    bit valid_expected;
    bit sol_expected;
    bit sob_expected;
    bit shift_expected;
    expected_aline entry;
    int x;
    bit any;

    if ($isunknown({res_data, res_valid, res_sol, res_sob, res_shift}))
      fail($sformatf("result outputs unknown in cycle %0d", now));
    while (board.size() > 0 && now > board[0].start + PIXELS) begin
      lines_checked++;
      void'(board.pop_front());
    end

    valid_expected = 0;
    sol_expected = 0;
    sob_expected = 0;
    shift_expected = 0;
    data_expected = 0;
    entry = null;
    if (board.size() > 0 && now >= board[0].start) begin
      entry = board[0];
      x = int'(now - entry.start);
      valid_expected = x < PIXELS;
      shift_expected = x == PIXELS;
      sol_expected = x == 0;
      sob_expected = x == 0 && entry.sob;
    end

    if (res_valid && res_sol) begin
      if (res_sob) begin
        scan_open = 1;
      end else if (scan_open) begin
        figure_sum += now - scan_last_sol;
        figure_count++;
      end
      scan_last_sol = now;
    end

    if ({res_valid, res_sol, res_sob, res_shift} !== {valid_expected, sol_expected, sob_expected, shift_expected}) begin
      fail($sformatf("cycle %0d: valid/sol/sob/shift %b%b%b%b, expected %b%b%b%b%s", now, res_valid, res_sol, res_sob,
                     res_shift, valid_expected, sol_expected, sob_expected, shift_expected,
                     entry == null ? "" : $sformatf(" (A-line %0d, pixel %0d)", entry.number, x)));
      return;
    end
    if (entry == null) begin
      if (res_data !== 16'h0000)
        fail($sformatf("cycle %0d: res_data %h with nothing present", now, res_data));
      return;
    end

    any = 0;
    for (int c = 0; c < entry.count; c++) begin
      data_expected = valid_expected ? entry.pixels[c][x] : entry.shift[c];
      if (entry.alive[c] && res_data !== data_expected)
        entry.alive[c] = 0;
      any |= entry.alive[c];
    end
    if (!any) begin
      data_expected = valid_expected ? entry.pixels[0][x] : entry.shift[0];
      if (valid_expected)
        fail($sformatf("A-line %0d pixel %0d (cycle %0d): decorrelation %0d amplitude %0d, expected %0d %0d", entry.number, x,
                       now, res_data[15:8], res_data[7:0], data_expected[15:8], data_expected[7:0]));
      else
        fail($sformatf("A-line %0d shift word (cycle %0d): %0d, expected %0d", entry.number, now, int'(signed'(res_data)),
                       int'(signed'(data_expected))));
      entry.alive[0] = 1;
      if (entry.count > 1)
        entry.alive[1] = 1;
    end
    pixels_checked++;
  endfunction

  always @(negedge clk_pix) begin
    bit valid;
    bit sol;
    bit sob;
    word_t value;
    longint now;
    now = cycle + 1;
    // from the first falling edge after the reset has acted at the first rising edge
    if (cycle > 0)
      check_results(now);
    cur_driver.step(now, valid, sol, sob, value);
    cur_valid = valid;
    cur_sol = sol;
    cur_sob = sob;
    cur_data = value;
    ref_driver.step(now, valid, sol, sob, value);
    ref_valid = valid;
    ref_sol = sol;
    ref_sob = sob;
    ref_data = value;
    if (cur_driver.problem != "" || ref_driver.problem != "") begin
      schedule_problem({cur_driver.problem, " ", ref_driver.problem});
      cur_driver.problem = "";
      ref_driver.problem = "";
    end
  end

  // Both resets clear their ports at once. Every reset edge that the tests make is at least 0.5 ns from
  // any clock edge, so the ports are looked at 0.2 ns after it, before a clock could have cleared them.
  always @(negedge rst_pix_n) begin
    if ($realtime > 0.0) begin
      #0.2;
      if ({res_data, res_valid, res_sol, res_sob, res_shift} !== 20'h00000)
        fail($sformatf("result outputs %h/%b%b%b%b just after rst_pix_n fell", res_data, res_valid, res_sol, res_sob,
                       res_shift));
    end
  end

  always @(negedge rst_reg_n) begin
    if ($realtime > 0.0) begin
      #0.2;
      if ({reg_ack, reg_rdata} !== 17'h00000)
        fail($sformatf("reg_ack %b, reg_rdata %h just after rst_reg_n fell", reg_ack, reg_rdata));
    end
  end

  // register port: protocol check and register model
  int reg_run = 0;
  bit reg_reset_seen = 0;
  bit ack_model = 0;
  bit read_pending = 0;
  bit read_first = 0;
  logic [7:0] read_addr = 0;
  realtime read_time = 0;
  realtime last_take_time = 0;
  int takes = 0;
  longint reg_cycle = 0;

  function automatic logic [15:0] sign16(int value);
    return 16'(value);
  endfunction

  // bound of a write to a quiet port, from the edge that raises reg_ack
  function automatic real quiet_write_ns();
    return 2 * REG_PERIOD + 4 * pix_period;
  endfunction

  function automatic void write_register(logic [7:0] addr, logic [15:0] data);
    realtime t = $realtime;
    case (addr)
      ADDR_MODE: begin
        reg_file.track = data[0];
        reg_file.fraction = data[1];
      end
      ADDR_LO: reg_file.lo = field9(data);
      ADDR_HI: reg_file.hi = field9(data);
      ADDR_INIT: reg_file.init = field9(data);
      ADDR_STATUS:
        for (int b = 0; b < 3; b++)
          if (data[b])
            status_bits[b].change(t, t + SETTLE_NS, 0, 0);
      default: ;
    endcase
    add_copy(reg_file, 0, t, t + (t >= copy_quiet_from ? quiet_write_ns() : SETTLE_NS));
    copy_quiet_from = t + SETTLE_NS;
  endfunction

  function automatic bit copy_reset_window(realtime t);
    return t >= reg_copy_reset_from && t <= reg_copy_reset_until;
  endfunction

  function automatic bit read_allowed(logic [7:0] addr, realtime t, logic [15:0] value, output string expected);
    bit ok;
    expected = "";
    case (addr)
      ADDR_ID: begin
        expected = "0c7a";
        return value === 16'h0C7A;
      end
      ADDR_MODE: begin
        expected = $sformatf("%h", {14'b0, reg_file.fraction, reg_file.track});
        return value === {14'b0, reg_file.fraction, reg_file.track};
      end
      ADDR_LO: begin
        expected = $sformatf("%h", sign16(reg_file.lo));
        return value === sign16(reg_file.lo);
      end
      ADDR_HI: begin
        expected = $sformatf("%h", sign16(reg_file.hi));
        return value === sign16(reg_file.hi);
      end
      ADDR_INIT: begin
        expected = $sformatf("%h", sign16(reg_file.init));
        return value === sign16(reg_file.init);
      end
      ADDR_STATUS: begin
        expected = "the status bits of the last microsecond";
        if (value === 16'h0000 && copy_reset_window(t))
          return 1;
        ok = value[15:3] === 13'b0;
        for (int b = 0; b < 3; b++)
          ok &= status_bits[b].allows(t, int'(value[b]));
        return ok;
      end
      ADDR_ALINES: begin
        expected = $sformatf("the A-line count of the last microsecond (now %0d)", alines_history.last());
        return (value === 16'h0000 && copy_reset_window(t)) || alines_history.allows(t, int'(value));
      end
      ADDR_SHIFT: begin
        expected = $sformatf("the shift word of the last microsecond (now %0d)", int'(signed'(16'(shift_history.last()))));
        return (value === 16'h0000 && copy_reset_window(t)) || shift_history.allows(t, int'(value));
      end
      default: begin
        expected = "0000";
        return value === 16'h0000;
      end
    endcase
  endfunction

  always @(posedge clk_reg) begin
    reg_cycle++;
    reg_run = (rst_reg_n && !reg_reset_seen) ? reg_run + 1 : 0;
    reg_reset_seen = 0;
    if (reg_run >= 3) begin
      if (reg_req && !ack_model) begin
        takes++;
        last_take_time = $realtime;
        read_pending = !reg_we;
        read_first = 1;
        read_addr = reg_addr;
        read_time = $realtime;
        if (reg_we)
          write_register(reg_addr, reg_wdata);
      end
      ack_model = reg_req;
    end else begin
      ack_model = 0;
    end
  end

  always @(negedge clk_reg) begin
    string expected;
    if ($isunknown({reg_ack, reg_rdata}))
      fail("register outputs unknown");
    if (reg_ack !== ack_model) begin
      fail($sformatf("reg_ack %b, expected %b (register cycle %0d)", reg_ack, ack_model, reg_cycle));
    end else if (!reg_ack) begin
      if (reg_rdata !== 16'h0000)
        fail($sformatf("reg_rdata %h while reg_ack is low", reg_rdata));
    end else if (read_pending) begin
      if (read_first || read_addr < ADDR_STATUS) begin
        if (!read_allowed(read_addr, read_time, reg_rdata, expected))
          fail($sformatf("read of address %h gave %h, expected %s", read_addr, reg_rdata, expected));
        else if (read_first)
          reads_checked++;
      end
      read_first = 0;
    end
    if (!reg_req) begin
      reg_we = 1'($urandom);
      reg_addr = 8'($urandom);
      reg_wdata = 16'($urandom);
    end
  end

  // host
  logic [15:0] last_read = 0;

  int register_resets = 0;

  // the host gives up an access that a register reset cuts, unless `hold` asks it to keep the request up
  task automatic reg_access(input bit we, input logic [7:0] addr, input logic [15:0] data, input bit hold);
    int waited;
    int resets;
    @(negedge clk_reg);
    resets = register_resets;
    reg_req = 1;
    reg_we = we;
    reg_addr = addr;
    reg_wdata = data;
    waited = 0;
    do begin
      @(negedge clk_reg);
      waited++;
      if (waited > 200) begin
        fail($sformatf("no reg_ack for the access to %h", addr));
        break;
      end
      if (!hold && resets != register_resets) begin
        reg_req = 0;
        break;
      end
    end while (!reg_ack);
    last_read = reg_rdata;
    @(negedge clk_reg);
    reg_req = 0;
    waited = 0;
    while (reg_ack && waited < 200) begin
      @(negedge clk_reg);
      waited++;
    end
  endtask

  task automatic reg_write(input logic [7:0] addr, input logic [15:0] data);
    reg_access(1, addr, data, 0);
  endtask

  task automatic reg_read(input logic [7:0] addr);
    reg_access(0, addr, 16'h0000, 0);
  endtask

  // a host that drops reg_req in the cycle reg_ack rises and asks again as soon as it falls
  task automatic reg_burst(input logic [7:0] first_addr, input int count);
    @(negedge clk_reg);
    for (int i = 0; i < count; i++) begin
      reg_req = 1;
      reg_we = 0;
      reg_addr = first_addr + 8'(i);
      do @(negedge clk_reg); while (!reg_ack);
      reg_req = 0;
      do @(negedge clk_reg); while (reg_ack);
    end
  endtask

  // a write from the same host, asked for at the falling edge where the call starts
  task automatic reg_write_fast(input logic [7:0] addr, input logic [15:0] data);
    reg_req = 1;
    reg_we = 1;
    reg_addr = addr;
    reg_wdata = data;
    do @(negedge clk_reg); while (!reg_ack);
    reg_req = 0;
    do @(negedge clk_reg); while (reg_ack);
  endtask

  // resets
  realtime pixel_reset_time = 0;

  function automatic void pixel_reset_asserted();
    pix_reset_seen = 1;
    pixel_reset_time = $realtime;
    cur_frame.reset();
    ref_frame.reset();
    tracker.reset();
    board.delete();
    launches.delete();
    ref_driver.cut();
    scan_open = 0;
    alines_count = 0;
    ref_open_time = 1.0e12;
    copy_quiet_from = 1.0e12;
    add_copy(default_settings(), 1, $realtime, $realtime);
  endfunction

  // The held status copy stays still through the reset, so the zero status can be read only after the release.
  function automatic void pixel_reset_released();
    realtime t = $realtime;
    for (int b = 0; b < 3; b++)
      status_bits[b].change(t, t, 0, 0);
    alines_history.change(t, t, 0, 0);
    shift_history.change(t, t, 0, 0);
    add_copy(reg_file, 0, t, t + SETTLE_NS);
    if (rst_reg_n)
      copy_quiet_from = t + SETTLE_NS;
    ref_open_time = t + SETTLE_NS + 4 * REG_PERIOD;
    ref_driver.drop_before(cycle_at(ref_open_time) + 2);
  endfunction

  function automatic void register_reset_asserted();
    reg_reset_seen = 1;
    register_resets++;
    ack_model = 0;
    read_pending = 0;
    reg_file = default_settings();
    foreach (copies[i])
      if (copies[i].t_max > $realtime)
        copies[i].may_abort = 1;
    reg_copy_reset_from = $realtime;
    reg_copy_reset_until = 1.0e12;
    copy_quiet_from = 1.0e12;
  endfunction

  function automatic void register_reset_released();
    realtime t = $realtime;
    add_copy(default_settings(), 0, t, t + SETTLE_NS + 3 * REG_PERIOD);
    reg_copy_reset_until = t + SETTLE_NS + 3 * REG_PERIOD;
    if (rst_pix_n)
      copy_quiet_from = t + SETTLE_NS + 3 * REG_PERIOD;
  endfunction

  // wait for a moment from which both reset edges, `length` apart, keep clear of every clock edge
  task automatic wait_reset_slot(input real length);
    while (!clear_of_edges($realtime) || !clear_of_edges($realtime + length))
      #0.1;
  endtask

  task automatic pulse_resets(input bit pixel, input bit register, input real length);
    realtime asserted;
    wait_reset_slot(length);
    asserted = $realtime;
    if (pixel) begin
      rst_pix_n = 0;
      pixel_reset_asserted();
    end
    if (register) begin
      rst_reg_n = 0;
      register_reset_asserted();
    end
    #(length);
    if (pixel) begin
      rst_pix_n = 1;
      pixel_reset_released();
    end
    if (register) begin
      rst_reg_n = 1;
      register_reset_released();
    end
    if (verbose)
      $display("reset (pixel %0d, register %0d) from %0.3f to %0.3f ns", pixel, register, asserted, $realtime);
  endtask

  task automatic start_up();
    rst_pix_n = 0;
    rst_reg_n = 0;
    pixel_reset_asserted();
    register_reset_asserted();
    #(10 * REG_PERIOD);
    wait_reset_slot(0.0);
    rst_reg_n = 1;
    register_reset_released();
    #(3.3 * REG_PERIOD);
    wait_reset_slot(0.0);
    rst_pix_n = 1;
    pixel_reset_released();
    #(2 * SETTLE_NS);
  endtask

  // planning
  task automatic wait_cycle(input longint c);
    while (cycle < c)
      @(posedge clk_pix);
  endtask

  function automatic void plan_burst(bit current_stream, longint start, int source, bit sob, bit sol, int length, int second_sol);
    burst_t burst;
    burst.start = start;
    burst.source = source;
    burst.sob = sob;
    burst.sol = sol;
    burst.length = length;
    burst.second_sol = second_sol;
    if (current_stream)
      cur_driver.insert(burst);
    else
      ref_driver.insert(burst);
  endfunction

  function automatic void plan_cur(longint k, int source, bit sob);
    plan_burst(1, k, source, sob, 1, PIXELS, -1);
  endfunction

  function automatic void plan_ref(longint k, int source, bit sob);
    plan_burst(0, k, source, sob, 1, PIXELS, -1);
  endfunction

  // current A-line at k with its reference `offset` cycles after k - 1,040
  function automatic void plan_aline(longint k, int source, bit sob, int offset);
    plan_cur(k, source, sob);
    plan_ref(k - CUR_SPACING + offset, source, sob);
  endfunction

  // Nothing bounds the staging time when no staged position lies in the A-line (centre below -LAGS),
  // so a reference ahead of the previous cur_sol could take that A-line's window. Tests that move
  // the centre that low send each reference at or after the previous cur_sol.
  bit early_references = 1;

  function automatic int random_offset();
    return early_references ? int'($urandom_range(8)) - 4 : int'($urandom_range(4));
  endfunction

  // a B-scan of back-to-back A-lines, returning the cycle after its last period
  function automatic longint plan_scan(longint first, int sources [$]);
    for (int m = 0; m < sources.size(); m++)
      plan_aline(first + m * CUR_SPACING, sources[m], m == 0, random_offset());
    return first + sources.size() * CUR_SPACING;
  endfunction

  function automatic longint next_boundary(longint from);
    longint best = 64'h7fffffffffffffff;
    foreach (cur_driver.plan[i])
      if (cur_driver.plan[i].sol && cur_driver.plan[i].start >= from && cur_driver.plan[i].start < best)
        best = cur_driver.plan[i].start;
    foreach (ref_driver.plan[i])
      if (ref_driver.plan[i].sol && ref_driver.plan[i].sob && ref_driver.plan[i].start >= from && ref_driver.plan[i].start < best)
        best = ref_driver.plan[i].start;
    return best;
  endfunction

  // a write while A-lines flow lands well before the next boundary that samples the settings
  task automatic traffic_write(input logic [7:0] addr, input logic [15:0] data);
    longint boundary;
    forever begin
      boundary = next_boundary(cycle);
      if (boundary - cycle > 240)
        break;
      wait_cycle(boundary + 8);
    end
    reg_write(addr, data);
  endtask

  function automatic bit pixel_side_idle();
    return cur_driver.idle() && ref_driver.idle() && board.size() == 0 && launches.size() == 0;
  endfunction

  task automatic wait_idle();
    while (!pixel_side_idle())
      @(posedge clk_pix);
    repeat (40)
      @(posedge clk_pix);
  endtask

  task automatic status_check_and_clear();
    reg_read(ADDR_STATUS);
    reg_write(ADDR_STATUS, 16'h0007);
    #(2 * SETTLE_NS);
    reg_read(ADDR_STATUS);
  endtask

  task automatic read_status_registers();
    reg_read(ADDR_STATUS);
    reg_read(ADDR_ALINES);
    reg_read(ADDR_SHIFT);
  endtask

  task automatic read_settings_registers();
    reg_read(ADDR_MODE);
    reg_read(ADDR_LO);
    reg_read(ADDR_HI);
    reg_read(ADDR_INIT);
  endtask

  // data
  localparam int SCANS = 3;
  localparam int SCAN_ALINES = 14;
  localparam int SCAN_FIRST = BLANK_CURRENT + 1;

  word_t cur_vectors [PAIRS * PIXELS];
  word_t ref_vectors [PAIRS * PIXELS];
  logic [31:0] pair_words [PAIRS];
  word_t scan_cur_vectors [SCANS * SCAN_ALINES * PIXELS];
  word_t scan_ref_vectors [SCANS * SCAN_ALINES * PIXELS];
  logic [31:0] scan_words [SCANS];
  real scan_shift [SCANS];

  localparam int TISSUE_SCANS = 6;
  localparam int TISSUE_ALINES = 76;
  localparam int TISSUE_FIRST = SCAN_FIRST + SCANS * SCAN_ALINES;
  localparam int SWEEP_CENTRES = 3;
  localparam int SWEEP_STEPS = 33;

  word_t tissue_cur_vectors [TISSUE_ALINES * PIXELS];
  word_t tissue_ref_vectors [TISSUE_ALINES * PIXELS];
  logic [31:0] tissue_words [2 * TISSUE_SCANS];
  real tissue_shift [TISSUE_SCANS];
  int tissue_lines [TISSUE_SCANS];
  word_t sweep_cur_vectors [SWEEP_CENTRES * PIXELS];
  word_t sweep_ref_vectors [SWEEP_CENTRES * SWEEP_STEPS * PIXELS];
  logic [31:0] sweep_words [SWEEP_CENTRES];

  // B-scans of two dark and eight fading-tissue A-lines
  localparam int DARK_SCANS = 12;
  localparam int DARK_LINES = 10;
  localparam int DARK_LEAD = 2;
  localparam int DARK_FIRST = TISSUE_FIRST + TISSUE_ALINES;

  word_t dark_cur_vectors [DARK_SCANS * DARK_LINES * PIXELS];
  word_t dark_ref_vectors [DARK_SCANS * DARK_LINES * PIXELS];
  logic [31:0] dark_words [3 * DARK_SCANS];
  real dark_shift [DARK_SCANS];
  int dark_init [DARK_SCANS];
  real dark_noise [DARK_SCANS];

  function automatic word_t pixel_word(int i, int q);
    return {16'(i), 16'(q)};
  endfunction

  // one current impulse at pixel 500, reference impulses at 500 plus each absolute shift
  function automatic int add_impulses(int offsets [$], int heights [$], int quadrature = 1000);
    aline_t current_line;
    aline_t reference_line;
    for (int x = 0; x < PIXELS; x++) begin
      current_line[x] = 0;
      reference_line[x] = 0;
    end
    current_line[500] = pixel_word(20000, -3000);
    foreach (offsets[i])
      reference_line[500 + offsets[i]] = pixel_word(heights[i], quadrature);
    void'(cur_driver.add_source(current_line));
    return ref_driver.add_source(reference_line);
  endfunction

  task automatic load_sources();
    aline_t current_line;
    aline_t reference_line;
    $readmemh("tests/cases/alines_cur.hex", cur_vectors);
    $readmemh("tests/cases/alines_ref.hex", ref_vectors);
    $readmemh("tests/cases/alines_pairs.hex", pair_words);
    for (int p = 0; p < PAIRS; p++) begin
      for (int x = 0; x < PIXELS; x++) begin
        current_line[x] = cur_vectors[p * PIXELS + x];
        reference_line[x] = ref_vectors[p * PIXELS + x];
      end
      void'(cur_driver.add_source(current_line));
      void'(ref_driver.add_source(reference_line));
      pair_shift[p] = int'(signed'(pair_words[p][15:0]));
      pair_identical[p] = pair_words[p][16];
    end

    // blank pair, then a blank current against a speckle reference
    for (int x = 0; x < PIXELS; x++) begin
      current_line[x] = 0;
      reference_line[x] = ref_vectors[x];
    end
    void'(cur_driver.add_source(current_line));
    void'(ref_driver.add_source(current_line));
    void'(cur_driver.add_source(current_line));
    void'(ref_driver.add_source(reference_line));

    // B-scans of shifted tissue, from SCAN_FIRST on
    $readmemh("tests/cases/scans_cur.hex", scan_cur_vectors);
    $readmemh("tests/cases/scans_ref.hex", scan_ref_vectors);
    $readmemh("tests/cases/scans.hex", scan_words);
    for (int a = 0; a < SCANS * SCAN_ALINES; a++) begin
      for (int x = 0; x < PIXELS; x++) begin
        current_line[x] = scan_cur_vectors[a * PIXELS + x];
        reference_line[x] = scan_ref_vectors[a * PIXELS + x];
      end
      void'(cur_driver.add_source(current_line));
      void'(ref_driver.add_source(reference_line));
    end
    foreach (scan_words[b])
      scan_shift[b] = real'(signed'(scan_words[b])) / 1000.0;

    // B-scans of fading tissue, from TISSUE_FIRST on
    $readmemh("tests/cases/tissue_cur.hex", tissue_cur_vectors);
    $readmemh("tests/cases/tissue_ref.hex", tissue_ref_vectors);
    $readmemh("tests/cases/tissue.hex", tissue_words);
    for (int a = 0; a < TISSUE_ALINES; a++) begin
      for (int x = 0; x < PIXELS; x++) begin
        current_line[x] = tissue_cur_vectors[a * PIXELS + x];
        reference_line[x] = tissue_ref_vectors[a * PIXELS + x];
      end
      void'(cur_driver.add_source(current_line));
      void'(ref_driver.add_source(reference_line));
    end
    for (int b = 0; b < TISSUE_SCANS; b++) begin
      tissue_shift[b] = real'(signed'(tissue_words[2 * b])) / 1000.0;
      tissue_lines[b] = int'(tissue_words[2 * b + 1]);
    end

    // B-scans after dark A-lines, from DARK_FIRST on
    $readmemh("tests/cases/dark_cur.hex", dark_cur_vectors);
    $readmemh("tests/cases/dark_ref.hex", dark_ref_vectors);
    $readmemh("tests/cases/dark.hex", dark_words);
    for (int a = 0; a < DARK_SCANS * DARK_LINES; a++) begin
      for (int x = 0; x < PIXELS; x++) begin
        current_line[x] = dark_cur_vectors[a * PIXELS + x];
        reference_line[x] = dark_ref_vectors[a * PIXELS + x];
      end
      void'(cur_driver.add_source(current_line));
      void'(ref_driver.add_source(reference_line));
    end
    for (int b = 0; b < DARK_SCANS; b++) begin
      dark_shift[b] = real'(signed'(dark_words[3 * b])) / 1000.0;
      dark_init[b] = int'(signed'(dark_words[3 * b + 1]));
      dark_noise[b] = real'(dark_words[3 * b + 2]) / 1000.0;
    end

    // fraction sweep, read by the model self-check only
    $readmemh("tests/cases/sweep_cur.hex", sweep_cur_vectors);
    $readmemh("tests/cases/sweep_ref.hex", sweep_ref_vectors);
    $readmemh("tests/cases/sweep.hex", sweep_words);
  endtask

  function automatic int nearest_pixel(real shift);
    return int'($floor(shift + 0.5));
  endfunction

  // the shift rounded, half away from zero (-1.5 gives -2)
  function automatic int rounded_pixel(real shift);
    return int'(shift);
  endfunction

  function automatic void source_lines(int source, output aline_t current_line, output aline_t reference_line);
    for (int x = 0; x < PIXELS; x++) begin
      current_line[x] = cur_driver.word(source, x);
      reference_line[x] = ref_driver.word(source, x);
    end
  endfunction

  // error of a model shift word in pixels, failing above `bound`
  function automatic real model_shift_error(string name, int lags, logic [15:0] shift, real truth, real bound = 0.25);
    real found = real'(int'(signed'(shift))) / 16.0;
    real error = found > truth ? found - truth : truth - found;
    if (verbose)
      $display("model: %s at %0d lags, shift %0.4f found as %0.4f", name, lags, truth, found);
    if (error > bound)
      fail($sformatf("model self-check: %s at %0d lags, shift %0.4f found as %0.4f", name, lags, truth, found));
    return error;
  endfunction

  // Model self-check at every lag count the RTL allows: known shifts, far ones included, and zero
  // decorrelation for identical A-lines. Every A-line takes M from its own reference, and the B-scans
  // carry the centre from A-line to A-line as the engine does.
  task automatic check_model();
    int lag_counts [5] = '{12, 14, 16, 18, 20};
    int sweep_lags [3] = '{12, 14, 20};
    aline_t current_line;
    aline_t reference_line;
    amp_t current_amp;
    amp_t reference_amp;
    sums_t sums;
    settings_t modes;
    peak_t peak;
    result_t result;
    real error;
    real worst = 0.0;
    real tissue_worst [5] = '{default: 0.0};
    real centre_worst [5] = '{default: 0.0};
    real sweep_worst [3] = '{default: 0.0};
    string figures;
    modes = default_settings();
    modes.lo = -256;
    modes.hi = 255;

    // vector pairs, each around its own shift
    for (int p = 0; p < PAIRS; p++) begin
      int centre = (pair_shift[p] + 8) >>> 4;
      int mean;
      source_lines(p, current_line, reference_line);
      amplitudes(current_line, current_amp);
      amplitudes(reference_line, reference_amp);
      mean = mean_amplitude(reference_amp);
      foreach (lag_counts[n]) begin
        correlate(current_amp, reference_amp, centre, mean, sums, lag_counts[n]);
        peak = track(sums, centre, modes, lag_counts[n]);
        error = model_shift_error($sformatf("pair %0d", p), lag_counts[n], peak.shift, real'(pair_shift[p]) / 16.0);
        if (error > worst)
          worst = error;
        if (pair_identical[p]) begin
          aline_results(current_line, reference_line, peak.shift, result);
          if (peak.shift !== 16'h0000)
            fail($sformatf("model self-check: identical A-lines give a shift at %0d lags", lag_counts[n]));
          foreach (result[x])
            if (result[x][15:8] != 0)
              fail($sformatf("model self-check: identical A-lines give decorrelation %0d at pixel %0d", result[x][15:8], x));
        end
      end
    end

    // B-scans, tracked from the nearest whole pixel
    for (int b = 0; b < SCANS; b++) begin
      int centres [5];
      real scan_worst [5] = '{default: 0.0};
      foreach (centres[n])
        centres[n] = nearest_pixel(scan_shift[b]);
      for (int m = 0; m < SCAN_ALINES; m++) begin
        source_lines(SCAN_FIRST + b * SCAN_ALINES + m, current_line, reference_line);
        amplitudes(current_line, current_amp);
        amplitudes(reference_line, reference_amp);
        foreach (lag_counts[n]) begin
          correlate(current_amp, reference_amp, centres[n], mean_amplitude(reference_amp), sums, lag_counts[n]);
          peak = track(sums, centres[n], modes, lag_counts[n]);
          error = model_shift_error($sformatf("B-scan %0d A-line %0d", b, m), lag_counts[n], peak.shift, scan_shift[b]);
          if (error > scan_worst[n])
            scan_worst[n] = error;
          centres[n] += peak.step;
        end
      end
      figures = "";
      foreach (lag_counts[n]) begin
        figures = {figures, $sformatf(" %0d: %0.4f", lag_counts[n], scan_worst[n])};
        if (scan_worst[n] > worst)
          worst = scan_worst[n];
      end
      $display("model: B-scan at %0.3f pixels, worst error by lag count,%s", scan_shift[b], figures);
    end
    $display("model: %0d vector pairs and %0d B-scans of %0d A-lines at 12 to 20 lags, shifts found within %0.4f pixel, identical A-lines fully correlated",
             PAIRS, SCANS, SCAN_ALINES, worst);

    // Fading-tissue B-scans, tracked from the rounded shift. Every shift word and every next centre
    // must lie within a pixel of the true shift.
    begin
      int first = 0;
      for (int b = 0; b < TISSUE_SCANS; b++) begin
        int centres [5];
        foreach (centres[n])
          centres[n] = rounded_pixel(tissue_shift[b]);
        for (int m = 0; m < tissue_lines[b]; m++) begin
          string name = $sformatf("fading tissue at %0.3f, A-line %0d", tissue_shift[b], m);
          source_lines(TISSUE_FIRST + first + m, current_line, reference_line);
          amplitudes(current_line, current_amp);
          amplitudes(reference_line, reference_amp);
          foreach (lag_counts[n]) begin
            real offset;
            correlate(current_amp, reference_amp, centres[n], mean_amplitude(reference_amp), sums, lag_counts[n]);
            peak = track(sums, centres[n], modes, lag_counts[n]);
            error = model_shift_error(name, lag_counts[n], peak.shift, tissue_shift[b], 1.0);
            if (error > tissue_worst[n])
              tissue_worst[n] = error;
            centres[n] += peak.step;
            offset = real'(centres[n]) - tissue_shift[b];
            if (offset < 0.0)
              offset = -offset;
            if (offset > centre_worst[n])
              centre_worst[n] = offset;
            if (offset > 1.0)
              fail($sformatf("model self-check: %s at %0d lags, centre %0d", name, lag_counts[n], centres[n]));
          end
        end
        first += tissue_lines[b];
      end
    end
    figures = "";
    foreach (lag_counts[n])
      figures = {figures, $sformatf(" %0d: %0.4f (centre %0.1f)", lag_counts[n], tissue_worst[n], centre_worst[n])};
    $display("model: %0d fading-tissue B-scans, %0d A-lines, worst error by lag count,%s", TISSUE_SCANS, TISSUE_ALINES,
             figures);

    check_model_after_dark(modes);

    // Fraction sweep, each reference against its own centre
    for (int c = 0; c < SWEEP_CENTRES; c++) begin
      int centre = int'(signed'(sweep_words[c]));
      for (int x = 0; x < PIXELS; x++)
        current_line[x] = sweep_cur_vectors[c * PIXELS + x];
      amplitudes(current_line, current_amp);
      for (int k = 0; k < SWEEP_STEPS; k++) begin
        real truth = real'(centre) + real'(k - SWEEP_STEPS / 2) / 16.0;
        for (int x = 0; x < PIXELS; x++)
          reference_line[x] = sweep_ref_vectors[(c * SWEEP_STEPS + k) * PIXELS + x];
        amplitudes(reference_line, reference_amp);
        foreach (sweep_lags[n]) begin
          correlate(current_amp, reference_amp, centre, mean_amplitude(reference_amp), sums, sweep_lags[n]);
          peak = track(sums, centre, modes, sweep_lags[n]);
          error = model_shift_error($sformatf("fraction sweep at %0.4f", truth), sweep_lags[n], peak.shift, truth);
          if (error > sweep_worst[n])
            sweep_worst[n] = error;
        end
      end
    end
    figures = "";
    foreach (sweep_lags[n])
      figures = {figures, $sformatf(" %0d: %0.4f", sweep_lags[n], sweep_worst[n])};
    $display("model: fraction sweep, %0d shifts around each of %0d centres, worst error by lag count,%s", SWEEP_STEPS,
             SWEEP_CENTRES, figures);
  endtask

  // distance of a next centre from the true shift, failing above a pixel
  function automatic real model_centre_error(string name, int lags, int centre, real truth);
    real offset = real'(centre) - truth;
    if (offset < 0.0)
      offset = -offset;
    if (offset > 1.0)
      fail($sformatf("model self-check: %s at %0d lags, centre %0d", name, lags, centre));
    return offset;
  endfunction

  // Fading tissue after dark A-lines, at every lag count. The first tissue A-line of each B-scan carries
  // the sob, so its window load sets the centre to CENTRE_INIT clamped to the limits whatever the dark
  // A-lines did to it. Each B-scan therefore starts there and runs its eight tissue A-lines, and every
  // shift word and every next centre must lie within a pixel of the true shift. Then every tissue A-line
  // is taken as the first after blank A-lines, from the rounded shift plus and minus 3, which is where M
  // from the previous current A-line would be 0.
  task automatic check_model_after_dark(input settings_t modes);
    int lag_counts [5] = '{12, 14, 16, 18, 20};
    aline_t current_line;
    aline_t reference_line;
    amp_t current_amp;
    amp_t reference_amp;
    sums_t sums;
    peak_t peak;
    real error;
    real scan_worst [5] = '{default: 0.0};
    real scan_centre_worst [5] = '{default: 0.0};
    real first_worst [5] = '{default: 0.0};
    real first_centre_worst [5] = '{default: 0.0};
    string figures;

    for (int b = 0; b < DARK_SCANS; b++) begin
      int centres [5];
      foreach (centres[n])
        centres[n] = clamp(dark_init[b], modes.lo, modes.hi);
      for (int m = DARK_LEAD; m < DARK_LINES; m++) begin
        string name = $sformatf("after-dark B-scan %0d (%0.3f pixels, noise %0.1f, CENTRE_INIT %0d), A-line %0d", b,
                                dark_shift[b], dark_noise[b], dark_init[b], m);
        source_lines(DARK_FIRST + b * DARK_LINES + m, current_line, reference_line);
        amplitudes(current_line, current_amp);
        amplitudes(reference_line, reference_amp);
        foreach (lag_counts[n]) begin
          correlate(current_amp, reference_amp, centres[n], mean_amplitude(reference_amp), sums, lag_counts[n]);
          peak = track(sums, centres[n], modes, lag_counts[n]);
          error = model_shift_error(name, lag_counts[n], peak.shift, dark_shift[b], 1.0);
          if (error > scan_worst[n])
            scan_worst[n] = error;
          centres[n] += peak.step;
          error = model_centre_error(name, lag_counts[n], centres[n], dark_shift[b]);
          if (error > scan_centre_worst[n])
            scan_centre_worst[n] = error;
        end
      end
    end

    for (int b = 0; b < DARK_SCANS; b++) begin
      for (int m = DARK_LEAD; m < DARK_LINES; m++) begin
        source_lines(DARK_FIRST + b * DARK_LINES + m, current_line, reference_line);
        amplitudes(current_line, current_amp);
        amplitudes(reference_line, reference_amp);
        for (int side = -3; side <= 3; side += 6) begin
          int centre = rounded_pixel(dark_shift[b]) + side;
          string name = $sformatf("tissue A-line %0d of after-dark B-scan %0d (%0.3f pixels) first after blank ones from %0d",
                                  m, b, dark_shift[b], centre);
          foreach (lag_counts[n]) begin
            correlate(current_amp, reference_amp, centre, mean_amplitude(reference_amp), sums, lag_counts[n]);
            peak = track(sums, centre, modes, lag_counts[n]);
            error = model_shift_error(name, lag_counts[n], peak.shift, dark_shift[b], 1.0);
            if (error > first_worst[n])
              first_worst[n] = error;
            error = model_centre_error(name, lag_counts[n], centre + peak.step, dark_shift[b]);
            if (error > first_centre_worst[n])
              first_centre_worst[n] = error;
          end
        end
      end
    end

    figures = "";
    foreach (lag_counts[n])
      figures = {figures, $sformatf(" %0d: %0.4f (centre %0.1f)", lag_counts[n], scan_worst[n], scan_centre_worst[n])};
    $display("model: %0d B-scans after dark A-lines, tissue from the sob on, worst error by lag count,%s", DARK_SCANS,
             figures);
    figures = "";
    foreach (lag_counts[n])
      figures = {figures, $sformatf(" %0d: %0.4f (centre %0.1f)", lag_counts[n], first_worst[n], first_centre_worst[n])};
    $display("model: %0d tissue A-lines first after blank ones, from either side, worst error by lag count,%s",
             DARK_SCANS * (DARK_LINES - DARK_LEAD), figures);
  endtask

  // tests
  task automatic test_workload();
    int lengths [3] = '{8, 6, 6};
    int order [20] = '{0, 1, 2, 3, 4, 11, 4, 3, 5, 6, 7, 6, 5, 0, 10, 0, 1, 2, 3, 4};
    int index = 0;
    longint k;
    longint first;
    real mean;

    first = cycle + 1100;
    k = first;
    for (int s = 0; s < 3; s++) begin
      for (int m = 0; m < lengths[s]; m++) begin
        int offset = random_offset();
        // reference at both ends of its window, 1,032 cycles apart
        if (s == 0 && m < 3)
          offset = m == 1 ? -4 : 4;
        plan_aline(k, order[index], m == 0, offset);
        index++;
        k += CUR_SPACING;
      end
      k += 1100 + $urandom_range(1400);
    end

    wait_cycle(first + 3 * CUR_SPACING + 200);
    read_status_registers();
    wait_cycle(first + 5 * CUR_SPACING + 500);
    read_status_registers();
    wait_idle();
    read_status_registers();

    if (figure_count == 0) begin
      fail("no A-line pairs for the throughput figure");
    end else begin
      mean = real'(figure_sum) / figure_count;
      if (figure_sum % figure_count == 0)
        $display("FIGURE cycles_per_aline %0d", figure_sum / figure_count);
      else
        $display("FIGURE cycles_per_aline %0.2f", mean);
      if (figure_sum != longint'(CUR_SPACING) * figure_count)
        fail($sformatf("throughput %0.2f cycles per A-line within B-scans, expected %0d", mean, CUR_SPACING));
    end
    if (lines_expected != 20)
      fail($sformatf("%0d of 20 workload A-lines correlated in the model", lines_expected));
  endtask

  // each reset alone in mid-traffic, after odd and even numbers of writes, and the first cycle after each
  task automatic test_resets();
    int sources [$];
    longint first;
    longint k;
    longint released;
    realtime asserted;

    // one write, then rst_pix_n in an A-line while the previous one's results leave
    reg_write(ADDR_INIT, 16'd3);
    #(1.5 * SETTLE_NS);
    first = cycle + 1100;
    sources = '{3, 4, 11, 4, 3, 4, 11, 4, 3, 0};
    void'(plan_scan(first, sources));
    plan_burst(0, first + CUR_SPACING + 1030, 0, 0, 0, 1, -1);
    wait_cycle(first + 2 * CUR_SPACING + 600);
    pulse_resets(1, 0, 300.0);
    #(2 * SETTLE_NS);
    read_status_registers();

    // two writes, then rst_pix_n again
    wait_cycle(first + 4 * CUR_SPACING + 40);
    traffic_write(ADDR_INIT, 16'hFFFB);
    traffic_write(ADDR_LO, 16'hFFFC);
    wait_cycle(first + 5 * CUR_SPACING + 300);
    pulse_resets(1, 0, 200.0);
    #(2 * SETTLE_NS);
    read_status_registers();
    read_settings_registers();

    // two writes, then rst_reg_n with a write held across it, taken in the first cycle after
    wait_cycle(first + 7 * CUR_SPACING + 40);
    traffic_write(ADDR_MODE, 16'h0001);
    traffic_write(ADDR_HI, 16'd5);
    wait_cycle(first + 8 * CUR_SPACING + 100);
    fork
      pulse_resets(0, 1, 300.0);
      begin
        #(REG_PERIOD);
        reg_access(1, ADDR_HI, 16'd40, 1);
      end
    join
    read_settings_registers();
    reg_read(ADDR_ID);
    wait_idle();
    status_check_and_clear();

    // one write, then rst_reg_n with a read held across it
    first = cycle + 1100;
    sources = '{0, 1, 2, 3};
    void'(plan_scan(first, sources));
    wait_cycle(first + 40);
    traffic_write(ADDR_INIT, 16'd7);
    wait_cycle(first + CUR_SPACING + 100);
    fork
      pulse_resets(0, 1, 200.0);
      begin
        #(REG_PERIOD);
        reg_access(0, ADDR_ID, 16'h0000, 1);
      end
    join
    read_settings_registers();
    wait_idle();
    status_check_and_clear();

    // rst_reg_n while reg_ack is up with the ID on reg_rdata, the request dropped as the reset ends
    @(negedge clk_reg);
    reg_req = 1;
    reg_we = 0;
    reg_addr = ADDR_ID;
    do
      @(negedge clk_reg);
    while (!reg_ack);
    pulse_resets(0, 1, RESET_MIN_NS);
    reg_req = 0;
    read_settings_registers();
    reg_read(ADDR_ID);

    // rst_pix_n with pixels during reset and an A-line starting in the first cycle after it
    asserted = 0;
    wait_reset_slot(300.0);
    rst_pix_n = 0;
    pixel_reset_asserted();
    asserted = $realtime;
    released = cycle_at(asserted + 300.0);
    plan_burst(1, cycle + 2, 0, 0, 0, int'(released + 2 - (cycle + 2) + 1), -1);
    plan_burst(0, cycle + 2, 1, 1, 1, int'(released + 2 - (cycle + 2) + 1), -1);
    plan_cur(released + 3, 2, 1);
    #(300.0);
    rst_pix_n = 1;
    pixel_reset_released();
    wait_cycle(released + 3 + PIXELS + 200);
    reg_read(ADDR_STATUS);
    wait_idle();

    // recovery: a new B-scan from the register file's c0
    first = cycle + 1100;
    sources = '{3, 4, 3};
    void'(plan_scan(first, sources));
    wait_idle();
    read_status_registers();
  endtask

  // resets of minimum length from random states: register, pixel, both
  task automatic test_minimum_resets();
    int sources [$];
    longint first;
    int kind;
    int stop;
    int smooth [10] = '{0, 1, 2, 3, 4, 5, 6, 7, 10, 11};
    logic [7:0] addr;

    early_references = 0;
    for (int i = 0; i < 6; i++) begin
      kind = i % 3;
      first = cycle + 1100;
      sources.delete();
      for (int m = 0; m < 4; m++)
        sources.push_back(smooth[$urandom_range(9)]);
      void'(plan_scan(first, sources));
      if ($urandom_range(1))
        plan_burst(1, first + CUR_SPACING + 1030, 0, 0, 0, 1, -1);

      wait_cycle(first + 30);
      traffic_write(ADDR_MODE, 16'($urandom_range(3)));
      traffic_write(ADDR_LO, 16'(-int'($urandom_range(40))));
      traffic_write(ADDR_HI, 16'($urandom_range(40)));
      traffic_write(ADDR_INIT, 16'(int'($urandom_range(20)) - 10));

      stop = 1 + $urandom_range(1);
      wait_cycle(first + stop * CUR_SPACING + 20 + $urandom_range(700));
      #($urandom_range(11000) / 1000.0);
      addr = $urandom_range(1) ? ADDR_INIT : ADDR_MODE;
      fork
        pulse_resets(kind != 0, kind != 1, RESET_MIN_NS);
        begin
          #($urandom_range(120));
          if ($urandom_range(1))
            reg_write(addr, 16'($urandom));
          else
            reg_read($urandom_range(1) ? addr : ADDR_STATUS);
        end
      join
      #(2 * SETTLE_NS);
      read_status_registers();
      read_settings_registers();
      wait_idle();
      status_check_and_clear();
    end
  endtask

  // a reset edge in each cycle of the settings copy after a CENTRE_INIT write, then in the launch windows
  localparam logic [15:0] INIT_OLD = 16'hFFD5;
  localparam logic [15:0] INIT_NEW = 16'h002A;

  task automatic test_sweep(input bit pixel, input int points, input real step);
    longint observe;
    int taken;
    int source;
    realtime start;

    observe = 0;
    for (int i = 0; i < points; i++) begin
      // the next reference with sob waits until the last observed A-line has stopped correlating
      if (i > 0)
        wait_cycle(observe + 2 * CUR_SPACING + 8);
      reg_write(ADDR_MODE, pixel ? 16'h0003 : 16'h0002);
      reg_write(ADDR_INIT, INIT_OLD);
      #(1.5 * SETTLE_NS);
      taken = takes;
      start = $realtime;
      source = i % 2 == 0 ? 0 : 3;
      fork
        begin
          reg_write(ADDR_INIT, INIT_NEW);
          if (pixel)
            read_count_in_reset(start);
        end
        begin
          wait (takes != taken);
          #(i * step + 0.5);
          pulse_resets(pixel, !pixel, RESET_MIN_NS);
        end
        begin
          wait (takes != taken);
          if (pixel) begin
            #(i * step + RESET_MIN_NS + 2 * SETTLE_NS);
          end else begin
            // inside rst_reg_n the pixel side holds either the old or the new copy
            #(i * step + 100.0);
          end
          observe = cycle + 2;
          plan_ref(observe, source, 1);
          plan_cur(observe + CUR_SPACING, source, 1);
        end
      join
      if (pixel) begin
        wait_cycle(observe + CUR_SPACING + SHIFT_LATENCY + 4);
        read_status_registers();
      end
      reg_read(ADDR_INIT);
      reg_read(ADDR_MODE);
    end
    wait_idle();
    read_status_registers();

    if (pixel)
      sweep_status_launch(points);
    else
      sweep_settings_launch(points);
  endtask

  // ALINES read inside a pixel reset, after the register side has taken any status copy that was in flight
  task automatic read_count_in_reset(input realtime since);
    wait (pixel_reset_time > since);
    if ($realtime < pixel_reset_time + 90.0)
      #(pixel_reset_time + 90.0 - $realtime);
    reg_read(ADDR_ALINES);
  endtask

  // rst_reg_n from 1 to 38 ns after a settings copy's launch, which is at the clk_reg edge after the write is taken
  task automatic sweep_settings_launch(input int points);
    longint observe;
    int taken;
    int source;
    real offset;

    for (int i = 0; i < points; i++) begin
      wait_idle();
      reg_write(ADDR_MODE, 16'h0002);
      reg_write(ADDR_INIT, INIT_OLD);
      #(1.5 * SETTLE_NS);
      taken = takes;
      offset = REG_PERIOD + 1.0 + i * 37.0 / (points - 1);
      source = i % 2 == 0 ? 3 : 0;
      fork
        reg_write(ADDR_INIT, INIT_NEW);
        begin
          wait (takes != taken);
          #(offset);
          pulse_resets(0, 1, RESET_MIN_NS);
        end
        begin
          // a reference with sob inside the reset, then a current A-line that must see the defaults
          wait (takes != taken);
          #(offset + 60.0);
          observe = cycle + 2;
          plan_ref(observe, source, 1);
          plan_cur(observe + CUR_SPACING, source, 1);
        end
      join
      reg_read(ADDR_INIT);
      reg_read(ADDR_MODE);
    end
    wait_idle();
    read_settings_registers();
  endtask

  // A settings copy that carries a new CENTRE_HI (30) and a new CENTRE_INIT (40) together, sent with
  // CENTRE_INIT 10 and CENTRE_HI 63 in force. A rewrite of the old CENTRE_INIT launches a first copy, and
  // both new values are written while it is in flight, so that they wait for it and leave in one copy.
  // The sequence starts where the next pixel edge comes 6.5 to 7.2 ns after a clk_reg edge. The edges
  // of the following dozen register cycles then keep at least 2.5 ns ahead of the pixel edges after
  // them, which leaves room for a reset edge in between. Returns the take time of the last write.
  task automatic two_field_copy(output realtime taken);
    wait_idle();
    reg_write(ADDR_MODE, 16'h0003);
    reg_write(ADDR_LO, 16'hFFC0);
    reg_write(ADDR_HI, 16'd63);
    reg_write(ADDR_INIT, 16'd10);
    #(1.5 * SETTLE_NS);
    do
      @(negedge clk_reg);
    while (pix_period - phase_of($realtime + REG_PERIOD / 2, pix_origin, pix_period) < 6.5 ||
           pix_period - phase_of($realtime + REG_PERIOD / 2, pix_origin, pix_period) > 7.2);
    reg_write_fast(ADDR_INIT, 16'd10);
    reg_write_fast(ADDR_HI, 16'd30);
    reg_write_fast(ADDR_INIT, 16'd40);
    taken = last_take_time;
  endtask

  // The two-field copy met by a reference with sob. Any reference must see CENTRE_INIT 10 with the old
  // limits or clamp(40, -64, 30) = 30 from the new copy whole, and never 40 from a mixed word.
  // First rst_reg_n comes 0.5 ns after each of `points` clk_reg edges from 80 ns after the last write is
  // taken, with the reference inside the reset, so that the copy is aborted before, at and after its
  // launch. Then without a reset the reference's sol comes in each of `samples` pixel cycles from the
  // seventh after the write is taken, which spans the launch and the capture of the copy.
  task automatic sweep_copy_abort(input int points, input int samples);
    longint observe;
    realtime taken;
    realtime target;
    real length;
    int source;

    for (int i = 0; i < points; i++) begin
      two_field_copy(taken);
      target = taken + (i + 2) * REG_PERIOD + 0.5;
      while (!clear_of_edges(target))
        target += 0.1;
      length = RESET_MIN_NS;
      while (!clear_of_edges(target + length))
        length += 0.1;
      #(target - $realtime);
      source = i % 2 == 0 ? BLANK : 3;
      fork
        pulse_resets(0, 1, length);
        begin
          #60.0;
          observe = cycle + 2;
          plan_ref(observe, source, 1);
          plan_cur(observe + CUR_SPACING, source, 1);
        end
      join
      if (verbose)
        $display("two-field copy %0d: last write taken at %0.3f ns, rst_reg_n at %0.3f ns", i, taken, target);
      reg_read(ADDR_INIT);
    end

    for (int i = 0; i < samples; i++) begin
      two_field_copy(taken);
      observe = cycle_at(taken) + 7 + i;
      if (verbose)
        $display("two-field copy sample %0d: last write taken at %0.3f ns, reference with sob in cycle %0d", i,
                 taken, observe);
      source = i % 2 == 0 ? BLANK : 3;
      plan_ref(observe, source, 1);
      plan_cur(observe + CUR_SPACING, source, 1);
    end
    wait_idle();
    read_settings_registers();
  endtask

  // Pixel reset of at least `length`, released 16 ns before a clk_reg edge, returning the second clk_reg edge after
  // the release. Status copies then follow each other every six clk_reg cycles, and the register side first
  // samples each request at that edge or a multiple of six edges later. Only the aim rests on this timing of the
  // crossing's synchronizers, never a check.
  task automatic pixel_reset_aligned(input real length, output longint sample);
    realtime asserted;
    realtime release_time;
    longint edge_index;

    while (!clear_of_edges($realtime))
      #0.1;
    asserted = $realtime;
    rst_pix_n = 0;
    pixel_reset_asserted();
    edge_index = longint'($ceil((asserted + length + 16.0 - REG_ORIGIN) / REG_PERIOD));
    release_time = REG_ORIGIN + edge_index * REG_PERIOD - 16.0;
    while (!clear_of_edges(release_time))
      release_time += 0.1;
    #(release_time - $realtime);
    rst_pix_n = 1;
    pixel_reset_released();
    sample = edge_index + 1;
    if (verbose)
      $display("pixel reset from %0.3f to %0.3f ns, status requests sampled from clk_reg edge %0d", asserted, $realtime,
               sample);
  endtask

  // rst_pix_n 2 to 66 ns after the register side first samples a status request, with ALINES at 1 for over a
  // microsecond, so a 0 read inside the reset is a zero status that arrived too early
  task automatic sweep_status_launch(input int points);
    longint observe;
    longint sample;
    longint next_sample;
    realtime target;
    int source;

    pixel_reset_aligned(RESET_MIN_NS, sample);
    for (int i = 0; i < points; i++) begin
      source = i % 2 == 0 ? 0 : 3;
      observe = cycle_at(ref_open_time) + 2;
      plan_ref(observe, source, 1);
      plan_cur(observe + CUR_SPACING, source, 1);
      wait_idle();
      #(SETTLE_NS);

      next_sample = sample + 6 * longint'($ceil(($realtime - (REG_ORIGIN + sample * REG_PERIOD)) / (6 * REG_PERIOD)));
      target = REG_ORIGIN + next_sample * REG_PERIOD + 2.0 + i * 64.0 / (points - 1);
      #(target - $realtime);
      fork
        pixel_reset_aligned(RESET_MIN_NS, sample);
        read_count_in_reset(target - 1.0);
      join
    end
    #(2 * SETTLE_NS);
    read_status_registers();
  endtask

  // framing errors, each with its status bit and the A-lines that the rules drop
  task automatic test_framing();
    longint first;
    longint k;
    int sources [$];

    // current stream: short A-line, second sol, sol 1,039 cycles after the last then a legal one, extra valid
    first = cycle + 1100;
    for (int m = 0; m < 8; m++) begin
      k = first + m * CUR_SPACING;
      if (m == 1)
        plan_burst(1, k, 1, 0, 1, 600, -1);
      else if (m == 3)
        plan_burst(1, k, 3, 0, 1, PIXELS, 300);
      else
        plan_cur(k, m, m == 0);
      plan_ref(k - CUR_SPACING + random_offset(), m, m == 0);
    end
    plan_burst(1, first + 5 * CUR_SPACING - 1, 7, 0, 1, 1, -1);
    plan_burst(1, first + 6 * CUR_SPACING + 1030, 7, 0, 0, 1, -1);
    for (int m = 1; m < 8; m++) begin
      wait_cycle(first + m * CUR_SPACING + 100);
      status_check_and_clear();
    end
    wait_idle();

    // reference stream: broken, missing, late (age 1,035), extra valid
    first = cycle + 1100;
    for (int m = 0; m < 9; m++) begin
      k = first + m * CUR_SPACING;
      plan_cur(k, m % 8, m == 0);
      if (m == 1)
        plan_burst(0, k - CUR_SPACING, 1, 0, 1, 500, -1);
      else if (m == 5)
        plan_ref(k - AGE_MIN + 1, 5, 0);
      else if (m != 3)
        plan_ref(k - CUR_SPACING, m % 8, m == 0);
    end
    plan_burst(0, first + 7 * CUR_SPACING - 12, 2, 0, 0, 1, -1);
    for (int m = 2; m < 9; m += 2) begin
      wait_cycle(first + m * CUR_SPACING + 150);
      status_check_and_clear();
    end
    wait_idle();

    // a cur_sol 1,030 cycles after the last is refused, and the next one on the old grid is good
    first = cycle + 1100;
    for (int m = 0; m < 5; m++) begin
      k = first + m * CUR_SPACING;
      if (m == 2)
        plan_cur(k - 10, 2, 0);
      else
        plan_cur(k, m, m == 0);
      plan_ref(k - CUR_SPACING + random_offset(), m, m == 0);
    end
    wait_idle();
    status_check_and_clear();

    // reference 1,045 cycles early at a B-scan start, then both ends of the window
    first = cycle + 1200;
    plan_cur(first, 3, 1);
    plan_ref(first - AGE_MAX - 1, 3, 1);
    plan_cur(first + CUR_SPACING, 4, 0);
    plan_ref(first, 4, 0);
    wait_idle();
    status_check_and_clear();
    first = cycle + 1200;
    plan_cur(first, 0, 1);
    plan_ref(first - AGE_MAX, 0, 1);
    plan_cur(first + CUR_SPACING, 1, 0);
    plan_ref(first + CUR_SPACING - AGE_MIN, 1, 0);
    plan_cur(first + 2 * CUR_SPACING, 2, 0);
    plan_ref(first + 2 * CUR_SPACING - AGE_MAX, 2, 0);
    wait_idle();
    status_check_and_clear();

    // A paired reference, then three more at the shortest spacing. The fourth is written into the
    // first one's buffer as early as framing allows, while the differential unit still reads it.
    first = cycle + 1200;
    plan_cur(first, 5, 1);
    for (int r = 0; r < 4; r++)
      plan_ref(first - AGE_MAX + r * REF_SPACING, 5 + r, r == 0);
    wait_idle();
    status_check_and_clear();
    read_status_registers();
  endtask

  // limits, c0 and MODE written while A-lines flow
  task automatic test_limits();
    longint first;
    int sources [$];

    early_references = 0;
    first = cycle + 1100;
    sources = '{4, 11, 11, 11, 11, 11, 11, 11, 11, 11, 11, 11, 11, 11, 11, 11, 4, 3, 3, 3};
    void'(plan_scan(first, sources));

    // upper limit below the centre: the centre walks back by at most eight a line
    wait_cycle(first + 3 * CUR_SPACING + 20);
    traffic_write(ADDR_HI, 16'hFFEC);
    // limits swapped round: the lower one pulls the centre up
    wait_cycle(first + 8 * CUR_SPACING + 20);
    traffic_write(ADDR_HI, 16'd63);
    traffic_write(ADDR_LO, 16'd30);
    // a clamp inside the lag range, which drops the fraction
    wait_cycle(first + 12 * CUR_SPACING + 20);
    traffic_write(ADDR_LO, 16'hFFC0);
    traffic_write(ADDR_HI, 16'd3);
    traffic_write(ADDR_INIT, 16'd20);
    wait_cycle(first + 14 * CUR_SPACING + 20);
    traffic_write(ADDR_HI, 16'd63);
    traffic_write(ADDR_MODE, 16'h0001);
    wait_cycle(first + 16 * CUR_SPACING + 20);
    traffic_write(ADDR_MODE, 16'h0000);
    wait_cycle(first + 18 * CUR_SPACING + 20);
    traffic_write(ADDR_MODE, 16'h0002);
    wait_idle();

    // c0 written during the last B-scan, then limits crossed (hi wins)
    traffic_write(ADDR_MODE, 16'h0003);
    first = cycle + 1100;
    sources = '{11, 11, 4};
    void'(plan_scan(first, sources));
    wait_cycle(first + 40);
    traffic_write(ADDR_LO, 16'd10);
    traffic_write(ADDR_HI, 16'hFFF6);
    wait_idle();
    first = cycle + 1100;
    sources = '{0, 1, 2};
    void'(plan_scan(first, sources));
    wait_idle();
    read_status_registers();
    read_settings_registers();
  endtask

  // ties, blank A-lines, end lags, and the centre at both ends of its range
  task automatic test_corners();
    longint first;
    int sources [$];
    int tie_a;
    int tie_b;
    int tie_c;
    int tie_d;
    int step_up;
    int end_high;
    int end_low;
    int beyond;
    int fraction;
    int half_left;
    int five_left;
    int one_left;
    int four_left;
    int one_right;

    // absolute shifts, following the centre 0, 0, 0, -1, 0, 1, -2, -2, H-3, -3, -3, -3, then 0, -2, -4, -6
    // and -8 for the last five, whose fractions -8, -5, -1, -4 and +1 reach warp phases 8, 5, 1, 4 and 15
    tie_a = add_impulses('{-1, 1}, '{20000, 20000});
    step_up = add_impulses('{0}, '{20000});
    tie_b = add_impulses('{1, -2}, '{20000, 20000});
    tie_c = add_impulses('{-2, 4}, '{20000, 20000});
    tie_d = add_impulses('{-6, -2, 2}, '{20000, 20000, 20000});
    end_high = add_impulses('{HALF - 3}, '{20000});
    end_low = add_impulses('{-3}, '{20000});
    beyond = add_impulses('{HALF}, '{20000});
    fraction = add_impulses('{-3, -2}, '{20000, 5000});
    half_left = add_impulses('{-3, -2}, '{20000, 20000});
    five_left = add_impulses('{-5, -4}, '{2000, 20000});
    one_left = add_impulses('{-7, -6}, '{22, 20000}, 0);
    four_left = add_impulses('{-9, -8}, '{1344, 20000});
    one_right = add_impulses('{-9, -8}, '{20000, 22}, 0);

    first = cycle + 1100;
    sources = '{BLANK, BLANK_CURRENT, tie_a, step_up, tie_b, tie_c, tie_d, end_high, end_low, beyond, fraction, 0,
                half_left, five_left, one_left, four_left, one_right};
    void'(plan_scan(first, sources));
    wait_idle();
    read_status_registers();

    // centre at the top and the bottom of its range, then beyond the lag window
    early_references = 0;
    reg_write(ADDR_LO, 16'hFF00);
    reg_write(ADDR_HI, 16'h00FF);
    reg_write(ADDR_INIT, 16'h00FF);
    #(1.5 * SETTLE_NS);
    first = cycle + 1100;
    sources = '{8, 8, 8};
    void'(plan_scan(first, sources));
    wait_cycle(first + CUR_SPACING + 40);
    traffic_write(ADDR_INIT, 16'hFF00);
    wait_idle();
    first = cycle + 1100;
    sources = '{9, 9, 9};
    void'(plan_scan(first, sources));
    wait_idle();

    // c0 far from the data: peak at each end lag
    reg_write(ADDR_INIT, 16'd12);
    #(1.5 * SETTLE_NS);
    first = cycle + 1100;
    sources = '{0, 0};
    void'(plan_scan(first, sources));
    wait_cycle(first + 40);
    traffic_write(ADDR_INIT, 16'hFFF4);
    wait_idle();
    first = cycle + 1100;
    sources = '{0, 0};
    void'(plan_scan(first, sources));
    wait_idle();
    read_status_registers();
  endtask

  // shift words on the result port until the pixel side is idle
  task automatic collect_shift_words(output logic [15:0] words [$]);
    words.delete();
    while (!pixel_side_idle()) begin
      @(negedge clk_pix);
      if (res_shift)
        words.push_back(res_data);
    end
  endtask

  // Back-to-back B-scans of fresh speckle tissue shifted far from zero, each starting with the centre on
  // the nearest whole pixel. Every shift word must stay within a pixel of the true shift.
  task automatic test_far_shifts();
    longint first;
    logic [15:0] words [$];
    int centres [2] = '{-10, 20};

    for (int b = 0; b < SCANS; b++) begin
      string found = "";
      wait_idle();
      reg_write(ADDR_MODE, 16'h0003);
      reg_write(ADDR_LO, 16'hFF00);
      reg_write(ADDR_HI, 16'h00FF);
      reg_write(ADDR_INIT, sign16(nearest_pixel(scan_shift[b])));
      #(1.5 * SETTLE_NS);

      first = cycle + 1100;
      for (int m = 0; m < SCAN_ALINES; m++)
        plan_aline(first + m * CUR_SPACING, SCAN_FIRST + b * SCAN_ALINES + m, m == 0, 0);
      collect_shift_words(words);

      if (words.size() != SCAN_ALINES)
        fail($sformatf("B-scan at %0.3f pixels: %0d shift words, expected %0d", scan_shift[b], words.size(), SCAN_ALINES));
      foreach (words[m]) begin
        real shift = real'(int'(signed'(words[m]))) / 16.0;
        found = {found, $sformatf(" %0.4f", shift)};
        if (shift > scan_shift[b] + 1.0 || shift < scan_shift[b] - 1.0)
          fail($sformatf("B-scan at %0.3f pixels: A-line %0d shift word %0.4f pixels", scan_shift[b], m, shift));
      end
      $display("B-scan at %0.3f pixels, shift words:%s", scan_shift[b], found);
    end

    // Ends of the summed pixels. The current A-line has a weak pixel just inside the low end (centre -10)
    // or the high end (centre 20) and a strong one just outside it, against one reference pixel. Only the
    // inner pixel may count, which gives a step of -2 with no fraction. The outer one would win at -1 or -3.
    // The reference has a single pixel, so its M is 0 and the zero pixels of the probe add nothing to the
    // lags that see it. A blank current A-line without a reference goes first.
    foreach (centres[e]) begin
      aline_t current_line;
      aline_t reference_line;
      int inner;
      int outer;
      int source;
      for (int x = 0; x < PIXELS; x++) begin
        current_line[x] = 0;
        reference_line[x] = 0;
      end
      inner = e == 0 ? HALF - centres[e] : PIXELS - centres[e] - HALF;
      outer = e == 0 ? inner - 1 : inner + 1;
      current_line[inner] = pixel_word(2000, 0);
      current_line[outer] = pixel_word(20000, 0);
      reference_line[inner + centres[e] - 2] = pixel_word(20000, 1000);
      void'(cur_driver.add_source(current_line));
      source = ref_driver.add_source(reference_line);

      wait_idle();
      reg_write(ADDR_INIT, sign16(centres[e]));
      #(1.5 * SETTLE_NS);
      first = cycle + 1100;
      plan_cur(first, BLANK, 1);
      plan_aline(first + 2 * CUR_SPACING, source, 1, 0);
      collect_shift_words(words);
      if (words.size() != 1 || words[0] !== sign16(16 * (centres[e] - 2)))
        fail($sformatf("summed pixels end at centre %0d: %0d shift words, the first %0d/16, expected %0d/16", centres[e],
                       words.size(), words.size() > 0 ? int'(signed'(words[0])) : 0, 16 * (centres[e] - 2)));
    end
    read_status_registers();
    read_settings_registers();
  endtask

  // M probes. A probe A-line has one current pixel of code a at the low end of the summed pixels for its
  // centre c, and a reference at a level of code l everywhere but one marker pixel, which lag -2 sees
  // there. Every lag takes the same level term, lags -1 and above see the marker outside the summed
  // pixels, and lags -3 and below see it against zero pixels, each adding -M times the marker's excess
  // over the level. The shift word is then 16 (c - 2) + floor(8 M / (2 a - M)), so it shows M. The
  // reference's own mean is l, and nothing else may move it.
  function automatic int add_mean_probe(int centre, int level, output int expected, output int mean);
    aline_t current_line;
    aline_t reference_line;
    amp_t reference_amp;
    peak_t peak;
    int inner = HALF - centre;
    int code;
    for (int x = 0; x < PIXELS; x++) begin
      current_line[x] = 0;
      reference_line[x] = pixel_word(level, 0);
    end
    current_line[inner] = pixel_word(2000, 0);
    reference_line[inner + centre - 2] = pixel_word(20000, 1000);
    code = compand(current_line[inner]);
    amplitudes(reference_line, reference_amp);
    mean = mean_amplitude(reference_amp);
    expected = 16 * (centre - 2) + (8 * mean) / (2 * code - mean);
    peak = correlate_and_track(current_line, reference_line, centre, default_settings());
    if (peak.shift !== sign16(expected))
      fail($sformatf("model self-check: M probe at centre %0d with M %0d gives %0d/16, expected %0d/16", centre, mean,
                     int'(signed'(peak.shift)), expected));
    void'(cur_driver.add_source(current_line));
    return ref_driver.add_source(reference_line);
  endfunction

  function automatic void check_mean_words(string name, logic [15:0] words [$], int expected [$], int means [$],
                                           inout string found);
    if (words.size() != expected.size())
      fail($sformatf("M probes %s: %0d shift words, expected %0d", name, words.size(), expected.size()));
    foreach (words[m]) begin
      found = {found, $sformatf(" %0d/16", int'(signed'(words[m])))};
      if (m < expected.size() && words[m] !== sign16(expected[m]))
        fail($sformatf("M probes %s: probe %0d gives %0d/16, expected %0d/16 (M %0d)", name, m, int'(signed'(words[m])),
                       expected[m], means[m]));
    end
  endfunction

  task automatic test_mean();
    aline_t bright_line;
    logic [15:0] words [$];
    int levels [4] = '{300, 120, 600, 60};
    int probes [4];
    int expected [$];
    int means [$];
    int centre = -4;
    int bright;
    int alone;
    int alone_expected;
    int alone_mean;
    longint first;
    string found;

    for (int x = 0; x < PIXELS; x++)
      bright_line[x] = pixel_word(20000, 0);
    void'(cur_driver.add_source(bright_line));
    bright = ref_driver.add_source(bright_line);
    foreach (levels[m]) begin
      int word;
      int mean;
      probes[m] = add_mean_probe(centre - 2 * m, levels[m], word, mean);
      expected.push_back(word);
      means.push_back(mean);
    end
    alone = add_mean_probe(-10, levels[0], alone_expected, alone_mean);

    // A bright current A-line without a reference, then four probes back to back at four levels, each
    // stepping the centre down by 2. Every reference after the first starts 4 cycles ahead of the
    // cur_sol before its own, so that at each pairing the next reference is already being written.
    // The centre stays above -LAGS, so that staging has a bound.
    wait_idle();
    reg_write(ADDR_INIT, sign16(centre));
    #(1.5 * SETTLE_NS);
    first = cycle + 1100;
    plan_cur(first, bright, 1);
    foreach (probes[m])
      plan_aline(first + (m + 1) * CUR_SPACING, probes[m], m == 0, m == 0 ? 0 : -4);
    collect_shift_words(words);
    found = "";
    check_mean_words("after a bright current A-line", words, expected, means, found);
    $display("M probes after a bright current A-line (M %0d %0d %0d %0d), shift words:%s", means[0], means[1], means[2],
             means[3], found);
    status_check_and_clear();

    // a blank current A-line without a reference and a bright reference that breaks after 600 pixels
    reg_write(ADDR_INIT, sign16(-10));
    #(1.5 * SETTLE_NS);
    first = cycle + 1100;
    plan_cur(first, BLANK, 1);
    plan_burst(0, first, bright, 1, 1, 600, -1);
    plan_aline(first + 2 * CUR_SPACING, alone, 1, 0);
    collect_shift_words(words);
    found = "";
    check_mean_words("after a blank A-line and a broken reference", words, '{alone_expected}, '{alone_mean}, found);
    status_check_and_clear();

    // a pixel reset
    pulse_resets(1, 0, RESET_MIN_NS);
    #(2 * SETTLE_NS);
    plan_aline(cycle + 1100, alone, 1, 0);
    collect_shift_words(words);
    check_mean_words("after a pixel reset", words, '{alone_expected}, '{alone_mean}, found);
    $display("M probes after a blank A-line and a broken reference, and after a pixel reset (M %0d), shift words:%s",
             alone_mean, found);
    read_status_registers();
  endtask

  // Back-to-back B-scans at -6.5 pixels from CENTRE_INIT -10, each of one tissue A-line with the sob
  // followed by two blank A-lines that end it. Every tissue A-line of the after-dark vectors at -6.5
  // comes once, so each meets the correlator as the first after blank A-lines, where the mean of the
  // previous current A-line would be 0. Every tissue A-line must give a shift word within a pixel of
  // -6.5, and the blank A-lines must keep the centre on the tissue.
  task automatic test_after_dark();
    real truth = -6.5;
    int init = -10;
    int tissue [$];
    logic [15:0] words [$];
    longint first;
    string found = "";

    for (int b = 0; b < DARK_SCANS; b++)
      if (dark_words[3 * b] == 32'hFFFF_E69C)
        for (int m = DARK_LEAD; m < DARK_LINES; m++)
          tissue.push_back(DARK_FIRST + b * DARK_LINES + m);
    if (tissue.size() == 0)
      fail("after-dark B-scans: no vectors at -6.5 pixels");

    wait_idle();
    reg_write(ADDR_MODE, 16'h0003);
    reg_write(ADDR_LO, 16'hFF00);
    reg_write(ADDR_HI, 16'h00FF);
    reg_write(ADDR_INIT, sign16(init));
    #(1.5 * SETTLE_NS);

    first = cycle + 1100;
    foreach (tissue[i]) begin
      longint k = first + 3 * i * CUR_SPACING;
      plan_aline(k, BLANK, 0, 0);
      plan_aline(k + CUR_SPACING, BLANK, 0, 0);
      plan_aline(k + 2 * CUR_SPACING, tissue[i], 1, 0);
    end
    collect_shift_words(words);

    // The blank A-lines leave the centre where the tissue A-line before them put it, and the first two
    // follow the pixel reset, so their reference takes c0.
    if (words.size() != 3 * tissue.size())
      fail($sformatf("after-dark B-scans: %0d shift words, expected %0d", words.size(), 3 * tissue.size()));
    foreach (words[m]) begin
      real shift = real'(int'(signed'(words[m]))) / 16.0;
      if (m < 2) begin
        if (words[m] !== sign16(16 * init))
          fail($sformatf("after-dark B-scans: blank A-line %0d shift word %0.4f pixels, expected %0d", m, shift, init));
      end else if (m % 3 != 2) begin
        if (words[m][3:0] != 0 || shift > truth + 1.0 || shift < truth - 1.0)
          fail($sformatf("after-dark B-scans: blank A-line %0d shift word %0.4f pixels, the centre left the tissue at %0.3f",
                         m, shift, truth));
      end else begin
        found = {found, $sformatf(" %0.4f", shift)};
        if (shift > truth + 1.0 || shift < truth - 1.0)
          fail($sformatf("after-dark B-scans: tissue A-line %0d shift word %0.4f pixels, true shift %0.3f", m / 3, shift,
                         truth));
      end
    end
    $display("after blank A-lines at %0.3f pixels from CENTRE_INIT %0d, tissue shift words:%s", truth, init, found);
    read_status_registers();

    // default limits and c0 again for the tests that follow
    reg_write(ADDR_LO, sign16(-64));
    reg_write(ADDR_HI, 16'd63);
    reg_write(ADDR_INIT, 16'd0);
    #(1.5 * SETTLE_NS);
  endtask

  // The twelve after-dark B-scans back to back, arranged as a host runs them. The two dark A-lines end the
  // B-scan before, the first tissue A-line carries the sob, and CENTRE_INIT of the next B-scan is written
  // during the tissue A-lines of this one. The lead-in dark A-lines of the first B-scan carry a sob of
  // their own. Every tissue shift word must lie within a pixel of the true shift.
  task automatic test_dark_scans();
    logic [15:0] words [$];
    longint first;

    wait_idle();
    reg_write(ADDR_MODE, 16'h0003);
    reg_write(ADDR_LO, 16'hFF00);
    reg_write(ADDR_HI, 16'h00FF);
    reg_write(ADDR_INIT, sign16(dark_init[0]));
    #(1.5 * SETTLE_NS);

    first = cycle + 1100;
    for (int a = 0; a < DARK_SCANS * DARK_LINES; a++)
      plan_aline(first + a * CUR_SPACING, DARK_FIRST + a, a == 0 || a % DARK_LINES == DARK_LEAD, 0);
    fork
      collect_shift_words(words);
      for (int b = 1; b < DARK_SCANS; b++) begin
        wait_cycle(first + ((b - 1) * DARK_LINES + DARK_LEAD + 2) * CUR_SPACING + 100);
        traffic_write(ADDR_INIT, sign16(dark_init[b]));
      end
    join

    if (words.size() != DARK_SCANS * DARK_LINES)
      fail($sformatf("after-dark B-scans back to back: %0d shift words, expected %0d", words.size(),
                     DARK_SCANS * DARK_LINES));
    for (int b = 0; b < DARK_SCANS && (b + 1) * DARK_LINES <= words.size(); b++) begin
      string found = "";
      for (int m = DARK_LEAD; m < DARK_LINES; m++) begin
        real shift = real'(int'(signed'(words[b * DARK_LINES + m]))) / 16.0;
        found = {found, $sformatf(" %0.4f", shift)};
        if (shift > dark_shift[b] + 1.0 || shift < dark_shift[b] - 1.0)
          fail($sformatf("after-dark B-scan %0d (%0.3f pixels, noise %0.1f, CENTRE_INIT %0d): tissue A-line %0d shift word %0.4f pixels",
                         b, dark_shift[b], dark_noise[b], dark_init[b], m - DARK_LEAD, shift));
      end
      $display("after-dark B-scan %0d at %0.3f pixels, noise %0.1f, CENTRE_INIT %0d, tissue shift words:%s", b,
               dark_shift[b], dark_noise[b], dark_init[b], found);
    end
    read_status_registers();

    // default limits and c0 again
    reg_write(ADDR_LO, sign16(-64));
    reg_write(ADDR_HI, 16'd63);
    reg_write(ADDR_INIT, 16'd0);
    #(1.5 * SETTLE_NS);
  endtask

  // A back-to-back B-scan of fresh fading tissue at -1.5 pixels from CENTRE_INIT -2, as the first
  // A-lines after the start-up reset. On raw amplitude products the slope of the tissue's
  // mean profile pulls the arg-max to the shallow end lag, and the centre runs away by H pixels a line.
  // Every shift word must stay within a pixel of the true shift.
  task automatic test_fading_tissue();
    longint first;
    logic [15:0] words [$];
    string found = "";
    real truth = tissue_shift[0];

    wait_idle();
    reg_write(ADDR_MODE, 16'h0003);
    reg_write(ADDR_LO, 16'hFF00);
    reg_write(ADDR_HI, 16'h00FF);
    reg_write(ADDR_INIT, sign16(rounded_pixel(truth)));
    #(1.5 * SETTLE_NS);

    first = cycle + 1100;
    for (int m = 0; m < tissue_lines[0]; m++)
      plan_aline(first + m * CUR_SPACING, TISSUE_FIRST + m, m == 0, 0);
    collect_shift_words(words);

    if (words.size() != tissue_lines[0])
      fail($sformatf("fading tissue at %0.3f pixels: %0d shift words, expected %0d", truth, words.size(),
                     tissue_lines[0]));
    foreach (words[m]) begin
      real shift = real'(int'(signed'(words[m]))) / 16.0;
      found = {found, $sformatf(" %0.4f", shift)};
      if (shift > truth + 1.0 || shift < truth - 1.0)
        fail($sformatf("fading tissue at %0.3f pixels: A-line %0d shift word %0.4f pixels", truth, m, shift));
    end
    $display("fading tissue at %0.3f pixels, shift words:%s", truth, found);
    read_status_registers();

    // default limits and c0 again for the tests that follow
    reg_write(ADDR_LO, sign16(-64));
    reg_write(ADDR_HI, 16'd63);
    reg_write(ADDR_INIT, 16'd0);
    #(1.5 * SETTLE_NS);
  endtask

  // Window load probes, one B-scan whose steps reach both ends of the lag range, so that windows are
  // taken at offsets from -H to H-1 out of the staged span. Each reference holds one weak marker inside
  // the window span, at lag `markers[m]`, and is bright everywhere else, so a window entry taken from a
  // staged position outside the span wins the arg-max, and one that loses the marker moves the step to 0.
  // The current A-line has a brighter pixel at x = 0 and every other pixel at the code M of its
  // reference, so only pixel 0 adds to the sums and it meets only the loaded window. Over the B-scan the
  // marker lands on 16 of the 27 staged positions that a window can use. The centre stays at H or above,
  // so pixel 0 is summed, and every shift word must be the next centre exactly.
  task automatic test_window_load();
    int markers [16] = '{12, 4, 11, 1, 0, 0, 2, 11, 11, 10, 13, 13, 12, 2, 2, 6};
    int centre;
    int source;
    longint first;
    logic [15:0] expected [$];
    logic [15:0] words [$];

    wait_idle();
    reg_write(ADDR_MODE, 16'h0003);
    reg_write(ADDR_LO, 16'hFFC0);
    reg_write(ADDR_HI, 16'h003F);
    reg_write(ADDR_INIT, 16'd30);
    #(1.5 * SETTLE_NS);

    centre = 30;
    first = cycle + 1100;
    foreach (markers[m]) begin
      aline_t current_line;
      aline_t reference_line;
      amp_t reference_amp;
      int mean;
      word_t level;
      for (int x = 0; x < PIXELS; x++)
        reference_line[x] = pixel_word(20000, 1000);
      for (int i = 0; i < LAGS; i++)
        reference_line[centre - HALF + i] = 0;
      reference_line[centre - HALF + markers[m]] = pixel_word(2000, 0);
      amplitudes(reference_line, reference_amp);
      mean = mean_amplitude(reference_amp);
      level = pixel_word((16 + mean % 16) << (mean / 16 - 4), 0);
      if (compand(level) != mean)
        fail($sformatf("window load probe %0d: no pixel of code %0d", m, mean));
      for (int x = 0; x < PIXELS; x++)
        current_line[x] = level;
      current_line[0] = pixel_word(32767, 32767);
      void'(cur_driver.add_source(current_line));
      source = ref_driver.add_source(reference_line);
      plan_aline(first + m * CUR_SPACING, source, m == 0, 0);
      centre += markers[m] - HALF;
      expected.push_back(sign16(16 * centre));
    end
    collect_shift_words(words);

    if (words.size() != expected.size())
      fail($sformatf("window load probes: %0d shift words, expected %0d", words.size(), expected.size()));
    foreach (words[m])
      if (m < expected.size() && words[m] !== expected[m])
        fail($sformatf("window load probe %0d: shift word %0d, expected %0d", m, int'(signed'(words[m])),
                       int'(signed'(expected[m]))));
    read_status_registers();
  endtask

  // Compander probes, one per bit k of min(|I|, |Q|) >> 1. The current A-line holds a ruler at pixel 500
  // and a probe at pixel 520 with |I| = |Q| = 2^(k+1), whose code is one step above the ruler's. The
  // reference matches the ruler at lag 0 and the probe at lag +2, so the shift word is +2 pixels only
  // while the probe's code is exact. A probe that loses bit k falls to or below the ruler, and lag 0 wins.
  function automatic int add_compander_probe(int k);
    aline_t current_line;
    aline_t reference_line;
    int b;
    int ruler;
    for (int x = 0; x < PIXELS; x++) begin
      current_line[x] = 0;
      reference_line[x] = 0;
    end
    if (k < 14) begin
      b = 2 ** (k + 1);
      ruler = 3 * 2 ** k - 1;
      current_line[520] = pixel_word(k % 2 == 1 ? -b : b, k % 3 == 0 ? -b : b);
      current_line[500] = k % 2 == 1 ? pixel_word(0, -ruler) : pixel_word(ruler, 0);
    end else begin
      current_line[520] = pixel_word(-32768, -32768);
      current_line[500] = pixel_word(-32768, 32767);
    end
    reference_line[500] = pixel_word(20000, 1000);
    reference_line[522] = pixel_word(20000, 1000);
    void'(cur_driver.add_source(current_line));
    return ref_driver.add_source(reference_line);
  endfunction

  task automatic test_compander();
    longint first;
    int source;
    int probe_means [2] = '{0, 255};
    amp_t current_amp;
    amp_t reference_amp;
    sums_t sums;

    first = cycle + 1100;
    for (int k = 0; k < 15; k++) begin
      aline_t current_line;
      aline_t reference_line;
      peak_t peak;
      source = add_compander_probe(k);
      for (int x = 0; x < PIXELS; x++) begin
        current_line[x] = cur_driver.word(source, x);
        reference_line[x] = ref_driver.word(source, x);
      end
      // Both reference pixels lie inside every lag's span, so M takes the same from every sum, and the
      // probe must give 32 at any M, not only at its own reference's 0.
      amplitudes(current_line, current_amp);
      amplitudes(reference_line, reference_amp);
      foreach (probe_means[j]) begin
        correlate(current_amp, reference_amp, 0, probe_means[j], sums);
        peak = track(sums, 0, default_settings());
        if (peak.shift !== 16'd32)
          fail($sformatf("model self-check: compander probe %0d with M %0d gives shift %0d, expected 32", k,
                         probe_means[j], int'(signed'(peak.shift))));
      end
      plan_aline(first + k * CUR_SPACING, source, 1, random_offset());
    end
    wait_idle();
    read_status_registers();
  endtask

  // register port, and c0 programmed with the pixel clock stopped before the first B-scan
  task automatic test_registers();
    longint first;
    int sources [$];
    logic [7:0] unmapped [10] = '{8'h05, 8'h06, 8'h07, 8'h0B, 8'h0C, 8'h0F, 8'h10, 8'h40, 8'h80, 8'hFF};

    pix_stop = 1;
    wait (!pix_running);
    reg_read(ADDR_ID);
    read_settings_registers();
    read_status_registers();
    reg_write(ADDR_MODE, 16'hFFFE);
    reg_read(ADDR_MODE);
    reg_write(ADDR_MODE, 16'h0001);
    reg_read(ADDR_MODE);
    reg_write(ADDR_LO, 16'h0100);
    reg_read(ADDR_LO);
    reg_write(ADDR_LO, 16'hFE55);
    reg_read(ADDR_LO);
    reg_write(ADDR_HI, 16'h01FF);
    reg_read(ADDR_HI);
    reg_write(ADDR_INIT, 16'h00AA);
    reg_read(ADDR_INIT);
    foreach (unmapped[i]) begin
      reg_write(unmapped[i], 16'hFFFF);
      reg_read(unmapped[i]);
    end
    reg_write(ADDR_ID, 16'h1234);
    reg_write(ADDR_ALINES, 16'h1234);
    reg_write(ADDR_SHIFT, 16'h1234);
    reg_write(ADDR_STATUS, 16'hFFFF);
    reg_read(8'h07);
    reg_read(8'h0B);
    reg_read(8'hFF);
    reg_burst(ADDR_ID, 11);
    read_status_registers();
    read_settings_registers();

    // programme c0 = 5 with the default limits while the sweep is stopped
    reg_write(ADDR_MODE, 16'h0003);
    reg_write(ADDR_LO, 16'hFFC0);
    reg_write(ADDR_HI, 16'h003F);
    reg_write(ADDR_INIT, 16'h0005);
    read_settings_registers();
    #(3 * SETTLE_NS);
    pix_stop = 0;
    wait (pix_running);
    #(3 * SETTLE_NS);

    first = cycle + 1100;
    sources = '{3, 3, 4, 2};
    void'(plan_scan(first, sources));
    wait_cycle(first + 2 * CUR_SPACING + 200);
    reg_burst(ADDR_STATUS, 3);
    wait_idle();
    read_status_registers();
    read_settings_registers();
  endtask

  // CENTRE_INIT seen by a reference with sob two cycles past the 1 us bound of its write. After the
  // first pass, a write of the other value goes 0 to 8 register cycles ahead, so that the checked
  // write is acknowledged in another phase of that write's copy and has to wait for it. The last
  // eight passes use the fast host of reg_burst, so that the checked write can be taken in the cycle
  // after the first one's copy was launched and waits for nearly all of it.
  task automatic test_settings_bound();
    logic [15:0] values [2] = '{INIT_NEW, INIT_OLD};
    longint observe;
    realtime taken;
    realtime first_taken;

    for (int pass = 0; pass < 18; pass++) begin
      wait_idle();
      first_taken = 0;
      if (pass >= 10) begin
        @(negedge clk_reg);
        reg_write_fast(ADDR_INIT, values[(pass + 1) % 2]);
        first_taken = last_take_time;
        repeat (pass - 10)
          @(negedge clk_reg);
        reg_write_fast(ADDR_INIT, values[pass % 2]);
      end else begin
        if (pass > 0) begin
          reg_write(ADDR_INIT, values[(pass + 1) % 2]);
          first_taken = last_take_time;
          repeat (pass - 1)
            @(negedge clk_reg);
        end
        reg_write(ADDR_INIT, values[pass % 2]);
      end
      taken = last_take_time;
      observe = cycle_at(taken + SETTLE_NS) + 2;
      if (verbose)
        $display("bound pass %0d: writes taken at %0.3f and %0.3f ns, reference with sob in cycle %0d", pass, first_taken,
                 taken, observe);
      plan_ref(observe, pass % 4, 1);
      plan_cur(observe + CUR_SPACING, pass % 4, 1);
    end

    // writes to a quiet port, each seen by a reference with sob two cycles past the quiet-port bound, in eight
    // phases of the register clock
    for (int pass = 0; pass < 8; pass++) begin
      wait_idle();
      repeat (pass)
        @(negedge clk_reg);
      fork
        reg_write(ADDR_INIT, values[pass % 2]);
        begin
          int earlier = takes;
          wait (takes != earlier);
          taken = last_take_time;
          observe = cycle_at(taken + quiet_write_ns()) + 2;
          if (verbose)
            $display("quiet pass %0d: write taken at %0.3f ns, reference with sob in cycle %0d", pass, taken, observe);
          plan_ref(observe, pass % 4, 1);
          plan_cur(observe + CUR_SPACING, pass % 4, 1);
        end
      join
    end
    wait_idle();
    reg_read(ADDR_INIT);
    read_status_registers();
  endtask

  // rst_pix_n asserted in the cycle after edge `edge_cycle`, released clear of every clock edge
  task automatic pixel_reset_after(input longint edge_cycle, input real length);
    realtime asserted;
    wait (cycle >= edge_cycle);
    #1.0;
    while (!clear_of_edges($realtime))
      #0.1;
    if (cycle != edge_cycle)
      schedule_problem($sformatf("pixel reset meant for cycle %0d came in cycle %0d", edge_cycle + 1, cycle + 1));
    asserted = $realtime;
    rst_pix_n = 0;
    pixel_reset_asserted();
    while (!clear_of_edges(asserted + length))
      length += 0.1;
    #(length);
    rst_pix_n = 1;
    pixel_reset_released();
  endtask

  // B-scans back to back, writes that meet a settings copy in flight, and a pixel reset at a launch
  task automatic test_boundaries();
    longint first;
    longint k;
    int sources [$];
    int starts [$];
    int index;

    reg_write(ADDR_INIT, 16'd5);
    #(1.5 * SETTLE_NS);

    // B-scans with no fly-back, so each reference with sob comes during the last A-line before it.
    // A-lines 7 and 8 both carry sob, so the second comes while the first one's sob waits for its launch.
    first = cycle + 1100;
    sources = '{0, 1, 2, 3, 4, 5, 6, 7, 10, 0, 1};
    starts = '{0, 4, 7, 8, 10};
    index = 0;
    for (int m = 0; m < sources.size(); m++) begin
      bit sob = m == starts[index];
      if (sob)
        index++;
      plan_aline(first + m * CUR_SPACING, sources[m], sob, random_offset());
    end

    // c0 and MODE written twice each, every second write acknowledged while the copy of the first is in flight
    wait_cycle(first + 40);
    traffic_write(ADDR_INIT, 16'hFFFA);
    reg_write(ADDR_INIT, 16'hFFFD);
    reg_write(ADDR_MODE, 16'h0000);
    reg_write(ADDR_MODE, 16'h0001);
    wait_cycle(first + 4 * CUR_SPACING + 40);
    traffic_write(ADDR_INIT, 16'd2);
    reg_write(ADDR_INIT, 16'hFFF9);
    reg_write(ADDR_MODE, 16'h0002);
    reg_write(ADDR_MODE, 16'h0003);
    wait_cycle(first + 7 * CUR_SPACING + 40);
    traffic_write(ADDR_HI, 16'd1);
    reg_write(ADDR_HI, 16'd3);
    reg_write(ADDR_INIT, 16'd40);
    #(2 * SETTLE_NS);
    read_settings_registers();
    read_status_registers();
    wait_idle();
    read_status_registers();
    status_check_and_clear();
    reg_write(ADDR_HI, 16'd63);
    reg_write(ADDR_INIT, 16'd0);
    #(1.5 * SETTLE_NS);

    // rst_pix_n while the launch of a correlated A-line is up, whose results must never appear
    first = cycle + 1100;
    sources = '{0, 1, 2, 3};
    void'(plan_scan(first, sources));
    k = first + CUR_SPACING;
    pixel_reset_after(k + LAUNCH_LATENCY - 1, RESET_MIN_NS);
    #(2 * SETTLE_NS);
    read_status_registers();
    wait_idle();
    status_check_and_clear();

    first = cycle + 1100;
    sources = '{4, 5, 4};
    void'(plan_scan(first, sources));
    wait_idle();
    read_status_registers();
    read_settings_registers();
  endtask

  // watchdog
  initial begin : watchdog
    #(WATCHDOG_NS);
    fail("watchdog: the test did not finish");
  end

  always @(posedge clk_reg) begin
    if (failures > 0 && (failures >= 6 || $realtime - first_failure > 3000.0)) begin
      $display("BENCH FAIL (%0d mismatches, test %s, seed %0d)", failures, test_name, seed);
      $finish;
    end
  end

  initial begin : main
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    verbose = $test$plusargs("verbose");
    void'($value$plusargs("period_ns=%f", pix_period));
    pix_high = $floor(pix_period * 500.0 + 0.5) / 1000.0;
    void'($urandom(seed));

    cur_driver = new("current");
    ref_driver = new("reference");
    cur_frame = new(CUR_SPACING);
    ref_frame = new(REF_SPACING);
    tracker = new;
    for (int b = 0; b < 3; b++)
      status_bits[b] = new;
    alines_history = new;
    shift_history = new;
    reg_file = default_settings();
    add_copy(default_settings(), 1, 0.0, 0.0);

    $display("test %s, seed %0d, pixel clock %0.3f ns", test_name, seed, pix_period);
    load_sources();
    check_model();
    start_up();

    case (test_name)
      "workload": test_workload();
      "resets": test_resets();
      "minreset": test_minimum_resets();
      "sweep_reg": begin
        test_sweep(0, 12, REG_PERIOD + 1.7);
        sweep_copy_abort(8, 10);
      end
      "sweep_pix": test_sweep(1, 12, 0.75 * REG_PERIOD + 0.9);
      "framing": test_framing();
      "limits": begin
        test_limits();
        test_dark_scans();
      end
      "corners": begin
        test_fading_tissue();
        test_compander();
        test_corners();
        test_far_shifts();
        test_mean();
        test_window_load();
      end
      "registers": begin
        test_registers();
        test_settings_bound();
      end
      "boundaries": begin
        test_after_dark();
        test_boundaries();
      end
      default: fail({"unknown test ", test_name});
    endcase

    wait_idle();
    $display("checked %0d A-lines (%0d pixels and shift words), %0d register reads", lines_checked, pixels_checked,
             reads_checked);
    if (failures > 0) begin
      $display("BENCH FAIL (%0d mismatches, test %s, seed %0d)", failures, test_name, seed);
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
