// Line fill beats

module mou_fill #(
  parameter  int unsigned ARRAY_KB   = 32,
  localparam int unsigned INDEX_BITS = $clog2(ARRAY_KB * 4),
  localparam int unsigned WORD_BITS  = 2 * ARRAY_KB
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       fl_valid,
  input  logic [INDEX_BITS-1:0]      fl_index,
  input  logic [1:0]                 fl_way,
  input  logic [1:0]                 fl_beat,
  input  logic [127:0]               fl_data,
  output logic                       fl_ready,
  output logic                       fill_request,
  output logic                       fill_write,
  output logic [15:0]                fill_claim,
  output logic [1:0]                 fill_way,
  output logic [7:0]                 fill_row,
  output logic [2*WORD_BITS-1:0]     fill_data,
  input  logic                       fill_grant,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [15:0][WORD_BITS-1:0] array_data,
  // verilator lint_on UNUSEDSIGNAL
  output logic [INDEX_BITS-1:0]      fill_index,
  output logic                       fill_waiting,
  input  logic                       fill_match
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
  logic       written;

  assign written  = fill_grant & fill_write;
  assign fl_ready = running_q & (~held_q | written);
  assign accept   = fl_valid & fl_ready;

  // A new beat counts as blocked until its first check has been registered
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_q    <= 1'b0;
      blocked_q <= 1'b1;
    end else begin
      held_q    <= accept | (held_q & ~written);
      blocked_q <= accept | fill_match;
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      fill_index <= fl_index;
      fill_way   <= fl_way;
      beat_q     <= fl_beat;
      fill_claim <= (16'(1) << {fl_beat[0], 1'b0, fl_way}) | (16'(1) << {fl_beat[0], 1'b1, fl_way});
    end
  end

  if (ARRAY_KB == 64) begin : g_wide
    // Read both rows of the beat, then write them back two cycles later
    // A store that the check finds after the read sends the beat back to read
    // the rows again once the store has drained, because the drain may have
    // changed the row.
    logic read_q;
    logic merge_q;
    logic write_request_q;

    // Clear the write request from fill_match, a cycle ahead of blocked_q,
    // so that the request and the grant logic that ends at fl_ready keep
    // their form.
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        read_q          <= 1'b0;
        merge_q         <= 1'b0;
        write_request_q <= 1'b0;
      end else begin
        read_q          <= ~written & ~blocked_q & (read_q | fill_grant);
        merge_q         <= fill_grant & ~read_q;
        write_request_q <= ~fill_match & ~blocked_q & (merge_q | (write_request_q & ~fill_grant));
      end
    end

    assign fill_request = write_request_q | (held_q & ~read_q & ~blocked_q);
    assign fill_write   = read_q;
    assign fill_row     = fill_index;
    assign fill_waiting = held_q & ~fill_grant;

    // Put the beat into both halves of its rows, then the other half as read
    // The data registers load whenever a beat could be taken, without fl_valid,
    // which arrives too late to reach all 256 of them. A beat that is not
    // taken leaves held_q low, so nothing reads the data loaded with it.
    logic take;

    assign take = ~held_q | written;

    // Register the merge selects with the read grant, for every 16-bit lane
    // A lane takes one half of the even (lanes 0 to 7) or odd bank's row from
    // one of eight macros. A register for each lane and macro keeps every
    // select net to 16 loads. Decoded from the beat and way after the
    // registers, the selects reached all 256 bits through buffer chains.
    localparam int LANES = 16;

    function automatic int lane_macro(input int lane, input int k);
      return 8 * (k / 4) + 4 * (lane / 8) + k % 4;
    endfunction

    logic                  reading;
    logic [LANES-1:0]      merging_q;
    logic [LANES-1:0][7:0] select_q;
    logic [255:0]          merge_data;

    assign reading = fill_grant & ~read_q;

    always_ff @(posedge clk) begin
      for (int lane = 0; lane < LANES; lane++) begin
        merging_q[lane] <= reading & (beat_q[1] != ((lane / 4) % 2 == 1));
        for (int k = 0; k < 8; k++) begin
          select_q[lane][k] <= reading & (beat_q[1] != ((lane / 4) % 2 == 1)) & fill_claim[lane_macro(lane, k)];
        end
      end
    end

    always_comb begin
      merge_data = '0;
      for (int lane = 0; lane < LANES; lane++) begin
        for (int k = 0; k < 8; k++) begin
          merge_data[16 * lane +: 16] = merge_data[16 * lane +: 16]
            | (array_data[lane_macro(lane, k)][64 * ((lane / 4) % 2) + 16 * (lane % 4) +: 16] & {16{select_q[lane][k]}});
        end
      end
    end

    // A merge and a load never meet, since the merge cycle's beat is held and
    // not yet written.
    always_ff @(posedge clk) begin
      for (int lane = 0; lane < LANES; lane++) begin
        if (merging_q[lane]) begin
          fill_data[16 * lane +: 16] <= merge_data[16 * lane +: 16];
        end else if (take) begin
          fill_data[16 * lane +: 16] <= fl_data[64 * (lane / 8) + 16 * (lane % 4) +: 16];
        end
      end
    end
  end else begin : g_narrow
    // Write one way of a bank pair
    assign fill_request = held_q & ~blocked_q;
    assign fill_write   = 1'b1;
    assign fill_row     = {fill_index, beat_q[1]};
    assign fill_waiting = held_q & ~fill_grant;

    always_ff @(posedge clk) begin
      if (accept) begin
        fill_data <= fl_data;
      end
    end
  end

endmodule
