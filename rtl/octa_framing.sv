// Framing checks and buffer writes of one input stream.
// A counter runs from each accepted sol and saturates at the spacing, so it
// gives both the spacing test for the next sol and the pixel index while an
// A-line is open. A sol is accepted only once the counter is saturated, and
// an open A-line closes at pixel 1023 or at the first missing pixel or sol.
module octa_framing #(
  parameter int SPACING     = 1040,
  parameter int BUFFERS     = 2,
  parameter int BUFFER_BITS = 1
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   enable,
  input  logic                   valid,
  input  logic                   sol,
  input  logic                   sob,
  output logic                   start,
  output logic [BUFFER_BITS-1:0] start_buf,
  output logic                   start_sob,
  output logic                   write,
  output logic [BUFFER_BITS-1:0] write_buf,
  output logic [9:0]             write_addr,
  output logic                   done,
  output logic                   broken,
  output logic                   frame_error
);

  localparam logic [10:0]            SATURATED   = 11'(SPACING);
  localparam logic [BUFFER_BITS-1:0] LAST_BUFFER = BUFFER_BITS'(BUFFERS - 1);

  logic [10:0]            count;
  logic                   spaced;
  logic                   open;
  logic                   pixel;
  logic                   last;
  logic [BUFFER_BITS-1:0] buffer;
  logic [BUFFER_BITS-1:0] next_buffer;

  assign spaced      = count == SATURATED;
  assign pixel       = valid & ~sol;
  assign last        = count[9:0] == 10'd1023;
  assign next_buffer = (buffer == LAST_BUFFER) ? '0 : buffer + 1'b1;

  // accepted sol
  assign start     = enable & sol & spaced;
  assign start_buf = next_buffer;
  assign start_sob = start & sob;

  // pixel 0 goes with the start, pixels 1 to 1023 follow while open
  assign write      = start | (open & pixel);
  assign write_buf  = open ? buffer : next_buffer;
  assign write_addr = open ? count[9:0] : 10'd0;
  assign done       = open & pixel & last;
  assign broken     = open & ~pixel;

  // rejected sol, break, or a stray pixel
  assign frame_error = enable & ((sol & ~spaced) | broken | (pixel & ~open));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count  <= SATURATED;
      open   <= 1'b0;
      buffer <= LAST_BUFFER;
    end else begin
      if (start) begin
        count  <= 11'd1;
        buffer <= next_buffer;
      end else if (!spaced) begin
        count <= count + 11'd1;
      end
      open <= start | (open & pixel & ~last);
    end
  end

endmodule
