// Radix-4 Booth digits of a signed value, each as {negative, two, one}
module octa_booth_digits #(
  parameter int WIDTH = 16
) (
  input  logic [WIDTH-1:0]         value,
  output logic [WIDTH/2-1:0][2:0]  digits
);

  for (genvar digit = 0; digit < WIDTH / 2; digit++) begin : g_digit
    logic [2:0] bits;

    if (digit == 0) begin : g_low
      assign bits = {value[1:0], 1'b0};
    end else begin : g_high
      assign bits = value[2*digit+1:2*digit-1];
    end

    assign digits[digit][0] = bits[1] ^ bits[0];
    assign digits[digit][1] = bits[2] ? ~bits[1] & ~bits[0] : bits[1] & bits[0];
    assign digits[digit][2] = bits[2];
  end

endmodule
