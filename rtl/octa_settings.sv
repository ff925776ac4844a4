// Pixel side of the settings and status crossings.
// The shadow takes each settings copy whole and holds the register defaults
// from reset until the first copy, and references are ignored until then.
// Error bits, the A-line count and the last shift word are sent back to the
// register side as status copies, one after the other.
module octa_settings (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        copy_req,
  input  logic [31:0] copy_data,
  output logic        copy_ack,
  output logic        pixel_ready,

  output logic        status_req,
  output logic [34:0] status_data,
  input  logic        status_ack,
  input  logic        register_ready,

  output logic        set_track,
  output logic        set_fraction,
  output logic [8:0]  set_lo,
  output logic [8:0]  set_hi,
  output logic [8:0]  set_init,
  output logic        ref_enable,

  input  logic        cur_frame_error,
  input  logic        ref_frame_error,
  input  logic        no_ref,
  input  logic        launch,
  input  logic [15:0] launch_shift
);

  logic        copy_req_sync;
  logic        register_ready_sync;
  logic        status_ack_sync;
  logic        capture;
  logic [2:0]  clear;
  logic [2:0]  errors;
  logic [15:0] alines;
  logic [15:0] shift;
  logic        status_launch;
  logic        running;

  // handshake lines from the register side
  octa_sync #(
    .WIDTH (3)
  ) u_sync (
    .clk (clk),
    .d   ({copy_req, register_ready, status_ack}),
    .q   ({copy_req_sync, register_ready_sync, status_ack_sync})
  );

  // Settings copy. After a reset we take no request until we have seen the
  // request line low, because a request that is still high then belongs to
  // a copy that the register side is about to abort.
  assign capture = copy_req_sync & pixel_ready & ~copy_ack;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pixel_ready  <= 1'b0;
      copy_ack     <= 1'b0;
      ref_enable   <= 1'b0;
      clear        <= 3'd0;
      set_track    <= 1'b1;
      set_fraction <= 1'b1;
      set_lo       <= -9'sd64;
      set_hi       <= 9'd63;
      set_init     <= 9'd0;
    end else begin
      pixel_ready <= pixel_ready | ~copy_req_sync;
      copy_ack    <= copy_req_sync & (copy_ack | pixel_ready);
      clear       <= capture ? copy_data[31:29] : 3'd0;
      if (capture) begin
        ref_enable   <= 1'b1;
        set_track    <= copy_data[0];
        set_fraction <= copy_data[1];
        set_lo       <= copy_data[10:2];
        set_hi       <= copy_data[19:11];
        set_init     <= copy_data[28:20];
      end
    end
  end

  // status, a new error wins over a clear in the same cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      errors <= 3'd0;
      alines <= 16'd0;
      shift  <= 16'd0;
    end else begin
      errors <= (errors & ~clear) | {no_ref, ref_frame_error, cur_frame_error};
      if (launch) begin
        alines <= alines + 16'd1;
        shift  <= launch_shift;
      end
    end
  end

  // status copy, sent again as soon as the last one is acknowledged
  // No copy launches while the pixel reset is asserted: running is cleared by
  // it and sets in the first cycle after its release, since the synchronized
  // lines from the register side are not reset. The request rises only in the
  // cycle after a launch. The held data changes only at a launch and is never
  // reset, so it stays still under a capture.
  assign status_launch = running & ~status_req & ~status_ack_sync & register_ready_sync;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running    <= 1'b0;
      status_req <= 1'b0;
    end else begin
      running    <= 1'b1;
      status_req <= running & ~status_ack_sync & register_ready_sync;
    end
  end

  always_ff @(posedge clk) begin
    if (status_launch) begin
      status_data <= {shift, alines, errors};
    end
  end

  // launch guard
  always_ff @(posedge clk) begin
    if (status_launch) begin
      assert (rst_n && !status_req && !status_ack_sync);
    end
  end

endmodule
