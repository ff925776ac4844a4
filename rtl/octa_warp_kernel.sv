// Catmull-Rom taps of the warp for each of the 16 phases, scaled by 256
module octa_warp_kernel (
  input  logic [3:0]      phase,
  output logic [3:0][9:0] taps
);

  // taps[0] weights position x+K-1, taps[3] position x+K+2
  function automatic logic [3:0][9:0] kernel(logic [9:0] previous, logic [9:0] centre, logic [9:0] following, logic [9:0] beyond);
    logic [3:0][9:0] row;
    row[0] = previous;
    row[1] = centre;
    row[2] = following;
    row[3] = beyond;
    return row;
  endfunction

  always_comb begin
    case (phase)
      4'd0:    taps = kernel(  0, 256,   0,   0);
      4'd1:    taps = kernel( -7, 254,  10,   0);
      4'd2:    taps = kernel(-12, 247,  23,  -2);
      4'd3:    taps = kernel(-16, 236,  39,  -4);
      4'd4:    taps = kernel(-18, 222,  58,  -6);
      4'd5:    taps = kernel(-19, 205,  78,  -9);
      4'd6:    taps = kernel(-19, 186, 100, -11);
      4'd7:    taps = kernel(-18, 166, 122, -14);
      4'd8:    taps = kernel(-16, 144, 144, -16);
      4'd9:    taps = kernel(-14, 122, 166, -18);
      4'd10:   taps = kernel(-11, 100, 186, -19);
      4'd11:   taps = kernel( -9,  78, 205, -19);
      4'd12:   taps = kernel( -6,  58, 222, -18);
      4'd13:   taps = kernel( -4,  39, 236, -16);
      4'd14:   taps = kernel( -2,  23, 247, -12);
      default: taps = kernel(  0,  10, 254,  -7);
    endcase
  end

endmodule
