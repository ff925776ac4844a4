// Port-1 reference read path: request, transport register and compander
//
// We register the request and carry a valid and a zero flag beside each word
// through the memory, one transport register and the compander. A position
// outside 0..1023 never reaches a macro and comes out as a zero code in its
// place, so the codes stay in order.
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

  logic             in_range;
  logic [DEPTH-1:0] valid;
  logic [DEPTH-1:0] zero;
  logic [31:0]      transport;
  logic [7:0]       companded;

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

  // transport register after the buffer select
  always_ff @(posedge clk) begin
    transport <= rd_data;
  end

  octa_compander u_compander (
    .clk  (clk),
    .rst_n(rst_n),
    .pixel(transport),
    .code (companded)
  );

  assign code       = zero[DEPTH-1] ? 8'd0 : companded;
  assign code_valid = valid[DEPTH-1];
  assign busy       = |valid;

endmodule
