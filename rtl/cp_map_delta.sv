// Map record output

module cp_map_delta (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        port_rst_n,
  input  logic        rec_valid,
  input  logic [95:0] rec_data,
  output logic        map_valid,
  output logic [95:0] map_data
);

  logic        record_valid;
  logic [95:0] record_data;

  // Follow the record fields every cycle. They only change at sector
  // boundaries, so the register needs no enable and no clock gate.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      record_valid <= 1'b0;
      record_data  <= '0;
    end else begin
      record_valid <= rec_valid;
      record_data  <= rec_data;
    end
  end

  // Drop the pulse as soon as reset asserts, from the port's own copy of the synchronizer
  assign map_valid = record_valid & port_rst_n;
  assign map_data  = record_data;

endmodule
