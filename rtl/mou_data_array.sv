// Data array macros

module mou_data_array (
  input  logic             clk,
  input  logic [15:0]      enable,
  input  logic [15:0]      write,
  input  logic [15:0][7:0] address,
  input  logic [15:0][63:0] write_data,
  output logic [15:0][63:0] read_data
);

  // Macro m = 4 * bank + way
  for (genvar b = 0; b < 4; b++) begin : g_bank
    for (genvar w = 0; w < 4; w++) begin : g_way
      mou_sram_256x64 u_ram (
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
