// Sum of a term stream over a five-pixel window, in two register stages
module octa_window_sum #(
  parameter int WIDTH  = 33,
  parameter bit SIGNED = 1'b1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] term,
  output logic [WIDTH+1:0] sum
);

  localparam int ROW_WIDTH = SIGNED ? WIDTH + 2 : WIDTH + 1;

  logic [3:0][WIDTH-1:0]  older;
  logic [4:0][WIDTH+1:0]  extended;
  logic [WIDTH+1:0]       first_sum;
  logic [WIDTH+1:0]       first_carry;
  logic [WIDTH+1:0]       second_sum;
  logic [WIDTH+1:0]       second_carry;
  logic [WIDTH+1:0]       third_sum;
  logic [WIDTH+1:0]       third_carry;
  logic [ROW_WIDTH-1:0]   sum_row;
  logic [WIDTH+1:1]       carry_row;

  function automatic logic [WIDTH+1:0] carries(logic [WIDTH+1:0] a, logic [WIDTH+1:0] b, logic [WIDTH+1:0] c);
    return ((a & b) | (a & c) | (b & c)) << 1;
  endfunction

  // window
  always_ff @(posedge clk) begin
    older[0] <= term;
    older[1] <= older[0];
    older[2] <= older[1];
    older[3] <= older[2];
  end

  assign extended[0] = {{2{SIGNED & term[WIDTH-1]}}, term};

  for (genvar index = 0; index < 4; index++) begin : g_extend
    assign extended[index+1] = {{2{SIGNED & older[index][WIDTH-1]}}, older[index]};
  end

  // five rows to two
  assign first_sum    = extended[0] ^ extended[1] ^ extended[2];
  assign first_carry  = carries(extended[0], extended[1], extended[2]);
  assign second_sum   = first_sum ^ first_carry ^ extended[3];
  assign second_carry = carries(first_sum, first_carry, extended[3]);
  assign third_sum    = second_sum ^ second_carry ^ extended[4];
  assign third_carry  = carries(second_sum, second_carry, extended[4]);

  // The carry row's bit 0 is always 0, and so is the sum row's top bit for unsigned terms.
  always_ff @(posedge clk) begin
    sum_row   <= ROW_WIDTH'(third_sum);
    carry_row <= third_carry[WIDTH+1:1];
  end

  always_ff @(posedge clk) begin
    sum <= (WIDTH + 2)'(sum_row) + {carry_row, 1'b0};
  end

endmodule
