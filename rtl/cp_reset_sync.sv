// Reset synchronizer

module cp_reset_sync (
  input  logic clk,
  input  logic rst_a_n,
  input  logic scan_mode,
  output logic rst_n_out,
  output logic port_rst_n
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

  // Take the reset straight from the pins in scan mode. This multiplexer alone drives the reset tree.
  assign rst_n_out = scan_mode ? rst_a_n : reset_stage2;

  // Give the port gates their own branch of the second stage, ahead of the reset tree, so that their path from
  // the pins stays short. In scan mode the pins clear reset_stage2 at once, so ORing the pins in gives the
  // pins' value, as the multiplexer does; in functional mode the term is a constant 0, which keeps the pins'
  // bypass out of the port timing.
  assign port_rst_n = reset_stage2 | (scan_mode & rst_a_n);

endmodule
