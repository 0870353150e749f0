// Line eviction

module mou_evict #(
  parameter  int unsigned ARRAY_KB   = 32,
  localparam int unsigned INDEX_BITS = $clog2(ARRAY_KB * 4),
  localparam int unsigned WORD_BITS  = 2 * ARRAY_KB
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       ev_req_valid,
  input  logic [INDEX_BITS-1:0]      ev_req_index,
  input  logic [1:0]                 ev_req_way,
  output logic                       ev_req_ready,
  output logic                       ev_valid,
  output logic [1:0]                 ev_beat,
  output logic [127:0]               ev_data,
  input  logic                       ev_ready,
  output logic                       evict_request,
  output logic [15:0]                evict_claim,
  output logic [7:0]                 evict_row,
  input  logic                       evict_grant,
  input  logic [15:0][WORD_BITS-1:0] array_data,
  output logic [INDEX_BITS-1:0]      evict_index,
  output logic [1:0]                 evict_way,
  output logic                       evict_waiting,
  input  logic                       evict_match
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

  // Track the open request
  logic       open_q;
  logic       blocked_q;
  logic       started_q;
  logic       all_read_q;
  logic [1:0] next_beat_q;
  logic       in_flight_q;
  logic [1:0] read_beat_q;
  logic       accept;
  logic       beat_taken;

  assign ev_req_ready = running_q & ~open_q;
  assign accept       = ev_req_valid & ev_req_ready;
  assign beat_taken   = ev_valid & ev_ready;

  // Stores only hold the request before its first read
  assign evict_request = open_q & (started_q | ~blocked_q) & ~all_read_q & ~in_flight_q & ~ev_valid;
  assign evict_waiting = open_q & ~started_q & ~evict_grant;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      open_q      <= 1'b0;
      blocked_q   <= 1'b1;
      started_q   <= 1'b0;
      all_read_q  <= 1'b0;
      next_beat_q <= '0;
      in_flight_q <= 1'b0;
      ev_valid    <= 1'b0;
    end else begin
      blocked_q   <= accept | evict_match;
      in_flight_q <= evict_grant;

      if (accept) begin
        open_q      <= 1'b1;
        started_q   <= 1'b0;
        all_read_q  <= 1'b0;
        next_beat_q <= '0;
      end else if (beat_taken && ev_beat == 2'd3) begin
        open_q <= 1'b0;
      end

      if (evict_grant) begin
        started_q   <= 1'b1;
        next_beat_q <= next_beat_q + 2'd1;
        all_read_q  <= next_beat_q == 2'd3;
      end

      if (in_flight_q) begin
        ev_valid <= 1'b1;
      end else if (beat_taken) begin
        ev_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      evict_index <= ev_req_index;
      evict_way   <= ev_req_way;
    end
    if (evict_grant) begin
      read_beat_q <= next_beat_q;
    end
  end

  // Read one way of a bank pair a beat
  // Beats alternate between banks 0 and 1 and banks 2 and 3, so the claim
  // swaps halves after each read.
  logic [3:0] way_select;

  assign way_select = 4'(1) << ev_req_way;

  always_ff @(posedge clk) begin
    if (accept) begin
      evict_claim <= {8'd0, way_select, way_select};
    end else if (evict_grant) begin
      evict_claim <= {evict_claim[7:0], evict_claim[15:8]};
    end
  end

  // Take the beat's doublewords from the rows read
  logic [127:0] beat_data;

  if (ARRAY_KB == 64) begin : g_wide
    // Keep half beat[1] of the row of the index in both macros
    // The select is registered with the grant as one bit a macro and half,
    // so each bit drives only its own 64 bits. Even banks give the low
    // doubleword of the beat, odd banks the high one.
    logic [15:0] low_select_q;
    logic [15:0] high_select_q;

    assign evict_row = evict_index;

    always_ff @(posedge clk) begin
      if (evict_grant) begin
        low_select_q  <= evict_claim & {16{~next_beat_q[1]}};
        high_select_q <= evict_claim & {16{next_beat_q[1]}};
      end
    end

    always_comb begin
      beat_data = '0;
      for (int m = 0; m < 16; m++) begin
        beat_data[64 * ((m / 4) % 2) +: 64] = beat_data[64 * ((m / 4) % 2) +: 64]
                                            | (array_data[m][63:0] & {64{low_select_q[m]}})
                                            | (array_data[m][127:64] & {64{high_select_q[m]}});
      end
    end
  end else begin : g_narrow
    assign evict_row = {evict_index, next_beat_q[1]};
    assign beat_data = {array_data[{read_beat_q[0], 1'b1, evict_way}], array_data[{read_beat_q[0], 1'b0, evict_way}]};
  end

  // Capture the beat and hold it until taken
  always_ff @(posedge clk) begin
    if (in_flight_q) begin
      ev_beat <= read_beat_q;
      ev_data <= beat_data;
    end
  end

endmodule
