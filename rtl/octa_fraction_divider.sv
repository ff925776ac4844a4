// Restoring divider for the fraction, floor(8 N / D) with N <= D
module octa_fraction_divider (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic [27:0] numerator,
  input  logic [27:0] denominator,
  output logic [3:0]  quotient,
  output logic        done
);

  logic [28:0] remainder;
  logic [29:0] difference;
  logic [3:0]  steps;

  assign difference = {1'b0, remainder} - {2'b00, denominator};

  // one quotient bit per cycle, most significant first
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      steps    <= '0;
      quotient <= '0;
      done     <= 1'b0;
    end else begin
      done <= steps[3];
      if (start) begin
        steps    <= 4'b0001;
        quotient <= '0;
      end else begin
        steps <= {steps[2:0], 1'b0};
        if (steps != '0) begin
          quotient <= {quotient[2:0], !difference[29]};
        end
      end
    end
  end

  // No reset: loaded by start before the first step.
  always_ff @(posedge clk) begin
    if (start) begin
      remainder <= {1'b0, numerator};
    end else if (steps != '0) begin
      remainder <= difference[29] ? {remainder[27:0], 1'b0} : 29'({difference[28:0], 1'b0});
    end
  end

endmodule
