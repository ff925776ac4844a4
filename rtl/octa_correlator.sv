// Correlator bank: reference window, multiply-accumulates, staging and slide-in
//
// Each current amplitude, less the mean amplitude of its own reference, is
// multiplied against the LAGS-entry window W and the products are summed per
// lag. After every pixel W shifts down by one and takes
// the next reference amplitude from a prefetch queue, which a port-1 reader
// fills from the window's reference buffer. While a reference is written, a
// second reader stages its 2 LAGS amplitudes around the base, and a window load
// copies the LAGS of them that the next step selects into W. The load is
// decided by the peak tracker and carried out here a cycle later.
module octa_correlator #(
  parameter int LAGS = 16
) (
  input  logic                             clk,
  input  logic                             rst_n,
  input  logic                             scan_en,

  input  logic [7:0]                       cur_amp,
  input  logic                             cur_amp_valid,
  input  logic                             cur_done,
  input  logic                             cur_broken,

  input  logic                             ref_start,
  input  logic [1:0]                       ref_start_buf,
  input  logic                             ref_done,
  input  logic                             ref_broken,
  input  logic [7:0]                       ref_amp,
  input  logic                             ref_amp_valid,
  input  logic                             ref_wr_en,
  input  logic [9:0]                       ref_wr_addr,

  input  logic                             correlate,
  input  logic signed [8:0]                stage_base,
  input  logic                             load,
  input  logic signed [$clog2(LAGS)-1:0]   load_offset,
  input  logic signed [8:0]                load_centre,
  output logic                             stage_ready,
  output logic [1:0]                       window_buf,
  output logic [LAGS-1:0][26:0]            sums,

  output logic                             stage_rd_en,
  output logic [1:0]                       stage_rd_buf,
  output logic [9:0]                       stage_rd_addr,
  input  logic [31:0]                      stage_rd_data,
  output logic                             slide_rd_en,
  output logic [1:0]                       slide_rd_buf,
  output logic [9:0]                       slide_rd_addr,
  input  logic [31:0]                      slide_rd_data
);

  localparam int H           = LAGS / 2;
  localparam int SPAN        = 2 * LAGS;
  localparam int SHIFT_WIDTH = $clog2(LAGS);
  localparam int LEFT_WIDTH  = $clog2(SPAN + 1);
  localparam int QUEUE_DEPTH = 8;
  localparam int SLIDE_READS = 1023;
  localparam int GROUP       = 2;
  localparam logic [26:0] SUM_OFFSET = 27'h400_0000;

  if (!((LAGS % 2 == 0) && (LAGS >= 12) && (LAGS <= 20))) begin : g_lags_check
    // an unknown module stops elaboration for an illegal LAGS
    octa_lags_must_be_even_from_12_to_20 u_lags_check ();
  end

  logic                      gate_enable;
  logic                      gated_clk;
  logic                      busy;

  logic [10:0]               written_request;
  logic [10:0]               written;

  logic                      start_pending;
  logic                      staging;
  logic [1:0]                stage_buf;
  logic signed [11:0]        stage_position;
  logic [LEFT_WIDTH-1:0]     stage_left;
  logic                      stage_allowed;
  logic                      stage_issue;
  logic                      stage_flush;
  logic [7:0]                stage_code;
  logic                      stage_code_valid;
  logic                      stage_busy;
  logic [7:0]                staged [SPAN];

  logic [SHIFT_WIDTH-1:0]    shift_amount;
  logic                      load_q;
  logic [SHIFT_WIDTH-1:0]    load_shift_q;
  logic signed [9:0]         slide_start_q;
  logic [7:0]                selected [SHIFT_WIDTH+1][SPAN];
  logic [7:0]                window [LAGS];

  logic                      window_latest;
  logic signed [11:0]        slide_position;
  logic [9:0]                slide_left;
  logic [3:0]                outstanding;
  logic                      slide_allowed;
  logic                      slide_issue;
  logic [7:0]                slide_code;
  logic                      slide_code_valid;
  logic                      slide_busy;
  logic [7:0]                queue_head;
  logic                      queue_empty;
  logic                      pop;

  logic                      active;
  logic                      first_pending;
  logic [2:0]                done_delay;
  logic                      amplitude_valid;
  logic                      shift;
  logic                      product_valid;
  logic                      product_first;
  logic signed [11:0]        lag_base;
  logic                      lags_inside;
  logic                      product_take;
  logic [1:0]                ref_start_delay;
  logic [1:0]                ref_done_delay;
  logic [17:0]               reference_total;
  logic [17:0]               reference_total_next;
  logic [7:0]                reference_mean [3];
  logic [7:0]                amplitude_mean;
  logic signed [8:0]         centred_amp;
  logic signed [16:0]        product [LAGS];

  // clock gate, open while staging, loading or correlating
  assign busy = correlate || active || staging || stage_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gate_enable <= 1'b0;
    end else begin
      gate_enable <= busy;
    end
  end

  octa_clock_gate u_clock_gate (
    .clk        (clk),
    .enable     (gate_enable),
    .test_enable(scan_en),
    .gated_clk  (gated_clk)
  );

  // reference write progress
  // A position below written had its write request at least two cycles ago,
  // so port 1 never reads the word that port 0 is writing.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      written_request <= '0;
      written         <= '0;
    end else begin
      if (ref_wr_en) begin
        written_request <= {1'b0, ref_wr_addr} + 11'd1;
      end
      if (ref_start) begin
        written <= '0;
      end else begin
        written <= written_request;
      end
    end
  end

  // staging control
  assign stage_allowed = (stage_position[11:10] != 2'b00) || ({1'b0, stage_position[9:0]} < written);
  assign stage_issue   = staging && (stage_left != '0) && stage_allowed;
  assign stage_flush   = ref_start || ref_broken;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_pending  <= 1'b0;
      staging        <= 1'b0;
      stage_ready    <= 1'b0;
      stage_buf      <= '0;
      stage_position <= '0;
      stage_left     <= '0;
    end else if (ref_start) begin
      start_pending <= 1'b1;
      staging       <= 1'b0;
      stage_ready   <= 1'b0;
      stage_buf     <= ref_start_buf;
    end else if (ref_broken) begin
      start_pending <= 1'b0;
      staging       <= 1'b0;
      stage_ready   <= 1'b0;
    end else if (start_pending) begin
      start_pending  <= 1'b0;
      staging        <= 1'b1;
      stage_position <= 12'(stage_base) - 12'(LAGS);
      stage_left     <= LEFT_WIDTH'(SPAN);
    end else begin
      if (stage_issue) begin
        stage_position <= stage_position + 12'sd1;
        stage_left     <= stage_left - 1'b1;
      end
      if (staging && (stage_left == '0) && !stage_busy) begin
        staging     <= 1'b0;
        stage_ready <= 1'b1;
      end
      if (load) begin
        stage_ready <= 1'b0;
      end
    end
  end

  octa_port_reader u_stage_reader (
    .clk       (clk),
    .rst_n     (rst_n),
    .flush     (stage_flush),
    .issue     (stage_issue),
    .buffer    (stage_buf),
    .position  (stage_position),
    .rd_en     (stage_rd_en),
    .rd_buf    (stage_rd_buf),
    .rd_addr   (stage_rd_addr),
    .rd_data   (stage_rd_data),
    .code      (stage_code),
    .code_valid(stage_code_valid),
    .busy      (stage_busy)
  );

  // staging register, filled in position order from the top
  // No reset: a window is loaded from it only after it was filled.
  always_ff @(posedge gated_clk) begin
    if (stage_code_valid) begin
      for (int j = 0; j < SPAN - 1; j++) begin
        staged[j] <= staged[j+1];
      end
      staged[SPAN-1] <= stage_code;
    end
  end

  // window select, W[i] = staged[offset + H + i]
  assign shift_amount = SHIFT_WIDTH'(load_offset + SHIFT_WIDTH'(H));

  // The load reaches the window and the slide-in reader through registers, so
  // that the decision and its fanout to the window bits each get a cycle. The
  // staged values stay put meanwhile, since a new staging reads nothing for
  // several cycles after its ref_start.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      load_q <= 1'b0;
    end else begin
      load_q <= load;
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      load_shift_q  <= shift_amount;
      slide_start_q <= 10'(load_centre) + 10'(H);
    end
  end

  // Every lag sums over the same current pixels: those whose LAGS reference
  // positions x + c - H to x + c + H - 1 all lie inside 0..1023. lag_base is
  // the position of lag 0 for the pixel that the window serves, x + c - H.
  // No reset: it is set at every window load, before the window is used.
  always_ff @(posedge clk) begin
    if (load) begin
      lag_base <= 12'(load_centre) - 12'(H);
    end else if (shift) begin
      lag_base <= lag_base + 12'sd1;
    end
  end

  assign lags_inside = (lag_base >= 12'sd0) && (lag_base <= 12'(1024 - LAGS));

  always_comb begin
    for (int j = 0; j < SPAN; j++) begin
      selected[0][j] = staged[j];
    end
    for (int b = 0; b < SHIFT_WIDTH; b++) begin
      for (int j = 0; j < SPAN; j++) begin
        if (!load_shift_q[b]) begin
          selected[b+1][j] = selected[b][j];
        end else if (j + (1 << b) < SPAN) begin
          selected[b+1][j] = selected[b][j + (1 << b)];
        end else begin
          selected[b+1][j] = 8'd0;
        end
      end
    end
  end

  // window register
  // No reset: a current A-line is correlated only against a loaded window.
  always_ff @(posedge gated_clk) begin
    if (load_q) begin
      for (int i = 0; i < LAGS; i++) begin
        window[i] <= selected[SHIFT_WIDTH][i];
      end
    end else if (shift) begin
      for (int i = 0; i < LAGS - 1; i++) begin
        window[i] <= window[i+1];
      end
      window[LAGS-1] <= queue_head;
    end
  end

  // slide-in reader
  // While the window's reference is still being written, the reader waits for
  // the write progress like staging does.
  assign slide_allowed = (slide_position[11:10] != 2'b00) || !window_latest || ({1'b0, slide_position[9:0]} < written);
  assign pop           = shift && !queue_empty;
  assign slide_issue   = !load && !load_q && (slide_left != '0) && ((outstanding < 4'(QUEUE_DEPTH)) || pop) && slide_allowed;

  // window tag, in the cycle of the load decision
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_buf    <= '0;
      window_latest <= 1'b0;
    end else if (load) begin
      window_buf    <= stage_buf;
      window_latest <= !ref_start;
    end else if (ref_start) begin
      window_latest <= 1'b0;
    end
  end

  // reader restart, with the window
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slide_position <= '0;
      slide_left     <= '0;
      outstanding    <= '0;
    end else if (load_q) begin
      slide_position <= 12'(slide_start_q);
      slide_left     <= 10'(SLIDE_READS);
      outstanding    <= '0;
    end else begin
      if (slide_issue) begin
        slide_position <= slide_position + 12'sd1;
        slide_left     <= slide_left - 1'b1;
      end
      outstanding <= outstanding + 4'(slide_issue) - 4'(pop);
    end
  end

  octa_port_reader u_slide_reader (
    .clk       (clk),
    .rst_n     (rst_n),
    .flush     (load_q),
    .issue     (slide_issue),
    .buffer    (window_buf),
    .position  (slide_position),
    .rd_en     (slide_rd_en),
    .rd_buf    (slide_rd_buf),
    .rd_addr   (slide_rd_addr),
    .rd_data   (slide_rd_data),
    .code      (slide_code),
    .code_valid(slide_code_valid),
    .busy      (slide_busy)
  );

  octa_slide_queue #(
    .DEPTH(QUEUE_DEPTH)
  ) u_queue (
    .clk      (clk),
    .rst_n    (rst_n),
    .flush    (load_q),
    .push     (slide_code_valid),
    .push_code(slide_code),
    .pop      (pop),
    .head     (queue_head),
    .empty    (queue_empty)
  );

  // multiply-accumulate control
  // The lag groups take their own copies of each amplitude, so the window
  // shifts a cycle after the amplitude arrives.
  assign shift = active && amplitude_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active          <= 1'b0;
      first_pending   <= 1'b0;
      done_delay      <= '0;
      amplitude_valid <= 1'b0;
      product_valid   <= 1'b0;
      product_first   <= 1'b0;
      product_take    <= 1'b0;
    end else begin
      done_delay      <= {done_delay[1:0], cur_done};
      amplitude_valid <= cur_amp_valid;
      if (cur_broken || done_delay[2]) begin
        active <= 1'b0;
      end else if (correlate) begin
        active <= 1'b1;
      end
      if (correlate) begin
        first_pending <= 1'b1;
      end else if (shift) begin
        first_pending <= 1'b0;
      end
      product_valid <= shift;
      product_first <= shift && first_pending;
      product_take  <= shift && lags_inside;
    end
  end

  // The last slide-in of an A-line is popped by pixel 1022, so only the
  // shift after pixel 1023 may find the queue empty.
  always_ff @(posedge clk) begin
    if (shift && queue_empty) begin
      assert ((slide_left == '0) && (outstanding == '0) && !slide_busy);
    end
  end

  // mean amplitude of each reference, kept with its buffer
  // Pixel 0's amplitude arrives two cycles after ref_start and pixel 1023's
  // two cycles after ref_done, so a broken reference never reaches the copy.
  // stage_buf still names the buffer then, since the next ref_sol comes at
  // least 8 cycles after pixel 1023.
  assign reference_total_next = (ref_start_delay[1] ? 18'd0 : reference_total) + 18'(ref_amp);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ref_start_delay <= '0;
      ref_done_delay  <= '0;
      reference_total <= '0;
      for (int b = 0; b < 3; b++) begin
        reference_mean[b] <= '0;
      end
    end else begin
      ref_start_delay <= {ref_start_delay[0], ref_start};
      ref_done_delay  <= {ref_done_delay[0], ref_done};
      if (ref_amp_valid) begin
        reference_total <= reference_total_next;
      end
      if (ref_amp_valid && ref_done_delay[1]) begin
        reference_mean[stage_buf] <= reference_total_next[17:10];
      end
    end
  end

  // M of the paired reference, in place for pixel 0's amplitude a cycle later
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      amplitude_mean <= '0;
    end else if (correlate) begin
      amplitude_mean <= reference_mean[window_buf];
    end
  end

  // A paired reference ended at least 13 cycles before its cur_sol, so its
  // mean is never still on the way.
  always_ff @(posedge clk) begin
    if (correlate) begin
      assert (!((ref_done_delay != '0) && (stage_buf == window_buf)));
    end
  end

  assign centred_amp = signed'({1'b0, cur_amp}) - signed'({1'b0, amplitude_mean});

  // products and sums
  // No reset: a sum starts from the first product of its A-line. A product
  // whose pixel has a lag position outside the reference adds 0. The sums
  // are kept offset by 2^26, so that they stay unsigned and order as S does.
  for (genvar g = 0; g < LAGS / GROUP; g++) begin : g_group
    logic [7:0]  group_window [GROUP];
    logic signed [16:0] group_product [GROUP];

    for (genvar j = 0; j < GROUP; j++) begin : g_lag
      assign group_window[j]     = window[g*GROUP+j];
      assign product[g*GROUP+j] = group_product[j];
    end

    octa_lag_products #(
      .WIDTH (GROUP)
    ) u_products (
      .clk       (gated_clk),
      .amplitude (centred_amp),
      .window    (group_window),
      .product   (group_product)
    );
  end

  always_ff @(posedge gated_clk) begin
    if (product_valid) begin
      for (int i = 0; i < LAGS; i++) begin
        sums[i] <= (product_first ? SUM_OFFSET : sums[i]) + (product_take ? {{10{product[i][16]}}, product[i]} : 27'd0);
      end
    end
  end

endmodule
