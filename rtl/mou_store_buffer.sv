// Store buffer entries and pointers

module mou_store_buffer #(
  parameter  int unsigned ARRAY_KB   = 32,
  localparam int unsigned INDEX_BITS = $clog2(ARRAY_KB * 4)
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [1:0]  slot_taken,
  input  logic        store_slot,
  input  logic [36:0] slot0_dword,
  input  logic [36:0] slot1_dword,
  input  logic        store_taken,
  input  logic [1:0]  hw0_way,
  input  logic [1:0]  hw1_way,
  input  logic        cm_rollback,
  input  logic        commit_effective,
  input  logic        miss_effective,
  input  logic        conflict_enable,
  output logic [1:0]  match_found,
  output logic [4:0]  match_entry0,
  output logic [4:0]  match_entry1,
  output logic        store_written,
  output logic [4:0]  store_entry,
  input  logic        handoff_ready,
  output logic        handoff_valid,
  output logic [4:0]  handoff_entry,
  output logic [1:0]  handoff_bank,
  output logic [7:0]  handoff_row,
  output logic        handoff_half,
  output logic [1:0]  handoff_way,
  output logic [1:0]  early_bank,
  output logic [7:0]  early_row,
  output logic        early_half,
  output logic [1:0]  early_way,
  input  logic        drain_free,
  input  logic [INDEX_BITS-1:0] fill_index,
  input  logic [1:0]  fill_way,
  input  logic        fill_waiting,
  output logic        fill_match,
  input  logic [INDEX_BITS-1:0] evict_index,
  input  logic [1:0]  evict_way,
  input  logic        evict_waiting,
  output logic        evict_match,
  output logic [5:0]  occupancy,
  output logic        buffer_full_next,
  output logic        tr_conflict
);

  localparam int ENTRIES = 32;

  // Pointers carry a wrap bit so that a full ring differs from an empty one
  logic [5:0] head_q;
  logic [5:0] tail_q;
  logic [5:0] commit_pointer_q;
  logic [5:0] drain_pointer_q;

  logic [ENTRIES-1:0] entry_valid_q;
  logic [ENTRIES-1:0] entry_committed_q;
  logic [36:0]        entry_dword [ENTRIES];
  logic [1:0]         entry_way_q [ENTRIES];

  // Place the store of this bundle
  // A store taken with a rollback goes to the oldest gated entry, which the
  // rollback frees in the same cycle.
  logic [4:0]         store_index;
  logic               store_write;
  logic [ENTRIES-1:0] payload_write;
  logic [ENTRIES-1:0] entry_write;
  logic [36:0]        store_dword;

  assign store_index = cm_rollback ? commit_pointer_q[4:0] : tail_q[4:0];
  assign store_write = store_taken & ~miss_effective;
  assign store_dword = store_slot ? slot1_dword : slot0_dword;

  for (genvar i = 0; i < ENTRIES; i++) begin : g_write
    assign payload_write[i] = store_taken & (store_index == 5'(i));
    assign entry_write[i]   = payload_write[i] & ~miss_effective;
  end

  // Keep each payload behind its own clock gate
  for (genvar i = 0; i < ENTRIES; i++) begin : g_entry
    logic        gated_clk;
    logic [36:0] dword_q;

    mou_clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (payload_write[i]),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      dword_q <= store_dword;
    end

    assign entry_dword[i] = dword_q;
  end

  // Remember the store of the previous bundle until its way arrives
  logic       store_slot_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      store_written <= 1'b0;
    end else begin
      store_written <= store_write;
    end
  end

  always_ff @(posedge clk) begin
    store_entry  <= store_index;
    store_slot_q <= store_slot;
  end

  logic [1:0]         arriving_way;
  logic [ENTRIES-1:0] arriving;

  assign arriving_way = store_slot_q ? hw1_way : hw0_way;

  for (genvar i = 0; i < ENTRIES; i++) begin : g_arriving
    assign arriving[i] = store_written & (store_entry == 5'(i));
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < ENTRIES; i++) begin
      if (arriving[i]) begin
        entry_way_q[i] <= arriving_way;
      end
    end
  end

  // Drop, free and commit entries
  logic [ENTRIES-1:0] entry_drop;
  logic [ENTRIES-1:0] entry_free;

  for (genvar i = 0; i < ENTRIES; i++) begin : g_flags
    assign entry_drop[i] = (cm_rollback & ~entry_committed_q[i]) | (miss_effective & arriving[i]);
    assign entry_free[i] = drain_free & (head_q[4:0] == 5'(i));
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid_q     <= '0;
      entry_committed_q <= '0;
    end else begin
      entry_valid_q     <= entry_write | (entry_valid_q & ~entry_drop & ~entry_free);
      entry_committed_q <= ~entry_write & ~entry_free
                         & (entry_committed_q | (entry_valid_q & {ENTRIES{commit_effective}}));
    end
  end

  // Move the pointers
  logic [5:0] tail_base;
  logic [5:0] head_next;

  assign tail_base = cm_rollback    ? commit_pointer_q
                   : miss_effective ? tail_q - 6'(store_written)
                   :                  tail_q;
  assign head_next = head_q + 6'(drain_free);

  assign handoff_valid = entry_valid_q[drain_pointer_q[4:0]]
                       & entry_committed_q[drain_pointer_q[4:0]]
                       & handoff_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_q           <= '0;
      tail_q           <= '0;
      commit_pointer_q <= '0;
      drain_pointer_q  <= '0;
    end else begin
      head_q          <= head_next;
      tail_q          <= tail_base + 6'(store_write);
      drain_pointer_q <= drain_pointer_q + 6'(handoff_valid);
      if (commit_effective) begin
        commit_pointer_q <= tail_q;
      end
    end
  end

  // Hand the next committed entry to the drain
  assign handoff_entry = drain_pointer_q[4:0];
  assign handoff_bank  = entry_dword[handoff_entry][1:0];
  assign handoff_row   = entry_dword[handoff_entry][INDEX_BITS+2 -: 8];
  assign handoff_half  = entry_dword[handoff_entry][2];
  assign handoff_way   = entry_way_q[handoff_entry];

  // Copy the hand-off fields a cycle ahead
  // The drain's other-half wait reads the copy in the hand-off cycle instead of
  // the entry select. The entries at the drain pointer and after it are both
  // copied, since the late hand-off moves the pointer. An entry is handed off
  // two cycles after its write at the earliest, so the copy matches it, and a
  // way that lands in the cycle of the copy is taken from the hit way ports.
  if (ARRAY_KB == 64) begin : g_wide
    logic [4:0]  following;
    logic [12:0] current_q;
    logic [12:0] following_q;
    logic        moved_q;

    assign following = handoff_entry + 5'd1;

    always_ff @(posedge clk) begin
      current_q   <= {entry_dword[handoff_entry][1:0], entry_dword[handoff_entry][INDEX_BITS+2 -: 8],
                      entry_dword[handoff_entry][2],
                      arriving[handoff_entry] ? arriving_way : entry_way_q[handoff_entry]};
      following_q <= {entry_dword[following][1:0], entry_dword[following][INDEX_BITS+2 -: 8],
                      entry_dword[following][2],
                      arriving[following] ? arriving_way : entry_way_q[following]};
      moved_q     <= handoff_valid;
    end

    assign {early_bank, early_row, early_half, early_way} = moved_q ? following_q : current_q;
  end else begin : g_narrow
    assign {early_bank, early_row, early_half, early_way} = '0;
  end

  // Count the entries for the next cycle
  // Each case is formed from early terms, the late commit unit inputs pick
  // one, and the entry freed by the drain comes off last. The count stays at
  // or below 32 because no store is taken while the buffer is full.
  logic [5:0] count_rollback;
  logic [5:0] count_miss;
  logic [5:0] count_plain;
  logic [5:0] count_kept;

  assign count_rollback = commit_pointer_q - head_q + 6'(store_taken);
  assign count_miss     = occupancy - 6'(store_written);
  assign count_plain    = occupancy + 6'(store_taken);

  assign count_kept = cm_rollback    ? count_rollback
                    : miss_effective ? count_miss
                    :                  count_plain;

  assign buffer_full_next = count_kept[5] & ~drain_free;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      occupancy <= '0;
    end else begin
      occupancy <= count_kept - 6'(drain_free);
    end
  end

  // Compare both slots with every entry
  // Entries dropped in this cycle are masked before the hits are registered.
  logic [ENTRIES-1:0] hit_q [2];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hit_q[0] <= '0;
      hit_q[1] <= '0;
    end else begin
      for (int i = 0; i < ENTRIES; i++) begin
        hit_q[0][i] <= slot_taken[0] & entry_valid_q[i] & ~entry_drop[i] & (entry_dword[i] == slot0_dword);
        hit_q[1][i] <= slot_taken[1] & entry_valid_q[i] & ~entry_drop[i] & (entry_dword[i] == slot1_dword);
      end
    end
  end

  // Pick the youngest hit below the tail
  function automatic logic [4:0] highest(input logic [ENTRIES-1:0] bits);
    logic [4:0] index;
    index = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      if (bits[i]) begin
        index = 5'(i);
      end
    end
    return index;
  endfunction

  logic [ENTRIES-1:0] below_tail;

  for (genvar i = 0; i < ENTRIES; i++) begin : g_below
    assign below_tail[i] = 5'(i) < tail_q[4:0];
  end

  for (genvar s = 0; s < 2; s++) begin : g_select
    logic [ENTRIES-1:0] hit_below;
    logic [4:0]         entry;

    assign hit_below      = hit_q[s] & below_tail;
    assign entry          = (|hit_below) ? highest(hit_below) : highest(hit_q[s]);
    assign match_found[s] = |hit_q[s];

    if (s == 0) begin : g_slot0
      assign match_entry0 = entry;
    end else begin : g_slot1
      assign match_entry1 = entry;
    end
  end

  // Check the waiting fill beat and eviction request
  // The store whose way arrives in this cycle is compared with that way, and
  // the late way only meets the index compare at the end. A miss or rollback
  // in that cycle drops the store, so it holds nothing.
  logic [ENTRIES-1:0] fill_hit;
  logic [ENTRIES-1:0] evict_hit;
  logic [ENTRIES-1:0] fill_index_arriving;
  logic [ENTRIES-1:0] evict_index_arriving;
  logic               fill_arriving;
  logic               evict_arriving;
  logic               arriving_kept;

  for (genvar i = 0; i < ENTRIES; i++) begin : g_line
    logic fill_index_equal;
    logic evict_index_equal;

    assign fill_index_equal        = entry_valid_q[i] & (entry_dword[i][INDEX_BITS+2:3] == fill_index);
    assign evict_index_equal       = entry_valid_q[i] & (entry_dword[i][INDEX_BITS+2:3] == evict_index);
    assign fill_hit[i]             = fill_index_equal & ~arriving[i] & (entry_way_q[i] == fill_way);
    assign evict_hit[i]            = evict_index_equal & ~arriving[i] & (entry_way_q[i] == evict_way);
    assign fill_index_arriving[i]  = fill_index_equal & arriving[i];
    assign evict_index_arriving[i] = evict_index_equal & arriving[i];
  end

  assign arriving_kept  = ~miss_effective & ~cm_rollback;
  assign fill_arriving  = (|fill_index_arriving) & (arriving_way == fill_way) & arriving_kept;
  assign evict_arriving = (|evict_index_arriving) & (arriving_way == evict_way) & arriving_kept;
  assign fill_match     = (|fill_hit) | fill_arriving;
  assign evict_match    = (|evict_hit) | evict_arriving;

  // Ask for a rollback while a gated store holds up the L2 side
  logic all_gated;
  logic conflict_cause;

  assign all_gated      = occupancy[5] & (commit_pointer_q == head_q);
  // The arriving store is gated, since a commit reaches it one cycle later
  assign conflict_cause = (fill_waiting & ((|(fill_hit & ~entry_committed_q)) | fill_arriving))
                        | (evict_waiting & ((|(evict_hit & ~entry_committed_q)) | evict_arriving))
                        | all_gated;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tr_conflict <= 1'b0;
    end else begin
      tr_conflict <= conflict_enable & conflict_cause;
    end
  end

endmodule
