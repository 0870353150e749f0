// Read-data rule of the strict macro models

module xmodel_models_tb;

  int errors = 0;

  // Report one check as it runs
  task automatic check(string name, logic ok);
    if (ok === 1'b1) begin
      $display("model test: %s: ok", name);
    end else begin
      errors++;
      $display("model test: %s: FAIL", name);
    end
  endtask

  // Data array macro
  logic [63:0] ram_read;
  logic [7:0]  ram_address;
  logic        ram_write;
  logic [63:0] ram_write_data;
  logic        ram_clk = 1'b0;
  logic        ram_enable;

  fakeram_256x64 u_ram (
    .rd_out  (ram_read),
    .addr_in (ram_address),
    .we_in   (ram_write),
    .wd_in   (ram_write_data),
    .clk     (ram_clk),
    .ce_in   (ram_enable)
  );

  task automatic ram_edge(logic enable, logic write, logic [7:0] address, logic [63:0] data);
    ram_enable     = enable;
    ram_write      = write;
    ram_address    = address;
    ram_write_data = data;
    #1 ram_clk = 1'b1;
    #1 ram_clk = 1'b0;
  endtask

  // Store-data macro, with the two clocks driven apart
  logic [45:0] file_read;
  logic [4:0]  file_read_address;
  logic        file_read_enable;
  logic [45:0] file_write_data;
  logic [4:0]  file_write_address;
  logic        file_write_enable;
  logic [45:0] file_write_mask;
  logic        file_read_clk = 1'b0;
  logic        file_write_clk = 1'b0;

  fakeregfile_32x46 u_file (
    .rdata_out (file_read),
    .raddr_in  (file_read_address),
    .ren_in    (file_read_enable),
    .wdata_in  (file_write_data),
    .waddr_in  (file_write_address),
    .wen_in    (file_write_enable),
    .wmask_in  (file_write_mask),
    .rclk      (file_read_clk),
    .wclk      (file_write_clk)
  );

  task automatic file_write(logic enable, logic [4:0] address, logic [45:0] data, logic [45:0] mask);
    file_write_enable  = enable;
    file_write_address = address;
    file_write_data    = data;
    file_write_mask    = mask;
    #1 file_write_clk = 1'b1;
    #1 file_write_clk = 1'b0;
  endtask

  task automatic file_read_edge(logic enable, logic [4:0] address);
    file_read_enable  = enable;
    file_read_address = address;
    #1 file_read_clk = 1'b1;
    #1 file_read_clk = 1'b0;
  endtask

  localparam logic [63:0] ROW_A = 64'h0123_4567_89ab_cdef;
  localparam logic [63:0] ROW_B = 64'hfedc_ba98_7654_3210;
  localparam logic [45:0] ENTRY_A = 46'h2a5a_1234_5678;
  localparam logic [45:0] ENTRY_B = 46'h15a5_8765_4321;
  localparam logic [45:0] LOW_HALF = 46'h0000_007f_ffff;

  initial begin
    // Data array macro: write, read, idle, read
    ram_edge(1'b1, 1'b1, 8'd5, ROW_A);
    check("ram: a write edge leaves the read data unknown", ram_read === {64{1'bx}});
    ram_edge(1'b1, 1'b0, 8'd5, '0);
    check("ram: a read gives the row in the next cycle", ram_read === ROW_A);
    ram_edge(1'b0, 1'b0, 8'd5, '0);
    check("ram: an idle edge leaves the read data unknown", ram_read === {64{1'bx}});
    ram_edge(1'b1, 1'b0, 8'd5, '0);
    check("ram: a second read gives the row again", ram_read === ROW_A);

    // Data array macro: unknown enable
    ram_edge(1'bx, 1'b1, 8'd5, ROW_B);
    check("ram: an unknown enable leaves the read data unknown", ram_read === {64{1'bx}});
    ram_edge(1'b1, 1'b0, 8'd5, '0);
    check("ram: an unknown enable writes nothing", ram_read === ROW_A);
    ram_edge(1'b1, 1'b1, 8'd5, ROW_B);
    check("ram: a write after a read leaves the read data unknown", ram_read === {64{1'bx}});
    ram_edge(1'b1, 1'b0, 8'd5, '0);
    check("ram: the read after a write gives the new row", ram_read === ROW_B);

    // Store-data macro: write, read, write alone, idle read edge, read
    file_write(1'b1, 5'd3, ENTRY_A, {46{1'b1}});
    file_read_edge(1'b1, 5'd3);
    check("regfile: a read gives the entry in the next cycle", file_read === ENTRY_A);
    file_write(1'b1, 5'd4, ENTRY_B, {46{1'b1}});
    check("regfile: a write-clock edge keeps the read data", file_read === ENTRY_A);
    file_read_edge(1'b0, 5'd3);
    check("regfile: an idle read edge leaves the read data unknown", file_read === {46{1'bx}});
    file_read_edge(1'b1, 5'd3);
    check("regfile: a second read gives the entry again", file_read === ENTRY_A);

    // Store-data macro: unknown enable and masked write
    file_read_edge(1'bx, 5'd3);
    check("regfile: an unknown read enable leaves the read data unknown", file_read === {46{1'bx}});
    file_write(1'b1, 5'd3, ENTRY_B, LOW_HALF);
    file_read_edge(1'b1, 5'd3);
    check("regfile: a masked write changes only its bits",
          file_read === ((ENTRY_A & ~LOW_HALF) | (ENTRY_B & LOW_HALF)));

    if (errors == 0) begin
      $display("MODEL TEST PASS");
    end else begin
      $display("MODEL TEST FAIL");
      $error("%0d model checks failed", errors);
    end
    $finish;
  end

endmodule
