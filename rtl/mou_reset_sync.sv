// Reset synchronizer

module mou_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic scan_mode,
  output logic rst_n_out
);

  logic stage1_q;
  logic stage2_q;

  always_ff @(posedge clk) begin
    stage1_q <= rst_n_in;
    stage2_q <= stage1_q;
  end

  // Bypass in test mode
  assign rst_n_out = scan_mode ? rst_n_in : stage2_q;

endmodule
