// Core side of the register crossings

module mou_core_regs (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        mode_request,
  input  logic [1:0]  mode_apb,
  output logic        mode_acknowledge,
  input  logic        snapshot_request,
  output logic        snapshot_acknowledge,
  output logic [31:0] snapshot_store,
  output logic [31:0] snapshot_load_store,
  output logic [31:0] snapshot_load_load,
  input  logic [1:0]  hit_store,
  input  logic [1:0]  hit_load_store,
  input  logic [1:0]  hit_load_load,
  output logic        trap_enable,
  output logic        conflict_enable,
  input  logic        apb_running,
  output logic        core_running
);

  // Synchronize the APB side
  logic mode_request_sync;
  logic snapshot_request_sync;
  logic apb_running_sync;

  mou_sync u_mode_request_sync (
    .clk      (clk),
    .data_in  (mode_request),
    .data_out (mode_request_sync)
  );

  mou_sync u_snapshot_request_sync (
    .clk      (clk),
    .data_in  (snapshot_request),
    .data_out (snapshot_request_sync)
  );

  mou_sync u_apb_running_sync (
    .clk      (clk),
    .data_in  (apb_running),
    .data_out (apb_running_sync)
  );

  // Report the core reset state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      core_running <= 1'b0;
    end else begin
      core_running <= 1'b1;
    end
  end

  // Answer every request toggle
  // The acknowledges follow their requests in reset as well, so a request
  // that arrives during either reset is answered without a load and none is
  // left pending when the reset ends.
  always_ff @(posedge clk) begin
    mode_acknowledge     <= mode_request_sync;
    snapshot_acknowledge <= snapshot_request_sync;
  end

  // Load the core copy of MODE
  // The copy also returns to its reset value while the APB side is in reset.
  always_ff @(posedge clk) begin
    if (!rst_n || !apb_running_sync) begin
      trap_enable     <= 1'b1;
      conflict_enable <= 1'b1;
    end else if (mode_request_sync != mode_acknowledge) begin
      trap_enable     <= mode_apb[0];
      conflict_enable <= mode_apb[1];
    end
  end

  // Count class hits
  logic [1:0]  hit_store_q;
  logic [1:0]  hit_load_store_q;
  logic [1:0]  hit_load_load_q;
  logic [31:0] count_store;
  logic [31:0] count_load_store;
  logic [31:0] count_load_load;

  function automatic logic [31:0] pair_count(input logic [1:0] bits);
    return {30'd0, bits[1] & bits[0], bits[1] ^ bits[0]};
  endfunction

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hit_store_q      <= '0;
      hit_load_store_q <= '0;
      hit_load_load_q  <= '0;
      count_store      <= '0;
      count_load_store <= '0;
      count_load_load  <= '0;
    end else begin
      hit_store_q      <= hit_store;
      hit_load_store_q <= hit_load_store;
      hit_load_load_q  <= hit_load_load;
      count_store      <= count_store + pair_count(hit_store_q);
      count_load_store <= count_load_store + pair_count(hit_load_store_q);
      count_load_load  <= count_load_load + pair_count(hit_load_load_q);
    end
  end

  // Take a snapshot on each request
  always_ff @(posedge clk) begin
    if (snapshot_request_sync != snapshot_acknowledge) begin
      snapshot_store      <= count_store;
      snapshot_load_store <= count_load_store;
      snapshot_load_load  <= count_load_load;
    end
  end

endmodule
