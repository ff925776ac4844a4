// Input stage, correlator bank and peak tracker, as wired in the top level
module octa_track_scope #(
  parameter int LAGS = 14
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic [31:0] cur_data,
  input  logic        cur_valid,
  input  logic        cur_sol,
  input  logic        cur_sob,
  input  logic [31:0] ref_data,
  input  logic        ref_valid,
  input  logic        ref_sol,
  input  logic        ref_sob,
  input  logic        ref_enable,

  input  logic        set_track,
  input  logic        set_fraction,
  input  logic [8:0]  set_lo,
  input  logic [8:0]  set_hi,
  input  logic [8:0]  set_init,

  output logic        cur_wr_en,
  output logic        cur_wr_buf,
  output logic [9:0]  cur_wr_addr,
  output logic [31:0] cur_wr_data,
  output logic        ref_wr_en,
  output logic [1:0]  ref_wr_buf,
  output logic [9:0]  ref_wr_addr,
  output logic [31:0] ref_wr_data,
  output logic        cur_frame_error,
  output logic        ref_frame_error,

  output logic        stage_rd_en,
  output logic [1:0]  stage_rd_buf,
  output logic [9:0]  stage_rd_addr,
  input  logic [31:0] stage_rd_data,
  output logic        slide_rd_en,
  output logic [1:0]  slide_rd_buf,
  output logic [9:0]  slide_rd_addr,
  input  logic [31:0] slide_rd_data,

  output logic        launch,
  output logic        launch_cur_buf,
  output logic [1:0]  launch_ref_buf,
  output logic [15:0] launch_shift,
  output logic        launch_sob,
  output logic        no_ref
);

  logic        cur_start;
  logic        cur_start_buf;
  logic        cur_start_sob;
  logic        cur_done;
  logic        cur_broken;
  logic [7:0]  cur_amp;
  logic        cur_amp_valid;
  logic        ref_start;
  logic [1:0]  ref_start_buf;
  logic        ref_start_sob;
  logic        ref_done;
  logic        ref_broken;
  logic [7:0]  ref_amp;
  logic        ref_amp_valid;

  logic                           correlate;
  logic                           load;
  logic                           stage_ready;
  logic [1:0]                     window_buf;
  logic signed [8:0]              stage_base;
  logic signed [$clog2(LAGS)-1:0] load_offset;
  logic signed [8:0]              load_centre;
  logic [LAGS-1:0][26:0]          sums;

  octa_input u_input (
    .clk             (clk),
    .rst_n           (rst_n),
    .cur_data        (cur_data),
    .cur_valid       (cur_valid),
    .cur_sol         (cur_sol),
    .cur_sob         (cur_sob),
    .ref_data        (ref_data),
    .ref_valid       (ref_valid),
    .ref_sol         (ref_sol),
    .ref_sob         (ref_sob),
    .ref_enable      (ref_enable),
    .cur_wr_en       (cur_wr_en),
    .cur_wr_buf      (cur_wr_buf),
    .cur_wr_addr     (cur_wr_addr),
    .cur_wr_data     (cur_wr_data),
    .ref_wr_en       (ref_wr_en),
    .ref_wr_buf      (ref_wr_buf),
    .ref_wr_addr     (ref_wr_addr),
    .ref_wr_data     (ref_wr_data),
    .cur_start       (cur_start),
    .cur_start_buf   (cur_start_buf),
    .cur_start_sob   (cur_start_sob),
    .cur_done        (cur_done),
    .cur_broken      (cur_broken),
    .cur_amp         (cur_amp),
    .cur_amp_valid   (cur_amp_valid),
    .ref_start       (ref_start),
    .ref_start_buf   (ref_start_buf),
    .ref_start_sob   (ref_start_sob),
    .ref_done        (ref_done),
    .ref_broken      (ref_broken),
    .ref_amp         (ref_amp),
    .ref_amp_valid   (ref_amp_valid),
    .cur_frame_error (cur_frame_error),
    .ref_frame_error (ref_frame_error)
  );

  octa_correlator #(
    .LAGS (LAGS)
  ) u_correlator (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .cur_amp       (cur_amp),
    .cur_amp_valid (cur_amp_valid),
    .cur_done      (cur_done),
    .cur_broken    (cur_broken),
    .ref_start     (ref_start),
    .ref_start_buf (ref_start_buf),
    .ref_done      (ref_done),
    .ref_broken    (ref_broken),
    .ref_amp       (ref_amp),
    .ref_amp_valid (ref_amp_valid),
    .ref_wr_en     (ref_wr_en),
    .ref_wr_addr   (ref_wr_addr),
    .correlate     (correlate),
    .stage_base    (stage_base),
    .load          (load),
    .load_offset   (load_offset),
    .load_centre   (load_centre),
    .stage_ready   (stage_ready),
    .window_buf    (window_buf),
    .sums          (sums),
    .stage_rd_en   (stage_rd_en),
    .stage_rd_buf  (stage_rd_buf),
    .stage_rd_addr (stage_rd_addr),
    .stage_rd_data (stage_rd_data),
    .slide_rd_en   (slide_rd_en),
    .slide_rd_buf  (slide_rd_buf),
    .slide_rd_addr (slide_rd_addr),
    .slide_rd_data (slide_rd_data)
  );

  octa_peak #(
    .LAGS (LAGS)
  ) u_peak (
    .clk            (clk),
    .rst_n          (rst_n),
    .cur_start      (cur_start),
    .cur_start_buf  (cur_start_buf),
    .cur_start_sob  (cur_start_sob),
    .cur_done       (cur_done),
    .cur_broken     (cur_broken),
    .ref_start      (ref_start),
    .ref_start_sob  (ref_start_sob),
    .ref_done       (ref_done),
    .set_lo         (set_lo),
    .set_hi         (set_hi),
    .set_init       (set_init),
    .set_track      (set_track),
    .set_fraction   (set_fraction),
    .stage_ready    (stage_ready),
    .window_buf     (window_buf),
    .sums           (sums),
    .correlate      (correlate),
    .stage_base     (stage_base),
    .load           (load),
    .load_offset    (load_offset),
    .load_centre    (load_centre),
    .launch         (launch),
    .launch_cur_buf (launch_cur_buf),
    .launch_ref_buf (launch_ref_buf),
    .launch_shift   (launch_shift),
    .launch_sob     (launch_sob),
    .no_ref         (no_ref)
  );

endmodule
