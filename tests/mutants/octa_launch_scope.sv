// Peak tracker with every reader of launch, as wired in the top level
module octa_launch_scope #(
  parameter int LAGS = 14
) (
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           scan_en,

  input  logic                           cur_start,
  input  logic                           cur_start_buf,
  input  logic                           cur_start_sob,
  input  logic                           cur_done,
  input  logic                           cur_broken,
  input  logic                           ref_start,
  input  logic                           ref_start_sob,
  input  logic                           ref_done,
  input  logic                           cur_frame_error,
  input  logic                           ref_frame_error,

  input  logic                           stage_ready,
  input  logic [1:0]                     window_buf,
  input  logic [LAGS-1:0][26:0]          sums,
  output logic                           correlate,
  output logic signed [8:0]              stage_base,
  output logic                           load,
  output logic signed [$clog2(LAGS)-1:0] load_offset,
  output logic signed [8:0]              load_centre,

  output logic                           warp_rd_en,
  output logic                           warp_rd_buf,
  output logic [9:0]                     warp_rd_addr,
  input  logic [31:0]                    warp_rd_data,
  output logic                           diff_rd_en,
  output logic [1:0]                     diff_rd_buf,
  output logic [9:0]                     diff_rd_addr,
  input  logic [31:0]                    diff_rd_data,

  output logic [15:0]                    res_data,
  output logic                           res_valid,
  output logic                           res_sol,
  output logic                           res_sob,
  output logic                           res_shift,

  input  logic                           copy_req,
  input  logic [31:0]                    copy_data,
  output logic                           copy_ack,
  output logic                           pixel_ready,
  output logic                           status_req,
  output logic [34:0]                    status_data,
  input  logic                           status_ack,
  input  logic                           register_ready,
  output logic                           ref_enable
);

  logic        set_track;
  logic        set_fraction;
  logic [8:0]  set_lo;
  logic [8:0]  set_hi;
  logic [8:0]  set_init;
  logic        launch;
  logic        launch_cur_buf;
  logic [1:0]  launch_ref_buf;
  logic [15:0] launch_shift;
  logic        launch_sob;
  logic        no_ref;
  logic [31:0] warped;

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

  octa_warp u_warp (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .launch         (launch),
    .launch_cur_buf (launch_cur_buf),
    .launch_shift   (launch_shift),
    .warp_rd_en     (warp_rd_en),
    .warp_rd_buf    (warp_rd_buf),
    .warp_rd_addr   (warp_rd_addr),
    .warp_rd_data   (warp_rd_data),
    .warped         (warped)
  );

  octa_differential u_differential (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .launch         (launch),
    .launch_ref_buf (launch_ref_buf),
    .launch_shift   (launch_shift),
    .launch_sob     (launch_sob),
    .warped         (warped),
    .diff_rd_en     (diff_rd_en),
    .diff_rd_buf    (diff_rd_buf),
    .diff_rd_addr   (diff_rd_addr),
    .diff_rd_data   (diff_rd_data),
    .res_data       (res_data),
    .res_valid      (res_valid),
    .res_sol        (res_sol),
    .res_sob        (res_sob),
    .res_shift      (res_shift)
  );

  octa_settings u_settings (
    .clk             (clk),
    .rst_n           (rst_n),
    .copy_req        (copy_req),
    .copy_data       (copy_data),
    .copy_ack        (copy_ack),
    .pixel_ready     (pixel_ready),
    .status_req      (status_req),
    .status_data     (status_data),
    .status_ack      (status_ack),
    .register_ready  (register_ready),
    .set_track       (set_track),
    .set_fraction    (set_fraction),
    .set_lo          (set_lo),
    .set_hi          (set_hi),
    .set_init        (set_init),
    .ref_enable      (ref_enable),
    .cur_frame_error (cur_frame_error),
    .ref_frame_error (ref_frame_error),
    .no_ref          (no_ref),
    .launch          (launch),
    .launch_shift    (launch_shift)
  );

endmodule
