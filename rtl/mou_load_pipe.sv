// Load pipeline

module mou_load_pipe #(
  parameter  int unsigned ARRAY_KB  = 32,
  localparam int unsigned WORD_BITS = 2 * ARRAY_KB
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic [1:0]        stage_load,
  input  logic              stage_delayed,
  input  logic [1:0]        stage_size0,
  input  logic [1:0]        stage_size1,
  input  logic [1:0]        stage_signed,
  input  logic [2:0]        stage_offset0,
  input  logic [2:0]        stage_offset1,
  input  logic [1:0]        stage_bank0,
  input  logic [1:0]        stage_bank1,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [1:0]        stage_half,
  // verilator lint_on UNUSEDSIGNAL
  input  logic              bundle_missed,
  input  logic [1:0]        hw0_way,
  input  logic [1:0]        hw1_way,
  input  logic [63:0]       slot0_data,
  input  logic [7:0]        slot0_mask,
  input  logic [63:0]       slot1_data,
  input  logic [7:0]        slot1_mask,
  input  logic [15:0][WORD_BITS-1:0] array_data,
  output logic              ld0_valid,
  output logic              ld0_miss,
  output logic [63:0]       ld0_data,
  output logic              ld1_valid,
  output logic              ld1_miss,
  output logic [63:0]       ld1_data
);

  // Gather the slot fields
  logic [1:0] stage_size   [2];
  logic [2:0] stage_offset [2];
  logic [1:0] stage_bank   [2];
  logic [1:0] hw_way       [2];
  logic [63:0] forward_data [2];
  logic [7:0]  forward_mask [2];

  assign stage_size[0]   = stage_size0;
  assign stage_size[1]   = stage_size1;
  assign stage_offset[0] = stage_offset0;
  assign stage_offset[1] = stage_offset1;
  assign stage_bank[0]   = stage_bank0;
  assign stage_bank[1]   = stage_bank1;
  assign hw_way[0]       = hw0_way;
  assign hw_way[1]       = hw1_way;
  assign forward_data[0] = slot0_data;
  assign forward_data[1] = slot1_data;
  assign forward_mask[0] = slot0_mask;
  assign forward_mask[1] = slot1_mask;

  // Carry the loads from t+2 to t+4
  logic [1:0] valid2_q;
  logic [1:0] valid3_q;
  logic [1:0] valid4_q;
  logic       miss2_q;
  logic       miss3_q;
  logic       miss4_q;
  logic       delayed2_q;
  logic       delayed3_q;
  logic       delayed4_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid2_q   <= '0;
      valid3_q   <= '0;
      valid4_q   <= '0;
      delayed2_q <= 1'b0;
      delayed3_q <= 1'b0;
      delayed4_q <= 1'b0;
    end else begin
      valid2_q   <= stage_load;
      valid3_q   <= valid2_q;
      valid4_q   <= valid3_q;
      delayed2_q <= stage_load[1] & stage_delayed;
      delayed3_q <= delayed2_q;
      delayed4_q <= delayed3_q;
    end
  end

  always_ff @(posedge clk) begin
    miss2_q <= bundle_missed;
    miss3_q <= miss2_q;
    miss4_q <= miss3_q;
  end

  // Per slot datapath
  for (genvar s = 0; s < 2; s++) begin : g_slot
    logic [1:0]  size2_q;
    logic [1:0]  size3_q;
    logic        signed2_q;
    logic        signed3_q;
    logic [2:0]  offset2_q;
    logic [2:0]  offset3_q;
    logic [3:0]  macro2_q;
    logic [63:0] array_q;
    logic [63:0] forward_data_q;
    logic [7:0]  forward_mask_q;
    logic [63:0] result_q;

    always_ff @(posedge clk) begin
      size2_q   <= stage_size[s];
      size3_q   <= size2_q;
      signed2_q <= stage_signed[s];
      signed3_q <= signed2_q;
      offset2_q <= stage_offset[s];
      offset3_q <= offset2_q;
      macro2_q  <= {stage_bank[s], hw_way[s]};
    end

    // Select the way, a cycle later for the delayed load
    logic       late_align;
    logic       array_load;
    logic [3:0] macro;
    logic [1:0] size;
    logic       is_signed;
    logic [2:0] offset;

    // The align controls are picked a cycle ahead, so that the delayed
    // flag does not reach the shifter selects.
    if (s == 1) begin : g_delayed
      logic [1:0] align_size_q;
      logic       align_signed_q;
      logic [2:0] align_offset_q;
      logic [3:0] macro3_q;

      always_ff @(posedge clk) begin
        align_size_q   <= delayed3_q ? size3_q   : size2_q;
        align_signed_q <= delayed3_q ? signed3_q : signed2_q;
        align_offset_q <= delayed3_q ? offset3_q : offset2_q;
        macro3_q       <= macro2_q;
      end

      assign late_align = delayed4_q;
      assign array_load = delayed3_q | (valid2_q[s] & ~delayed2_q);
      assign macro      = delayed3_q ? macro3_q : macro2_q;
      assign size       = align_size_q;
      assign is_signed  = align_signed_q;
      assign offset     = align_offset_q;
    end else begin : g_direct
      assign late_align = 1'b0;
      assign array_load = valid2_q[s];
      assign macro      = macro2_q;
      assign size       = size3_q;
      assign is_signed  = signed3_q;
      assign offset     = offset3_q;
    end

    // Cut each row to the doubleword of the load, ahead of the way select
    logic [15:0][63:0] array_dword;

    if (ARRAY_KB == 64) begin : g_wide
      logic half2_q;
      logic half;

      always_ff @(posedge clk) begin
        half2_q <= stage_half[s];
      end

      if (s == 1) begin : g_delayed
        logic half3_q;

        always_ff @(posedge clk) begin
          half3_q <= half2_q;
        end

        assign half = delayed3_q ? half3_q : half2_q;
      end else begin : g_direct
        assign half = half2_q;
      end

      for (genvar m = 0; m < 16; m++) begin : g_macro
        assign array_dword[m] = half ? array_data[m][127:64] : array_data[m][63:0];
      end
    end else begin : g_narrow
      assign array_dword = array_data;
    end

    always_ff @(posedge clk) begin
      if (array_load) begin
        array_q <= array_dword[macro];
      end
      if (valid2_q[s]) begin
        forward_data_q <= forward_data[s];
        forward_mask_q <= forward_mask[s];
      end
    end

    // Replace forwarded bytes, then align and extend
    logic [63:0] merged;
    logic [63:0] shifted;
    logic [63:0] aligned;

    for (genvar b = 0; b < 8; b++) begin : g_byte
      assign merged[b*8 +: 8] = forward_mask_q[b] ? forward_data_q[b*8 +: 8] : array_q[b*8 +: 8];
    end

    assign shifted = merged >> {offset, 3'b000};

    // Take the sign from the top byte of the access, beside the shifter
    logic [2:0] top_byte;
    logic [7:0] byte_signs;
    logic       sign;

    assign top_byte = offset + ((3'd1 << size) - 3'd1);

    for (genvar b = 0; b < 8; b++) begin : g_sign
      assign byte_signs[b] = merged[b*8+7];
    end

    assign sign = is_signed & (size != 2'd3) & byte_signs[top_byte];

    for (genvar b = 0; b < 8; b++) begin : g_extend
      logic in_access;

      assign in_access = b < (1 << size);
      assign aligned[b*8 +: 8] = in_access ? shifted[b*8 +: 8] : {8{sign}};
    end

    // Hold the result for the spare stage, which the delayed load skips
    logic        out_valid_q;
    logic        out_miss_q;
    logic [63:0] out_data_q;

    always_ff @(posedge clk) begin
      result_q   <= aligned;
      out_data_q <= late_align ? aligned : result_q;
      out_miss_q <= miss4_q;
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        out_valid_q <= 1'b0;
      end else begin
        out_valid_q <= valid4_q[s];
      end
    end

    if (s == 0) begin : g_port0
      assign ld0_valid = out_valid_q;
      assign ld0_miss  = out_miss_q;
      assign ld0_data  = out_data_q;
    end else begin : g_port1
      assign ld1_valid = out_valid_q;
      assign ld1_miss  = out_miss_q;
      assign ld1_data  = out_data_q;
    end
  end

endmodule
