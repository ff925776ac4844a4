// Two-flop synchronizer
module octa_sync #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [WIDTH-1:0] meta;

  // No reset, so the output always shows a real sample of the far side,
  // also in the first cycles after a local reset ends.
  always_ff @(posedge clk) begin
    meta <= d;
    q    <= meta;
  end

endmodule
