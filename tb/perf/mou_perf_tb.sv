// Store-buffer stall monitor

module mou_perf_tb;

  timeunit 1ns;
  timeprecision 1ps;

  mou_tb bench ();

  longint cycles = 0;
  longint accesses = 0;
  longint stall_cycles = 0;
  longint buffer_full_stall_cycles = 0;
  int     stall_run = 0;
  int     longest_stall_run = 0;
  bit     buffer_full_before = 1'b0;

  // Count over the bench's own measurement window
  // The stall is registered in the control unit, so a full buffer in one cycle
  // stalls the cycle after it.
  always @(posedge bench.clk) begin
    if (bench.measuring) begin
      cycles++;
      if (bench.dut.is_stall === 1'b1) begin
        stall_cycles++;
        stall_run++;
        if (stall_run > longest_stall_run)
          longest_stall_run = stall_run;
      end else
        stall_run = 0;
      if (bench.dut.is_stall === 1'b1 && buffer_full_before)
        buffer_full_stall_cycles++;
      if (bench.dut.is_stall === 1'b0)
        accesses += int'(bench.dut.is0_valid === 1'b1) + int'(bench.dut.is1_valid === 1'b1);
    end
    buffer_full_before = bench.dut.u_store_buffer.buffer_full_next === 1'b1;
  end

  // Report when the window closes, ahead of the bench's verdict
  always @(negedge bench.measuring) begin
    $display("PERF cycles %0d", cycles);
    $display("PERF stall_cycles %0d", stall_cycles);
    $display("PERF buffer_full_stall_cycles %0d", buffer_full_stall_cycles);
    $display("PERF longest_stall_run %0d", longest_stall_run);
    $display("PERF accesses_per_cycle %0.4f", real'(accesses) / real'(cycles));
  end

endmodule
