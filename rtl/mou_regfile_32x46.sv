// Store-data macro wrapper

module mou_regfile_32x46 #(
  parameter bit GATED = 1'b0
) (
  input  logic        clk,
  input  logic        test_enable,
  input  logic        read_enable,
  input  logic [4:0]  read_address,
  output logic [45:0] read_data,
  input  logic        write_enable,
  input  logic [4:0]  write_address,
  input  logic [45:0] write_data
);

  // Stop each port's clock in cycles without an access on it
  logic read_clk;
  logic write_clk;

  if (GATED) begin : g_gated
    mou_clock_gate u_read_gate (
      .clk         (clk),
      .enable      (read_enable),
      .test_enable (test_enable),
      .gated_clk   (read_clk)
    );

    mou_clock_gate u_write_gate (
      .clk         (clk),
      .enable      (write_enable),
      .test_enable (test_enable),
      .gated_clk   (write_clk)
    );
  end else begin : g_free
    assign read_clk  = clk;
    assign write_clk = clk;
  end

  fakeregfile_32x46 u_macro (
    .rclk      (read_clk),
    .wclk      (write_clk),
    .ren_in    (read_enable),
    .raddr_in  (read_address),
    .rdata_out (read_data),
    .wen_in    (write_enable),
    .waddr_in  (write_address),
    .wdata_in  (write_data),
    .wmask_in  ({46{1'b1}})
  );

endmodule
