// Sum of signed products in carry-save form.
// Each multiplier comes as radix-4 Booth digits, and each digit selects 0, 1 or 2 times its
// multiplicand, inverted for a negative digit. The rows, their +1 bits and one constant for
// the sign extensions and the addend go through 3:2 levels, registered after FIRST_LEVELS levels
// and again at two rows, so the caller adds the two rows in its own third stage.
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
      always_ff @(posedge clk) begin
        source <= rows;
      end
    end else begin : g_wire
      assign source = rows;
    end
  end

  always_ff @(posedge clk) begin
    sum_row   <= g_level[LEVELS].source[0];
    carry_row <= g_level[LEVELS].source[1];
  end

endmodule
