// Functional model of the kit's sky130_fd_sc_hd__sdlclkp_4 for the formal
// build: a latch, open while CLK is low, holds GATE | SCE, and GCLK is CLK
// ANDed with it. Timing and power pins are not modelled.
module sky130_fd_sc_hd__sdlclkp_4 (
  input  logic CLK,
  input  logic GATE,
  input  logic SCE,
  output logic GCLK
);

  logic enable;

  always_latch begin
    if (!CLK) begin
      enable = GATE | SCE;
    end
  end

  assign GCLK = CLK & enable;

endmodule
