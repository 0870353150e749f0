// Data array macro wrapper

module mou_sram_256x64 #(
  parameter bit GATED = 1'b0
) (
  input  logic        clk,
  input  logic        test_enable,
  input  logic        enable,
  input  logic        write,
  input  logic [7:0]  address,
  input  logic [63:0] write_data,
  output logic [63:0] read_data
);

  // Stop the macro clock in cycles without a read or write
  logic macro_clk;

  if (GATED) begin : g_gated
    mou_clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (enable),
      .test_enable (test_enable),
      .gated_clk   (macro_clk)
    );
  end else begin : g_free
    assign macro_clk = clk;
  end

  fakeram_256x64 u_macro (
    .clk     (macro_clk),
    .ce_in   (enable),
    .we_in   (write),
    .addr_in (address),
    .wd_in   (write_data),
    .rd_out  (read_data)
  );

endmodule
