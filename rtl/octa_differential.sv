// Differential unit and result port.
// We read the reference A-line in step with the warped stream, so that pixel x of both meets
// in one cycle, and form the product with the conjugate reference and both powers exactly.
// Their five-pixel sums give the magnitude and the log-domain decorrelation and amplitude of
// each pixel. A pixel flag travels with the data to the result port, which also sends the
// shift word in the slot after the last pixel.
module octa_differential (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        launch,
  input  logic [1:0]  launch_ref_buf,
  input  logic [15:0] launch_shift,
  input  logic        launch_sob,

  input  logic [31:0] warped,

  output logic        diff_rd_en,
  output logic [1:0]  diff_rd_buf,
  output logic [9:0]  diff_rd_addr,
  input  logic [31:0] diff_rd_data,

  output logic [15:0] res_data,
  output logic        res_valid,
  output logic        res_sol,
  output logic        res_sob,
  output logic        res_shift
);

  // The read of reference pixel 0 is requested in cycle launch + START_DELAY + 1, so that
  // the pixel reaches its operand register together with warped pixel 0, 16 cycles later.
  localparam int START_DELAY = 21;

  logic [4:0]           delay;
  logic                 start;
  logic [17:1]          in_flight;
  logic                 first;
  logic                 shift_slot;
  logic                 clock_enable;
  logic                 gated_clk;
  logic [15:0]          shift_word;

  logic [31:0]          reference;
  logic [15:0]          warped_i;
  logic [15:0]          warped_q;
  logic [15:0]          reference_i;
  logic [15:0]          reference_q;
  logic [1:0][7:0][2:0] warped_digits;
  logic [1:0][7:0][2:0] reference_digits;
  logic [1:0][7:0][2:0] read_digits;
  logic [1:0][7:0][1:0] read_selects;
  logic [1:0][7:0][1:0] reference_selects;

  logic [32:0]          real_sum;
  logic [32:0]          real_carry;
  logic [32:0]          imaginary_sum;
  logic [32:0]          imaginary_carry;
  logic [31:0]          warped_power_sum;
  logic [31:0]          warped_power_carry;
  logic [31:0]          reference_power_sum;
  logic [31:0]          reference_power_carry;

  logic [32:0]          real_term;
  logic [32:0]          imaginary_term;
  logic [31:0]          warped_power_term;
  logic [31:0]          reference_power_term;

  logic [34:0]          real_window;
  logic [34:0]          imaginary_window;
  logic [33:0]          warped_power_window;
  logic [33:0]          reference_power_window;

  logic [33:0]          real_absolute;
  logic [33:0]          imaginary_absolute;
  logic [34:0]          power_total;
  logic                 power_zero;
  logic                 power_zero_late;
  logic [33:0]          larger;
  logic [32:0]          half_smaller;
  logic [33:0]          magnitude;
  logic [9:0]           warped_power_code;
  logic [9:0]           reference_power_code;
  /* verilator lint_off UNUSEDSIGNAL */
  // halved
  logic [9:0]           total_code;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [9:0]           magnitude_code;
  logic [9:0]           half_power;
  logic [9:0]           half_power_early;
  logic [9:0]           half_power_late;
  logic [7:0]           amplitude_early;
  logic [7:0]           amplitude_middle;
  logic [7:0]           amplitude;
  logic [9:0]           delta;
  logic [7:0]           decorrelation;

  // start delay
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      delay <= '0;
    end else if (launch) begin
      delay <= 5'(START_DELAY);
    end else if (delay != '0) begin
      delay <= delay - 5'd1;
    end
  end

  assign start = delay == 5'd1;

  // Reference reads and pixel flags. Bit k of in_flight marks the pixel read k cycles ago:
  // bit 3 meets its read data and bit 17 its result port register.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      diff_rd_en   <= 1'b0;
      diff_rd_buf  <= '0;
      diff_rd_addr <= '0;
      in_flight    <= '0;
      clock_enable <= 1'b0;
    end else begin
      if (start) begin
        diff_rd_en <= 1'b1;
      end else if (diff_rd_addr == 10'd1023) begin
        diff_rd_en <= 1'b0;
      end

      if (start) begin
        diff_rd_buf <= launch_ref_buf;
      end

      if (start) begin
        diff_rd_addr <= '0;
      end else if (diff_rd_en) begin
        diff_rd_addr <= diff_rd_addr + 10'd1;
      end

      in_flight    <= {in_flight[16:1], diff_rd_en};
      clock_enable <= launch | (delay != '0) | diff_rd_en | (|in_flight[15:1]);
    end
  end

  octa_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (clock_enable),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // Reference operand and its Booth digits, loaded at the far end of the strip. The digits
  // are recoded ahead of the register, because recoding behind it left the first stage of
  // the conjugate product about 10% of the period after placement. The sign of a digit is
  // a bit of the operand itself, so only the one and two selects get registers.
  octa_booth_digits #(
    .WIDTH (16)
  ) u_reference_i_digits (
    .value  (diff_rd_data[31:16]),
    .digits (read_digits[0])
  );

  octa_booth_digits #(
    .WIDTH (16)
  ) u_reference_q_digits (
    .value  (diff_rd_data[15:0]),
    .digits (read_digits[1])
  );

  for (genvar digit = 0; digit < 8; digit++) begin : g_reference_digit
    assign read_selects[0][digit]     = read_digits[0][digit][1:0];
    assign read_selects[1][digit]     = read_digits[1][digit][1:0];
    assign reference_digits[0][digit] = {reference_i[2*digit+1], reference_selects[0][digit]};
    assign reference_digits[1][digit] = {reference_q[2*digit+1], reference_selects[1][digit]};
  end

  always_ff @(posedge gated_clk) begin
    reference         <= in_flight[3] ? diff_rd_data : '0;
    reference_selects <= in_flight[3] ? read_selects : '0;
  end

  assign warped_i    = warped[31:16];
  assign warped_q    = warped[15:0];
  assign reference_i = reference[31:16];
  assign reference_q = reference[15:0];

  // products, two stages in carry-save form
  octa_booth_digits #(
    .WIDTH (16)
  ) u_warped_i_digits (
    .value  (warped_i),
    .digits (warped_digits[0])
  );

  octa_booth_digits #(
    .WIDTH (16)
  ) u_warped_q_digits (
    .value  (warped_q),
    .digits (warped_digits[1])
  );

  octa_product_tree #(
    .TERMS     (2),
    .A_WIDTH   (16),
    .DIGITS    (8),
    .SUM_WIDTH (33)
  ) u_real (
    .clk          (gated_clk),
    .multiplicand ({warped_q, warped_i}),
    .digits       (reference_digits),
    .sum_row      (real_sum),
    .carry_row    (real_carry)
  );

  octa_product_tree #(
    .TERMS     (2),
    .A_WIDTH   (16),
    .DIGITS    (8),
    .SUM_WIDTH (33),
    .NEGATE    (2'b10)
  ) u_imaginary (
    .clk          (gated_clk),
    .multiplicand ({warped_i, warped_q}),
    .digits       (reference_digits),
    .sum_row      (imaginary_sum),
    .carry_row    (imaginary_carry)
  );

  octa_product_tree #(
    .TERMS     (2),
    .A_WIDTH   (16),
    .DIGITS    (8),
    .SUM_WIDTH (32)
  ) u_warped_power (
    .clk          (gated_clk),
    .multiplicand ({warped_q, warped_i}),
    .digits       (warped_digits),
    .sum_row      (warped_power_sum),
    .carry_row    (warped_power_carry)
  );

  octa_product_tree #(
    .TERMS     (2),
    .A_WIDTH   (16),
    .DIGITS    (8),
    .SUM_WIDTH (32)
  ) u_reference_power (
    .clk          (gated_clk),
    .multiplicand ({reference_q, reference_i}),
    .digits       (reference_digits),
    .sum_row      (reference_power_sum),
    .carry_row    (reference_power_carry)
  );

  // terms
  always_ff @(posedge gated_clk) begin
    real_term            <= real_sum + real_carry;
    imaginary_term       <= imaginary_sum + imaginary_carry;
    warped_power_term    <= warped_power_sum + warped_power_carry;
    reference_power_term <= reference_power_sum + reference_power_carry;
  end

  // five-pixel sums
  octa_window_sum #(
    .WIDTH  (33),
    .SIGNED (1'b1)
  ) u_real_window (
    .clk  (gated_clk),
    .term (real_term),
    .sum  (real_window)
  );

  octa_window_sum #(
    .WIDTH  (33),
    .SIGNED (1'b1)
  ) u_imaginary_window (
    .clk  (gated_clk),
    .term (imaginary_term),
    .sum  (imaginary_window)
  );

  octa_window_sum #(
    .WIDTH  (32),
    .SIGNED (1'b0)
  ) u_warped_power_window (
    .clk  (gated_clk),
    .term (warped_power_term),
    .sum  (warped_power_window)
  );

  octa_window_sum #(
    .WIDTH  (32),
    .SIGNED (1'b0)
  ) u_reference_power_window (
    .clk  (gated_clk),
    .term (reference_power_term),
    .sum  (reference_power_window)
  );

  // magnitude of the correlation
  always_ff @(posedge gated_clk) begin
    real_absolute      <= 34'(real_window ^ {35{real_window[34]}}) + 34'(real_window[34]);
    imaginary_absolute <= 34'(imaginary_window ^ {35{imaginary_window[34]}}) + 34'(imaginary_window[34]);
    power_zero         <= (warped_power_window == '0) | (reference_power_window == '0);
    power_total        <= {1'b0, warped_power_window} + {1'b0, reference_power_window};
  end

  always_ff @(posedge gated_clk) begin
    if (real_absolute >= imaginary_absolute) begin
      larger       <= real_absolute;
      half_smaller <= imaginary_absolute[33:1];
    end else begin
      larger       <= imaginary_absolute;
      half_smaller <= real_absolute[33:1];
    end
    power_zero_late <= power_zero;
  end

  always_ff @(posedge gated_clk) begin
    magnitude <= larger + 34'(half_smaller);
  end

  // log codes
  octa_wide_log #(
    .WIDTH (34)
  ) u_warped_power_log (
    .clk   (gated_clk),
    .value (warped_power_window),
    .code  (warped_power_code)
  );

  octa_wide_log #(
    .WIDTH (34)
  ) u_reference_power_log (
    .clk   (gated_clk),
    .value (reference_power_window),
    .code  (reference_power_code)
  );

  octa_wide_log #(
    .WIDTH (35)
  ) u_total_log (
    .clk   (gated_clk),
    .value (power_total),
    .code  (total_code)
  );

  octa_wide_log #(
    .WIDTH (34)
  ) u_magnitude_log (
    .clk   (gated_clk),
    .value (magnitude),
    .code  (magnitude_code)
  );

  // A zero power forces half_power to 0, which makes delta and the decorrelation 0.
  always_ff @(posedge gated_clk) begin
    half_power       <= power_zero_late ? '0 : 10'((11'(warped_power_code) + 11'(reference_power_code)) >> 1);
    half_power_early <= half_power;
    half_power_late  <= half_power_early;
    amplitude_early  <= total_code[9] ? 8'd255 : total_code[8:1];
    amplitude_middle <= amplitude_early;
    amplitude        <= amplitude_middle;
  end

  // decorrelation
  always_ff @(posedge gated_clk) begin
    delta <= (half_power_late > magnitude_code) ? half_power_late - magnitude_code : '0;
  end

  octa_decorrelation u_decorrelation (
    .delta         (delta),
    .decorrelation (decorrelation)
  );

  // Result port. The shift word is taken with pixel 0, because a launch 1,040 cycles after
  // this one changes launch_shift before the word is sent.
  assign first      = in_flight[17] & ~res_valid;
  assign shift_slot = res_valid & ~in_flight[17];

  always_ff @(posedge clk) begin
    if (first) begin
      shift_word <= launch_shift;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      res_data  <= '0;
      res_valid <= 1'b0;
      res_sol   <= 1'b0;
      res_sob   <= 1'b0;
      res_shift <= 1'b0;
    end else begin
      res_valid <= in_flight[17];
      res_sol   <= first;
      res_sob   <= first & launch_sob;
      res_shift <= shift_slot;
      if (in_flight[17]) begin
        res_data <= {decorrelation, amplitude};
      end else if (shift_slot) begin
        res_data <= shift_word;
      end else begin
        res_data <= '0;
      end
    end
  end

endmodule
