// Reset synchronizer

module cp_reset_sync #(
  parameter int PORT_COPIES = 0
) (
  input  logic clk,
  input  logic rst_a_n,
  input  logic scan_mode,
  output logic rst_n_out,
  output logic [(PORT_COPIES > 0 ? PORT_COPIES : 1)-1:0] port_rst_n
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

  // Copies of the second stage for the port gates alone, so that their path from the pins skips the reset tree.
  // Each releases on the same edge as reset_stage2. In scan mode the pins clear the copies at once, so ORing the
  // pins in gives the pins' value, as the multiplexer above does; in functional mode the term is a constant 0,
  // which keeps the pins' path through it out of the port timing.
  if (PORT_COPIES > 0) begin : g_port
    logic [PORT_COPIES-1:0] port_stage2;

    always_ff @(posedge clk or negedge rst_a_n) begin
      if (!rst_a_n) begin
        port_stage2 <= '0;
      end else begin
        port_stage2 <= {PORT_COPIES{reset_stage1}};
      end
    end

    assign port_rst_n = port_stage2 | {PORT_COPIES{scan_mode & rst_a_n}};
  end else begin : g_no_port
    assign port_rst_n = rst_n_out;
  end

endmodule
