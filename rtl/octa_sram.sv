// SRAM macro wrapper with registers in front of and behind the macro
module octa_sram #(
  parameter bit READ_PORT = 1'b1
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_mode,
  input  logic        port0_enable,
  input  logic        port0_write,
  input  logic [8:0]  port0_addr,
  input  logic [31:0] port0_wdata,
  output logic [31:0] port0_rdata,
  input  logic        port1_enable,
  input  logic [8:0]  port1_addr,
  output logic [31:0] port1_rdata
);

  logic        csb0_q;
  logic        web0_q;
  logic [8:0]  addr0_q;
  logic [31:0] din0_q;
  logic        macro_csb0;
  logic        macro_csb1;
  logic [8:0]  macro_addr1;
  logic [31:0] macro_dout0;
  logic [31:0] macro_dout1;
  logic [31:0] dout0_q;
  logic        macro_clk0;
  logic        macro_clk1;

  // input registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      csb0_q <= 1'b1;
    end else begin
      csb0_q <= ~port0_enable;
    end
  end

  always_ff @(posedge clk) begin
    web0_q  <= ~port0_write;
    addr0_q <= port0_addr;
    din0_q  <= port0_wdata;
  end

  // read port, or a deselected tie-off
  if (READ_PORT) begin : g_read_port
    logic        csb1_q;
    logic [8:0]  addr1_q;
    logic [31:0] dout1_q;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        csb1_q <= 1'b1;
      end else begin
        csb1_q <= ~port1_enable;
      end
    end

    always_ff @(posedge clk) begin
      addr1_q <= port1_addr;
      dout1_q <= macro_dout1;
    end

    assign macro_csb1  = csb1_q | scan_mode;
    assign macro_addr1 = addr1_q;
    assign port1_rdata = dout1_q;

    octa_clock_gate u_gate1 (
      .clk         (clk),
      .enable      (~macro_csb1),
      .test_enable (1'b0),
      .gated_clk   (macro_clk1)
    );
  end else begin : g_no_read_port
    // verilator lint_off UNUSEDSIGNAL
    logic unused_port1;
    // verilator lint_on UNUSEDSIGNAL

    assign unused_port1 = ^{port1_enable, port1_addr, macro_dout1};
    assign macro_csb1   = 1'b1;
    assign macro_addr1  = '0;
    assign port1_rdata  = '0;
    assign macro_clk1   = macro_clk0;
  end

  assign macro_csb0 = csb0_q | scan_mode;

  // Each macro clock pin draws the same charge at every rising edge, selected or not, so a port's clock runs
  // only in the cycles that access it. Its outputs then hold where they used to go unknown, in cycles that the
  // readers mask.
  octa_clock_gate u_gate0 (
    .clk         (clk),
    .enable      (~macro_csb0),
    .test_enable (1'b0),
    .gated_clk   (macro_clk0)
  );

  sky130_sram_2kbyte_1rw1r_32x512_8 u_macro (
    .clk0   (macro_clk0),
    .csb0   (macro_csb0),
    .web0   (web0_q),
    .wmask0 (4'b1111),
    .addr0  (addr0_q),
    .din0   (din0_q),
    .dout0  (macro_dout0),
    .clk1   (macro_clk1),
    .csb1   (macro_csb1),
    .addr1  (macro_addr1),
    .dout1  (macro_dout1)
  );

  // read data register at the macro pins
  always_ff @(posedge clk) begin
    dout0_q <= macro_dout0;
  end

  assign port0_rdata = dout0_q;

endmodule
