// Reset synchronizer

module cp_reset_sync (
  input  logic clk,
  input  logic rst_a_n,
  input  logic scan_mode,
  output logic rst_n_out
);

  logic reset_stage1;
  logic reset_stage2;

  // Assert at once, release on the second edge
  always_ff @(posedge clk or negedge rst_a_n) begin
    if (!rst_a_n) begin
      reset_stage1 <= 1'b0;
      reset_stage2 <= 1'b0;
    end else begin
      reset_stage1 <= 1'b1;
      reset_stage2 <= reset_stage1;
    end
  end

  // Take the reset straight from the pins in scan mode
  assign rst_n_out = scan_mode ? rst_a_n : reset_stage2;

endmodule
