// Port-1 reference read path: request, transport register and compander
//
// We register the request and carry a valid and a zero flag beside each word
// through the memory, one transport register and two compander stages. A
// position outside 0..1023 never reaches a macro and comes out as a zero code
// in its place, so the codes stay in order. The compander law is the input
// stage's, split differently: the transport register takes |I| and |Q|, the
// first stage forms max + min/2, and the second the log code.
module octa_port_reader (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               flush,
  input  logic               issue,
  input  logic [1:0]         buffer,
  input  logic signed [11:0] position,
  output logic               rd_en,
  output logic [1:0]         rd_buf,
  output logic [9:0]         rd_addr,
  input  logic [31:0]        rd_data,
  output logic [7:0]         code,
  output logic               code_valid,
  output logic               busy
);

  // request, three memory cycles, transport, two compander stages
  localparam int DEPTH = 7;

  logic               in_range;
  logic [DEPTH-1:0]   valid;
  logic [DEPTH-1:0]   zero;
  logic signed [15:0] in_phase;
  logic signed [15:0] quadrature;
  logic [15:0]        transport_i;
  logic [15:0]        transport_q;
  logic [15:0]        i_larger_sum;
  logic [15:0]        q_larger_sum;
  logic [15:0]        magnitude;
  logic [7:0]         log_code;
  logic [7:0]         companded;

  assign in_range = (position[11:10] == 2'b00);

  // request registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_en  <= 1'b0;
      rd_buf <= '0;
    end else begin
      rd_en  <= issue && in_range && !flush;
      rd_buf <= buffer;
    end
  end

  // address is only looked at together with rd_en
  always_ff @(posedge clk) begin
    rd_addr <= position[9:0];
  end

  // reads in flight
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid <= '0;
      zero  <= '0;
    end else if (flush) begin
      valid <= '0;
      zero  <= '0;
    end else begin
      valid <= {valid[DEPTH-2:0], issue};
      zero  <= {zero[DEPTH-2:0], !in_range};
    end
  end

  // transport register after the buffer select, with both magnitudes
  assign in_phase   = rd_data[31:16];
  assign quadrature = rd_data[15:0];

  always_ff @(posedge clk) begin
    transport_i <= in_phase[15] ? 16'(-in_phase) : in_phase;
    transport_q <= quadrature[15] ? 16'(-quadrature) : quadrature;
  end

  // max + min / 2, both sums formed beside the compare
  assign i_larger_sum = transport_i + 16'(transport_q[15:1]);
  assign q_larger_sum = transport_q + 16'(transport_i[15:1]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      magnitude <= '0;
    end else begin
      magnitude <= (transport_i >= transport_q) ? i_larger_sum : q_larger_sum;
    end
  end

  // leading-one log
  octa_log_code #(
    .WIDTH     (16),
    .CODE_WIDTH(8)
  ) u_log (
    .value(magnitude),
    .code (log_code)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      companded <= '0;
    end else begin
      companded <= log_code;
    end
  end

  assign code       = zero[DEPTH-1] ? 8'd0 : companded;
  assign code_valid = valid[DEPTH-1];
  assign busy       = |valid;

endmodule
