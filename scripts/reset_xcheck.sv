// Four-state reset check of octa: no output unknown after reset
`timescale 1ns/1ps

module reset_xcheck_tb;

  localparam realtime PIX_HALF    = 6.0095ns;
  localparam realtime REG_HALF    = 20ns;
  localparam realtime CLOCK_START = 10ns;
  localparam realtime RESET_TIME  = 160ns;
  localparam int      SETTLE      = 10;
  localparam int      IDLE_PIX    = 1000;
  localparam int      IDLE_REG    = 50;
  localparam int      ACK_WAIT    = 8;

  logic        clk_pix = 1'b0;
  logic        clk_reg = 1'b0;
  logic        rst_pix_n;
  logic        rst_reg_n;
  logic [31:0] cur_data;
  logic        cur_valid;
  logic        cur_sol;
  logic        cur_sob;
  logic [31:0] ref_data;
  logic        ref_valid;
  logic        ref_sol;
  logic        ref_sob;
  logic        reg_req;
  logic        reg_we;
  logic [7:0]  reg_addr;
  logic [15:0] reg_wdata;
  logic        scan_en;
  logic        scan_mode;
  logic [7:0]  scan_in;
  logic [15:0] res_data;
  logic        res_valid;
  logic        res_sol;
  logic        res_sob;
  logic        res_shift;
  logic        reg_ack;
  logic [15:0] reg_rdata;
  logic [7:0]  scan_out;

  octa dut (
    .cur_data  (cur_data),
    .cur_valid (cur_valid),
    .cur_sol   (cur_sol),
    .cur_sob   (cur_sob),
    .ref_data  (ref_data),
    .ref_valid (ref_valid),
    .ref_sol   (ref_sol),
    .ref_sob   (ref_sob),
    .res_data  (res_data),
    .res_valid (res_valid),
    .res_sol   (res_sol),
    .res_sob   (res_sob),
    .res_shift (res_shift),
    .reg_req   (reg_req),
    .reg_we    (reg_we),
    .reg_addr  (reg_addr),
    .reg_wdata (reg_wdata),
    .reg_ack   (reg_ack),
    .reg_rdata (reg_rdata),
    .clk_pix   (clk_pix),
    .clk_reg   (clk_reg),
    .rst_pix_n (rst_pix_n),
    .rst_reg_n (rst_reg_n),
    .scan_en   (scan_en),
    .scan_mode (scan_mode),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // Clocks start after the first reset sample, and clk_reg is offset so that no edges
  // line up.
  initial begin
    #(CLOCK_START);
    forever #(PIX_HALF) clk_pix = ~clk_pix;
  end

  initial begin
    #(CLOCK_START + 3ns);
    forever #(REG_HALF) clk_reg = ~clk_reg;
  end

  // monitors
  typedef enum {OFF, KNOWN, IDLE} watch_t;

  watch_t      watch_pix = OFF;
  watch_t      watch_reg = OFF;
  int          bad_pix = 0;
  int          bad_reg = 0;
  string       first_pix = "";
  string       first_reg = "";
  logic [20:0] pix_outputs;
  logic [16:0] reg_outputs;

  assign pix_outputs = {res_data, res_valid, res_sol, res_sob, res_shift};
  assign reg_outputs = {reg_ack, reg_rdata};

  function automatic void check_pix();
    if (watch_pix != OFF && ($isunknown(pix_outputs) || (watch_pix == IDLE && pix_outputs != '0))) begin
      if (bad_pix == 0) begin
        first_pix = $sformatf("%0t: res_data=%h res_valid=%b res_sol=%b res_sob=%b res_shift=%b",
                            $realtime, res_data, res_valid, res_sol, res_sob, res_shift);
      end
      bad_pix++;
    end
  endfunction

  function automatic void check_reg();
    if (watch_reg != OFF && ($isunknown(reg_outputs) || (watch_reg == IDLE && reg_outputs != '0))) begin
      if (bad_reg == 0) begin
        first_reg = $sformatf("%0t: reg_ack=%b reg_rdata=%h", $realtime, reg_ack, reg_rdata);
      end
      bad_reg++;
    end
  endfunction

  always @(negedge clk_pix) check_pix();
  always @(negedge clk_reg) check_reg();

  task automatic report(input string name, input int failures, input string detail);
    if (failures == 0) begin
      $display("PASS %s", name);
    end else begin
      $display("FAIL %s: %s", name, detail);
    end
  endtask

  task automatic close_window(input string name);
    string detail;
    detail = "";
    if (bad_pix > 0) begin
      detail = $sformatf("%0d clk_pix samples bad, first at %s", bad_pix, first_pix);
    end
    if (bad_reg > 0) begin
      if (detail != "") begin
        detail = {detail, "; "};
      end
      detail = {detail, $sformatf("%0d clk_reg samples bad, first at %s", bad_reg, first_reg)};
    end
    report(name, bad_pix + bad_reg, detail);
    watch_pix = OFF;
    watch_reg = OFF;
    bad_pix   = 0;
    bad_reg   = 0;
  endtask

  // stimulus
  int    read_failures;
  string read_detail;

  initial begin
    $timeformat(-9, 1, " ns", 0);
    #1ns;
    rst_pix_n = 1'b0;
    rst_reg_n = 1'b0;
    cur_data  = '0;
    cur_valid = 1'b0;
    cur_sol   = 1'b0;
    cur_sob   = 1'b0;
    ref_data  = '0;
    ref_valid = 1'b0;
    ref_sol   = 1'b0;
    ref_sob   = 1'b0;
    reg_req   = 1'b0;
    reg_we    = 1'b0;
    reg_addr  = '0;
    reg_wdata = '0;
    scan_en   = 1'b0;
    scan_mode = 1'b0;
    scan_in   = '0;

    // Outputs while both resets are asserted. The first sample comes before any clock
    // edge, so the output registers must clear asynchronously.
    #7ns;
    watch_pix = IDLE;
    watch_reg = IDLE;
    check_pix();
    check_reg();
    #(CLOCK_START - 8ns + RESET_TIME);
    close_window("outputs at 0 during reset");

    rst_pix_n = 1'b1;
    rst_reg_n = 1'b1;

    // release, synchronizers and the first settings copy
    repeat (SETTLE) @(posedge clk_reg);
    repeat (SETTLE) @(posedge clk_pix);
    watch_pix = IDLE;
    watch_reg = IDLE;
    repeat (IDLE_PIX) @(posedge clk_pix);
    close_window("outputs known and at 0 after reset");

    // read of ID
    read_failures = 0;
    read_detail   = "";
    watch_pix     = IDLE;
    watch_reg     = KNOWN;
    @(negedge clk_reg);
    reg_addr = 8'h00;
    reg_we   = 1'b0;
    reg_req  = 1'b1;
    for (int cycle = 0; cycle < ACK_WAIT && reg_ack !== 1'b1; cycle++) begin
      @(negedge clk_reg);
    end
    if (reg_ack !== 1'b1) begin
      read_failures++;
      read_detail = $sformatf("no reg_ack within %0d cycles (reg_ack=%b)", ACK_WAIT, reg_ack);
    end else if (reg_rdata !== 16'h0C7A) begin
      read_failures++;
      read_detail = $sformatf("ID read %h, expected 0c7a", reg_rdata);
    end
    reg_req = 1'b0;
    for (int cycle = 0; cycle < ACK_WAIT && reg_ack !== 1'b0; cycle++) begin
      @(negedge clk_reg);
    end
    if (read_failures == 0 && (reg_ack !== 1'b0 || reg_rdata !== 16'd0)) begin
      read_failures++;
      read_detail = $sformatf("after the read reg_ack=%b reg_rdata=%h", reg_ack, reg_rdata);
    end
    report("ID read", read_failures, read_detail);

    // idle again after the access
    watch_reg = IDLE;
    repeat (IDLE_REG) @(posedge clk_reg);
    close_window("outputs known and at 0 after the read");

    $display("DONE");
    $finish;
  end

  // watchdog
  initial begin
    #100us;
    $display("FAIL watchdog at %0t", $realtime);
    $finish;
  end

endmodule
