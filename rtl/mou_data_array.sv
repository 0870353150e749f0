// Data array macros

module mou_data_array #(
  parameter  int unsigned ARRAY_KB  = 32,
  parameter  bit          LOW_POWER = 1'b0,
  localparam int unsigned WORD_BITS = 2 * ARRAY_KB
) (
  input  logic                       clk,
  input  logic                       test_enable,
  input  logic [15:0]                enable,
  input  logic [15:0]                write,
  input  logic [15:0][7:0]           address,
  input  logic [15:0][WORD_BITS-1:0] write_data,
  output logic [15:0][WORD_BITS-1:0] read_data
);

  // Macro m = 4 * bank + way
  // Only one of the two way loops has a count, so the 32 KB array keeps its
  // instance names and the 64 KB one takes the 128-bit macros. In the
  // low-power revision each 32 KB macro's clock runs only when it is enabled.
  for (genvar b = 0; b < 4; b++) begin : g_bank
    for (genvar w = 0; w < (ARRAY_KB == 32 ? 4 : 0); w++) begin : g_way
      mou_sram_256x64 #(
        .GATED (LOW_POWER)
      ) u_ram (
        .clk         (clk),
        .test_enable (test_enable),
        .enable      (enable[b*4+w]),
        .write       (write[b*4+w]),
        .address     (address[b*4+w]),
        .write_data  (write_data[b*4+w]),
        .read_data   (read_data[b*4+w])
      );
    end

    for (genvar w = 0; w < (ARRAY_KB == 64 ? 4 : 0); w++) begin : g_way_wide
      mou_sram_256x128 u_ram (
        .clk        (clk),
        .enable     (enable[b*4+w]),
        .write      (write[b*4+w]),
        .address    (address[b*4+w]),
        .write_data (write_data[b*4+w]),
        .read_data  (read_data[b*4+w])
      );
    end
  end

endmodule
