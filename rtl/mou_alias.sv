// Alias register file

module mou_alias #(
  parameter int ENTRIES = 48
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [1:0]  slot_valid,
  input  logic [1:0]  slot_store,
  input  logic [1:0]  slot_set,
  input  logic [1:0]  slot_check,
  input  logic [36:0] slot0_dword,
  input  logic [36:0] slot1_dword,
  input  logic [7:0]  slot0_mask,
  input  logic [7:0]  slot1_mask,
  input  logic [5:0]  slot0_num,
  input  logic [5:0]  slot1_num,
  input  logic [5:0]  slot0_base,
  input  logic [5:0]  slot1_base,
  input  logic        taken,
  input  logic        clear,
  input  logic        cancel_current,
  input  logic        live_previous,
  input  logic        trap_enable,
  output logic [1:0]  trap,
  output logic [1:0]  hit_store,
  output logic [1:0]  hit_load_store,
  output logic [1:0]  hit_load_load
);

  localparam int GROUPS = (ENTRIES + 7) / 8;

  // Gather slot fields
  logic [36:0] slot_dword [2];
  logic [7:0]  slot_mask  [2];
  logic [5:0]  slot_num   [2];
  logic [5:0]  slot_base  [2];

  assign slot_dword[0] = slot0_dword;
  assign slot_dword[1] = slot1_dword;
  assign slot_mask[0]  = slot0_mask;
  assign slot_mask[1]  = slot1_mask;
  assign slot_num[0]   = slot0_num;
  assign slot_num[1]   = slot1_num;
  assign slot_base[0]  = slot0_base;
  assign slot_base[1]  = slot1_base;

  // Decode sets
  logic [ENTRIES-1:0] set_by_slot [2];
  logic [ENTRIES-1:0] entry_write;

  for (genvar k = 0; k < ENTRIES; k++) begin : g_set
    assign set_by_slot[0][k] = slot_valid[0] & slot_set[0] & (slot0_num == 6'(k));
    assign set_by_slot[1][k] = slot_valid[1] & slot_set[1] & (slot1_num == 6'(k));
    assign entry_write[k]    = taken & ~cancel_current & (set_by_slot[0][k] | set_by_slot[1][k]);
  end

  // Hold each payload behind its own clock gate
  logic [36:0]        entry_dword [ENTRIES];
  logic [7:0]         entry_mask  [ENTRIES];
  logic [ENTRIES-1:0] entry_by_store;

  for (genvar k = 0; k < ENTRIES; k++) begin : g_entry
    logic        gated_clk;
    logic [36:0] dword_q;
    logic [7:0]  mask_q;
    logic        by_store_q;

    mou_clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (entry_write[k]),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    // Slot 1 wins a shared number
    always_ff @(posedge gated_clk) begin
      dword_q    <= set_by_slot[1][k] ? slot1_dword   : slot0_dword;
      mask_q     <= set_by_slot[1][k] ? slot1_mask    : slot0_mask;
      by_store_q <= set_by_slot[1][k] ? slot_store[1] : slot_store[0];
    end

    assign entry_dword[k]    = dword_q;
    assign entry_mask[k]     = mask_q;
    assign entry_by_store[k] = by_store_q;
  end

  // Track valid bits
  // A bundle cancelled in its issue cycle writes nothing, so an entry that an
  // older live bundle set under the same number keeps its values.
  logic [ENTRIES-1:0] entry_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= '0;
    end else begin
      entry_valid <= entry_write | (entry_valid & {ENTRIES{~clear}});
    end
  end

  // Decode windows
  // Test base <= k < num, or k >= base or k < num when the window wraps. This
  // needs no modulo and holds for any ENTRIES, because numbers stay below it.
  logic [1:0]         window_wraps;
  logic [ENTRIES-1:0] in_window [2];
  logic [1:0]         other_in_window;

  for (genvar s = 0; s < 2; s++) begin : g_window
    logic above_base_other;
    logic below_num_other;

    assign window_wraps[s] = slot_base[s] > slot_num[s];

    for (genvar k = 0; k < ENTRIES; k++) begin : g_entry
      logic above_base;
      logic below_num;

      assign above_base      = 6'(k) >= slot_base[s];
      assign below_num       = 6'(k) < slot_num[s];
      assign in_window[s][k] = window_wraps[s] ? (above_base | below_num) : (above_base & below_num);
    end

    assign above_base_other   = slot_num[1-s] >= slot_base[s];
    assign below_num_other    = slot_num[1-s] < slot_num[s];
    assign other_in_window[s] = window_wraps[s] ? (above_base_other | below_num_other)
                                                : (above_base_other & below_num_other);
  end

  // Compare with stored entries
  logic [ENTRIES-1:0]  entry_live;
  logic [GROUPS*8-1:0] overlap [2];

  assign entry_live = entry_valid;

  for (genvar s = 0; s < 2; s++) begin : g_overlap
    for (genvar k = 0; k < GROUPS * 8; k++) begin : g_entry
      if (k < ENTRIES) begin : g_present
        assign overlap[s][k] = entry_live[k]
                             & in_window[s][k]
                             & (entry_dword[k] == slot_dword[s])
                             & (|(entry_mask[k] & slot_mask[s]))
                             & ~set_by_slot[1-s][k];
      end else begin : g_absent
        assign overlap[s][k] = 1'b0;
      end
    end
  end

  // Compare with the other slot's set
  logic       pair_overlap;
  logic [1:0] pair_hit;

  assign pair_overlap = (slot0_dword == slot1_dword) & (|(slot0_mask & slot1_mask));

  for (genvar s = 0; s < 2; s++) begin : g_pair
    assign pair_hit[s] = slot_valid[1-s] & slot_set[1-s] & other_in_window[s] & pair_overlap;
  end

  // Split by class and reduce per group of eight
  logic [GROUPS*8-1:0] by_store_padded;
  logic [GROUPS-1:0]   group_store_next      [2];
  logic [GROUPS-1:0]   group_load_store_next [2];
  logic [GROUPS-1:0]   group_load_load_next  [2];
  logic [1:0]          pair_store_next;
  logic [1:0]          pair_load_store_next;
  logic [1:0]          pair_load_load_next;
  logic [1:0]          qualify;

  assign by_store_padded = (GROUPS * 8)'(entry_by_store);

  for (genvar s = 0; s < 2; s++) begin : g_class
    assign qualify[s] = taken & slot_valid[s] & slot_check[s];

    for (genvar g = 0; g < GROUPS; g++) begin : g_group
      logic [7:0] group_overlap;
      logic [7:0] group_by_store;

      assign group_overlap  = overlap[s][g*8 +: 8];
      assign group_by_store = by_store_padded[g*8 +: 8];

      assign group_store_next[s][g]      = slot_store[s] & (|group_overlap);
      assign group_load_store_next[s][g] = ~slot_store[s] & (|(group_overlap & group_by_store));
      assign group_load_load_next[s][g]  = ~slot_store[s] & (|(group_overlap & ~group_by_store));
    end

    assign pair_store_next[s]      = pair_hit[s] & slot_store[s];
    assign pair_load_store_next[s] = pair_hit[s] & ~slot_store[s] & slot_store[1-s];
    assign pair_load_load_next[s]  = pair_hit[s] & ~slot_store[s] & ~slot_store[1-s];
  end

  // Register group hits
  // A clear masks only the stored entries, and one cycle late, because the
  // clear follows the hit inputs at 650 ps. An entry that the other slot sets in
  // the clear cycle survives it, so the pair terms still count.
  logic              clear_q;
  logic [GROUPS-1:0] group_store_q      [2];
  logic [GROUPS-1:0] group_load_store_q [2];
  logic [GROUPS-1:0] group_load_load_q  [2];
  logic [1:0]        pair_store_q;
  logic [1:0]        pair_load_store_q;
  logic [1:0]        pair_load_load_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_q <= 1'b0;
    end else begin
      clear_q <= clear;
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < 2; s++) begin
      if (!rst_n) begin
        group_store_q[s]      <= '0;
        group_load_store_q[s] <= '0;
        group_load_load_q[s]  <= '0;
        pair_store_q[s]       <= 1'b0;
        pair_load_store_q[s]  <= 1'b0;
        pair_load_load_q[s]   <= 1'b0;
      end else begin
        group_store_q[s]      <= group_store_next[s] & {GROUPS{qualify[s]}};
        group_load_store_q[s] <= group_load_store_next[s] & {GROUPS{qualify[s]}};
        group_load_load_q[s]  <= group_load_load_next[s] & {GROUPS{qualify[s]}};
        pair_store_q[s]       <= pair_store_next[s] & qualify[s];
        pair_load_store_q[s]  <= pair_load_store_next[s] & qualify[s];
        pair_load_load_q[s]   <= pair_load_load_next[s] & qualify[s];
      end
    end
  end

  // Drive traps and class hits
  for (genvar s = 0; s < 2; s++) begin : g_trap
    logic store_any;
    logic load_store_any;
    logic load_load_any;

    assign store_any      = ((|group_store_q[s]) & ~clear_q) | pair_store_q[s];
    assign load_store_any = ((|group_load_store_q[s]) & ~clear_q) | pair_load_store_q[s];
    assign load_load_any  = ((|group_load_load_q[s]) & ~clear_q) | pair_load_load_q[s];

    assign trap[s]           = trap_enable & live_previous & (store_any | load_store_any | load_load_any);
    assign hit_store[s]      = live_previous & store_any;
    assign hit_load_store[s] = live_previous & load_store_any;
    assign hit_load_load[s]  = live_previous & load_load_any;
  end

endmodule
