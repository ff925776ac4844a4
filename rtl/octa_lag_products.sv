// Products of a group of lags against the current amplitude less the mean
module octa_lag_products #(
  parameter int WIDTH = 2
) (
  input  logic               clk,
  input  logic signed [8:0]  amplitude,
  input  logic [7:0]         window [WIDTH],
  output logic signed [16:0] product [WIDTH]
);

  logic signed [8:0] amplitude_copy;

  // Every group keeps a copy of the amplitude, so that the broadcast along the
  // bank and the multiply each get a cycle. The copies are in separate
  // instances to keep synthesis from merging them.
  always_ff @(posedge clk) begin
    amplitude_copy <= amplitude;
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < WIDTH; i++) begin
      product[i] <= signed'({1'b0, window[i]}) * amplitude_copy;
    end
  end

endmodule
