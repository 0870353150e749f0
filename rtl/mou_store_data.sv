// Store data copies

module mou_store_data #(
  parameter bit LOW_POWER = 1'b0
) (
  input  logic        clk,
  input  logic        test_enable,
  input  logic        rst_n,
  input  logic        store_slot,
  input  logic [63:0] sd_data,
  input  logic [2:0]  store_offset,
  input  logic [7:0]  store_mask,
  input  logic        store_written,
  input  logic [4:0]  store_entry,
  input  logic        store_drop,
  input  logic [1:0]  match_found,
  input  logic [4:0]  match_entry0,
  input  logic [4:0]  match_entry1,
  output logic [63:0] slot0_data,
  output logic [7:0]  slot0_mask,
  output logic [63:0] slot1_data,
  output logic [7:0]  slot1_mask,
  input  logic        drain_read,
  input  logic [4:0]  drain_entry,
  output logic [63:0] drain_data,
  output logic [7:0]  drain_mask
);

  localparam int COPIES = 3;

  // Register the store as it arrives
  logic [63:0] first_data_q;
  logic [2:0]  first_offset_q;
  logic [7:0]  first_mask_q;
  logic        first_slot_q;

  always_ff @(posedge clk) begin
    first_data_q   <= sd_data;
    first_offset_q <= store_offset;
    first_mask_q   <= store_mask;
    first_slot_q   <= store_slot;
  end

  // Cancel the row write of a store dropped in t+1
  logic        second_valid_q;
  logic [4:0]  second_entry_q;
  logic [63:0] second_data_q;
  logic [7:0]  second_mask_q;
  logic        second_slot_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      second_valid_q <= 1'b0;
    end else begin
      second_valid_q <= store_written & ~store_drop;
    end
  end

  // Shift the store into its byte lanes
  always_ff @(posedge clk) begin
    second_entry_q <= store_entry;
    second_data_q  <= first_data_q << {first_offset_q, 3'b000};
    second_mask_q  <= first_mask_q;
    second_slot_q  <= first_slot_q;
  end

  // Read ports of the three copies
  logic [COPIES-1:0] read_enable;
  logic [4:0]        read_entry [COPIES];
  logic [71:0]       read_row   [COPIES];

  assign read_enable   = {drain_read, match_found};
  assign read_entry[0] = match_entry0;
  assign read_entry[1] = match_entry1;
  assign read_entry[2] = drain_entry;

  // Merge the store over its older row
  logic [71:0] older_row;
  logic [63:0] merged_data;
  logic [7:0]  merged_mask;
  logic [71:0] write_row;

  assign older_row = second_slot_q ? read_row[1] : read_row[0];

  for (genvar b = 0; b < 8; b++) begin : g_merge
    assign merged_data[b*8 +: 8] = second_mask_q[b] ? second_data_q[b*8 +: 8] : older_row[b*8 +: 8];
  end

  assign merged_mask = second_mask_q | older_row[71:64];
  assign write_row   = {merged_mask, merged_data};

  // Keep the last row written for reads in the same cycle
  logic        write_valid_q;
  logic [4:0]  write_entry_q;
  logic [71:0] write_row_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_valid_q <= 1'b0;
    end else begin
      write_valid_q <= second_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    if (second_valid_q) begin
      write_entry_q <= second_entry_q;
      write_row_q   <= write_row;
    end
  end

  // Instance the copies
  for (genvar c = 0; c < COPIES; c++) begin : g_copy
    logic [45:0] low_data;
    logic [45:0] high_data;
    logic        found_q;
    logic [4:0]  entry_q;
    logic        bypass;
    logic [71:0] macro_row;
    logic [71:0] row;

    mou_regfile_32x46 #(
      .GATED (LOW_POWER)
    ) u_low (
      .clk           (clk),
      .test_enable   (test_enable),
      .read_enable   (read_enable[c]),
      .read_address  (read_entry[c]),
      .read_data     (low_data),
      .write_enable  (second_valid_q),
      .write_address (second_entry_q),
      .write_data    (write_row[45:0])
    );

    mou_regfile_32x46 #(
      .GATED (LOW_POWER)
    ) u_high (
      .clk           (clk),
      .test_enable   (test_enable),
      .read_enable   (read_enable[c]),
      .read_address  (read_entry[c]),
      .read_data     (high_data),
      .write_enable  (second_valid_q),
      .write_address (second_entry_q),
      .write_data    ({20'd0, write_row[71:46]})
    );

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        found_q <= 1'b0;
      end else begin
        found_q <= read_enable[c];
      end
    end

    always_ff @(posedge clk) begin
      entry_q <= read_entry[c];
    end

    // Give an empty mask without a read, since only masked bytes are used
    assign bypass      = write_valid_q & (write_entry_q == entry_q);
    assign macro_row   = {high_data[25:0], low_data};
    assign row         = bypass ? write_row_q : macro_row;
    assign read_row[c] = {row[71:64] & {8{found_q}}, row[63:0]};
  end

  assign slot0_data = read_row[0][63:0];
  assign slot0_mask = read_row[0][71:64];
  assign slot1_data = read_row[1][63:0];
  assign slot1_mask = read_row[1][71:64];
  assign drain_data = read_row[2][63:0];
  assign drain_mask = read_row[2][71:64];

endmodule
