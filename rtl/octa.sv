// Whydah-OCTA angiography engine, top level.
// The input stage writes both streams into the A-line buffers, the
// correlator and peak tracker measure the shift of each current A-line
// against its reference, and the warp and differential units turn the pair
// into result pixels. Settings and status cross between the register clock
// and the pixel clock under a four-phase handshake.
module octa #(
  parameter int LAGS = 14
) (
  input  logic [31:0] cur_data,
  input  logic        cur_valid,
  input  logic        cur_sol,
  input  logic        cur_sob,
  input  logic [31:0] ref_data,
  input  logic        ref_valid,
  input  logic        ref_sol,
  input  logic        ref_sob,
  output logic [15:0] res_data,
  output logic        res_valid,
  output logic        res_sol,
  output logic        res_sob,
  output logic        res_shift,
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [7:0]  reg_addr,
  input  logic [15:0] reg_wdata,
  output logic        reg_ack,
  output logic [15:0] reg_rdata,
  input  logic        clk_pix,
  input  logic        clk_reg,
  input  logic        rst_pix_n,
  input  logic        rst_reg_n,
  input  logic        scan_en,
  input  logic        scan_mode,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [7:0]  scan_in,       // stitched after placement
  // verilator lint_on UNUSEDSIGNAL
  output logic [7:0]  scan_out
);

  logic        pix_rst_n;
  logic        reg_rst_n;

  logic        cur_wr_en;
  logic        cur_wr_buf;
  logic [9:0]  cur_wr_addr;
  logic [31:0] cur_wr_data;
  logic        ref_wr_en;
  logic [1:0]  ref_wr_buf;
  logic [9:0]  ref_wr_addr;
  logic [31:0] ref_wr_data;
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
  logic        cur_frame_error;
  logic        ref_frame_error;

  logic        warp_rd_en;
  logic        warp_rd_buf;
  logic [9:0]  warp_rd_addr;
  logic [31:0] warp_rd_data;
  logic        diff_rd_en;
  logic [1:0]  diff_rd_buf;
  logic [9:0]  diff_rd_addr;
  logic [31:0] diff_rd_data;
  logic        stage_rd_en;
  logic [1:0]  stage_rd_buf;
  logic [9:0]  stage_rd_addr;
  logic [31:0] stage_rd_data;
  logic        slide_rd_en;
  logic [1:0]  slide_rd_buf;
  logic [9:0]  slide_rd_addr;
  logic [31:0] slide_rd_data;

  logic        set_track;
  logic        set_fraction;
  logic [8:0]  set_lo;
  logic [8:0]  set_hi;
  logic [8:0]  set_init;
  logic        ref_enable;

  logic        launch;
  logic        launch_cur_buf;
  logic [1:0]  launch_ref_buf;
  logic [15:0] launch_shift;
  logic        launch_sob;
  logic        no_ref;
  logic [31:0] warped;

  logic                           correlate;
  logic                           load;
  logic                           stage_ready;
  logic [1:0]                     window_buf;
  logic signed [8:0]              stage_base;
  logic signed [$clog2(LAGS)-1:0] load_offset;
  logic signed [8:0]              load_centre;
  logic [LAGS-1:0][26:0]          sums;

  logic        copy_req;
  logic [31:0] copy_data;
  logic        copy_ack;
  logic        pixel_ready;
  logic        status_req;
  logic [34:0] status_data;
  logic        status_ack;
  logic        register_ready;

  // resets
  octa_reset_sync u_reset_pix (
    .clk        (clk_pix),
    .rst_n      (rst_pix_n),
    .scan_mode  (scan_mode),
    .rst_sync_n (pix_rst_n)
  );

  octa_reset_sync u_reset_reg (
    .clk        (clk_reg),
    .rst_n      (rst_reg_n),
    .scan_mode  (scan_mode),
    .rst_sync_n (reg_rst_n)
  );

  // input stage
  octa_input u_input (
    .clk             (clk_pix),
    .rst_n           (pix_rst_n),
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

  // A-line buffers
  octa_memories u_mem (
    .clk           (clk_pix),
    .rst_n         (pix_rst_n),
    .scan_mode     (scan_mode),
    .cur_wr_en     (cur_wr_en),
    .cur_wr_buf    (cur_wr_buf),
    .cur_wr_addr   (cur_wr_addr),
    .cur_wr_data   (cur_wr_data),
    .warp_rd_en    (warp_rd_en),
    .warp_rd_buf   (warp_rd_buf),
    .warp_rd_addr  (warp_rd_addr),
    .warp_rd_data  (warp_rd_data),
    .ref_wr_en     (ref_wr_en),
    .ref_wr_buf    (ref_wr_buf),
    .ref_wr_addr   (ref_wr_addr),
    .ref_wr_data   (ref_wr_data),
    .diff_rd_en    (diff_rd_en),
    .diff_rd_buf   (diff_rd_buf),
    .diff_rd_addr  (diff_rd_addr),
    .diff_rd_data  (diff_rd_data),
    .stage_rd_en   (stage_rd_en),
    .stage_rd_buf  (stage_rd_buf),
    .stage_rd_addr (stage_rd_addr),
    .stage_rd_data (stage_rd_data),
    .slide_rd_en   (slide_rd_en),
    .slide_rd_buf  (slide_rd_buf),
    .slide_rd_addr (slide_rd_addr),
    .slide_rd_data (slide_rd_data)
  );

  // correlator bank and peak tracker
  octa_correlator #(
    .LAGS (LAGS)
  ) u_correlator (
    .clk           (clk_pix),
    .rst_n         (pix_rst_n),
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
    .clk            (clk_pix),
    .rst_n          (pix_rst_n),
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

  // result pipeline
  octa_warp u_warp (
    .clk            (clk_pix),
    .rst_n          (pix_rst_n),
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
    .clk            (clk_pix),
    .rst_n          (pix_rst_n),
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

  // register port and crossings
  octa_regs u_regs (
    .clk            (clk_reg),
    .rst_n          (reg_rst_n),
    .reg_req        (reg_req),
    .reg_we         (reg_we),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_ack        (reg_ack),
    .reg_rdata      (reg_rdata),
    .copy_req       (copy_req),
    .copy_data      (copy_data),
    .copy_ack       (copy_ack),
    .pixel_ready    (pixel_ready),
    .status_req     (status_req),
    .status_data    (status_data),
    .status_ack     (status_ack),
    .register_ready (register_ready)
  );

  octa_settings u_settings (
    .clk             (clk_pix),
    .rst_n           (pix_rst_n),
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

  // The chains are stitched after placement.
  assign scan_out = 8'd0;

endmodule
