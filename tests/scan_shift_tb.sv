// Scan shift through every chain

// Array size, as the RTL reads it
`ifndef MOU_ARRAY_KB
`define MOU_ARRAY_KB 32
`endif

module scan_shift_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int IndexBits = `MOU_ARRAY_KB == 64 ? 8 : 7;

  localparam int CHAINS = 8;
  localparam realtime SHIFT_PERIOD_NS = 10.0;
  localparam int MAX_BITS = 8192;

  // Make the pattern longer than the longest chain, so that it fills each chain
  localparam int EXTRA_BITS = 64;

  // Run both clocks at the shift period
  logic clk = 1'b0;
  logic pclk = 1'b0;

  always #(SHIFT_PERIOD_NS / 2.0) clk = ~clk;
  always #(SHIFT_PERIOD_NS / 2.0) pclk = ~pclk;

  // Hold scan mode and shift enable
  logic scan_en = 1'b1;
  logic scan_mode = 1'b1;
  logic [7:0] scan_in = '0;
  wire  [7:0] scan_out;

  // Hold functional inputs low and resets inactive
  logic rst_n = 1'b1;
  logic presetn = 1'b1;
  logic is0_valid = 1'b0, is0_store = 1'b0, is0_signed = 1'b0;
  logic is0_alias_set = 1'b0, is0_alias_check = 1'b0;
  logic [1:0] is0_size = '0;
  logic [39:0] is0_addr = '0;
  logic [5:0] is0_alias_num = '0, is0_alias_base = '0;
  logic is1_valid = 1'b0, is1_store = 1'b0, is1_signed = 1'b0;
  logic is1_alias_set = 1'b0, is1_alias_check = 1'b0;
  logic [1:0] is1_size = '0;
  logic [39:0] is1_addr = '0;
  logic [5:0] is1_alias_num = '0, is1_alias_base = '0;
  logic hw0_hit = 1'b0, hw1_hit = 1'b0;
  logic [1:0] hw0_way = '0, hw1_way = '0;
  logic [63:0] sd_data = '0;
  logic fl_valid = 1'b0;
  logic [IndexBits-1:0] fl_index = '0;
  logic [1:0] fl_way = '0, fl_beat = '0;
  logic [127:0] fl_data = '0;
  logic ev_req_valid = 1'b0, ev_ready = 1'b0;
  logic [IndexBits-1:0] ev_req_index = '0;
  logic [1:0] ev_req_way = '0;
  logic cm_commit = 1'b0, cm_rollback = 1'b0;
  logic psel = 1'b0, penable = 1'b0, pwrite = 1'b0;
  logic [11:0] paddr = '0;
  logic [31:0] pwdata = '0;

  // Outputs
  wire is_stall, ld0_valid, ld0_miss, ld1_valid, ld1_miss;
  wire [63:0] ld0_data, ld1_data;
  wire fl_ready, ev_req_ready, ev_valid;
  wire [1:0] ev_beat;
  wire [127:0] ev_data;
  wire [1:0] tr_trap;
  wire tr_conflict;
  wire [31:0] prdata;
  wire pready, pslverr;

  mou dut (.*);

  // Chain table, from the trace of the netlist
  int chain_length [CHAINS];
  bit chain_inverts [CHAINS];
  int longest = 0;

  // Bits sent into each chain, and the results
  bit sent [CHAINS][MAX_BITS];
  bit [15:0] prbs [CHAINS];
  int checked [CHAINS];
  int mismatches [CHAINS];

  // Draw the next bit of a chain from a PRBS-15, seeded by the chain number
  function automatic bit next_bit(int chain);
    bit feedback;
    feedback = prbs[chain][14] ^ prbs[chain][13];
    prbs[chain] = {prbs[chain][14:0], feedback};
    return feedback;
  endfunction

  initial begin
    int pattern_bits;
    int shift_cycles;
    int failed_chains;

    // Read the chain table
    for (int chain = 0; chain < CHAINS; chain++) begin
      int inverts;
      if (!$value$plusargs($sformatf("chain_length_%0d=%%d", chain), chain_length[chain]) ||
          !$value$plusargs($sformatf("chain_inverts_%0d=%%d", chain), inverts))
        $fatal(1, "scan shift: no length or parity given for chain %0d", chain);
      chain_inverts[chain] = inverts[0];
      if (chain_length[chain] < 1)
        $fatal(1, "scan shift: chain %0d has no flops", chain);
      if (chain_length[chain] > longest)
        longest = chain_length[chain];
      prbs[chain] = 16'h1 + 16'(chain * 37);
    end
    pattern_bits = longest + EXTRA_BITS;
    shift_cycles = pattern_bits + longest;
    if (pattern_bits > MAX_BITS)
      $fatal(1, "scan shift: the longest chain (%0d) needs more than %0d bits", longest, MAX_BITS);
    $display("scan shift: %0d chains, longest %0d flops, %0d pattern bits, %0d shift cycles at %0.1f ns",
             CHAINS, longest, pattern_bits, shift_cycles, SHIFT_PERIOD_NS);

    // Shift in at the falling edge and compare what left at the last rising edge
    for (int cycle = 0; cycle < shift_cycles; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        int bit_index;
        bit_index = cycle - chain_length[chain];
        if (bit_index >= 0 && bit_index < pattern_bits) begin
          logic expected;
          expected = sent[chain][bit_index] ^ chain_inverts[chain];
          checked[chain]++;
          if (scan_out[chain] !== expected) begin
            mismatches[chain]++;
            if (mismatches[chain] <= 3)
              $display("scan shift: chain %0d bit %0d at cycle %0d: scan_out %b, expected %b",
                       chain, bit_index, cycle, scan_out[chain], expected);
          end
        end
        if (cycle < pattern_bits) begin
          sent[chain][cycle] = next_bit(chain);
          scan_in[chain] = sent[chain][cycle];
        end else begin
          scan_in[chain] = 1'b0;
        end
      end
      if (cycle % 256 == 255)
        $display("scan shift: cycle %0d of %0d", cycle + 1, shift_cycles);
    end

    // Report each chain
    failed_chains = 0;
    $display("chain  flops  scan_out  checked  mismatches");
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("%5d  %5d  %8s  %7d  %10d", chain, chain_length[chain],
               chain_inverts[chain] ? "inverted" : "true", checked[chain], mismatches[chain]);
      if (mismatches[chain] != 0 || checked[chain] != pattern_bits)
        failed_chains++;
    end
    if (failed_chains != 0) begin
      $error("scan shift: %0d chains failed", failed_chains);
      $display("SCAN SHIFT FAIL");
    end else begin
      $display("SCAN SHIFT PASS");
    end
    $finish;
  end

endmodule
