// Known control outputs after reset

// Array size, as the RTL reads it
`ifndef MOU_ARRAY_KB
`define MOU_ARRAY_KB 32
`endif

module reset_x_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int IndexBits = `MOU_ARRAY_KB == 64 ? 8 : 7;

  localparam realtime CLK_PERIOD_NS = 1.176;
  localparam realtime PCLK_PERIOD_NS = 10.0;
  localparam int CORE_RESET_CYCLES = 48;
  localparam int APB_RESET_CYCLES = 4;
  localparam int RUN_CYCLES = 800;
  localparam int APB_WAIT_LIMIT = 64;

  localparam bit [11:0] ADDRESS_MODE = 12'h004;
  localparam bit [11:0] ADDRESS_TRAP_STORE = 12'h010;
  localparam bit [11:0] ADDRESS_STATUS = 12'h01C;

  // Run both clocks, pclk out of phase with clk
  logic clk = 1'b0;
  logic pclk = 1'b0;

  always #(CLK_PERIOD_NS / 2.0) clk = ~clk;

  initial begin
    #3.3;
    forever #(PCLK_PERIOD_NS / 2.0) pclk = ~pclk;
  end

  // Assert both resets from the start, with scan off
  logic rst_n = 1'b0;
  logic presetn = 1'b0;
  logic scan_en = 1'b0;
  logic scan_mode = 1'b0;
  logic [7:0] scan_in = '0;
  wire  [7:0] scan_out;

  // Hold functional inputs idle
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

  // Watch the control outputs
  wire [12:0] control = {is_stall, ld0_valid, ld1_valid, ld0_miss, ld1_miss, tr_trap, tr_conflict,
                         fl_ready, ev_req_ready, ev_valid, pready, pslverr};
  string control_names [13] = '{"is_stall", "ld0_valid", "ld1_valid", "ld0_miss", "ld1_miss",
                                "tr_trap[1]", "tr_trap[0]", "tr_conflict", "fl_ready", "ev_req_ready",
                                "ev_valid", "pready", "pslverr"};

  bit watching = 1'b0;
  int cycles_checked = 0;
  int unknown_cycles = 0;
  int unknown_count [13];
  int errors = 0;
  int load_responses = 0;

  // Check every control output at each falling edge of clk
  always @(negedge clk) begin
    if (watching) begin
      cycles_checked++;
      load_responses += int'(ld0_valid === 1'b1) + int'(ld1_valid === 1'b1);
      if ($isunknown(control)) begin
        unknown_cycles++;
        for (int index = 0; index < 13; index++) begin
          if ($isunknown(control[12 - index])) begin
            unknown_count[index]++;
            if (unknown_count[index] == 1)
              $display("reset x: %s is %b at %0.3f ns", control_names[index], control[12 - index], $realtime);
          end
        end
      end
    end
  end

  // Make one APB transfer, driven on the falling edge of pclk
  task automatic apb_transfer(input bit write, input bit [11:0] address, input bit [31:0] data,
                              output bit [31:0] read_data, output logic failed);
    int waits;
    @(negedge pclk);
    psel = 1'b1;
    pwrite = write;
    paddr = address;
    pwdata = data;
    @(negedge pclk);
    penable = 1'b1;
    waits = 0;
    forever begin
      @(posedge pclk);
      if (pready === 1'b1)
        break;
      waits++;
      if (waits >= APB_WAIT_LIMIT) begin
        $display("reset x: no pready within %0d pclk cycles at 0x%03h", APB_WAIT_LIMIT, address);
        errors++;
        break;
      end
    end
    read_data = prdata;
    failed = pslverr;
    @(negedge pclk);
    psel = 1'b0;
    penable = 1'b0;
    pwrite = 1'b0;
    $display("reset x: APB %s 0x%03h data 0x%08h, %0d wait cycles, pslverr %b",
             write ? "write" : "read", address, write ? data : read_data, waits, failed);
  endtask

  // Offer one bundle until it is taken, then report its hits in the next cycle
  task automatic issue(input bit valid0, input bit store0, input bit [39:0] address0,
                       input bit valid1, input bit [39:0] address1, input bit [63:0] data);
    int stalls;
    @(negedge clk);
    is0_valid = valid0;
    is0_store = store0;
    is0_size = 2'd3;
    is0_addr = address0;
    is1_valid = valid1;
    is1_size = 2'd3;
    is1_addr = address1;
    sd_data = data;
    stalls = 0;
    while (is_stall !== 1'b0) begin
      stalls++;
      if (stalls >= 64) begin
        $display("reset x: bundle not taken within 64 cycles, is_stall %b", is_stall);
        errors++;
        break;
      end
      @(negedge clk);
    end
    @(negedge clk);
    is0_valid = 1'b0;
    is0_store = 1'b0;
    is1_valid = 1'b0;
    hw0_hit = valid0;
    hw1_hit = valid1;
    @(negedge clk);
    hw0_hit = 1'b0;
    hw1_hit = 1'b0;
  endtask

  initial begin
    bit [31:0] read_data;
    logic failed;
    int core_edges;
    int apb_edges;

    #0.1;
    $display("reset x: both resets asserted, control outputs start as %b", control);

    // Hold presetn for its minimum length
    fork
      begin
        repeat (APB_RESET_CYCLES) @(posedge pclk);
        @(negedge pclk);
        presetn = 1'b1;
        $display("reset x: presetn released at %0.3f ns", $realtime);
      end
    join_none

    // Hold rst_n for its minimum length in both clocks
    core_edges = 0;
    apb_edges = 0;
    fork
      forever begin
        @(posedge pclk);
        apb_edges++;
      end
    join_none
    while (core_edges < CORE_RESET_CYCLES || apb_edges < APB_RESET_CYCLES) begin
      @(posedge clk);
      core_edges++;
    end
    @(negedge clk);
    rst_n = 1'b1;
    watching = 1'b1;
    $display("reset x: rst_n released at %0.3f ns after %0d clk and %0d pclk cycles, checking from here",
             $realtime, core_edges, apb_edges);

    // Idle, then write MODE
    repeat (20) @(negedge clk);
    apb_transfer(1'b1, ADDRESS_MODE, 32'h1, read_data, failed);
    if (failed !== 1'b0) begin
      $display("reset x: MODE write ended with pslverr %b", failed);
      errors++;
    end

    // Issue two loads on two banks, a load and a store, a load, then commit
    issue(1'b1, 1'b0, 40'h00_0000_1000, 1'b1, 40'h00_0000_1008, 64'h0);
    issue(1'b1, 1'b1, 40'h00_0000_2010, 1'b1, 40'h00_0000_2018, 64'h0123_4567_89AB_CDEF);
    issue(1'b1, 1'b0, 40'h00_0000_2010, 1'b0, 40'h0, 64'h0);
    @(negedge clk);
    cm_commit = 1'b1;
    @(negedge clk);
    cm_commit = 1'b0;
    $display("reset x: three bundles taken and committed by %0.3f ns", $realtime);

    // Read a counter and the status
    repeat (20) @(negedge clk);
    apb_transfer(1'b0, ADDRESS_TRAP_STORE, 32'h0, read_data, failed);
    if (failed !== 1'b0) begin
      $display("reset x: counter read ended with pslverr %b", failed);
      errors++;
    end
    apb_transfer(1'b0, ADDRESS_STATUS, 32'h0, read_data, failed);

    // Idle to the end of the run
    while (cycles_checked < RUN_CYCLES)
      @(negedge clk);

    $display("reset x: %0d clk cycles checked, %0d with an unknown control output", cycles_checked, unknown_cycles);
    if (load_responses != 4) begin
      $display("reset x: %0d load responses, expected 4", load_responses);
      errors++;
    end
    for (int index = 0; index < 13; index++)
      if (unknown_count[index] != 0)
        $display("reset x: %s unknown in %0d cycles", control_names[index], unknown_count[index]);
    if (unknown_cycles != 0 || errors != 0) begin
      $error("reset x: %0d cycles with an unknown control output, %0d other errors", unknown_cycles, errors);
      $display("RESET X FAIL");
    end else begin
      $display("RESET X PASS");
    end
    $finish;
  end

endmodule
