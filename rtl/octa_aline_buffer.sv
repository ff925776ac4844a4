// One A-line buffer, two macros split on the pixel index MSB
module octa_aline_buffer #(
  parameter bit READ_PORT = 1'b1
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_mode,
  input  logic        write_enable,
  input  logic [9:0]  write_addr,
  input  logic [31:0] write_data,
  input  logic        read_enable,
  input  logic [9:0]  read_addr,
  output logic [31:0] port0_rdata,
  input  logic        port1_enable,
  input  logic [9:0]  port1_addr,
  output logic [31:0] port1_rdata
);

  logic [1:0]  write_half;
  logic [1:0]  read_half;
  logic [1:0]  port0_write;
  logic [1:0]  port0_read;
  logic [1:0]  port1_half;
  logic [2:0][1:0] port0_read_q;
  logic [2:0][1:0] port1_read_q;
  logic [31:0] lo_rdata0;
  logic [31:0] hi_rdata0;
  logic [31:0] lo_rdata1;
  logic [31:0] hi_rdata1;

  // Port 0 is shared per macro, not per buffer: the reads of one A-line may
  // still run in the hi half while the next A-line writes the lo half.
  // Where both meet on one macro the write wins.
  assign write_half  = {write_addr[9], ~write_addr[9]};
  assign read_half   = {read_addr[9], ~read_addr[9]};
  assign port0_write = write_enable ? write_half : 2'b00;
  assign port0_read  = (read_enable ? read_half : 2'b00) & ~port0_write;
  assign port1_half  = {port1_addr[9], ~port1_addr[9]};

  octa_sram #(
    .READ_PORT (READ_PORT)
  ) u_lo (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_mode    (scan_mode),
    .port0_enable (port0_write[0] | port0_read[0]),
    .port0_write  (port0_write[0]),
    .port0_addr   (port0_write[0] ? write_addr[8:0] : read_addr[8:0]),
    .port0_wdata  (write_data),
    .port0_rdata  (lo_rdata0),
    .port1_enable (port1_enable & port1_half[0]),
    .port1_addr   (port1_addr[8:0]),
    .port1_rdata  (lo_rdata1)
  );

  octa_sram #(
    .READ_PORT (READ_PORT)
  ) u_hi (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_mode    (scan_mode),
    .port0_enable (port0_write[1] | port0_read[1]),
    .port0_write  (port0_write[1]),
    .port0_addr   (port0_write[1] ? write_addr[8:0] : read_addr[8:0]),
    .port0_wdata  (write_data),
    .port0_rdata  (hi_rdata0),
    .port1_enable (port1_enable & port1_half[1]),
    .port1_addr   (port1_addr[8:0]),
    .port1_rdata  (hi_rdata1)
  );

  // Track which half was read, three cycles to match the wrapper. A buffer
  // that was not read gives 0, so the readers can OR the buffers together.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port0_read_q <= '0;
      port1_read_q <= '0;
    end else begin
      port0_read_q[0] <= port0_read;
      port0_read_q[1] <= port0_read_q[0];
      port0_read_q[2] <= port0_read_q[1];
      port1_read_q[0] <= port1_enable ? port1_half : 2'b00;
      port1_read_q[1] <= port1_read_q[0];
      port1_read_q[2] <= port1_read_q[1];
    end
  end

  assign port0_rdata = ({32{port0_read_q[2][0]}} & lo_rdata0) | ({32{port0_read_q[2][1]}} & hi_rdata0);
  assign port1_rdata = ({32{port1_read_q[2][0]}} & lo_rdata1) | ({32{port1_read_q[2][1]}} & hi_rdata1);

endmodule
