// Warp interpolator.
// The shift word S of a launch gives the phase (-S) mod 16 and the offset K = floor(-S/16).
// After a fixed start delay we read positions K-1 to K+1026 of the current buffer, one a
// cycle, into a four-entry tap register, and each output pixel is the phase's four-tap kernel
// over the taps, rounded and saturated, for I and Q. Positions outside the A-line enter as zero
// without a memory access, and the output is zero in every cycle that carries no pixel.
module octa_warp (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        launch,
  input  logic        launch_cur_buf,
  input  logic [15:0] launch_shift,

  output logic        warp_rd_en,
  output logic        warp_rd_buf,
  output logic [9:0]  warp_rd_addr,
  input  logic [31:0] warp_rd_data,

  output logic [31:0] warped
);

  // The start delay pads the result pipeline to its 40 cycles from launch to first result.
  // Read n is requested in the cycle launch + START_DELAY + 1 + n, where count is n. The output
  // register takes pixel x at count FIRST_PIXEL + 1 + x, and the clock runs on until the two
  // zero slots after the last pixel have been loaded.
  localparam int START_DELAY = 15;
  localparam int READS       = 1028;
  localparam int FIRST_PIXEL = 8;
  localparam int LAST_PIXEL  = FIRST_PIXEL + 1024;
  localparam int LAST_CYCLE  = LAST_PIXEL + 2;

  logic [3:0]           delay;
  logic                 start;
  logic                 busy;
  logic                 reading;
  logic                 pixel;
  logic [10:0]          count;
  logic [12:0]          position;
  logic [12:0]          start_position;
  logic [12:0]          next_position;
  logic                 next_reading;
  logic [3:0]           start_phase;
  logic [2:0]           arrival;
  logic                 clock_enable;
  logic                 gated_clk;

  logic [3:0][31:0]     taps;
  logic [3:0][9:0]      coefficient;
  logic [3:0][4:0][2:0] coefficient_digits;
  logic [3:0][4:0][2:0] kernel_digits;
  logic [3:0][15:0]     tap_i;
  logic [3:0][15:0]     tap_q;
  logic [24:0]          sum_i;
  logic [24:0]          carry_i;
  logic [24:0]          sum_q;
  logic [24:0]          carry_q;
  /* verilator lint_off UNUSEDSIGNAL */
  // rounding bits below the result
  logic [24:0]          total_i;
  logic [24:0]          total_q;
  /* verilator lint_on UNUSEDSIGNAL */

  function automatic logic [15:0] saturate(logic [16:0] value);
    if (value[16] != value[15]) begin
      return value[16] ? 16'h8000 : 16'h7fff;
    end
    return value[15:0];
  endfunction

  // start delay
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      delay <= '0;
    end else if (launch) begin
      delay <= 4'(START_DELAY);
    end else if (delay != '0) begin
      delay <= delay - 4'd1;
    end
  end

  assign start = delay == 4'd1;

  // -S = ~S + 1, so floor(-S/16) - 1 = (~S >>> 4) - 1, plus 1 when S[3:0] is 0
  assign start_position = 13'(signed'(~launch_shift) >>> 4) - 13'(launch_shift[3:0] != 4'd0);
  assign start_phase    = 4'(4'd0 - launch_shift[3:0]);
  assign next_position  = start ? start_position : position + 13'd1;
  assign next_reading   = start | (reading & (count != 11'(READS - 1)));

  // read sequence
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy         <= 1'b0;
      reading      <= 1'b0;
      pixel        <= 1'b0;
      count        <= '0;
      position     <= '0;
      warp_rd_en   <= 1'b0;
      warp_rd_buf  <= 1'b0;
      arrival      <= '0;
      clock_enable <= 1'b0;
    end else begin
      if (start) begin
        busy <= 1'b1;
      end else if (count == 11'(LAST_CYCLE)) begin
        busy <= 1'b0;
      end

      if (start) begin
        count <= '0;
      end else if (busy) begin
        count <= count + 11'd1;
      end

      if (start | reading) begin
        position <= next_position;
      end

      if (busy & (count == 11'(FIRST_PIXEL))) begin
        pixel <= 1'b1;
      end else if (count == 11'(LAST_PIXEL)) begin
        pixel <= 1'b0;
      end

      if (start) begin
        warp_rd_buf <= launch_cur_buf;
      end

      reading      <= next_reading;
      warp_rd_en   <= next_reading & (next_position[12:10] == 3'b000);
      arrival      <= {arrival[1:0], warp_rd_en};
      clock_enable <= launch | (delay != '0) | busy;
    end
  end

  assign warp_rd_addr = position[9:0];

  octa_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (clock_enable),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // tap register, loaded at the far end of the strip
  always_ff @(posedge gated_clk) begin
    taps[0] <= arrival[2] ? warp_rd_data : '0;
    taps[1] <= taps[0];
    taps[2] <= taps[1];
    taps[3] <= taps[2];
  end

  // Kernel of the phase, held as Booth digits for the A-line. The table and the recoding
  // are then off the multiplier paths.
  octa_warp_kernel u_kernel (
    .phase (start_phase),
    .taps  (coefficient)
  );

  for (genvar tap = 0; tap < 4; tap++) begin : g_tap
    octa_booth_digits #(
      .WIDTH (10)
    ) u_digits (
      .value  (coefficient[tap]),
      .digits (coefficient_digits[tap])
    );

    assign tap_i[tap] = taps[3-tap][31:16];
    assign tap_q[tap] = taps[3-tap][15:0];
  end

  always_ff @(posedge gated_clk) begin
    if (start) begin
      kernel_digits <= coefficient_digits;
    end
  end

  octa_product_tree #(
    .TERMS     (4),
    .A_WIDTH   (16),
    .DIGITS    (5),
    .SUM_WIDTH (25),
    .ADDEND    (25'd128)
  ) u_tree_i (
    .clk          (gated_clk),
    .multiplicand (tap_i),
    .digits       (kernel_digits),
    .sum_row      (sum_i),
    .carry_row    (carry_i)
  );

  octa_product_tree #(
    .TERMS     (4),
    .A_WIDTH   (16),
    .DIGITS    (5),
    .SUM_WIDTH (25),
    .ADDEND    (25'd128)
  ) u_tree_q (
    .clk          (gated_clk),
    .multiplicand (tap_q),
    .digits       (kernel_digits),
    .sum_row      (sum_q),
    .carry_row    (carry_q)
  );

  // final add, scale and saturate
  assign total_i = sum_i + carry_i;
  assign total_q = sum_q + carry_q;

  always_ff @(posedge gated_clk) begin
    warped <= pixel ? {saturate(total_i[24:8]), saturate(total_q[24:8])} : '0;
  end

endmodule
