// Unit port output stage

module cp_unit_out (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        port_rst_n,

  output logic        rd_en,
  input  logic        rd_valid,
  input  logic [63:0] rd_data,
  input  logic        rd_last,

  output logic        unit_valid,
  input  logic        unit_ready,
  output logic [63:0] unit_data,
  output logic        unit_last,
  output logic        unit_abort
);

  // Output register and skid register
  logic        out_valid;
  logic [63:0] out_data;
  logic        out_last;
  logic        out_abort;
  logic        skid_valid;
  logic [63:0] skid_data;
  logic        skid_last;
  logic        out_free;

  // Take a FIFO word whenever the skid register is free, so the FIFO read
  // does not wait on unit_ready, which arrives late in the cycle
  assign rd_en    = rd_valid & ~skid_valid;
  assign out_free = ~out_valid | unit_ready;

  // Reset loads the abort marker, the first word after every reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid  <= 1'b1;
      out_data   <= '0;
      out_last   <= 1'b1;
      out_abort  <= 1'b1;
      skid_valid <= 1'b0;
      skid_data  <= '0;
      skid_last  <= 1'b0;
    end else if (out_free) begin
      out_valid  <= skid_valid | rd_en;
      out_data   <= skid_valid ? skid_data : rd_data;
      out_last   <= skid_valid ? skid_last : rd_last;
      out_abort  <= 1'b0;
      skid_valid <= 1'b0;
    end else if (rd_en) begin
      skid_valid <= 1'b1;
      skid_data  <= rd_data;
      skid_last  <= rd_last;
    end
  end

  // Offer nothing while in reset, closing with the pins
  assign unit_valid = out_valid & port_rst_n;
  assign unit_data  = out_data;
  assign unit_last  = out_last;
  assign unit_abort = out_abort;

endmodule
