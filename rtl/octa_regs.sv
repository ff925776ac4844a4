// Register port, register file and the register side of both crossings.
// Every acknowledged write, the end of the register reset and a pixel side
// that has just come out of reset ask for a settings copy, which is sent as
// held data under a four-phase handshake. Status copies from the pixel side
// are received the same way. Each side raises its ready flag only after it
// has seen the other side's request low, and a sender drops its request
// while the receiver is not ready, so a reset on either side aborts a copy.
module octa_regs (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [7:0]  reg_addr,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [15:0] reg_wdata,     // bits above the widest field
  // verilator lint_on UNUSEDSIGNAL
  output logic        reg_ack,
  output logic [15:0] reg_rdata,

  output logic        copy_req,
  output logic [31:0] copy_data,
  input  logic        copy_ack,
  input  logic        pixel_ready,

  input  logic        status_req,
  input  logic [34:0] status_data,
  output logic        status_ack,
  output logic        register_ready
);

  localparam logic [7:0] ADDR_ID     = 8'h00;
  localparam logic [7:0] ADDR_MODE   = 8'h01;
  localparam logic [7:0] ADDR_LO     = 8'h02;
  localparam logic [7:0] ADDR_HI     = 8'h03;
  localparam logic [7:0] ADDR_INIT   = 8'h04;
  localparam logic [7:0] ADDR_STATUS = 8'h08;
  localparam logic [7:0] ADDR_ALINES = 8'h09;
  localparam logic [7:0] ADDR_SHIFT  = 8'h0A;

  localparam logic [15:0] BLOCK_ID     = 16'h0C7A;
  localparam logic [1:0]  MODE_RESET   = 2'b11;
  localparam logic [8:0]  LO_RESET     = -9'sd64;
  localparam logic [8:0]  HI_RESET     = 9'd63;
  localparam logic [8:0]  INIT_RESET   = 9'd0;

  logic        take;
  logic        write;
  logic [15:0] read_value;
  logic [15:0] lo_extended;
  logic [15:0] hi_extended;
  logic [15:0] init_extended;
  logic [1:0]  mode;
  logic [8:0]  centre_lo;
  logic [8:0]  centre_hi;
  logic [8:0]  centre_init;
  logic [2:0]  status_errors;
  logic [15:0] status_alines;
  logic [15:0] status_shift;
  logic [2:0]  clear_pending;
  logic        copy_pending;
  logic        running;
  logic        launch;
  logic        copy_ack_sync;
  logic        pixel_ready_sync;
  logic        status_req_sync;
  logic        status_capture;

  // port handshake
  assign take  = reg_req & ~reg_ack;
  assign write = take & reg_we;

  assign lo_extended   = {{7{centre_lo[8]}}, centre_lo};
  assign hi_extended   = {{7{centre_hi[8]}}, centre_hi};
  assign init_extended = {{7{centre_init[8]}}, centre_init};

  always_comb begin
    case (reg_addr)
      ADDR_ID:     read_value = BLOCK_ID;
      ADDR_MODE:   read_value = {14'd0, mode};
      ADDR_LO:     read_value = lo_extended;
      ADDR_HI:     read_value = hi_extended;
      ADDR_INIT:   read_value = init_extended;
      ADDR_STATUS: read_value = {13'd0, status_errors};
      ADDR_ALINES: read_value = status_alines;
      ADDR_SHIFT:  read_value = status_shift;
      default:     read_value = 16'd0;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reg_ack   <= 1'b0;
      reg_rdata <= 16'd0;
    end else begin
      reg_ack <= reg_req;
      if (take) begin
        reg_rdata <= reg_we ? 16'd0 : read_value;
      end else if (!reg_req) begin
        reg_rdata <= 16'd0;
      end
    end
  end

  // register file
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mode        <= MODE_RESET;
      centre_lo   <= LO_RESET;
      centre_hi   <= HI_RESET;
      centre_init <= INIT_RESET;
    end else if (write) begin
      case (reg_addr)
        ADDR_MODE: mode        <= reg_wdata[1:0];
        ADDR_LO:   centre_lo   <= reg_wdata[8:0];
        ADDR_HI:   centre_hi   <= reg_wdata[8:0];
        ADDR_INIT: centre_init <= reg_wdata[8:0];
        default:   ;
      endcase
    end
  end

  // handshake lines from the pixel side
  octa_sync #(
    .WIDTH (3)
  ) u_sync (
    .clk (clk),
    .d   ({copy_ack, pixel_ready, status_req}),
    .q   ({copy_ack_sync, pixel_ready_sync, status_req_sync})
  );

  // Settings copy. A pixel side that is not ready keeps a copy pending, so
  // it gets one as soon as it is back. A write in the launch cycle is not in
  // the snapshot and stays pending. No copy launches while the register reset
  // is asserted: running is cleared by it and sets in the first cycle after
  // its release, since the synchronized lines from the pixel side are not
  // reset and a launch then would reload the held data under a capture.
  assign launch = running & copy_pending & ~copy_req & ~copy_ack_sync & pixel_ready_sync;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running       <= 1'b0;
      copy_pending  <= 1'b1;
      copy_req      <= 1'b0;
      clear_pending <= 3'd0;
    end else begin
      running       <= 1'b1;
      copy_pending  <= (copy_pending & ~launch) | write | ~pixel_ready_sync;
      copy_req      <= (copy_req | launch) & ~copy_ack_sync & pixel_ready_sync;
      clear_pending <= (launch ? 3'd0 : clear_pending) | ((write && reg_addr == ADDR_STATUS) ? reg_wdata[2:0] : 3'd0);
    end
  end

  // Held data changes only at a launch, which needs the register side out of
  // reset and no copy in flight, and is never reset, so it stays still from
  // a launch until the pixel side can no longer capture it, through a reset.
  always_ff @(posedge clk) begin
    if (launch) begin
      copy_data <= {clear_pending, centre_init, centre_hi, centre_lo, mode};
    end
  end

  // launch guard
  always_ff @(posedge clk) begin
    if (launch) begin
      assert (rst_n && !copy_req && !copy_ack_sync);
    end
  end

  // status copy from the pixel side
  assign status_capture = status_req_sync & register_ready & ~status_ack;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      register_ready <= 1'b0;
      status_ack     <= 1'b0;
      status_errors  <= 3'd0;
      status_alines  <= 16'd0;
      status_shift   <= 16'd0;
    end else begin
      register_ready <= register_ready | ~status_req_sync;
      status_ack     <= status_req_sync & (status_ack | register_ready);
      if (status_capture) begin
        status_errors <= status_data[2:0];
        status_alines <= status_data[18:3];
        status_shift  <= status_data[34:19];
      end
    end
  end

endmodule
