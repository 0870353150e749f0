// Macro enable duty monitor

module enable_duty_port #(
  parameter string PORT = "port"
) (
  input logic clk,
  input logic enable,
  input logic macro_clk
);

  timeunit 1ns;
  timeprecision 1ps;

  longint run_cycles = 0;
  longint run_high = 0;
  longint run_unknown = 0;
  longint run_edges = 0;
  longint window_cycles = 0;
  longint window_high = 0;
  longint window_edges = 0;
  realtime window_first_ns = -1.0;
  realtime window_last_ns = -1.0;

  // Count the enable at each core clock edge, and inside the bench's measuring window apart
  always @(posedge clk) begin
    run_cycles++;
    if (enable === 1'b1)
      run_high++;
    else if (enable !== 1'b0)
      run_unknown++;
    if (mou_tb.measuring) begin
      window_cycles++;
      if (enable === 1'b1)
        window_high++;
      if (window_first_ns < 0.0)
        window_first_ns = $realtime;
      window_last_ns = $realtime;
    end
  end

  // Count the edges that reach the macro pin, which the low-power revision gates
  always @(posedge macro_clk) begin
    run_edges++;
    if (mou_tb.measuring)
      window_edges++;
  end

  final
    $display("DUTY %m %s window %0d %0d %0d run %0d %0d %0d %0d times %0.3f %0.3f", PORT,
             window_cycles, window_high, window_edges, run_cycles, run_high, run_unknown, run_edges,
             window_first_ns, window_last_ns);

endmodule

module enable_duty_match (
  input logic       clk,
  input logic [1:0] match_found
);

  timeunit 1ns;
  timeprecision 1ps;

  longint run_cycles = 0;
  longint window_cycles = 0;
  longint run_found [2] = '{0, 0};
  longint window_found [2] = '{0, 0};

  // Count a buffered match of each load slot
  always @(posedge clk) begin
    run_cycles++;
    if (mou_tb.measuring)
      window_cycles++;
    for (int slot = 0; slot < 2; slot++)
      if (match_found[slot] === 1'b1) begin
        run_found[slot]++;
        if (mou_tb.measuring)
          window_found[slot]++;
      end
  end

  final
    for (int slot = 0; slot < 2; slot++)
      $display("MATCH %m slot%0d window %0d %0d run %0d %0d", slot, window_cycles, window_found[slot],
               run_cycles, run_found[slot]);

endmodule

// Attach the counters to every macro wrapper and to the store data
bind mou_sram_256x64 enable_duty_port #(.PORT("clk")) u_duty_clk (
  .clk       (clk),
  .enable    (enable),
  .macro_clk (u_macro.clk)
);

bind mou_regfile_32x46 enable_duty_port #(.PORT("rclk")) u_duty_rclk (
  .clk       (clk),
  .enable    (read_enable),
  .macro_clk (u_macro.rclk)
);

bind mou_regfile_32x46 enable_duty_port #(.PORT("wclk")) u_duty_wclk (
  .clk       (clk),
  .enable    (write_enable),
  .macro_clk (u_macro.wclk)
);

bind mou_store_data enable_duty_match u_duty_match (
  .clk         (clk),
  .match_found (match_found)
);
