// Unit FIFO across the two clocks

module cp_unit_fifo (
  input  logic        wclk,
  input  logic        wrst_n,
  input  logic        wr_en,
  input  logic [63:0] wr_data,
  input  logic        wr_last,
  output logic        wr_full,

  input  logic        rclk,
  input  logic        rrst_n,
  input  logic        rd_en,
  output logic        rd_valid,
  output logic [63:0] rd_data,
  output logic        rd_last,

  input  logic        scan_en
);

  function automatic logic [7:0] to_gray(input logic [7:0] binary);
    to_gray = binary ^ (binary >> 1);
  endfunction

  // Last-word flags beside the macro
  logic last_flags [128];

  // Write pointer
  logic       write_clk;
  logic [7:0] write_binary;
  logic [7:0] write_gray;
  logic [7:0] write_binary_next;
  logic [7:0] read_gray_sync;
  logic [7:0] read_gray;

  assign write_binary_next = write_binary + 8'd1;

  cp_clock_gate u_gate_write (
    .clk         (wclk),
    .enable      (wr_en),
    .rst_n       (wrst_n),
    .test_enable (scan_en),
    .gclk        (write_clk)
  );

  always_ff @(posedge write_clk) begin
    if (!wrst_n) begin
      write_binary <= '0;
      write_gray   <= '0;
    end else begin
      write_binary <= write_binary_next;
      write_gray   <= to_gray(write_binary_next);
    end
  end

  // Fill the flag column
  always_ff @(posedge wclk) begin
    if (!wrst_n) begin
      for (int i = 0; i < 128; i++) begin
        last_flags[i] <= 1'b0;
      end
    end else if (wr_en) begin
      last_flags[write_binary[6:0]] <= wr_last;
    end
  end

  cp_sync #(.WIDTH(8)) u_sync_read (
    .clk   (wclk),
    .rst_n (wrst_n),
    .d     (read_gray),
    .q     (read_gray_sync)
  );

  // Full when the next write would land on the oldest unread word
  logic [7:0] gray_after_write;

  assign gray_after_write = wr_en ? to_gray(write_binary_next) : write_gray;

  always_ff @(posedge wclk) begin
    if (!wrst_n) begin
      wr_full <= 1'b0;
    end else begin
      wr_full <= (gray_after_write == {~read_gray_sync[7:6], read_gray_sync[5:0]});
    end
  end

  // Read pointer, pointing at the next word to fetch from the macro
  logic       read_clk;
  logic [7:0] read_binary;
  logic [7:0] read_binary_next;
  logic [7:0] write_gray_sync;
  logic       fetch;

  assign read_binary_next = read_binary + 8'd1;
  assign fetch            = (read_gray != write_gray_sync) & (~rd_valid | rd_en);

  cp_sync #(.WIDTH(8)) u_sync_write (
    .clk   (rclk),
    .rst_n (rrst_n),
    .d     (write_gray),
    .q     (write_gray_sync)
  );

  cp_clock_gate u_gate_read (
    .clk         (rclk),
    .enable      (fetch),
    .rst_n       (rrst_n),
    .test_enable (scan_en),
    .gclk        (read_clk)
  );

  always_ff @(posedge read_clk) begin
    if (!rrst_n) begin
      read_binary <= '0;
      read_gray   <= '0;
      rd_last     <= 1'b0;
    end else begin
      read_binary <= read_binary_next;
      read_gray   <= to_gray(read_binary_next);
      rd_last     <= last_flags[read_binary[6:0]];
    end
  end

  // Show the fetched word until it is taken
  always_ff @(posedge rclk) begin
    if (!rrst_n) begin
      rd_valid <= 1'b0;
    end else begin
      rd_valid <= fetch | (rd_valid & ~rd_en);
    end
  end

  cp_ram_2p u_ram (
    .wclk  (wclk),
    .wen   (wr_en),
    .waddr (write_binary[6:0]),
    .wdata (wr_data),
    .rclk  (rclk),
    .ren   (fetch),
    .raddr (read_binary[6:0]),
    .rdata (rd_data)
  );

endmodule
