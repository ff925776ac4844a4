// Inputs of the survivor proofs, driven into both copies of the miter
module proof_environment #(
  parameter int INPUT_WIDTH = 1,
  parameter bit CLOCK_STEPS = 1'b0
) (
  input  logic                   free_clk,
  input  logic                   free_rst_n,
  input  logic [INPUT_WIDTH-1:0] free_data,
  output logic                   clk,
  output logic                   rst_n,
  output logic [INPUT_WIDTH-1:0] data
);

  // With clock steps there is one step per clock phase, starting low. The
  // inputs come from registers of the same clock, so they move only at a
  // rising edge. The reset is asserted in any step and, as it comes out of
  // its synchronizer, released only at a rising edge after at least one
  // rising edge in reset. It is held over the first full cycle.
  logic                   phase = 1'b0;
  logic [1:0]             step = 2'd0;
  logic                   past_rst_n;
  logic                   earlier_rst_n;
  logic [INPUT_WIDTH-1:0] past_data;

  always @($global_clock) begin
    phase         <= !phase;
    past_rst_n    <= rst_n;
    earlier_rst_n <= past_rst_n;
    past_data     <= data;
    if (step != 2'd3) begin
      step <= step + 2'd1;
    end
  end

  // Without clock steps there is one step per cycle, and the reset is
  // asserted in the first step and free after that.
  assign clk   = CLOCK_STEPS ? phase : free_clk;
  assign rst_n = CLOCK_STEPS ? free_rst_n & (past_rst_n | (phase & !earlier_rst_n)) & (step == 2'd3) : free_rst_n & !$initstate;
  assign data  = CLOCK_STEPS ? (phase ? free_data : past_data) : free_data;

endmodule
