// Store buffer drain

module mou_drain #(
  parameter  int unsigned ARRAY_KB  = 32,
  localparam int unsigned WORD_BITS = 2 * ARRAY_KB
) (
  input  logic                       clk,
  input  logic                       rst_n,
  output logic                       handoff_ready,
  input  logic                       handoff_valid,
  input  logic [1:0]                 handoff_bank,
  input  logic [7:0]                 handoff_row,
  // verilator lint_off UNUSEDSIGNAL
  input  logic                       handoff_half,
  // verilator lint_on UNUSEDSIGNAL
  input  logic [1:0]                 handoff_way,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [1:0]                 early_bank,
  input  logic [7:0]                 early_row,
  input  logic                       early_half,
  input  logic [1:0]                 early_way,
  // verilator lint_on UNUSEDSIGNAL
  input  logic [63:0]                row_data,
  input  logic [7:0]                 row_mask,
  output logic                       drain_read_request,
  output logic [15:0]                drain_read_claim,
  output logic [7:0]                 drain_read_row,
  input  logic                       drain_read_grant,
  input  logic [15:0][WORD_BITS-1:0] array_data,
  output logic                       drain_write_request,
  output logic [15:0]                drain_write_claim,
  output logic [7:0]                 drain_write_row,
  output logic [WORD_BITS-1:0]       drain_write_data,
  input  logic                       drain_write_grant,
  output logic                       drain_free
);

  localparam int SLOTS = 4;
  localparam int WORD_BYTES = WORD_BITS / 8;

  // Hold the next entry while it waits for its array read
  // Its macro is kept as a one-hot claim, which the arbiter and the read
  // data select use without a decoder.
  logic        next_valid_q;
  logic        next_row_arriving_q;
  logic [15:0] next_claim_q;
  logic [7:0]  next_row_q;
  logic [63:0] next_data_q;
  logic [7:0]  next_mask_q;
  logic [63:0] next_data;
  logic [7:0]  next_mask;

  assign handoff_ready = ~next_valid_q | drain_read_grant;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_valid_q        <= 1'b0;
      next_row_arriving_q <= 1'b0;
    end else begin
      next_valid_q        <= handoff_valid | (next_valid_q & ~drain_read_grant);
      next_row_arriving_q <= handoff_valid;
    end
  end

  // The drain copy answers in the cycle after the hand-off
  assign next_data = next_row_arriving_q ? row_data : next_data_q;
  assign next_mask = next_row_arriving_q ? row_mask : next_mask_q;

  always_ff @(posedge clk) begin
    if (handoff_valid) begin
      next_claim_q <= 16'(1) << {handoff_bank, handoff_way};
      next_row_q   <= handoff_row;
    end
    if (next_row_arriving_q) begin
      next_data_q <= row_data;
      next_mask_q <= row_mask;
    end
  end

  // Track the slots between array read and write
  // Slots fill and empty in buffer order, so two pointers follow them. The
  // requests are registered, since they start the grant chain that ends at
  // fl_ready.
  logic [1:0]            allocate_q;
  logic [1:0]            write_q;
  logic [SLOTS-1:0]      busy_q;
  logic [SLOTS-1:0]      merged_q;
  logic                  merge_pending_q;
  logic [1:0]            merge_slot_q;
  logic                  slot_free_q;
  logic                  write_request_q;
  logic [15:0]           write_claim_q;
  logic [15:0]           slot_claim_q [SLOTS];
  logic [7:0]            slot_row_q   [SLOTS];
  logic [WORD_BITS-1:0]  slot_data_q  [SLOTS];
  logic [WORD_BYTES-1:0] slot_mask_q  [SLOTS];

  logic [1:0]            allocate_next;
  logic [1:0]            write_next;
  logic [SLOTS-1:0]      busy_next;
  logic [SLOTS-1:0]      merged_next;

  assign allocate_next = allocate_q + 2'(drain_read_grant);
  assign write_next    = write_q + 2'(drain_write_grant);

  always_comb begin
    busy_next   = busy_q;
    merged_next = merged_q;
    if (drain_read_grant) begin
      busy_next[allocate_q] = 1'b1;
    end
    if (merge_pending_q) begin
      merged_next[merge_slot_q] = 1'b1;
    end
    if (drain_write_grant) begin
      busy_next[write_q]   = 1'b0;
      merged_next[write_q] = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      allocate_q      <= '0;
      write_q         <= '0;
      busy_q          <= '0;
      merged_q        <= '0;
      merge_pending_q <= 1'b0;
      slot_free_q     <= 1'b1;
      write_request_q <= 1'b0;
      write_claim_q   <= '0;
    end else begin
      allocate_q      <= allocate_next;
      write_q         <= write_next;
      busy_q          <= busy_next;
      merged_q        <= merged_next;
      merge_pending_q <= drain_read_grant;
      slot_free_q     <= ~busy_next[allocate_next];
      write_request_q <= merged_next[write_next];
      write_claim_q   <= slot_claim_q[write_next] & {16{merged_next[write_next]}};
    end
  end

  // Place the entry in its half of the row, where a row holds two doublewords
  // The other half is merged from the read like the unmasked bytes.
  logic                  read_held;
  logic [WORD_BITS-1:0]  next_word;
  logic [WORD_BYTES-1:0] next_word_mask;

  if (ARRAY_KB == 64) begin : g_wide
    logic next_half_q;
    logic slot_half_q [SLOTS];

    always_ff @(posedge clk) begin
      if (handoff_valid) begin
        next_half_q <= handoff_half;
      end
      if (drain_read_grant) begin
        slot_half_q[allocate_q] <= next_half_q;
      end
    end

    assign next_word      = {2{next_data}};
    assign next_word_mask = next_half_q ? {next_mask, 8'h00} : {8'h00, next_mask};

    // Hold the read while an older entry on the other half of the row is in flight
    // The older write puts back this entry's half as it read it, so this read
    // must follow that write. The wait is registered like the other read
    // conditions, from the slots in flight in the next cycle and the entry that
    // waits then. The late grants only pick among terms formed early, and an
    // entry handed off now is compared through the store buffer's registered
    // copy of its fields rather than through the entry select.
    function automatic logic opposite_halves(input logic [15:0] claim_a, input logic [7:0] row_a, input logic half_a,
                                             input logic [15:0] claim_b, input logic [7:0] row_b, input logic half_b);
      return (|(claim_a & claim_b)) & (row_a == row_b) & (half_a != half_b);
    endfunction

    logic [15:0]      handoff_claim;
    logic [SLOTS-1:0] staying;
    logic [SLOTS-1:0] next_opposite;
    logic [SLOTS-1:0] handoff_opposite;
    logic             entering_opposite;
    logic             other_half_q;

    assign handoff_claim = 16'(1) << {early_bank, early_way};

    for (genvar k = 0; k < SLOTS; k++) begin : g_slot
      assign staying[k]          = busy_q[k] & ~(drain_write_grant & (write_q == 2'(k)));
      assign next_opposite[k]    = opposite_halves(slot_claim_q[k], slot_row_q[k], slot_half_q[k],
                                                   next_claim_q, next_row_q, next_half_q);
      assign handoff_opposite[k] = opposite_halves(slot_claim_q[k], slot_row_q[k], slot_half_q[k],
                                                   handoff_claim, early_row, early_half);
    end

    // A hand-off happens only with the waiting entry gone or granted now
    assign entering_opposite = drain_read_grant & opposite_halves(next_claim_q, next_row_q, next_half_q,
                                                                  handoff_claim, early_row, early_half);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        other_half_q <= 1'b0;
      end else if (handoff_valid) begin
        other_half_q <= (|(staying & handoff_opposite)) | entering_opposite;
      end else begin
        other_half_q <= |(staying & next_opposite);
      end
    end

    assign read_held = other_half_q;
  end else begin : g_narrow
    assign next_word      = next_data;
    assign next_word_mask = next_mask;
    assign read_held      = 1'b0;
  end

  // Read the array for the next entry while a slot is free
  assign drain_read_request = next_valid_q & slot_free_q & ~read_held;
  assign drain_read_claim   = next_claim_q;
  assign drain_read_row     = next_row_q;

  // Select the macro read for the merge
  logic [15:0]          merge_claim_q;
  logic [WORD_BITS-1:0] array_word;

  always_comb begin
    array_word = '0;
    for (int m = 0; m < 16; m++) begin
      array_word = array_word | (array_data[m] & {WORD_BITS{merge_claim_q[m]}});
    end
  end

  // Move the entry into its slot, then keep the buffered bytes over the array
  always_ff @(posedge clk) begin
    if (drain_read_grant) begin
      merge_slot_q             <= allocate_q;
      merge_claim_q            <= next_claim_q;
      slot_claim_q[allocate_q] <= next_claim_q;
      slot_row_q[allocate_q]   <= next_row_q;
      slot_data_q[allocate_q]  <= next_word;
      slot_mask_q[allocate_q]  <= next_word_mask;
    end

    if (merge_pending_q) begin
      for (int b = 0; b < WORD_BYTES; b++) begin
        if (!slot_mask_q[merge_slot_q][b]) begin
          slot_data_q[merge_slot_q][b*8 +: 8] <= array_word[b*8 +: 8];
        end
      end
    end
  end

  // Write the oldest slot once merged
  assign drain_write_request = write_request_q;
  assign drain_write_claim   = write_claim_q;
  assign drain_write_row     = slot_row_q[write_q];
  assign drain_write_data    = slot_data_q[write_q];

  assign drain_free = drain_write_grant;

endmodule
