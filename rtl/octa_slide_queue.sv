// Prefetch queue of slide-in amplitudes
module octa_slide_queue #(
  parameter int DEPTH = 8
) (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       flush,
  input  logic       push,
  input  logic [7:0] push_code,
  input  logic       pop,
  output logic [7:0] head,
  output logic       empty
);

  localparam int POINTER_WIDTH = $clog2(DEPTH);

  logic [7:0]             entry [DEPTH];
  logic [POINTER_WIDTH:0] write_pointer;
  logic [POINTER_WIDTH:0] read_pointer;

  // pointers carry one wrap bit
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
    end else if (flush) begin
      write_pointer <= '0;
      read_pointer  <= '0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 1'b1;
      end
    end
  end

  // storage, read only below the write pointer
  always_ff @(posedge clk) begin
    if (push) begin
      entry[write_pointer[POINTER_WIDTH-1:0]] <= push_code;
    end
  end

  assign head  = entry[read_pointer[POINTER_WIDTH-1:0]];
  assign empty = (write_pointer == read_pointer);

endmodule
