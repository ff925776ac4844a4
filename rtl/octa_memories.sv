// Five A-line buffers and the routing of their ports.
// Reference buffers take writes and differential reads on port 0, and the
// staging and slide-in reads on port 1. Current buffers take writes and warp
// reads on port 0. Every read returns three cycles after its request, and
// the reader selects are delayed to match.
module octa_memories (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_mode,

  input  logic        cur_wr_en,
  input  logic        cur_wr_buf,
  input  logic [9:0]  cur_wr_addr,
  input  logic [31:0] cur_wr_data,
  input  logic        warp_rd_en,
  input  logic        warp_rd_buf,
  input  logic [9:0]  warp_rd_addr,
  output logic [31:0] warp_rd_data,

  input  logic        ref_wr_en,
  input  logic [1:0]  ref_wr_buf,
  input  logic [9:0]  ref_wr_addr,
  input  logic [31:0] ref_wr_data,
  input  logic        diff_rd_en,
  input  logic [1:0]  diff_rd_buf,
  input  logic [9:0]  diff_rd_addr,
  output logic [31:0] diff_rd_data,

  input  logic        stage_rd_en,
  input  logic [1:0]  stage_rd_buf,
  input  logic [9:0]  stage_rd_addr,
  output logic [31:0] stage_rd_data,
  input  logic        slide_rd_en,
  input  logic [1:0]  slide_rd_buf,
  input  logic [9:0]  slide_rd_addr,
  output logic [31:0] slide_rd_data
);

  logic [2:0]  ref_write;
  logic [2:0]  diff_read;
  logic [2:0]  stage_read;
  logic [2:0]  slide_read;
  logic [1:0]  cur_write;
  logic [1:0]  warp_read;
  logic [2:0][2:0]  stage_owner_q;
  logic [2:0][31:0] ref_rdata0;
  logic [2:0][31:0] ref_rdata1;
  logic [1:0][31:0] cur_rdata0;
  // verilator lint_off UNUSEDSIGNAL
  logic [1:0][31:0] cur_rdata1;
  // verilator lint_on UNUSEDSIGNAL
  logic [31:0] stage_data;
  logic [31:0] slide_data;

  // port 0 of the reference buffers
  always_comb begin
    for (int b = 0; b < 3; b++) begin
      ref_write[b] = ref_wr_en & (ref_wr_buf == 2'(b));
      diff_read[b] = diff_rd_en & (diff_rd_buf == 2'(b));
    end
  end

  // port 1 of the reference buffers, the slide-in reader wins
  always_comb begin
    for (int b = 0; b < 3; b++) begin
      slide_read[b] = slide_rd_en & (slide_rd_buf == 2'(b));
      stage_read[b] = stage_rd_en & (stage_rd_buf == 2'(b)) & ~slide_read[b];
    end
  end

  // port 0 of the current buffers
  assign cur_write[0] = cur_wr_en & ~cur_wr_buf;
  assign cur_write[1] = cur_wr_en & cur_wr_buf;
  assign warp_read[0] = warp_rd_en & ~warp_rd_buf;
  assign warp_read[1] = warp_rd_en & warp_rd_buf;

  // reference buffers
  octa_aline_buffer #(
    .READ_PORT (1'b1)
  ) u_ref0 (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_mode    (scan_mode),
    .write_enable (ref_write[0]),
    .write_addr   (ref_wr_addr),
    .write_data   (ref_wr_data),
    .read_enable  (diff_read[0]),
    .read_addr    (diff_rd_addr),
    .port0_rdata  (ref_rdata0[0]),
    .port1_enable (stage_read[0] | slide_read[0]),
    .port1_addr   (slide_read[0] ? slide_rd_addr : stage_rd_addr),
    .port1_rdata  (ref_rdata1[0])
  );

  octa_aline_buffer #(
    .READ_PORT (1'b1)
  ) u_ref1 (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_mode    (scan_mode),
    .write_enable (ref_write[1]),
    .write_addr   (ref_wr_addr),
    .write_data   (ref_wr_data),
    .read_enable  (diff_read[1]),
    .read_addr    (diff_rd_addr),
    .port0_rdata  (ref_rdata0[1]),
    .port1_enable (stage_read[1] | slide_read[1]),
    .port1_addr   (slide_read[1] ? slide_rd_addr : stage_rd_addr),
    .port1_rdata  (ref_rdata1[1])
  );

  octa_aline_buffer #(
    .READ_PORT (1'b1)
  ) u_ref2 (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_mode    (scan_mode),
    .write_enable (ref_write[2]),
    .write_addr   (ref_wr_addr),
    .write_data   (ref_wr_data),
    .read_enable  (diff_read[2]),
    .read_addr    (diff_rd_addr),
    .port0_rdata  (ref_rdata0[2]),
    .port1_enable (stage_read[2] | slide_read[2]),
    .port1_addr   (slide_read[2] ? slide_rd_addr : stage_rd_addr),
    .port1_rdata  (ref_rdata1[2])
  );

  // current buffers, port 1 unused
  octa_aline_buffer #(
    .READ_PORT (1'b0)
  ) u_cur0 (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_mode    (scan_mode),
    .write_enable (cur_write[0]),
    .write_addr   (cur_wr_addr),
    .write_data   (cur_wr_data),
    .read_enable  (warp_read[0]),
    .read_addr    (warp_rd_addr),
    .port0_rdata  (cur_rdata0[0]),
    .port1_enable (1'b0),
    .port1_addr   (10'd0),
    .port1_rdata  (cur_rdata1[0])
  );

  octa_aline_buffer #(
    .READ_PORT (1'b0)
  ) u_cur1 (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_mode    (scan_mode),
    .write_enable (cur_write[1]),
    .write_addr   (cur_wr_addr),
    .write_data   (cur_wr_data),
    .read_enable  (warp_read[1]),
    .read_addr    (warp_rd_addr),
    .port0_rdata  (cur_rdata0[1]),
    .port1_enable (1'b0),
    .port1_addr   (10'd0),
    .port1_rdata  (cur_rdata1[1])
  );

  // Port-0 readers own their buffers, and an unread buffer returns 0
  assign diff_rd_data = ref_rdata0[0] | ref_rdata0[1] | ref_rdata0[2];
  assign warp_rd_data = cur_rdata0[0] | cur_rdata0[1];

  // Port-1 reader of each buffer, three cycles late, and the port rules.
  // A port-0 read and write meet only on one macro, because the reads of
  // an A-line may still run in the hi half while the next writes start lo.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_owner_q <= '0;
    end else begin
      stage_owner_q[0] <= stage_read;
      stage_owner_q[1] <= stage_owner_q[0];
      stage_owner_q[2] <= stage_owner_q[1];

      assert (!(ref_wr_en && diff_rd_en && ref_wr_buf == diff_rd_buf && ref_wr_addr[9] == diff_rd_addr[9]));
      assert (!(cur_wr_en && warp_rd_en && cur_wr_buf == warp_rd_buf && cur_wr_addr[9] == warp_rd_addr[9]));
      assert (!(stage_rd_en && slide_rd_en && stage_rd_buf == slide_rd_buf));
    end
  end

  always_comb begin
    stage_data = '0;
    slide_data = '0;
    for (int b = 0; b < 3; b++) begin
      if (stage_owner_q[2][b]) begin
        stage_data = stage_data | ref_rdata1[b];
      end else begin
        slide_data = slide_data | ref_rdata1[b];
      end
    end
  end

  assign stage_rd_data = stage_data;
  assign slide_rd_data = slide_data;

endmodule
