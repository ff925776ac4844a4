// Leading-one log code of a value up to 36 bits, over two register stages
module octa_wide_log #(
  parameter int WIDTH = 35
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] value,
  output logic [9:0]       code
);

  localparam int WINDOW = 20;
  localparam int SHIFT  = WINDOW - 4;

  logic              high;
  logic              upper;
  logic [WINDOW-1:0] window;
  logic [8:0]        window_code;

  // Stage 1 keeps the 20 bits that hold the leading one and the four bits below it. A value
  // with a one at bit 20 or above is taken from bit 16 up, so that its code is 256 short.
  assign upper = |value[WIDTH-1:WINDOW];

  always_ff @(posedge clk) begin
    high   <= upper;
    window <= upper ? WINDOW'(value[WIDTH-1:SHIFT]) : value[WINDOW-1:0];
  end

  octa_log_code #(
    .WIDTH      (WINDOW),
    .CODE_WIDTH (9)
  ) u_log_code (
    .value (window),
    .code  (window_code)
  );

  always_ff @(posedge clk) begin
    code <= {1'b0, window_code} + {1'b0, high, 8'd0};
  end

endmodule
