// Trace of the block's outputs, compiled beside the bench as a second top module
//
// At each rising edge of a clock, the probe prints one line for the outputs of that clock's domain whenever any
// of them differs from the edge before, valid or not, with the simulation time. scripts/survivors.py compares
// the lines of a design with those of a mutant; the probe judges nothing itself.

module port_trace;

  logic        sec_ready_q  = 1'bx;
  logic        map_valid_q  = 1'bx;
  logic [95:0] map_data_q   = 'x;
  logic        unit_valid_q = 1'bx;
  logic [63:0] unit_data_q  = 'x;
  logic        unit_last_q  = 1'bx;
  logic        unit_abort_q = 1'bx;
  int          core_lines   = 0;
  int          unit_lines   = 0;

  always @(posedge coronet_pua_tb.dut.clk_core) begin
    if (coronet_pua_tb.dut.sec_ready !== sec_ready_q || coronet_pua_tb.dut.map_valid !== map_valid_q
        || coronet_pua_tb.dut.map_data !== map_data_q) begin
      $display("TRACE core %0t sec_ready=%b map_valid=%b map_data=%h", $time, coronet_pua_tb.dut.sec_ready,
               coronet_pua_tb.dut.map_valid, coronet_pua_tb.dut.map_data);
      core_lines++;
    end
    sec_ready_q = coronet_pua_tb.dut.sec_ready;
    map_valid_q = coronet_pua_tb.dut.map_valid;
    map_data_q  = coronet_pua_tb.dut.map_data;
  end

  always @(posedge coronet_pua_tb.dut.clk_unit) begin
    if (coronet_pua_tb.dut.unit_valid !== unit_valid_q || coronet_pua_tb.dut.unit_data !== unit_data_q
        || coronet_pua_tb.dut.unit_last !== unit_last_q || coronet_pua_tb.dut.unit_abort !== unit_abort_q) begin
      $display("TRACE unit %0t unit_valid=%b unit_data=%h unit_last=%b unit_abort=%b", $time,
               coronet_pua_tb.dut.unit_valid, coronet_pua_tb.dut.unit_data, coronet_pua_tb.dut.unit_last,
               coronet_pua_tb.dut.unit_abort);
      unit_lines++;
    end
    unit_valid_q = coronet_pua_tb.dut.unit_valid;
    unit_data_q  = coronet_pua_tb.dut.unit_data;
    unit_last_q  = coronet_pua_tb.dut.unit_last;
    unit_abort_q = coronet_pua_tb.dut.unit_abort;
  end

  // The line counts tell a finished trace from a cut one
  final begin
    $display("TRACE end %0d core lines, %0d unit lines", core_lines, unit_lines);
  end

endmodule
