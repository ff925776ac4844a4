// Complex pixel to 8-bit log amplitude, two register stages
module octa_compander (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [31:0] pixel,
  output logic [7:0]  code
);

  logic signed [15:0] in_phase;
  logic signed [15:0] quadrature;
  logic [15:0]        abs_i;
  logic [15:0]        abs_q;
  logic [15:0]        larger;
  logic [14:0]        half;
  logic [15:0]        larger_q;
  logic [14:0]        half_q;
  logic [15:0]        magnitude;
  logic [7:0]         log_code;

  // larger and half the smaller magnitude
  assign in_phase   = pixel[31:16];
  assign quadrature = pixel[15:0];
  assign abs_i      = in_phase[15] ? 16'(-in_phase) : in_phase;
  assign abs_q      = quadrature[15] ? 16'(-quadrature) : quadrature;
  assign larger     = (abs_i >= abs_q) ? abs_i : abs_q;
  assign half       = (abs_i >= abs_q) ? abs_q[15:1] : abs_i[15:1];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      larger_q <= '0;
      half_q   <= '0;
    end else begin
      larger_q <= larger;
      half_q   <= half;
    end
  end

  // leading-one log of max + min / 2
  assign magnitude = larger_q + 16'(half_q);

  octa_log_code #(
    .WIDTH     (16),
    .CODE_WIDTH(8)
  ) u_log (
    .value(magnitude),
    .code (log_code)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      code <= '0;
    end else begin
      code <= log_code;
    end
  end

endmodule
