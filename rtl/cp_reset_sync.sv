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

  // Close the port gates from the pins themselves and open them from the second stage, ahead of the reset tree.
  // The timer does not follow a flop's asynchronous clear to its output, so the pins' path through the gate is
  // the one that bounds the assertion. In scan mode the second stage is bypassed, as the multiplexer does.
  assign port_rst_n = rst_a_n & (reset_stage2 | scan_mode);

endmodule
