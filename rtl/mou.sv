// Memory-ordering unit

`ifndef MOU_ARRAY_KB
`define MOU_ARRAY_KB 32
`endif

`ifndef MOU_LOW_POWER
`define MOU_LOW_POWER 0
`endif

module mou #(
  parameter  int          ALIAS_ENTRIES = 64,
  parameter  int unsigned ARRAY_KB      = `MOU_ARRAY_KB,
  parameter  bit          LOW_POWER     = `MOU_LOW_POWER,
  localparam int unsigned INDEX_BITS    = $clog2(ARRAY_KB * 4),
  localparam int unsigned WORD_BITS     = 2 * ARRAY_KB
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         is0_valid,
  input  logic         is0_store,
  input  logic [1:0]   is0_size,
  input  logic         is0_signed,
  input  logic [39:0]  is0_addr,
  input  logic         is0_alias_set,
  input  logic         is0_alias_check,
  input  logic [5:0]   is0_alias_num,
  input  logic [5:0]   is0_alias_base,
  input  logic         is1_valid,
  input  logic         is1_store,
  input  logic [1:0]   is1_size,
  input  logic         is1_signed,
  input  logic [39:0]  is1_addr,
  input  logic         is1_alias_set,
  input  logic         is1_alias_check,
  input  logic [5:0]   is1_alias_num,
  input  logic [5:0]   is1_alias_base,
  output logic         is_stall,
  input  logic         hw0_hit,
  input  logic [1:0]   hw0_way,
  input  logic         hw1_hit,
  input  logic [1:0]   hw1_way,
  output logic         ld0_valid,
  output logic         ld0_miss,
  output logic [63:0]  ld0_data,
  output logic         ld1_valid,
  output logic         ld1_miss,
  output logic [63:0]  ld1_data,
  input  logic [63:0]  sd_data,
  input  logic         fl_valid,
  input  logic [INDEX_BITS-1:0] fl_index,
  input  logic [1:0]   fl_way,
  input  logic [1:0]   fl_beat,
  input  logic [127:0] fl_data,
  output logic         fl_ready,
  input  logic         ev_req_valid,
  input  logic [INDEX_BITS-1:0] ev_req_index,
  input  logic [1:0]   ev_req_way,
  output logic         ev_req_ready,
  output logic         ev_valid,
  output logic [1:0]   ev_beat,
  output logic [127:0] ev_data,
  input  logic         ev_ready,
  input  logic         cm_commit,
  input  logic         cm_rollback,
  output logic [1:0]   tr_trap,
  output logic         tr_conflict,
  input  logic         pclk,
  input  logic         presetn,
  input  logic         psel,
  input  logic         penable,
  input  logic         pwrite,
  input  logic [11:0]  paddr,
  input  logic [31:0]  pwdata,
  output logic [31:0]  prdata,
  output logic         pready,
  output logic         pslverr,
  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  // Refuse an array size that has no macro
  if (ARRAY_KB != 32 && ARRAY_KB != 64) begin : g_array_size
    $error("mou: ARRAY_KB is %0d, not 32 or 64", ARRAY_KB);
  end

  // Gate the macro clocks only in the 32 KB array
  if (LOW_POWER && ARRAY_KB != 32) begin : g_low_power_size
    $error("mou: the low-power revision has only the 32 KB array");
  end

  // Synchronize both resets
  logic core_rst_n;
  logic presetn_sync;

  mou_reset_sync u_core_reset (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (core_rst_n)
  );

  mou_reset_sync u_apb_reset (
    .clk       (pclk),
    .rst_n_in  (presetn),
    .scan_mode (scan_mode),
    .rst_n_out (presetn_sync)
  );

  // Chains are stitched by the flow
  assign scan_out = '0;

  // Hold the control outputs at their reset values
  // The registers behind them take the synchronized reset one edge later, so
  // these ports follow the synchronizers' outputs directly.
  logic        stall_out;
  logic [1:0]  trap_out;
  logic        conflict_out;
  logic        fill_ready_out;
  logic        evict_ready_out;
  logic        evict_valid_out;
  logic        load0_valid_out;
  logic        load1_valid_out;
  logic [31:0] apb_rdata_out;
  logic        apb_ready_out;
  logic        apb_error_out;

  assign is_stall     = stall_out | ~core_rst_n;
  assign tr_trap      = trap_out & {2{core_rst_n}};
  assign tr_conflict  = conflict_out & core_rst_n;
  assign fl_ready     = fill_ready_out & core_rst_n;
  assign ev_req_ready = evict_ready_out & core_rst_n;
  assign ev_valid     = evict_valid_out & core_rst_n;
  assign ld0_valid    = load0_valid_out & core_rst_n;
  assign ld1_valid    = load1_valid_out & core_rst_n;
  assign prdata       = apb_rdata_out & {32{presetn_sync}};
  assign pready       = apb_ready_out & presetn_sync;
  assign pslverr      = apb_error_out & presetn_sync;

  // Form the byte masks
  function automatic logic [7:0] byte_mask(input logic [1:0] size, input logic [2:0] offset);
    logic [7:0] width;
    case (size)
      2'd0:    width = 8'h01;
      2'd1:    width = 8'h03;
      2'd2:    width = 8'h0F;
      default: width = 8'hFF;
    endcase
    return width << offset;
  endfunction

  logic [7:0] slot0_mask;
  logic [7:0] slot1_mask;
  logic       store_slot;

  assign slot0_mask = byte_mask(is0_size, is0_addr[2:0]);
  assign slot1_mask = byte_mask(is1_size, is1_addr[2:0]);
  assign store_slot = is1_valid & is1_store;

  // Bundle control
  logic       taken;
  logic [1:0] slot_taken;
  logic       store_taken;
  logic       miss_effective;
  logic       commit_effective;
  logic       clear;
  logic       live_previous;
  logic       bundle_missed;
  logic [1:0] read_load;
  logic [7:0] read_row0;
  logic [7:0] read_row1;
  logic       delayed_read;
  logic [1:0] delayed_bank;
  logic [7:0] delayed_row;
  logic [1:0] stage_load;
  logic       stage_delayed;
  logic [1:0] stage_size0;
  logic [1:0] stage_size1;
  logic [1:0] stage_signed;
  logic [2:0] stage_offset0;
  logic [2:0] stage_offset1;
  logic [1:0] stage_bank0;
  logic [1:0] stage_bank1;
  logic [1:0] stage_half;
  logic       buffer_full_next;
  logic       urgent_next;

  mou_control #(
    .ARRAY_KB (ARRAY_KB)
  ) u_control (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .slot_valid       ({is1_valid, is0_valid}),
    .slot_store       ({is1_store, is0_store}),
    .slot0_size       (is0_size),
    .slot1_size       (is1_size),
    .slot_signed      ({is1_signed, is0_signed}),
    .slot0_addr       (is0_addr[INDEX_BITS+5:0]),
    .slot1_addr       (is1_addr[INDEX_BITS+5:0]),
    .hw_hit           ({hw1_hit, hw0_hit}),
    .cm_commit        (cm_commit),
    .cm_rollback      (cm_rollback),
    .trap             (trap_out),
    .buffer_full_next (buffer_full_next),
    .urgent_next      (urgent_next),
    .is_stall         (stall_out),
    .taken            (taken),
    .slot_taken       (slot_taken),
    .store_taken      (store_taken),
    .miss_effective   (miss_effective),
    .commit_effective (commit_effective),
    .clear            (clear),
    .live_previous    (live_previous),
    .bundle_missed    (bundle_missed),
    .read_load        (read_load),
    .read_row0        (read_row0),
    .read_row1        (read_row1),
    .delayed_read     (delayed_read),
    .delayed_bank     (delayed_bank),
    .delayed_row      (delayed_row),
    .stage_load       (stage_load),
    .stage_delayed    (stage_delayed),
    .stage_size0      (stage_size0),
    .stage_size1      (stage_size1),
    .stage_signed     (stage_signed),
    .stage_offset0    (stage_offset0),
    .stage_offset1    (stage_offset1),
    .stage_bank0      (stage_bank0),
    .stage_bank1      (stage_bank1),
    .stage_half       (stage_half)
  );

  // Alias registers
  logic       trap_enable;
  logic       conflict_enable;
  logic [1:0] hit_store;
  logic [1:0] hit_load_store;
  logic [1:0] hit_load_load;

  mou_alias #(
    .ENTRIES (ALIAS_ENTRIES)
  ) u_alias (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .slot_valid     ({is1_valid, is0_valid}),
    .slot_store     ({is1_store, is0_store}),
    .slot_set       ({is1_alias_set, is0_alias_set}),
    .slot_check     ({is1_alias_check, is0_alias_check}),
    .slot0_dword    (is0_addr[39:3]),
    .slot1_dword    (is1_addr[39:3]),
    .slot0_mask     (slot0_mask),
    .slot1_mask     (slot1_mask),
    .slot0_num      (is0_alias_num),
    .slot1_num      (is1_alias_num),
    .slot0_base     (is0_alias_base),
    .slot1_base     (is1_alias_base),
    .taken          (taken),
    .clear          (clear),
    .cancel_current (miss_effective),
    .live_previous  (live_previous),
    .trap_enable    (trap_enable),
    .trap           (trap_out),
    .hit_store      (hit_store),
    .hit_load_store (hit_load_store),
    .hit_load_load  (hit_load_load)
  );

  // Registers and crossings
  logic        mode_request;
  logic [1:0]  mode_apb;
  logic        mode_acknowledge;
  logic        snapshot_request;
  logic        snapshot_acknowledge;
  logic [31:0] snapshot_store;
  logic [31:0] snapshot_load_store;
  logic [31:0] snapshot_load_load;
  logic        apb_running;
  logic        core_running;

  mou_core_regs u_core_regs (
    .clk                  (clk),
    .rst_n                (core_rst_n),
    .mode_request         (mode_request),
    .mode_apb             (mode_apb),
    .mode_acknowledge     (mode_acknowledge),
    .snapshot_request     (snapshot_request),
    .snapshot_acknowledge (snapshot_acknowledge),
    .snapshot_store       (snapshot_store),
    .snapshot_load_store  (snapshot_load_store),
    .snapshot_load_load   (snapshot_load_load),
    .hit_store            (hit_store),
    .hit_load_store       (hit_load_store),
    .hit_load_load        (hit_load_load),
    .trap_enable          (trap_enable),
    .conflict_enable      (conflict_enable),
    .apb_running          (apb_running),
    .core_running         (core_running)
  );

  mou_apb u_apb (
    .pclk                 (pclk),
    .presetn_sync         (presetn_sync),
    .psel                 (psel),
    .penable              (penable),
    .pwrite               (pwrite),
    .paddr                (paddr),
    .pwdata               (pwdata),
    .prdata               (apb_rdata_out),
    .pready               (apb_ready_out),
    .pslverr              (apb_error_out),
    .core_running         (core_running),
    .mode_request         (mode_request),
    .mode_apb             (mode_apb),
    .mode_acknowledge     (mode_acknowledge),
    .snapshot_request     (snapshot_request),
    .snapshot_acknowledge (snapshot_acknowledge),
    .snapshot_store       (snapshot_store),
    .snapshot_load_store  (snapshot_load_store),
    .snapshot_load_load   (snapshot_load_load),
    .apb_running          (apb_running)
  );

  // Store buffer
  logic [1:0]            match_found;
  logic [4:0]            match_entry0;
  logic [4:0]            match_entry1;
  logic                  store_written;
  logic [4:0]            store_entry;
  logic                  handoff_ready;
  logic                  handoff_valid;
  logic [4:0]            handoff_entry;
  logic [1:0]            handoff_bank;
  logic [7:0]            handoff_row;
  logic                  handoff_half;
  logic [1:0]            handoff_way;
  logic [1:0]            early_bank;
  logic [7:0]            early_row;
  logic                  early_half;
  logic [1:0]            early_way;
  logic                  drain_free;
  logic [INDEX_BITS-1:0] fill_index;
  logic [1:0]            fill_way;
  logic                  fill_waiting;
  logic                  fill_match;
  logic [INDEX_BITS-1:0] evict_index;
  logic [1:0]            evict_way;
  logic                  evict_waiting;
  logic                  evict_match;
  logic [5:0]            occupancy;

  mou_store_buffer #(
    .ARRAY_KB (ARRAY_KB)
  ) u_store_buffer (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .slot_taken       (slot_taken),
    .store_slot       (store_slot),
    .slot0_dword      (is0_addr[39:3]),
    .slot1_dword      (is1_addr[39:3]),
    .store_taken      (store_taken),
    .hw0_way          (hw0_way),
    .hw1_way          (hw1_way),
    .cm_rollback      (cm_rollback),
    .commit_effective (commit_effective),
    .miss_effective   (miss_effective),
    .conflict_enable  (conflict_enable),
    .match_found      (match_found),
    .match_entry0     (match_entry0),
    .match_entry1     (match_entry1),
    .store_written    (store_written),
    .store_entry      (store_entry),
    .handoff_ready    (handoff_ready),
    .handoff_valid    (handoff_valid),
    .handoff_entry    (handoff_entry),
    .handoff_bank     (handoff_bank),
    .handoff_row      (handoff_row),
    .handoff_half     (handoff_half),
    .handoff_way      (handoff_way),
    .early_bank       (early_bank),
    .early_row        (early_row),
    .early_half       (early_half),
    .early_way        (early_way),
    .drain_free       (drain_free),
    .fill_index       (fill_index),
    .fill_way         (fill_way),
    .fill_waiting     (fill_waiting),
    .fill_match       (fill_match),
    .evict_index      (evict_index),
    .evict_way        (evict_way),
    .evict_waiting    (evict_waiting),
    .evict_match      (evict_match),
    .occupancy        (occupancy),
    .buffer_full_next (buffer_full_next),
    .tr_conflict      (conflict_out)
  );

  // Store data copies
  logic [63:0] forward_data0;
  logic [7:0]  forward_mask0;
  logic [63:0] forward_data1;
  logic [7:0]  forward_mask1;
  logic [63:0] drain_row_data;
  logic [7:0]  drain_row_mask;

  mou_store_data #(
    .LOW_POWER (LOW_POWER)
  ) u_store_data (
    .clk           (clk),
    .test_enable   (scan_en),
    .rst_n         (core_rst_n),
    .store_slot    (store_slot),
    .sd_data       (sd_data),
    .store_offset  (store_slot ? is1_addr[2:0] : is0_addr[2:0]),
    .store_mask    (store_slot ? slot1_mask : slot0_mask),
    .store_written (store_written),
    .store_entry   (store_entry),
    .store_drop    (cm_rollback | miss_effective),
    .match_found   (match_found),
    .match_entry0  (match_entry0),
    .match_entry1  (match_entry1),
    .slot0_data    (forward_data0),
    .slot0_mask    (forward_mask0),
    .slot1_data    (forward_data1),
    .slot1_mask    (forward_mask1),
    .drain_read    (handoff_valid),
    .drain_entry   (handoff_entry),
    .drain_data    (drain_row_data),
    .drain_mask    (drain_row_mask)
  );

  // Drain
  logic                       drain_read_request;
  logic [15:0]                drain_read_claim;
  logic [7:0]                 drain_read_row;
  logic                       drain_read_grant;
  logic                       drain_write_request;
  logic [15:0]                drain_write_claim;
  logic [7:0]                 drain_write_row;
  logic [WORD_BITS-1:0]       drain_write_data;
  logic                       drain_write_grant;
  logic [15:0][WORD_BITS-1:0] array_data;

  mou_drain #(
    .ARRAY_KB (ARRAY_KB)
  ) u_drain (
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .handoff_ready       (handoff_ready),
    .handoff_valid       (handoff_valid),
    .handoff_bank        (handoff_bank),
    .handoff_row         (handoff_row),
    .handoff_half        (handoff_half),
    .handoff_way         (handoff_way),
    .early_bank          (early_bank),
    .early_row           (early_row),
    .early_half          (early_half),
    .early_way           (early_way),
    .row_data            (drain_row_data),
    .row_mask            (drain_row_mask),
    .drain_read_request  (drain_read_request),
    .drain_read_claim    (drain_read_claim),
    .drain_read_row      (drain_read_row),
    .drain_read_grant    (drain_read_grant),
    .array_data          (array_data),
    .drain_write_request (drain_write_request),
    .drain_write_claim   (drain_write_claim),
    .drain_write_row     (drain_write_row),
    .drain_write_data    (drain_write_data),
    .drain_write_grant   (drain_write_grant),
    .drain_free          (drain_free)
  );

  // Line fill and eviction
  logic                   fill_request;
  logic                   fill_write;
  logic [15:0]            fill_claim;
  logic [7:0]             fill_row;
  logic [2*WORD_BITS-1:0] fill_data;
  logic                   fill_grant;
  logic                   evict_request;
  logic [15:0]            evict_claim;
  logic [7:0]             evict_row;
  logic                   evict_grant;

  mou_fill #(
    .ARRAY_KB (ARRAY_KB)
  ) u_fill (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .fl_valid     (fl_valid),
    .fl_index     (fl_index),
    .fl_way       (fl_way),
    .fl_beat      (fl_beat),
    .fl_data      (fl_data),
    .fl_ready     (fill_ready_out),
    .fill_request (fill_request),
    .fill_write   (fill_write),
    .fill_claim   (fill_claim),
    .fill_way     (fill_way),
    .fill_row     (fill_row),
    .fill_data    (fill_data),
    .fill_grant   (fill_grant),
    .array_data   (array_data),
    .fill_index   (fill_index),
    .fill_waiting (fill_waiting),
    .fill_match   (fill_match)
  );

  mou_evict #(
    .ARRAY_KB (ARRAY_KB)
  ) u_evict (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .ev_req_valid  (ev_req_valid),
    .ev_req_index  (ev_req_index),
    .ev_req_way    (ev_req_way),
    .ev_req_ready  (evict_ready_out),
    .ev_valid      (evict_valid_out),
    .ev_beat       (ev_beat),
    .ev_data       (ev_data),
    .ev_ready      (ev_ready),
    .evict_request (evict_request),
    .evict_claim   (evict_claim),
    .evict_row     (evict_row),
    .evict_grant   (evict_grant),
    .array_data    (array_data),
    .evict_index   (evict_index),
    .evict_way     (evict_way),
    .evict_waiting (evict_waiting),
    .evict_match   (evict_match)
  );

  // Bank arbitration and data array
  logic [15:0]                macro_enable;
  logic [15:0]                macro_write;
  logic [15:0][7:0]           macro_address;
  logic [15:0][WORD_BITS-1:0] macro_write_data;

  mou_bank_arbiter #(
    .ARRAY_KB (ARRAY_KB)
  ) u_arbiter (
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .read_load           (read_load),
    .read_bank0          (stage_bank0),
    .read_bank1          (stage_bank1),
    .read_row0           (read_row0),
    .read_row1           (read_row1),
    .delayed_read        (delayed_read),
    .delayed_bank        (delayed_bank),
    .delayed_row         (delayed_row),
    .drain_write_request (drain_write_request),
    .drain_write_claim   (drain_write_claim),
    .drain_write_row     (drain_write_row),
    .drain_write_data    (drain_write_data),
    .drain_read_request  (drain_read_request),
    .drain_read_claim    (drain_read_claim),
    .drain_read_row      (drain_read_row),
    .fill_request        (fill_request),
    .fill_claim          (fill_claim),
    .fill_row            (fill_row),
    .fill_write          (fill_write),
    .fill_data           (fill_data),
    .evict_request       (evict_request),
    .evict_claim         (evict_claim),
    .evict_row           (evict_row),
    .occupancy           (occupancy),
    .drain_write_grant   (drain_write_grant),
    .drain_read_grant    (drain_read_grant),
    .fill_grant          (fill_grant),
    .evict_grant         (evict_grant),
    .urgent_next         (urgent_next),
    .macro_enable        (macro_enable),
    .macro_write         (macro_write),
    .macro_address       (macro_address),
    .macro_write_data    (macro_write_data)
  );

  mou_data_array #(
    .ARRAY_KB  (ARRAY_KB),
    .LOW_POWER (LOW_POWER)
  ) u_array (
    .clk         (clk),
    .test_enable (scan_en),
    .enable      (macro_enable),
    .write       (macro_write),
    .address     (macro_address),
    .write_data  (macro_write_data),
    .read_data   (array_data)
  );

  // Load pipeline
  mou_load_pipe #(
    .ARRAY_KB (ARRAY_KB)
  ) u_load_pipe (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .stage_load    (stage_load),
    .stage_delayed (stage_delayed),
    .stage_size0   (stage_size0),
    .stage_size1   (stage_size1),
    .stage_signed  (stage_signed),
    .stage_offset0 (stage_offset0),
    .stage_offset1 (stage_offset1),
    .stage_bank0   (stage_bank0),
    .stage_bank1   (stage_bank1),
    .stage_half    (stage_half),
    .bundle_missed (bundle_missed),
    .hw0_way       (hw0_way),
    .hw1_way       (hw1_way),
    .slot0_data    (forward_data0),
    .slot0_mask    (forward_mask0),
    .slot1_data    (forward_data1),
    .slot1_mask    (forward_mask1),
    .array_data    (array_data),
    .ld0_valid     (load0_valid_out),
    .ld0_miss      (ld0_miss),
    .ld0_data      (ld0_data),
    .ld1_valid     (load1_valid_out),
    .ld1_miss      (ld1_miss),
    .ld1_data      (ld1_data)
  );

endmodule
