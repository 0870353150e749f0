// Line fill beats

module mou_fill (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         fl_valid,
  input  logic [6:0]   fl_index,
  input  logic [1:0]   fl_way,
  input  logic [1:0]   fl_beat,
  input  logic [127:0] fl_data,
  output logic         fl_ready,
  output logic         fill_request,
  output logic [15:0]  fill_claim,
  output logic [1:0]   fill_way,
  output logic [7:0]   fill_row,
  output logic [127:0] fill_data,
  input  logic         fill_grant,
  output logic [6:0]   fill_index,
  output logic         fill_waiting,
  input  logic         fill_match
);

  // Open the port once out of reset
  logic running_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running_q <= 1'b0;
    end else begin
      running_q <= 1'b1;
    end
  end

  // Hold one beat until it is written
  logic       held_q;
  logic       blocked_q;
  logic [1:0] beat_q;
  logic       accept;

  assign fl_ready = running_q & (~held_q | fill_grant);
  assign accept   = fl_valid & fl_ready;

  // A new beat counts as blocked until its first check has been registered
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_q    <= 1'b0;
      blocked_q <= 1'b1;
    end else begin
      held_q    <= accept | (held_q & ~fill_grant);
      blocked_q <= accept | fill_match;
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      fill_index <= fl_index;
      fill_way   <= fl_way;
      beat_q     <= fl_beat;
      fill_data  <= fl_data;
      fill_claim <= (16'(1) << {fl_beat[0], 1'b0, fl_way}) | (16'(1) << {fl_beat[0], 1'b1, fl_way});
    end
  end

  // Write one way of a bank pair
  assign fill_request = held_q & ~blocked_q;
  assign fill_row     = {fill_index, beat_q[1]};
  assign fill_waiting = held_q & ~fill_grant;

endmodule
