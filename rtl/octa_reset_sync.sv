// Reset synchronizer, asserted at once and released after two edges
module octa_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_mode,
  output logic rst_sync_n
);

  logic reset_in_n;
  logic stage1;
  logic stage2;

  assign reset_in_n = rst_n | scan_mode;

  always_ff @(posedge clk or negedge reset_in_n) begin
    if (!reset_in_n) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
    end
  end

  assign rst_sync_n = stage2 | scan_mode;

endmodule
