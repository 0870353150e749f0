// Bundle control

module mou_control #(
  parameter  int unsigned ARRAY_KB   = 32,
  localparam int unsigned INDEX_BITS = $clog2(ARRAY_KB * 4)
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [1:0]  slot_valid,
  input  logic [1:0]  slot_store,
  input  logic [1:0]  slot0_size,
  input  logic [1:0]  slot1_size,
  input  logic [1:0]  slot_signed,
  input  logic [INDEX_BITS+5:0] slot0_addr,
  input  logic [INDEX_BITS+5:0] slot1_addr,
  input  logic [1:0]  hw_hit,
  input  logic        cm_commit,
  input  logic        cm_rollback,
  input  logic [1:0]  trap,
  input  logic        buffer_full_next,
  input  logic        urgent_next,
  output logic        is_stall,
  output logic        taken,
  output logic [1:0]  slot_taken,
  output logic        store_taken,
  output logic        miss_effective,
  output logic        commit_effective,
  output logic        clear,
  output logic        live_previous,
  output logic        bundle_missed,
  output logic [1:0]  read_load,
  output logic [7:0]  read_row0,
  output logic [7:0]  read_row1,
  output logic        delayed_read,
  output logic [1:0]  delayed_bank,
  output logic [7:0]  delayed_row,
  output logic [1:0]  stage_load,
  output logic        stage_delayed,
  output logic [1:0]  stage_size0,
  output logic [1:0]  stage_size1,
  output logic [1:0]  stage_signed,
  output logic [2:0]  stage_offset0,
  output logic [2:0]  stage_offset1,
  output logic [1:0]  stage_bank0,
  output logic [1:0]  stage_bank1,
  output logic [1:0]  stage_half
);

  // Take the bundle
  assign taken       = ~is_stall & (|slot_valid);
  assign slot_taken  = slot_valid & {2{~is_stall}};
  assign store_taken = |(slot_taken & slot_store);

  // Detect a load pair on one bank
  logic same_bank_pair;

  assign same_bank_pair = (slot_taken == 2'b11)
                        & (slot_store == 2'b00)
                        & (slot0_addr[4:3] == slot1_addr[4:3]);

  // Register the bundle taken in t
  logic [1:0] bundle_valid_q;
  logic       bundle_live_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bundle_valid_q <= '0;
      bundle_live_q  <= 1'b0;
      stage_load     <= '0;
      stage_delayed  <= 1'b0;
    end else begin
      bundle_valid_q <= slot_taken;
      bundle_live_q  <= taken & ~miss_effective;
      stage_load     <= slot_taken & ~slot_store;
      stage_delayed  <= same_bank_pair;
    end
  end

  always_ff @(posedge clk) begin
    stage_size0   <= slot0_size;
    stage_size1   <= slot1_size;
    stage_signed  <= slot_signed;
    stage_offset0 <= slot0_addr[2:0];
    stage_offset1 <= slot1_addr[2:0];
    stage_bank0   <= slot0_addr[4:3];
    stage_bank1   <= slot1_addr[4:3];
    read_row0     <= slot0_addr[INDEX_BITS+5 -: 8];
    read_row1     <= slot1_addr[INDEX_BITS+5 -: 8];
  end

  // Register the half of each load's row, where a row holds two doublewords
  if (ARRAY_KB == 64) begin : g_wide
    logic [1:0] half_q;

    always_ff @(posedge clk) begin
      half_q <= {slot1_addr[5], slot0_addr[5]};
    end

    assign stage_half = half_q;
  end else begin : g_narrow
    assign stage_half = '0;
  end

  // Give the trap path a live flag of its own, away from the loads of the miss logic
  logic trap_live_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      trap_live_q <= 1'b0;
    end else begin
      trap_live_q <= taken & ~miss_effective;
    end
  end

  assign live_previous = trap_live_q;

  // Resolve the tag result of the previous bundle
  // hw_hit and cm_ arrive late, so these terms only feed flop enables and
  // selects in the units that use them.
  logic any_miss;

  assign any_miss         = |(bundle_valid_q & ~hw_hit);
  assign miss_effective   = bundle_live_q & any_miss & ~cm_rollback;
  assign commit_effective = cm_commit & ~cm_rollback & ~(|trap) & ~miss_effective;
  assign clear            = commit_effective | cm_rollback;
  assign bundle_missed    = ~bundle_live_q | any_miss;

  // Read the banks of live loads
  // A cancelled bundle answers with a miss, so its loads leave the banks free.
  assign read_load[0] = stage_load[0] & bundle_live_q;
  assign read_load[1] = stage_load[1] & bundle_live_q & ~stage_delayed;

  // Hold the second load of a same-bank pair
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      delayed_read <= 1'b0;
    end else begin
      delayed_read <= stage_load[1] & bundle_live_q & stage_delayed;
    end
  end

  always_ff @(posedge clk) begin
    delayed_bank <= stage_bank1;
    delayed_row  <= read_row1;
  end

  // Raise the stall for the next cycle
  logic reset_hold_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_hold_q <= 1'b1;
      is_stall     <= 1'b1;
    end else begin
      reset_hold_q <= 1'b0;
      is_stall     <= reset_hold_q | same_bank_pair | buffer_full_next | urgent_next;
    end
  end

endmodule
