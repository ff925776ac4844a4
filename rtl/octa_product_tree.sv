// Sum of signed products in carry-save form.
// Each multiplier comes as radix-4 Booth digits, and each digit selects 0, 1 or 2 times its
// multiplicand, inverted for a negative digit. The rows, their +1 bits and one constant for
// the sign extensions and the addend go through 3:2 levels, registered after FIRST_LEVELS levels
// and again at two rows, so the caller adds the two rows in its own third stage. Bits that the
// row layout fixes at 0 or 1 are carried as constants and get no register.
module octa_product_tree #(
  parameter int                   TERMS        = 2,
  parameter int                   A_WIDTH      = 16,
  parameter int                   DIGITS       = 8,
  parameter int                   SUM_WIDTH    = 33,
  parameter logic [TERMS-1:0]     NEGATE       = '0,
  parameter logic [SUM_WIDTH-1:0] ADDEND       = '0,
  parameter int                   FIRST_LEVELS = 4
) (
  input  logic                              clk,
  input  logic [TERMS-1:0][A_WIDTH-1:0]     multiplicand,
  input  logic [TERMS-1:0][DIGITS-1:0][2:0] digits,
  output logic [SUM_WIDTH-1:0]              sum_row,
  output logic [SUM_WIDTH-1:0]              carry_row
);

  localparam int ROWS = TERMS * DIGITS + TERMS + 1;

  function automatic int rows_after(int rows, int levels);
    int count;
    count = rows;
    for (int level = 0; level < levels; level++) begin
      count = count - count / 3;
    end
    return count;
  endfunction

  function automatic int levels_to_two(int rows);
    int count;
    int levels;
    count = rows;
    levels = 0;
    while (count > 2) begin
      count = count - count / 3;
      levels = levels + 1;
    end
    return levels;
  endfunction

  // A row with sign s is stored with s inverted, which adds 2^A_WIDTH to it. The constant row
  // takes all those offsets back out, modulo 2^SUM_WIDTH.
  function automatic logic [SUM_WIDTH-1:0] constant_row();
    logic [SUM_WIDTH-1:0] value;
    value = ADDEND;
    for (int index = 0; index < TERMS * DIGITS; index++) begin
      value = value - (SUM_WIDTH'(1) << (A_WIDTH + 2 * (index % DIGITS)));
    end
    return value;
  endfunction

  localparam int                   LEVELS   = levels_to_two(ROWS);
  localparam logic [SUM_WIDTH-1:0] CONSTANT = constant_row();

  // Constant bits of the rows after some levels: the mask, or their values with want_value set,
  // bit b of row r at r * SUM_WIDTH + b. Product and +1 bits are never constant, and the
  // constant row always is.
  function automatic logic [ROWS*SUM_WIDTH-1:0] level_fixed(int levels, bit want_value);
    logic [ROWS*SUM_WIDTH-1:0] fixed;
    logic [ROWS*SUM_WIDTH-1:0] value;
    logic [ROWS*SUM_WIDTH-1:0] next_fixed;
    logic [ROWS*SUM_WIDTH-1:0] next_value;
    int count;
    int groups;
    int ones;
    int zeros;
    int row;
    fixed = '1;
    value = '0;
    for (int term = 0; term < TERMS; term++) begin
      for (int digit = 0; digit < DIGITS; digit++) begin
        row = term * DIGITS + digit;
        for (int b = 0; b <= A_WIDTH; b++) begin
          if (2 * digit + b < SUM_WIDTH) begin
            fixed[row*SUM_WIDTH+2*digit+b] = 1'b0;
          end
        end
        if (digit > 0) begin
          fixed[row*SUM_WIDTH+2*digit-2] = 1'b0;
        end
      end
      fixed[(TERMS*DIGITS+term)*SUM_WIDTH+2*DIGITS-2] = 1'b0;
    end
    for (int b = 0; b < SUM_WIDTH; b++) begin
      value[(ROWS-1)*SUM_WIDTH+b] = CONSTANT[b];
    end
    count = ROWS;
    for (int level = 0; level < levels; level++) begin
      groups = count / 3;
      next_fixed = '1;
      next_value = '0;
      for (int group = 0; group < groups; group++) begin
        for (int b = 0; b < SUM_WIDTH; b++) begin
          next_fixed[2*group*SUM_WIDTH+b] = fixed[3*group*SUM_WIDTH+b] & fixed[(3*group+1)*SUM_WIDTH+b]
                                          & fixed[(3*group+2)*SUM_WIDTH+b];
          next_value[2*group*SUM_WIDTH+b] = value[3*group*SUM_WIDTH+b] ^ value[(3*group+1)*SUM_WIDTH+b]
                                          ^ value[(3*group+2)*SUM_WIDTH+b];
          if (b + 1 < SUM_WIDTH) begin
            ones  = 0;
            zeros = 0;
            for (int k = 0; k < 3; k++) begin
              if (fixed[(3*group+k)*SUM_WIDTH+b]) begin
                if (value[(3*group+k)*SUM_WIDTH+b]) begin
                  ones = ones + 1;
                end else begin
                  zeros = zeros + 1;
                end
              end
            end
            next_fixed[(2*group+1)*SUM_WIDTH+b+1] = (ones >= 2) || (zeros >= 2);
            next_value[(2*group+1)*SUM_WIDTH+b+1] = ones >= 2;
          end
        end
      end
      for (int index = 3 * groups; index < count; index++) begin
        for (int b = 0; b < SUM_WIDTH; b++) begin
          next_fixed[(index-groups)*SUM_WIDTH+b] = fixed[index*SUM_WIDTH+b];
          next_value[(index-groups)*SUM_WIDTH+b] = value[index*SUM_WIDTH+b];
        end
      end
      fixed = next_fixed;
      value = next_value;
      count = count - groups;
    end
    return want_value ? value : fixed;
  endfunction

  localparam logic [ROWS*SUM_WIDTH-1:0] STAGE_FIXED = level_fixed(FIRST_LEVELS, 1'b0);
  localparam logic [ROWS*SUM_WIDTH-1:0] STAGE_VALUE = level_fixed(FIRST_LEVELS, 1'b1);
  localparam logic [ROWS*SUM_WIDTH-1:0] LAST_FIXED  = level_fixed(LEVELS, 1'b0);
  localparam logic [ROWS*SUM_WIDTH-1:0] LAST_VALUE  = level_fixed(LEVELS, 1'b1);

  logic [ROWS-1:0][SUM_WIDTH-1:0] partial;

  // Booth rows
  for (genvar term = 0; term < TERMS; term++) begin : g_term
    logic [DIGITS-1:0] negative;

    for (genvar digit = 0; digit < DIGITS; digit++) begin : g_digit
      logic [A_WIDTH:0] selected;
      logic [A_WIDTH:0] inverted;
      logic [A_WIDTH:0] stored;

      assign negative[digit] = digits[term][digit][2] ^ NEGATE[term];
      assign selected        = digits[term][digit][0] ? {multiplicand[term][A_WIDTH-1], multiplicand[term]}
                             : digits[term][digit][1] ? {multiplicand[term], 1'b0} : '0;
      assign inverted        = selected ^ {(A_WIDTH + 1){negative[digit]}};
      assign stored          = {~inverted[A_WIDTH], inverted[A_WIDTH-1:0]};

      // The +1 of the previous digit goes into the free bits below this row.
      if (digit == 0) begin : g_first
        assign partial[term*DIGITS] = SUM_WIDTH'(stored);
      end else begin : g_next
        assign partial[term*DIGITS+digit] = (SUM_WIDTH'(stored) << (2 * digit))
                                          | (SUM_WIDTH'(negative[digit-1]) << (2 * digit - 2));
      end
    end

    assign partial[TERMS*DIGITS+term] = SUM_WIDTH'(negative[DIGITS-1]) << (2 * DIGITS - 2);
  end

  assign partial[ROWS-1] = CONSTANT;

  // 3:2 levels
  for (genvar level = 0; level <= LEVELS; level++) begin : g_level
    localparam int COUNT = rows_after(ROWS, level);

    logic [COUNT-1:0][SUM_WIDTH-1:0] rows;
    logic [COUNT-1:0][SUM_WIDTH-1:0] source;

    if (level == 0) begin : g_partial
      assign rows = partial;
    end else begin : g_reduce
      localparam int PREVIOUS = rows_after(ROWS, level - 1);
      localparam int GROUPS   = PREVIOUS / 3;

      for (genvar group = 0; group < GROUPS; group++) begin : g_group
        logic [SUM_WIDTH-1:0] first;
        logic [SUM_WIDTH-1:0] second;
        logic [SUM_WIDTH-1:0] third;

        assign first            = g_level[level-1].source[3*group];
        assign second           = g_level[level-1].source[3*group+1];
        assign third            = g_level[level-1].source[3*group+2];
        assign rows[2*group]    = first ^ second ^ third;
        assign rows[2*group+1]  = ((first & second) | (first & third) | (second & third)) << 1;
      end

      for (genvar index = 3 * GROUPS; index < PREVIOUS; index++) begin : g_pass
        assign rows[index-GROUPS] = g_level[level-1].source[index];
      end
    end

    if (level == FIRST_LEVELS) begin : g_stage
      for (genvar row = 0; row < COUNT; row++) begin : g_row
        for (genvar b = 0; b < SUM_WIDTH; b++) begin : g_bit
          if (STAGE_FIXED[row*SUM_WIDTH+b]) begin : g_fixed
            assign source[row][b] = STAGE_VALUE[row*SUM_WIDTH+b];
          end else begin : g_register
            logic staged;

            always_ff @(posedge clk) begin
              staged <= rows[row][b];
            end

            assign source[row][b] = staged;
          end
        end
      end
    end else begin : g_wire
      assign source = rows;
    end
  end

  // two rows out
  for (genvar b = 0; b < SUM_WIDTH; b++) begin : g_out
    if (LAST_FIXED[b]) begin : g_sum_fixed
      assign sum_row[b] = LAST_VALUE[b];
    end else begin : g_sum
      logic sum_bit;

      always_ff @(posedge clk) begin
        sum_bit <= g_level[LEVELS].source[0][b];
      end

      assign sum_row[b] = sum_bit;
    end

    if (LAST_FIXED[SUM_WIDTH+b]) begin : g_carry_fixed
      assign carry_row[b] = LAST_VALUE[SUM_WIDTH+b];
    end else begin : g_carry
      logic carry_bit;

      always_ff @(posedge clk) begin
        carry_bit <= g_level[LEVELS].source[1][b];
      end

      assign carry_row[b] = carry_bit;
    end
  end

endmodule
