// Leading-one logarithm, 16 e + f
module octa_log_code #(
  parameter int WIDTH      = 16,
  parameter int CODE_WIDTH = 8
) (
  input  logic [WIDTH-1:0]      value,
  output logic [CODE_WIDTH-1:0] code
);

  localparam int EXPONENT_WIDTH = CODE_WIDTH - 4;
  localparam int INDEX_WIDTH    = $clog2(WIDTH + 4);

  logic [EXPONENT_WIDTH-1:0] exponent;
  logic [WIDTH+3:0]          padded;
  logic [3:0]                fraction;

  // leading one
  always_comb begin
    exponent = '0;
    for (int i = 1; i < WIDTH; i++) begin
      if (value[i]) begin
        exponent = EXPONENT_WIDTH'(i);
      end
    end
  end

  // four bits below it, zero-filled at the bottom
  assign padded   = {value, 4'b0000};
  assign fraction = padded[INDEX_WIDTH'(exponent) +: 4];

  assign code = {exponent, fraction};

endmodule
