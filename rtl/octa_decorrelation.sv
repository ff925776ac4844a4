// Decorrelation code from delta, the log-domain excess of sqrt(P1 P2) over |C|
module octa_decorrelation (
  input  logic [9:0] delta,
  output logic [7:0] decorrelation
);

  logic [7:0] scaled;
  logic [7:0] reduced;

  // 255 (32 - b) >> (a + 5), taken as >> 5 and then >> a, with a = delta[9:4] and b = delta[3:0]
  assign scaled  = 8'((13'd255 * (13'd32 - 13'(delta[3:0]))) >> 5);
  assign reduced = scaled >> delta[6:4];

  // The shifted term is below 2^13, so every a of 8 or more gives 255, as a >= 13 does.
  assign decorrelation = (delta[9:7] != 3'd0) ? 8'd255 : 8'd255 - reduced;

endmodule
