// Probe of the ingress hunt, compiled beside the bench as a second top module
//
// The bench sees the block at its ports only. This probe reads the hunt register and the packer stall inside
// the ingress and prints one line for each hunt: its length in core cycles, and in how many of them the packer
// stalled. It also counts the cycles in which a first early sec_last waits for a stalled packer.
// scripts/hunt_mutants.py reads the lines; the probe judges nothing itself.

module hunt_probe;

  int   hunt_count  = 0;
  int   hunt_cycles = 0;
  int   stall_cycles = 0;
  logic hunt_before = 1'b0;

  always @(posedge coronet_pua_tb.dut.u_ingress.clk) begin
    if (coronet_pua_tb.dut.u_ingress.hunt === 1'b1) begin
      hunt_cycles++;
      if (coronet_pua_tb.dut.u_ingress.pack_stall === 1'b1) stall_cycles++;
    end else if (hunt_before) begin
      $display("PROBE hunt %0d: %0d cycles, %0d with the packer stalled", hunt_count, hunt_cycles, stall_cycles);
      hunt_count++;
      hunt_cycles  = 0;
      stall_cycles = 0;
    end
    hunt_before = (coronet_pua_tb.dut.u_ingress.hunt === 1'b1);
  end

  // Count the cycles in which a sector's first early sec_last waits for a stalled packer at the head of the
  // skid buffer with no beat, the longest wait included
  int   early_waits = 0;
  int   early_run = 0;
  int   early_longest = 0;

  always @(posedge coronet_pua_tb.dut.u_ingress.clk) begin
    if (coronet_pua_tb.dut.u_ingress.skid_count !== 2'd0 && coronet_pua_tb.dut.u_ingress.hunt === 1'b0
        && (coronet_pua_tb.dut.u_ingress.in_sector === 1'b1 || coronet_pua_tb.dut.u_ingress.head.cfg === 1'b0)
        && coronet_pua_tb.dut.u_ingress.data_beat === 1'b0 && coronet_pua_tb.dut.u_ingress.head.last === 1'b1
        && coronet_pua_tb.dut.u_ingress.word_index !== 10'd1023
        && (coronet_pua_tb.dut.u_ingress.in_sector & coronet_pua_tb.dut.u_ingress.bad_seen) === 1'b0
        && coronet_pua_tb.dut.u_ingress.pack_stall === 1'b1) begin
      early_waits++;
      early_run++;
      if (early_run > early_longest) early_longest = early_run;
    end else begin
      early_run = 0;
    end
  end

  // A hunt still open when the bench ends is reported as such
  final begin
    $display("PROBE first early sec_last waited %0d cycles for a stalled packer, %0d at most in a row", early_waits,
             early_longest);
    if (hunt_before) begin
      $display("PROBE hunt %0d: %0d cycles, %0d with the packer stalled, open at the end", hunt_count, hunt_cycles,
               stall_cycles);
      hunt_count++;
    end
    $display("PROBE hunts %0d", hunt_count);
  end

endmodule
