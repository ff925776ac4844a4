// Input stage of both streams.
// Port registers sample the current and reference streams, and a framing
// unit per stream accepts sols, writes the pixels into the buffers and
// reports starts, completions, breaks and framing errors. Both streams
// also go through a compander for the correlator.
module octa_input (
  input  logic        clk,
  input  logic        rst_n,

  input  logic [31:0] cur_data,
  input  logic        cur_valid,
  input  logic        cur_sol,
  input  logic        cur_sob,
  input  logic [31:0] ref_data,
  input  logic        ref_valid,
  input  logic        ref_sol,
  input  logic        ref_sob,
  input  logic        ref_enable,

  output logic        cur_wr_en,
  output logic        cur_wr_buf,
  output logic [9:0]  cur_wr_addr,
  output logic [31:0] cur_wr_data,
  output logic        ref_wr_en,
  output logic [1:0]  ref_wr_buf,
  output logic [9:0]  ref_wr_addr,
  output logic [31:0] ref_wr_data,

  output logic        cur_start,
  output logic        cur_start_buf,
  output logic        cur_start_sob,
  output logic        cur_done,
  output logic        cur_broken,
  output logic [7:0]  cur_amp,
  output logic        cur_amp_valid,

  output logic        ref_start,
  output logic [1:0]  ref_start_buf,
  output logic        ref_start_sob,
  output logic        ref_done,
  output logic        ref_broken,
  output logic [7:0]  ref_amp,
  output logic        ref_amp_valid,

  output logic        cur_frame_error,
  output logic        ref_frame_error
);

  logic [31:0] cur_data_q;
  logic        cur_valid_q;
  logic        cur_sol_q;
  logic        cur_sob_q;
  logic [31:0] ref_data_q;
  logic        ref_valid_q;
  logic        ref_sol_q;
  logic        ref_sob_q;
  logic [1:0]  amp_valid_q;
  logic [1:0]  ref_amp_valid_q;

  // port registers, sol counts only with a pixel
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cur_valid_q <= 1'b0;
      cur_sol_q   <= 1'b0;
      cur_sob_q   <= 1'b0;
      ref_valid_q <= 1'b0;
      ref_sol_q   <= 1'b0;
      ref_sob_q   <= 1'b0;
    end else begin
      cur_valid_q <= cur_valid;
      cur_sol_q   <= cur_sol & cur_valid;
      cur_sob_q   <= cur_sob;
      ref_valid_q <= ref_valid;
      ref_sol_q   <= ref_sol & ref_valid;
      ref_sob_q   <= ref_sob;
    end
  end

  always_ff @(posedge clk) begin
    cur_data_q <= cur_data;
    ref_data_q <= ref_data;
  end

  // current stream
  octa_framing #(
    .SPACING     (1040),
    .BUFFERS     (2),
    .BUFFER_BITS (1)
  ) u_cur_framing (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (1'b1),
    .valid       (cur_valid_q),
    .sol         (cur_sol_q),
    .sob         (cur_sob_q),
    .start       (cur_start),
    .start_buf   (cur_start_buf),
    .start_sob   (cur_start_sob),
    .write       (cur_wr_en),
    .write_buf   (cur_wr_buf),
    .write_addr  (cur_wr_addr),
    .done        (cur_done),
    .broken      (cur_broken),
    .frame_error (cur_frame_error)
  );

  assign cur_wr_data = cur_data_q;

  // reference stream, ignored until the first settings copy
  octa_framing #(
    .SPACING     (1032),
    .BUFFERS     (3),
    .BUFFER_BITS (2)
  ) u_ref_framing (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (ref_enable),
    .valid       (ref_valid_q),
    .sol         (ref_sol_q),
    .sob         (ref_sob_q),
    .start       (ref_start),
    .start_buf   (ref_start_buf),
    .start_sob   (ref_start_sob),
    .write       (ref_wr_en),
    .write_buf   (ref_wr_buf),
    .write_addr  (ref_wr_addr),
    .done        (ref_done),
    .broken      (ref_broken),
    .frame_error (ref_frame_error)
  );

  assign ref_wr_data = ref_data_q;

  // current amplitude, two cycles behind the write
  octa_compander u_compander (
    .clk   (clk),
    .rst_n (rst_n),
    .pixel (cur_data_q),
    .code  (cur_amp)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      amp_valid_q <= 2'b00;
    end else begin
      amp_valid_q <= {amp_valid_q[0], cur_wr_en};
    end
  end

  assign cur_amp_valid = amp_valid_q[1];

  // reference amplitude, for its mean
  octa_compander u_ref_compander (
    .clk   (clk),
    .rst_n (rst_n),
    .pixel (ref_data_q),
    .code  (ref_amp)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ref_amp_valid_q <= 2'b00;
    end else begin
      ref_amp_valid_q <= {ref_amp_valid_q[0], ref_wr_en};
    end
  end

  assign ref_amp_valid = ref_amp_valid_q[1];

endmodule
