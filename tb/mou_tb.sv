// Memory-ordering unit testbench

module mou_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import mou_reference_pkg::*;
  import mou_tb_pkg::*;

  localparam realtime PCLK_PERIOD_NS = 10.0;
  localparam int CORE_RESET_CYCLES = 48;
  localparam int APB_RESET_CYCLES = 4;

  // A reset change is seen across the clocks well within this time
  localparam realtime RESET_SEEN_NS = 60.0;

  localparam bit [11:0] ADDRESS_ID = 12'h000;
  localparam bit [11:0] ADDRESS_MODE = 12'h004;
  localparam bit [11:0] ADDRESS_TRAP_STORE = 12'h010;
  localparam bit [11:0] ADDRESS_TRAP_LOAD_STORE = 12'h014;
  localparam bit [11:0] ADDRESS_TRAP_LOAD_LOAD = 12'h018;
  localparam bit [11:0] ADDRESS_STATUS = 12'h01C;

  // Clocks
  realtime period_ns = 1.176;
  logic clk = 1'b0;
  logic pclk = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // The APB clock starts out of phase and drifts against clk
  initial begin
    #3.3;
    forever begin
      pclk = 1'b1;
      #(PCLK_PERIOD_NS / 2.0);
      pclk = 1'b0;
      #(PCLK_PERIOD_NS / 2.0);
    end
  end

  // Resets start asserted, so that the first minimum-length pulse acts from any state
  logic rst_n = 1'b0;
  logic presetn = 1'b0;

  // Driven inputs
  bundle_t       drive_bundle = '0;
  bit [1:0]      drive_hw_hit = '0;
  bit [1:0][1:0] drive_hw_way = '0;
  bit            drive_commit = 1'b0;
  bit            drive_rollback = 1'b0;
  bit            drive_fl_valid = 1'b0;
  bit [6:0]      drive_fl_index = '0;
  bit [1:0]      drive_fl_way = '0;
  bit [1:0]      drive_fl_beat = '0;
  bit [127:0]    drive_fl_data = '0;
  bit            drive_ev_req_valid = 1'b0;
  bit [6:0]      drive_ev_req_index = '0;
  bit [1:0]      drive_ev_req_way = '0;
  bit            drive_ev_ready = 1'b0;
  logic          psel = 1'b0;
  logic          penable = 1'b0;
  logic          pwrite = 1'b0;
  logic [11:0]   paddr = '0;
  logic [31:0]   pwdata = '0;
  logic          scan_mode = 1'b0;

  // Outputs
  wire           is_stall;
  wire           ld0_valid;
  wire           ld0_miss;
  wire [63:0]    ld0_data;
  wire           ld1_valid;
  wire           ld1_miss;
  wire [63:0]    ld1_data;
  wire           fl_ready;
  wire           ev_req_ready;
  wire           ev_valid;
  wire [1:0]     ev_beat;
  wire [127:0]   ev_data;
  wire [1:0]     tr_trap;
  wire           tr_conflict;
  wire [31:0]    prdata;
  wire           pready;
  wire           pslverr;
  wire [7:0]     scan_out;

  mou dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .is0_valid        (drive_bundle.slot[0].valid),
    .is0_store        (drive_bundle.slot[0].store),
    .is0_size         (drive_bundle.slot[0].size),
    .is0_signed       (drive_bundle.slot[0].signed_load),
    .is0_addr         (drive_bundle.slot[0].addr),
    .is0_alias_set    (drive_bundle.slot[0].alias_set),
    .is0_alias_check  (drive_bundle.slot[0].alias_check),
    .is0_alias_num    (drive_bundle.slot[0].alias_num),
    .is0_alias_base   (drive_bundle.slot[0].alias_base),
    .is1_valid        (drive_bundle.slot[1].valid),
    .is1_store        (drive_bundle.slot[1].store),
    .is1_size         (drive_bundle.slot[1].size),
    .is1_signed       (drive_bundle.slot[1].signed_load),
    .is1_addr         (drive_bundle.slot[1].addr),
    .is1_alias_set    (drive_bundle.slot[1].alias_set),
    .is1_alias_check  (drive_bundle.slot[1].alias_check),
    .is1_alias_num    (drive_bundle.slot[1].alias_num),
    .is1_alias_base   (drive_bundle.slot[1].alias_base),
    .is_stall         (is_stall),
    .hw0_hit          (drive_hw_hit[0]),
    .hw0_way          (drive_hw_way[0]),
    .hw1_hit          (drive_hw_hit[1]),
    .hw1_way          (drive_hw_way[1]),
    .ld0_valid        (ld0_valid),
    .ld0_miss         (ld0_miss),
    .ld0_data         (ld0_data),
    .ld1_valid        (ld1_valid),
    .ld1_miss         (ld1_miss),
    .ld1_data         (ld1_data),
    .sd_data          (drive_bundle.store_data),
    .fl_valid         (drive_fl_valid),
    .fl_index         (drive_fl_index),
    .fl_way           (drive_fl_way),
    .fl_beat          (drive_fl_beat),
    .fl_data          (drive_fl_data),
    .fl_ready         (fl_ready),
    .ev_req_valid     (drive_ev_req_valid),
    .ev_req_index     (drive_ev_req_index),
    .ev_req_way       (drive_ev_req_way),
    .ev_req_ready     (ev_req_ready),
    .ev_valid         (ev_valid),
    .ev_beat          (ev_beat),
    .ev_data          (ev_data),
    .ev_ready         (drive_ev_ready),
    .cm_commit        (drive_commit),
    .cm_rollback      (drive_rollback),
    .tr_trap          (tr_trap),
    .tr_conflict      (tr_conflict),
    .pclk             (pclk),
    .presetn          (presetn),
    .psel             (psel),
    .penable          (penable),
    .pwrite           (pwrite),
    .paddr            (paddr),
    .pwdata           (pwdata),
    .prdata           (prdata),
    .pready           (pready),
    .pslverr          (pslverr),
    .scan_en          (1'b0),
    .scan_mode        (scan_mode),
    .scan_in          (8'h00),
    .scan_out         (scan_out)
  );

  // Bench state
  string         test_name = "random";
  bit [63:0]     seed = 64'd1;
  bench_random   random;
  bench_random   apb_random;
  mou_reference  model;
  cache_agent    cache;
  issue_unit     issue;
  commit_unit    commit;

  int            errors = 0;
  longint        cycle = 0;
  longint        cycle_limit = 150000;
  bit            finished = 1'b0;

  // Core reset as seen at clk edges
  int            core_low_edges = 0;
  int            core_high_edges = 0;
  bit            core_reset_acted = 1'b0;
  realtime       core_fall_time = 0.0;
  realtime       core_rise_time = -1.0e9;

  // APB reset as seen at pclk edges
  int            apb_low_edges = 0;
  int            apb_high_edges = 0;
  bit            apb_reset_acted = 1'b0;
  realtime       apb_fall_time = 0.0;
  realtime       apb_rise_time = -1.0e9;

  // Directed sequences
  script_entry_t script [$];
  bit [1:0]      offered_force_miss = '0;

  // Load responses owed, by slot, for the t+5 assertion
  bit [4:0]      load_pipe0 = '0;
  bit [4:0]      load_pipe1 = '0;

  // Eviction beat of the previous cycle, which must hold until taken
  bit            last_ev_waiting = 1'b0;
  bit [1:0]      last_ev_beat = '0;
  bit [127:0]    last_ev_data = '0;

  // Liveness
  int            stall_streak = 0;
  int            fill_wait = 0;
  int            evict_wait = 0;
  int            conflict_wait = 0;

  // Throughput
  bit            measuring = 1'b0;
  longint        measured_cycles = 0;
  longint        measured_accesses = 0;
  longint        measured_stalls = 0;

  // Cycle trace, for diagnosis
  longint        trace_from = -1;
  longint        trace_to = -1;

  // Loads checked soon after a core reset
  int            loads_after_reset = 0;
  int            conflicts_observed = 0;
  int            traps_observed = 0;
  int            stalls_observed = 0;

  function automatic void error(string message);
    errors++;
    $display("ERROR %0.3f ns cycle %0d: %s", $realtime, cycle, message);
    if (errors >= 20 && !finished)
      finish_run();
  endfunction

  function automatic void finish_run();
    finished = 1'b1;
    $display("FIGURE cycles %0d", cycle);
    if (errors == 0) begin
      $display("%s: %0d cycles, no errors", test_name, cycle);
      $display("BENCH PASS");
    end else begin
      $display("%s: %0d errors", test_name, errors);
      $display("BENCH FAIL");
      $error("%0d checks failed", errors);
    end
    $finish;
  endfunction

  function automatic sample_t take_sample();
    sample_t s;
    s = '0;
    s.cycle = cycle;
    s.bundle = drive_bundle;
    s.offered = drive_bundle.slot[0].valid || drive_bundle.slot[1].valid;
    s.is_stall = is_stall;
    s.hw_hit = drive_hw_hit;
    s.hw_way = drive_hw_way;
    s.cm_commit = drive_commit;
    s.cm_rollback = drive_rollback;
    s.tr_trap = tr_trap;
    s.tr_conflict = tr_conflict;
    s.fl_valid = drive_fl_valid;
    s.fl_ready = fl_ready;
    s.fl_index = drive_fl_index;
    s.fl_way = drive_fl_way;
    s.fl_beat = drive_fl_beat;
    s.fl_data = drive_fl_data;
    s.ev_req_valid = drive_ev_req_valid;
    s.ev_req_ready = ev_req_ready;
    s.ev_req_index = drive_ev_req_index;
    s.ev_req_way = drive_ev_req_way;
    s.ev_valid = ev_valid;
    s.ev_ready = drive_ev_ready;
    s.ev_beat = ev_beat;
    s.ev_data = ev_data;
    return s;
  endfunction

  // Outputs while the core logic is in reset
  function automatic void check_reset_outputs();
    if (is_stall !== 1'b1)
      error("is_stall not high during core reset");
    if (ld0_valid !== 1'b0 || ld1_valid !== 1'b0)
      error("load response during core reset");
    if (tr_trap !== 2'b00 || tr_conflict !== 1'b0)
      error("tr_trap or tr_conflict during core reset");
    if (fl_ready !== 1'b0 || ev_req_ready !== 1'b0 || ev_valid !== 1'b0)
      error("fill or eviction handshake open during core reset");
  endfunction

  // Outputs in the two cycles after the core reset ends
  function automatic void check_release_outputs();
    if (is_stall !== 1'b1)
      error($sformatf("is_stall low in cycle %0d after the core reset ended", core_high_edges - 2));
    if (ld0_valid !== 1'b0 || ld1_valid !== 1'b0)
      error("load response right after core reset");
    if (tr_trap !== 2'b00 || tr_conflict !== 1'b0 || ev_valid !== 1'b0)
      error("trap, conflict or eviction beat right after core reset");
  endfunction

  function automatic void check_load(int slot, expect_t e, logic valid, logic miss, logic [63:0] data);
    if (valid !== e.ld_valid[slot]) begin
      error($sformatf("ld%0d_valid %b, expected %b", slot, valid, e.ld_valid[slot]));
      return;
    end
    if (!e.ld_valid[slot])
      return;
    if (miss !== e.ld_miss[slot]) begin
      error($sformatf("ld%0d_miss %b, expected %b", slot, miss, e.ld_miss[slot]));
      return;
    end
    if (!e.ld_miss[slot] && ((data ^ e.ld_data[slot]) & e.ld_care[slot]) !== 64'h0)
      error($sformatf("ld%0d_data %h, expected %h (bits checked %h)", slot, data,
                      e.ld_data[slot], e.ld_care[slot]));
    if (!e.ld_miss[slot] && core_high_edges < 40)
      loads_after_reset++;
  endfunction

  // Every output against the model, in a cycle out of reset
  function automatic void check_outputs(expect_t e);
    check_load(0, e, ld0_valid, ld0_miss, ld0_data);
    check_load(1, e, ld1_valid, ld1_miss, ld1_data);

    if ($isunknown(tr_trap) || (tr_trap & ~e.trap_may) != 2'b00 || (e.trap_must & ~tr_trap) != 2'b00)
      error($sformatf("tr_trap %b, expected at least %b and at most %b", tr_trap, e.trap_must, e.trap_may));
    if ($isunknown(is_stall))
      error("is_stall unknown");
    else if (e.stall_must && !is_stall)
      error("is_stall low in the cycle after two loads of one bank");
    if ($isunknown(fl_ready))
      error("fl_ready unknown");
    else if (e.fl_ready_must && !fl_ready)
      error("fl_ready low while the block holds no fill beat");
    if ($isunknown(ev_req_ready))
      error("ev_req_ready unknown");
    else if (ev_req_ready != !e.ev_open)
      error($sformatf("ev_req_ready %b while an eviction request is %s", ev_req_ready,
                      e.ev_open ? "open" : "not open"));
    if ($isunknown(ev_valid))
      error("ev_valid unknown");
    else if (ev_valid) begin
      if (!e.ev_open)
        error("eviction beat with no request open");
      else begin
        if (e.ev_blocked)
          error("eviction read while a gated store targets its line");
        if (ev_beat !== e.ev_beat)
          error($sformatf("ev_beat %0d, expected %0d", ev_beat, e.ev_beat));
        if (((ev_data ^ e.ev_data) & e.ev_care) !== 128'h0)
          error($sformatf("ev_data %h, expected %h (bits checked %h)", ev_data, e.ev_data, e.ev_care));
      end
    end
    if (last_ev_waiting && (ev_valid !== 1'b1 || ev_beat !== last_ev_beat || ev_data !== last_ev_data))
      error("eviction beat changed before it was taken");
    if ($isunknown(tr_conflict))
      error("tr_conflict unknown");
    else if (tr_conflict && !e.conflict_may)
      error("tr_conflict with no waiting request on a gated store and no full buffer");
  endfunction

  // At each clk edge, check the cycle that ends, advance the model and drive the next cycle
  function automatic void core_edge();
    sample_t       s;
    expect_t       e;
    bit [1:0]      hit;
    bit [1:0][1:0] way;
    bit            commit_next;
    bit            rollback_next;
    bundle_t       next_bundle;
    bit [1:0]      next_force_miss;
    bit            agents_on;
    bit            taken_load0;
    bit            taken_load1;
    bit [127:0]    noise;

    if (model == null || finished)
      return;
    cycle++;
    if (cycle > cycle_limit) begin
      error("watchdog: the run did not end in time");
      finish_run();
      return;
    end
    s = take_sample();

    // Core reset
    if (rst_n !== 1'b1) begin
      if (core_low_edges == 0) begin
        model.core_reset(s, $realtime);
        cache.core_reset();
        issue.reset();
        commit.reset();
        script.delete();
      end
      core_low_edges++;
      core_high_edges = 0;
      if (core_low_edges >= 4)
        core_reset_acted = 1'b1;
      // With scan_mode high the synchronizer is bypassed and the reset acts at its first edge
      if (core_reset_acted && core_low_edges >= (scan_mode === 1'b1 ? 2 : 4))
        check_reset_outputs();
      load_pipe0 = '0;
      load_pipe1 = '0;
      last_ev_waiting = 1'b0;
      stall_streak = 0;
      drive_idle();
      return;
    end
    core_low_edges = 0;
    // Test mode ends the reset without the two synchronizer edges
    if (core_high_edges == 0 && scan_mode === 1'b1)
      core_high_edges = 2;
    if (core_high_edges < 1000000)
      core_high_edges++;
    if (!core_reset_acted) begin
      drive_idle();
      return;
    end

    // Check the cycle against the model
    e = model.expect_outputs(cycle);
    if (core_high_edges <= 2)
      check_reset_outputs();
    else if (core_high_edges <= 4)
      check_release_outputs();
    else begin
      assert (ld0_valid === load_pipe0[4] && ld1_valid === load_pipe1[4])
      else error($sformatf("load response not in t+5: ld_valid %b%b, owed %b%b",
                           ld1_valid, ld0_valid, load_pipe1[4], load_pipe0[4]));
      check_outputs(e);
      if (core_high_edges == 5 && is_stall !== 1'b0)
        error("is_stall high in the third cycle after the core reset ended");
    end
    if (tr_conflict === 1'b1)
      conflicts_observed++;
    if (tr_trap !== 2'b00)
      traps_observed++;
    if (core_high_edges > 4 && s.offered && is_stall === 1'b1 && !e.stall_must)
      stalls_observed++;

    if (cycle >= trace_from && cycle <= trace_to)
      trace_cycle(s);

    // Advance the model
    model.advance(s, $realtime);
    while (model.errors.size() > 0)
      error(model.errors.pop_front());
    taken_load0 = model.event_taken && s.bundle.slot[0].valid && !s.bundle.slot[0].store;
    taken_load1 = model.event_taken && s.bundle.slot[1].valid && !s.bundle.slot[1].store;
    load_pipe0 = {load_pipe0[3:0], taken_load0};
    load_pipe1 = {load_pipe1[3:0], taken_load1};
    last_ev_waiting = ev_valid === 1'b1 && !s.ev_ready;
    last_ev_beat = ev_beat;
    last_ev_data = ev_data;
    if (measuring) begin
      measured_cycles++;
      if (model.event_taken)
        measured_accesses += access_count(s.bundle);
      if (s.is_stall)
        measured_stalls++;
    end

    // Liveness
    if (s.offered && !model.event_taken)
      stall_streak++;
    else
      stall_streak = 0;
    if (stall_streak == 400)
      error($sformatf("no bundle taken for 400 cycles, %0d gated stores", model.gated_stores()));
    if (tr_conflict === 1'b1 || !model.conflict_certain_now)
      conflict_wait = 0;
    else
      conflict_wait++;
    if (conflict_wait == 4)
      error("tr_conflict low for 4 cycles while a request waits on a gated store or the buffer is full of them");
    fill_wait = model.held_valid ? fill_wait + 1 : 0;
    if (fill_wait == 600)
      error($sformatf("fill beat of line %0d way %0d not written for 600 cycles, %0d gated stores",
                      model.held_index, model.held_way, model.gated_stores()));
    evict_wait = model.evict_open ? evict_wait + 1 : 0;
    if (evict_wait == 600)
      error($sformatf("eviction of line %0d way %0d open for 600 cycles, %0d beats taken, %0d gated stores",
                      model.evict_index, model.evict_way, model.evict_beats, model.gated_stores()));

    // Agents decide the next cycle
    agents_on = core_high_edges >= 2;
    cache.observe(s, model);
    cache.lookup(s.bundle, model.event_taken, model.event_live, offered_force_miss, hit, way);
    if (!agents_on) begin
      drive_idle();
      return;
    end
    cache.decide();
    commit.step(model, tr_trap, tr_conflict === 1'b1, commit_next, rollback_next);
    next_force_miss = '0;
    if (script.size() > 0) begin
      script_entry_t entry;
      entry = script.pop_front();
      next_bundle = entry.bundle;
      next_force_miss = entry.force_miss;
      commit_next = entry.commit;
      rollback_next = entry.rollback;
      issue.reset();
      // A slot that the sequence left empty carries random fields
      for (int slot = 0; slot < 2; slot++)
        if (next_bundle.slot[slot] == '0) begin
          next_bundle.slot[slot] = issue.random_access();
          next_bundle.slot[slot].valid = 1'b0;
          next_bundle.slot[slot].alias_num = 6'(random.below(ALIAS_ENTRIES));
          next_bundle.slot[slot].alias_base = 6'(random.below(ALIAS_ENTRIES));
        end
      if (!has_store(next_bundle))
        next_bundle.store_data = random.next();
    end else begin
      next_bundle = issue.step(model.event_taken, model.event_miss_effective, model.gated_stores());
    end

    if (core_high_edges == 2 && (next_bundle.slot[0].valid || next_bundle.slot[1].valid))
      model.note("bundle_in_first_cycle_after_core_reset");
    drive_bundle <= next_bundle;
    offered_force_miss <= next_force_miss;
    drive_hw_hit <= hit;
    drive_hw_way <= way;
    drive_commit <= commit_next;
    drive_rollback <= rollback_next;
    // Fields of a channel without a transfer carry random values
    noise = random.wide();
    drive_fl_valid <= cache.fl_valid;
    drive_fl_index <= cache.fl_valid ? 7'(cache.fill_line >> 2) : noise[6:0];
    drive_fl_way <= cache.fl_valid ? 2'(cache.fill_line & 3) : noise[8:7];
    drive_fl_beat <= cache.fl_valid ? cache.fl_beat : noise[10:9];
    drive_fl_data <= cache.fl_valid ? cache.fl_data : {noise[63:0], noise[127:64]};
    drive_ev_req_valid <= cache.ev_req_valid;
    drive_ev_req_index <= cache.ev_req_valid ? 7'(cache.ev_req_line >> 2) : noise[17:11];
    drive_ev_req_way <= cache.ev_req_valid ? 2'(cache.ev_req_line & 3) : noise[19:18];
    drive_ev_ready <= cache.ev_ready;
  endfunction

  function automatic string access_text(access_t access);
    if (!access.valid)
      return "-";
    return $sformatf("%s%0d@%h%s%s", access.store ? "st" : "ld", 8 << access.size, access.addr,
                     access.alias_set ? $sformatf(" set%0d", access.alias_num) : "",
                     access.alias_check ? $sformatf(" chk%0d..%0d", access.alias_base, access.alias_num) : "");
  endfunction

  function automatic void trace_cycle(sample_t s);
    $display("trace %0d: %s | %s data %h stall %b hit %b way %0d/%0d cm %b%b trap %b conf %b ld %b%b/%b%b %h %h",
             cycle, access_text(s.bundle.slot[0]), access_text(s.bundle.slot[1]), s.bundle.store_data,
             s.is_stall, s.hw_hit, s.hw_way[0], s.hw_way[1], s.cm_commit, s.cm_rollback, tr_trap, tr_conflict,
             ld0_valid, ld0_miss, ld1_valid, ld1_miss, ld0_data, ld1_data);
    if (s.fl_valid || s.fl_ready)
      $display("trace %0d: fill valid %b ready %b line %0d way %0d beat %0d data %h", cycle, s.fl_valid,
               s.fl_ready, s.fl_index, s.fl_way, s.fl_beat, s.fl_data);
    if (s.ev_req_valid || s.ev_valid)
      $display("trace %0d: evict request %b ready %b line %0d way %0d, beat valid %b ready %b beat %0d data %h",
               cycle, s.ev_req_valid, s.ev_req_ready, s.ev_req_index, s.ev_req_way, s.ev_valid, s.ev_ready,
               s.ev_beat, s.ev_data);
    foreach (model.gated[position])
      $display("trace %0d:   gated %h mask %h data %h line %0d way %0d%s taken %0d", cycle,
               model.gated[position].doubleword, model.gated[position].mask, model.gated[position].data,
               model.gated[position].index, model.gated[position].way,
               model.gated[position].way_known ? "" : "?", model.gated[position].taken_cycle);
  endfunction

  function automatic void drive_idle();
    bundle_t idle;
    idle = issue == null ? bundle_t'('0) : issue.idle_bundle();
    drive_bundle <= idle;
    offered_force_miss <= '0;
    drive_hw_hit <= '0;
    drive_hw_way <= '0;
    drive_commit <= 1'b0;
    drive_rollback <= 1'b0;
    drive_fl_valid <= 1'b0;
    drive_ev_req_valid <= 1'b0;
    drive_ev_ready <= 1'b0;
  endfunction

  always @(posedge clk)
    core_edge();

  // Reset edges move MODE in the model
  always @(negedge rst_n) begin
    core_fall_time = $realtime;
    if (model != null)
      model.core_reset_begin();
  end

  always @(posedge rst_n) begin
    core_rise_time = $realtime;
    if (model != null)
      model.core_reset_end($realtime);
  end

  always @(negedge presetn) begin
    apb_fall_time = $realtime;
    if (model != null)
      model.apb_reset_begin();
  end

  always @(posedge presetn) begin
    apb_rise_time = $realtime;
    if (model != null)
      model.apb_reset_end($realtime);
  end

  // Core reset state as the APB side must see it over a whole transfer
  function automatic bit core_surely_in_reset(realtime start);
    return rst_n === 1'b0 && core_fall_time <= start - RESET_SEEN_NS && core_rise_time < core_fall_time;
  endfunction

  function automatic bit core_surely_running(realtime start);
    return rst_n === 1'b1 && core_rise_time <= start - RESET_SEEN_NS && core_fall_time < core_rise_time;
  endfunction

  //--------------------------------------------------------------------------
  // APB master

  // A transfer asked for by a sequence and its outcome
  bit        apb_request = 1'b0;
  bit        apb_request_write = 1'b0;
  bit [11:0] apb_request_address = '0;
  bit [31:0] apb_request_data = '0;
  bit        apb_done = 1'b0;
  bit        apb_busy = 1'b0;
  bit        apb_access = 1'b0;
  bit [31:0] apb_read_data = '0;
  bit        apb_failed = 1'b0;
  bit        apb_ended = 1'b0;
  int        apb_waits = 0;
  realtime   apb_setup_time = 0.0;
  realtime   apb_access_time = 0.0;
  realtime   apb_end_time = 0.0;

  // Bounds of the last counter read that was checked
  bit [31:0] read_lower = '0;
  bit [31:0] read_upper = '0;

  function automatic void apb_pins_idle();
    psel <= 1'b0;
    penable <= 1'b0;
    if (apb_random != null) begin
      pwrite <= apb_random.chance(50);
      paddr <= 12'(apb_random.next());
      pwdata <= 32'(apb_random.next());
    end
  endfunction

  // At each pclk edge, track the APB reset, then the transfer
  function automatic void apb_edge();
    if (presetn !== 1'b1) begin
      apb_low_edges++;
      apb_high_edges = 0;
      if (apb_low_edges >= 4)
        apb_reset_acted = 1'b1;
    end else begin
      apb_low_edges = 0;
      apb_high_edges++;
    end
    if (!finished && apb_reset_acted && (apb_low_edges >= 4 || (apb_high_edges >= 1 && apb_high_edges <= 2)))
      if (pready !== 1'b0 || pslverr !== 1'b0)
        error("pready or pslverr high during APB reset");

    // The master resets with the APB side, and a transfer in progress ends without a response
    if (presetn !== 1'b1) begin
      if (apb_busy) begin
        apb_busy = 1'b0;
        apb_ended = 1'b0;
        apb_end_time = $realtime;
        apb_done = 1'b1;
      end
      apb_pins_idle();
      return;
    end

    if (apb_busy && !apb_access) begin
      penable <= 1'b1;
      apb_access = 1'b1;
      apb_access_time = $realtime;
    end else if (apb_busy) begin
      if (pready === 1'b1) begin
        apb_read_data = prdata;
        apb_failed = pslverr;
        apb_ended = 1'b1;
        if ($isunknown(prdata) && !apb_request_write)
          error($sformatf("prdata unknown reading %h", apb_request_address));
        if ($isunknown(pslverr))
          error("pslverr unknown");
        apb_busy = 1'b0;
        apb_end_time = $realtime;
        apb_done = 1'b1;
        apb_pins_idle();
      end else begin
        if ($isunknown(pready))
          error("pready unknown in an access phase");
        apb_waits++;
        if (apb_waits > 1000) begin
          error($sformatf("APB transfer to %h did not end", apb_request_address));
          apb_busy = 1'b0;
          apb_ended = 1'b0;
          apb_done = 1'b1;
          apb_pins_idle();
        end
      end
    end else if (apb_request && apb_high_edges >= 2) begin
      if (apb_high_edges == 2 && apb_reset_acted && model != null)
        model.note("apb_transfer_in_first_cycle_after_apb_reset");
      apb_request = 1'b0;
      apb_busy = 1'b1;
      apb_access = 1'b0;
      apb_waits = 0;
      apb_setup_time = $realtime;
      psel <= 1'b1;
      penable <= 1'b0;
      pwrite <= apb_request_write;
      paddr <= apb_request_address;
      pwdata <= 32'(apb_random.next());
      if (apb_request_write)
        pwdata <= apb_request_data;
    end else begin
      apb_pins_idle();
    end
  endfunction

  always @(posedge pclk)
    apb_edge();

  // The setup phase starts at the first pclk edge after the request at which
  // the APB side is out of reset
  task automatic apb_transfer(input bit write, input bit [11:0] address, input bit [31:0] write_data,
                              output bit [31:0] read_data, output bit failed, output bit ended,
                              output int waits, output realtime setup_time, output realtime access_time,
                              output realtime end_time);
    apb_done = 1'b0;
    apb_request_write = write;
    apb_request_address = address;
    apb_request_data = write_data;
    apb_request = 1'b1;
    wait (apb_done);
    #0.01;
    apb_done = 1'b0;
    read_data = apb_read_data;
    failed = apb_failed;
    ended = apb_ended;
    waits = apb_waits;
    setup_time = apb_setup_time;
    access_time = apb_access_time;
    end_time = apb_end_time;
  endtask

  // Returns just after a pclk edge at which the APB side is out of reset
  task automatic apb_wait_edge();
    do begin
      @(posedge pclk);
      #0.01;
    end while (presetn !== 1'b1 || apb_high_edges < 2);
  endtask

  // Counters against the model over the read's window
  task automatic check_counter_read(int index, bit [31:0] value, bit failed, int waits,
                                    realtime setup_time, realtime access_time, realtime end_time);
    bit [31:0] lower [3];
    bit [31:0] upper [3];
    realtime   upper_time;
    if (core_surely_in_reset(setup_time)) begin
      if (!failed || waits != 0)
        error($sformatf("counter %0d read during core reset: pslverr %b after %0d waits", index, failed, waits));
      return;
    end
    if (core_fall_time > access_time && end_time > core_fall_time + RESET_SEEN_NS && !failed)
      error($sformatf("counter %0d read waiting when the core reset began ended without pslverr", index));
    if (!core_surely_running(setup_time) || core_fall_time > setup_time)
      return;

    // Take the bounds three cycles before and eight cycles after the access phase began
    upper_time = access_time + 8.0 * period_ns;
    if (end_time < upper_time)
      upper_time = end_time;
    model.counts_at(longint'((access_time - 3.0 * period_ns) * 1000.0), lower);
    model.counts_at(longint'(upper_time * 1000.0), upper);
    read_lower = lower[index];
    read_upper = upper[index];
    if (failed)
      error($sformatf("counter %0d read failed with the core out of reset", index));
    else if (value < lower[index] || value > upper[index])
      error($sformatf("counter %0d read %0d, expected %0d to %0d", index, value, lower[index], upper[index]));
  endtask

  // Read a register and check it against the map
  task automatic apb_read_check(bit [11:0] address, output bit [31:0] value);
    bit      failed;
    bit      ended;
    int      waits;
    realtime setup_time;
    realtime access_time;
    realtime end_time;
    apb_transfer(1'b0, address, '0, value, failed, ended, waits, setup_time, access_time, end_time);
    if (!ended)
      return;
    case (address)
      ADDRESS_ID: begin
        if (failed || value != ID_VALUE)
          error($sformatf("ID read %h pslverr %b", value, failed));
      end
      ADDRESS_MODE: begin
        if (failed || value != {30'b0, model.apb_mode})
          error($sformatf("MODE read %h pslverr %b, expected %h", value, failed, model.apb_mode));
      end
      ADDRESS_TRAP_STORE:
        check_counter_read(CLASS_STORE, value, failed, waits, setup_time, access_time, end_time);
      ADDRESS_TRAP_LOAD_STORE:
        check_counter_read(CLASS_LOAD_STORE, value, failed, waits, setup_time, access_time, end_time);
      ADDRESS_TRAP_LOAD_LOAD:
        check_counter_read(CLASS_LOAD_LOAD, value, failed, waits, setup_time, access_time, end_time);
      ADDRESS_STATUS: begin
        if (failed || value[31:1] != 0)
          error($sformatf("STATUS read %h pslverr %b", value, failed));
        else if (core_surely_in_reset(setup_time) && value[0])
          error("STATUS shows the core out of reset during core reset");
        else if (core_surely_running(setup_time) && !value[0])
          error("STATUS shows the core in reset while it runs");
      end
      default: begin
        if (!failed || waits != 0 || value != 0)
          error($sformatf("read of unmapped %h: data %h pslverr %b after %0d waits", address, value, failed, waits));
      end
    endcase
  endtask

  // Write a register and check the response
  task automatic apb_write_check(bit [11:0] address, bit [31:0] value);
    bit [31:0] unused;
    bit        failed;
    bit        ended;
    int        waits;
    realtime   setup_time;
    realtime   access_time;
    realtime   end_time;
    if (address == ADDRESS_MODE)
      model.mode_write_begin(value[1:0]);
    apb_transfer(1'b1, address, value, unused, failed, ended, waits, setup_time, access_time, end_time);
    if (address == ADDRESS_MODE) begin
      model.mode_write_end(value[1:0], ended);
      if (ended && failed)
        error("MODE write ended with pslverr");
      if (ended && core_surely_in_reset(setup_time) && waits != 0)
        error($sformatf("MODE write during core reset took %0d waits", waits));
    end else if (ended && (!failed || waits != 0)) begin
      error($sformatf("write to %h: pslverr %b after %0d waits", address, failed, waits));
    end
  endtask

  task automatic read_all_counters();
    bit [31:0] value;
    apb_read_check(ADDRESS_TRAP_STORE, value);
    apb_read_check(ADDRESS_TRAP_LOAD_STORE, value);
    apb_read_check(ADDRESS_TRAP_LOAD_LOAD, value);
  endtask

  // Counters must equal the model once traffic has stopped
  task automatic expect_counters(string when);
    bit [31:0] value;
    bit        failed;
    bit        ended;
    int        waits;
    realtime   setup_time;
    realtime   access_time;
    realtime   end_time;
    bit [11:0] addresses [3];
    addresses = '{ADDRESS_TRAP_STORE, ADDRESS_TRAP_LOAD_STORE, ADDRESS_TRAP_LOAD_LOAD};
    for (int index = 0; index < 3; index++) begin
      apb_transfer(1'b0, addresses[index], '0, value, failed, ended, waits, setup_time, access_time, end_time);
      if (!ended || failed || value != model.counter[index])
        error($sformatf("%s: counter %0d read %0d pslverr %b, model %0d", when, index, value, failed,
                        model.counter[index]));
    end
    $display("%s: counters %0d %0d %0d", when, model.counter[0], model.counter[1], model.counter[2]);
  endtask

  //--------------------------------------------------------------------------
  // Sequences

  // Sequences act just after a clk edge, once the edge process has run
  task automatic next_cycle();
    @(posedge clk);
    #0.01;
  endtask

  task automatic cycles(int count);
    repeat (count) next_cycle();
  endtask

  // Assert a reset off the clock edges, for a time or a number of its own cycles
  task automatic pulse_core_reset(int length);
    @(posedge clk);
    #(period_ns * 0.37);
    rst_n = 1'b0;
    #(period_ns * length);
    rst_n = 1'b1;
  endtask

  task automatic pulse_apb_reset(int length);
    @(posedge pclk);
    #(PCLK_PERIOD_NS * 0.41);
    presetn = 1'b0;
    #(PCLK_PERIOD_NS * length);
    presetn = 1'b1;
  endtask

  // Both resets asserted together, each for its minimum length
  task automatic pulse_both_resets();
    realtime core_length;
    core_length = period_ns * CORE_RESET_CYCLES;
    if (core_length < PCLK_PERIOD_NS * APB_RESET_CYCLES)
      core_length = PCLK_PERIOD_NS * APB_RESET_CYCLES;
    @(posedge clk);
    #(period_ns * 0.37);
    rst_n = 1'b0;
    presetn = 1'b0;
    #(PCLK_PERIOD_NS * APB_RESET_CYCLES);
    presetn = 1'b1;
    #(core_length - PCLK_PERIOD_NS * APB_RESET_CYCLES);
    rst_n = 1'b1;
  endtask

  task automatic wait_core_running();
    do begin
      @(posedge clk);
      #0.01;
    end while (rst_n !== 1'b1 || core_high_edges < 5);
  endtask

  // Stop new traffic, commit what is gated and let the buffer drain. A bundle
  // just taken may still miss and come back, so the issue unit must stay idle
  // for a few cycles before the commit unit stops.
  task automatic wait_quiet();
    int guard;
    int idle_cycles;
    issue.active = 1'b0;
    guard = 0;
    idle_cycles = 0;
    while (idle_cycles < 4 && guard < 3000) begin
      next_cycle();
      guard++;
      if (issue.current_valid || issue.queue.size() > 0 || script.size() > 0)
        idle_cycles = 0;
      else
        idle_cycles++;
    end
    if (guard >= 3000)
      error("replays did not finish");
    commit.active = 1'b0;
    cycles(4);
    guard = 0;
    while (model.gated_stores() > 0 && guard < 8) begin
      script.push_back('{bundle: '0, force_miss: 2'b00, commit: 1'b1, rollback: 1'b0});
      cycles(4);
      guard++;
    end
    guard = 0;
    while (!cache.idle() && guard < 3000) begin
      next_cycle();
      guard++;
    end
    if (guard >= 3000)
      error("fills and evictions did not finish");
    cycles(64);
  endtask

  task automatic run_script(script_entry_t entries [$]);
    foreach (entries[position])
      script.push_back(entries[position]);
    while (script.size() > 0)
      next_cycle();
    cycles(8);
  endtask

  // Bring lines in by fills and wait until all are valid
  task automatic warm_up(bit [33:0] lines [$]);
    int guard;
    bit missing;
    foreach (lines[position])
      cache.request_line(lines[position]);
    guard = 0;
    do begin
      next_cycle();
      missing = 1'b0;
      foreach (lines[position])
        if (cache.resident(lines[position]) < 0) begin
          missing = 1'b1;
          cache.request_line(lines[position]);
        end
      guard++;
    end while (missing && guard < 8000);
    if (missing)
      error("warm-up lines did not arrive");
    cycles(16);
  endtask

  function automatic access_t load_of(bit [39:0] address, bit [1:0] size, bit signed_load = 1'b0);
    access_t access;
    access = '0;
    access.valid = 1'b1;
    access.size = size;
    access.signed_load = signed_load;
    access.addr = address;
    access.alias_base = 6'd0;
    access.alias_num = 6'd0;
    return access;
  endfunction

  function automatic access_t store_of(bit [39:0] address, bit [1:0] size);
    access_t access;
    access = load_of(address, size);
    access.store = 1'b1;
    return access;
  endfunction

  function automatic access_t with_set(access_t access, int number);
    access.alias_set = 1'b1;
    access.alias_num = 6'(number);
    return access;
  endfunction

  function automatic access_t with_check(access_t access, int base, int number);
    access.alias_check = 1'b1;
    access.alias_base = 6'(base);
    access.alias_num = 6'(number);
    return access;
  endfunction

  // An access in a slot that is not valid, whose other fields must be ignored
  function automatic access_t invalid_of(access_t access);
    access.valid = 1'b0;
    return access;
  endfunction

  function automatic script_entry_t step_of(access_t slot0, access_t slot1, bit [63:0] data = '0,
                                            bit [1:0] force_miss = '0, bit commit_now = 1'b0,
                                            bit rollback_now = 1'b0);
    script_entry_t entry;
    entry.bundle.slot[0] = slot0;
    entry.bundle.slot[1] = slot1;
    entry.bundle.store_data = data;
    entry.force_miss = force_miss;
    entry.commit = commit_now;
    entry.rollback = rollback_now;
    return entry;
  endfunction

  function automatic script_entry_t idle_step(bit commit_now = 1'b0, bit rollback_now = 1'b0);
    return step_of('0, '0, '0, 2'b00, commit_now, rollback_now);
  endfunction

  // Lines on distinct indices, so that all stay resident
  function automatic void spread_lines(int count, output bit [33:0] lines [$]);
    lines.delete();
    for (int position = 0; position < count; position++)
      lines.push_back({27'(27'h0_2A5A + 27'h3C1 * position), 7'(8 * position + 3)});
  endfunction

  // Lines that crowd a few indices, so that replacements happen
  function automatic void crowded_lines(int indices, int per_index, output bit [33:0] lines [$]);
    lines.delete();
    for (int index = 0; index < indices; index++)
      for (int position = 0; position < per_index; position++)
        lines.push_back({27'(27'h0_1357 + 27'h111 * position), 7'(17 * index + 5)});
  endfunction

  task automatic require_case(string name);
    if (model.seen(name) == 0)
      error($sformatf("case %s never occurred", name));
  endtask

  task automatic report_cases();
    string line;
    line = "cases:";
    foreach (model.coverage[name])
      line = {line, $sformatf(" %s=%0d", name, model.coverage[name])};
    $display("%s", line);
    $display("bench: fills %0d evictions %0d clean drops %0d stores to victims %0d victims after store %0d traps %0d conflicts %0d",
             cache.fills, cache.evictions, cache.clean_drops, cache.store_to_victim,
             cache.victim_after_store, traps_observed, conflicts_observed);
  endtask

  // A bundle pair whose second access overlaps a load-set entry, which traps if TRAP_ENABLE is set
  task automatic trap_probe(bit [33:0] line);
    script_entry_t steps [$];
    bit [39:0] address;
    address = {line, 3'd2, 3'd0};
    steps.push_back(step_of(with_set(load_of(address, 2'd3), 1), '0));
    steps.push_back(step_of(with_check(load_of(address, 2'd2), 1, 2), '0));
    steps.push_back(idle_step());
    steps.push_back(idle_step());
    steps.push_back(idle_step(1'b0, 1'b1));
    run_script(steps);
  endtask

  // One access checked against one entry, set by the bundle before or by the other slot of its
  // own bundle, and the number of cycles with tr_trap that it must give
  task automatic class_case(bit [39:0] address, bit set_by_store, bit check_by_store, bit cross_slot,
                            int traps_expected);
    script_entry_t steps [$];
    access_t       setting;
    access_t       checked;
    int            traps_before;
    setting = with_set(set_by_store ? store_of(address, 2'd3) : load_of(address, 2'd3), 9);
    checked = with_check(check_by_store ? store_of(address + 4, 2'd2) : load_of(address + 4, 2'd2), 8, 10);
    if (cross_slot)
      steps.push_back(step_of(checked, setting, 64'hCA5E_0000_0000_0001));
    else begin
      steps.push_back(step_of(setting, '0, 64'hCA5E_0000_0000_0002));
      steps.push_back(step_of('0, checked, 64'hCA5E_0000_0000_0003));
    end
    steps.push_back(idle_step());
    steps.push_back(idle_step(1'b0, 1'b1));
    traps_before = traps_observed;
    run_script(steps);
    $display("alias: %s over a %s entry%s, %0d trap cycles", check_by_store ? "store" : "load",
             set_by_store ? "store" : "load", cross_slot ? " of the other slot" : "",
             traps_observed - traps_before);
    if (traps_observed - traps_before != traps_expected)
      error($sformatf("%s over a %s entry%s gave %0d trap cycles, expected %0d",
                      check_by_store ? "store" : "load", set_by_store ? "store" : "load",
                      cross_slot ? " of the other slot" : "", traps_observed - traps_before, traps_expected));
  endtask

  //--------------------------------------------------------------------------
  // Tests

  // Bank-spread stream of two accesses on two banks, a store every second bundle, all hits
  task automatic stream_test(bit every_bundle);
    bit [33:0] lines [$];
    real       figure;
    realtime   start_time;
    spread_lines(16, lines);
    issue.lines = lines;
    warm_up(lines);
    issue.bank_spread = 1'b1;
    issue.store_every = every_bundle ? 1 : 2;
    issue.offer_percent = 100;
    issue.alias_set_percent = 25;
    issue.alias_check_percent = 25;
    issue.empty_window_percent = 100;
    issue.store_limit = 1000;
    issue.size_weight = '{1, 1, 2, 4};
    commit.interval = 16;
    commit.region_limit = 1000;
    issue.active = 1'b1;
    commit.active = 1'b1;
    cycles(400);
    start_time = $realtime;
    measuring = 1'b1;
    cycles(4000);
    measuring = 1'b0;
    figure = real'(measured_accesses) / real'(measured_cycles);
    $display("FIGURE workload_start_ns %0.1f", start_time);
    $display("FIGURE workload_end_ns %0.1f", $realtime);
    if (every_bundle) begin
      $display("FIGURE store_every_bundle_accesses_per_cycle %0.4f", figure);
      $display("FIGURE store_every_bundle_stall_cycles %0d", measured_stalls);
    end else begin
      $display("FIGURE accesses_per_cycle %0.4f", figure);
      if (figure < 1.8)
        error($sformatf("workload gives %0.4f accesses per cycle, below 1.8", figure));
    end
    $display("%0d accesses in %0d cycles", measured_accesses, measured_cycles);
    wait_quiet();
    expect_counters("after the stream");
  endtask

  // Partial stores of mixed sizes to one doubleword, then loads of every size
  task automatic test_forward();
    bit [33:0]     lines [$];
    script_entry_t steps [$];
    bit [39:0]     base;
    spread_lines(2, lines);
    warm_up(lines);
    base = {lines[0], 3'd5, 3'd0};

    // Bytes 0-3, then 4-7, then 0-1, then a doubleword load
    steps.push_back(step_of(store_of(base, 2'd2), '0, 64'h1111_1111_A3A2_A1A0));
    steps.push_back(step_of(store_of(base + 4, 2'd2), '0, 64'h2222_2222_B3B2_B1B0));
    steps.push_back(step_of(store_of(base, 2'd1), '0, 64'h3333_3333_3333_C1C0));
    steps.push_back(step_of(load_of(base, 2'd3), '0));
    for (int offset = 0; offset < 8; offset++)
      steps.push_back(step_of(store_of(base + offset, 2'd0), '0, 64'(8'h80 + offset)));
    for (int size = 0; size < 4; size++)
      for (int offset = 0; offset < 8; offset += (1 << size))
        steps.push_back(step_of(load_of(base + offset, 2'(size), offset[0] ^ size[0]),
                                load_of({lines[1], 3'd2, 3'(offset)} & ~40'((1 << size) - 1), 2'(size), 1'b1)));
    steps.push_back(idle_step(1'b1));
    for (int count = 0; count < 40; count++)
      steps.push_back(idle_step());
    for (int size = 0; size < 4; size++)
      for (int offset = 0; offset < 8; offset += (1 << size))
        steps.push_back(step_of(load_of(base + offset, 2'(size), 1'b1), '0));
    run_script(steps);
    $display("forward: directed part done");

    // Dense mixed traffic on four doublewords
    issue.lines = lines;
    issue.doublewords = 2;
    issue.store_percent = 55;
    issue.pair_percent = 60;
    issue.alias_set_percent = 5;
    issue.alias_check_percent = 5;
    issue.size_weight = '{3, 3, 2, 2};
    commit.interval = 12;
    commit.rollback_percent = 2;
    issue.active = 1'b1;
    commit.active = 1'b1;
    cycles(6000);
    wait_quiet();
    require_case("load_from_several_stores");
    require_case("load_from_store_and_array");
    require_case("load_after_store_of_previous_bundle");
    require_case("same_bank_loads");
  endtask

  // Misses behind stores and loads, and the replay cases
  task automatic test_miss();
    bit [33:0]     lines [$];
    script_entry_t steps [$];
    bit [39:0]     x;
    bit [39:0]     y;
    bit [39:0]     z;
    spread_lines(6, lines);
    warm_up(lines);
    x = {lines[0], 3'd1, 3'd0};
    y = {lines[1], 3'd2, 3'd0};
    z = {lines[2], 3'd3, 3'd0};

    // Rollback together with the late miss of the bundle before, and the store taken then survives
    steps.push_back(step_of(load_of(y, 2'd3), '0, '0, 2'b01));
    steps.push_back(step_of(store_of(x, 2'd3), '0, 64'hC0DE_0001_0000_0001, 2'b00, 1'b0, 1'b1));
    steps.push_back(idle_step());
    steps.push_back(step_of(load_of(x, 2'd3), load_of(x + 4, 2'd2)));
    steps.push_back(idle_step(1'b1));
    run_script(steps);
    steps.delete();

    // Late miss of a cancelled bundle must not drop the re-issued store
    steps.push_back(step_of(store_of(x, 2'd3), load_of(y, 2'd3), 64'hC0DE_0002_0000_0002, 2'b10));
    steps.push_back(step_of(load_of(z, 2'd3), '0, '0, 2'b01));
    steps.push_back(step_of(store_of(x, 2'd3), load_of(y, 2'd3), 64'hC0DE_0002_0000_0002));
    steps.push_back(step_of(load_of(z, 2'd3), '0));
    steps.push_back(step_of(load_of(x, 2'd3), '0));
    steps.push_back(idle_step(1'b1));
    run_script(steps);
    steps.delete();

    // Commit in the cycle a miss takes effect is cancelled
    steps.push_back(step_of(store_of(z, 2'd2), '0, 64'h0000_0000_5555_0003));
    steps.push_back(step_of(load_of(y, 2'd3), '0, '0, 2'b01));
    steps.push_back(step_of('0, '0, '0, 2'b00, 1'b1));
    steps.push_back(step_of(load_of(y, 2'd3), '0));
    steps.push_back(idle_step(1'b0, 1'b1));
    steps.push_back(step_of(load_of(z, 2'd3), '0));
    run_script(steps);
    steps.delete();

    // The re-issued bundle must not trap on an entry set by the cancelled one
    steps.push_back(step_of(with_check(load_of(x, 2'd3), 0, 47), '0, '0, 2'b01));
    steps.push_back(step_of(with_set(store_of(x, 2'd3), 0), '0, 64'hC0DE_0004_0000_0004));
    steps.push_back(step_of(with_check(load_of(x, 2'd3), 0, 47), '0));
    steps.push_back(step_of(with_set(store_of(x, 2'd3), 0), '0, 64'hC0DE_0004_0000_0004));
    steps.push_back(idle_step());
    steps.push_back(idle_step(1'b1));
    run_script(steps);
    steps.delete();

    // The cancelled bundle writes no entry, so an older entry under its number still traps
    steps.push_back(step_of(with_set(load_of(x, 2'd3), 20), '0));
    steps.push_back(step_of(with_check(load_of(x, 2'd2), 18, 22), '0, '0, 2'b01));
    steps.push_back(step_of(with_set(store_of(y, 2'd3), 20), '0, 64'hC0DE_0005_0000_0005));
    steps.push_back(step_of(with_check(load_of(x, 2'd2), 18, 22), '0));
    steps.push_back(step_of(with_set(store_of(y, 2'd3), 20), '0, 64'hC0DE_0005_0000_0005));
    steps.push_back(idle_step());
    steps.push_back(idle_step(1'b0, 1'b1));
    run_script(steps);
    steps.delete();

    // Repeat with an entry set by a store, so that both issues of the check trap and count as load-store
    steps.push_back(step_of(with_set(store_of(x, 2'd3), 30), '0, 64'hC0DE_0006_0000_0006));
    steps.push_back(step_of(with_set(load_of(z, 2'd3), 31), '0));
    steps.push_back(step_of('0, with_check(load_of(x, 2'd2), 30, 31), '0, 2'b10));
    steps.push_back(step_of('0, with_set(load_of(y, 2'd3), 30)));
    steps.push_back(step_of('0, with_check(load_of(x, 2'd2), 30, 31)));
    steps.push_back(step_of('0, with_set(load_of(y, 2'd3), 30)));
    steps.push_back(idle_step());
    steps.push_back(idle_step(1'b0, 1'b1));
    run_script(steps);
    steps.delete();

    // A cancelled bundle whose check overlaps neither traps nor counts, and traps once re-issued
    steps.push_back(step_of(with_set(load_of(x, 2'd3), 40), '0));
    steps.push_back(step_of(load_of(y, 2'd3), '0, '0, 2'b01));
    steps.push_back(step_of(with_check(load_of(x, 2'd3), 39, 41), '0));
    steps.push_back(step_of(load_of(y, 2'd3), '0));
    steps.push_back(step_of(with_check(load_of(x, 2'd3), 39, 41), '0));
    steps.push_back(idle_step());
    steps.push_back(idle_step(1'b0, 1'b1));
    run_script(steps);
    steps.delete();

    // A miss drops the store of its bundle and of the cancelled one, whose load must not see either
    steps.push_back(step_of(store_of(z, 2'd3), '0, 64'hC0DE_0007_0000_0007, 2'b01));
    steps.push_back(step_of(load_of(z, 2'd3), store_of(z + 4, 2'd2), 64'h0000_0000_7777_7777));
    steps.push_back(step_of(store_of(z, 2'd3), '0, 64'hC0DE_0007_0000_0007));
    steps.push_back(step_of(load_of(z, 2'd3), store_of(z + 4, 2'd2), 64'h0000_0000_7777_7777));
    steps.push_back(step_of(load_of(z, 2'd3), '0));
    steps.push_back(idle_step(1'b1));
    run_script(steps);
    steps.delete();
    cycles(8);
    expect_counters("after the directed misses");
    $display("miss: directed part done");

    // Random traffic with misses
    crowded_lines(3, 5, lines);
    issue.lines = lines;
    issue.doublewords = 4;
    issue.store_percent = 45;
    issue.alias_set_percent = 10;
    issue.alias_check_percent = 10;
    cache.force_miss_percent = 6;
    commit.interval = 10;
    commit.rollback_percent = 1;
    issue.active = 1'b1;
    commit.active = 1'b1;
    cycles(8000);
    wait_quiet();
    require_case("miss_effective");
    require_case("miss_drops_store");
    require_case("miss_of_load");
    require_case("rollback_with_miss_store_taken");
    require_case("late_miss_of_cancelled_bundle_store_taken");
    require_case("commit_cancelled_by_miss");
    require_case("overlap_hidden_by_cancel");
    require_case("older_entry_kept_through_cancel");
    require_case("older_store_entry_kept_through_cancel");
    require_case("overlap_in_cancelled_bundle");
    require_case("miss_drops_stores_of_both_bundles");
  endtask

  // Stores to all ways of an index and a miss there, then a region of 33 stores
  task automatic region_cases(bit [33:0] crowded [$], bit [33:0] spread [$], int interval);
    script_entry_t steps [$];
    cache.force_miss_percent = 0;
    cache.victim_after_store_percent = 0;
    commit.rollback_percent = 0;
    commit.conflict_commit_percent = 0;
    issue.replay_pause = 2;
    for (int round = 0; round < 2; round++) begin
      warm_up(crowded[0:3]);
      steps.delete();
      for (int way = 0; way < 4; way++)
        steps.push_back(step_of(store_of({crowded[way], 3'(way), 3'd0}, 2'd3), '0, random.next()));
      run_script(steps);
      issue.lines.delete();
      issue.lines.push_back(crowded[4 + round]);
      issue.store_percent = 0;
      issue.pair_percent = 0;
      commit.interval = interval;
      commit.region_limit = 1000;
      commit.wait_commit = 0;
      issue.active = 1'b1;
      commit.active = 1'b1;
      cycles(300);
      wait_quiet();
    end

    // A region of 33 stores fills the buffer with gated stores
    warm_up(spread);
    issue.lines = spread;
    issue.store_percent = 100;
    issue.pair_percent = 50;
    issue.store_limit = 1000;
    commit.interval = interval;
    commit.wait_commit = 60;
    issue.active = 1'b1;
    commit.active = 1'b1;
    cycles(600);
    wait_quiet();
    issue.store_limit = 28;
    commit.region_limit = 24;
    commit.interval = 16;
    commit.wait_commit = 0;
  endtask

  // A fill behind one gated store, then a buffer full of gated stores, at each position of the store ring.
  // Every round commits one store more than a whole buffer, so the ring turns by one entry. Two turns
  // are made because the hit way of a bundle that is not taken is random, and with it what a wrong
  // way would write.
  task automatic ring_sweep();
    bit [33:0]     lines [$];
    script_entry_t steps [$];
    bit [33:0]     victim;
    bit [39:0]     first_store;
    int            guard;
    spread_lines(3, lines);
    warm_up(lines);
    victim = lines[2];
    for (int round = 0; round < 2 * BUFFER_ENTRIES; round++) begin
      bit [33:0] incoming;
      bit [2:0]  doubleword;
      if (round % 8 == 0)
        $display("ring sweep: round %0d at cycle %0d", round, cycle);

      // Refill the way of a line with a gated store, and let the store drain after a while
      doubleword = 3'(round);
      steps.delete();
      steps.push_back(step_of(store_of({victim, doubleword, 3'd0}, 2'd3), '0, random.next()));
      run_script(steps);
      if (cache.resident(victim) < 0) begin
        error($sformatf("round %0d: line %h is not resident", round, victim));
        break;
      end
      incoming = cache.refill_clean(cache.resident(victim));
      cycles(16);
      steps.delete();
      steps.push_back(idle_step(1'b1));
      run_script(steps);
      guard = 0;
      while (cache.resident(incoming) < 0 && guard < 400) begin
        next_cycle();
        guard++;
      end
      if (guard >= 400)
        error($sformatf("round %0d: refill of line %h did not end", round, incoming));
      victim = incoming;
      steps.delete();
      steps.push_back(step_of(load_of({victim, doubleword, 3'd0}, 2'd3), '0));
      run_script(steps);

      // Fill the buffer with gated stores, hold it full, then commit and read the oldest store back
      first_store = {lines[0], 3'(round + 3), 3'd0};
      steps.delete();
      steps.push_back(step_of(store_of(first_store, 2'd3), '0, random.next()));
      for (int count = 1; count < BUFFER_ENTRIES; count++)
        steps.push_back(step_of(store_of({lines[1], 3'(count), 3'd0}, 2'(count % 4)), '0, random.next()));
      foreach (steps[position])
        script.push_back(steps[position]);
      while (script.size() > 0)
        next_cycle();
      cycles(6);
      if (model.gated_stores() != BUFFER_ENTRIES)
        error($sformatf("round %0d: %0d gated stores, expected a full buffer", round, model.gated_stores()));
      steps.delete();
      steps.push_back(idle_step(1'b1));
      for (int count = 0; count < 80; count++)
        steps.push_back(idle_step());
      steps.push_back(step_of(load_of(first_store, 2'd3), '0));
      run_script(steps);
    end
    require_case("fill_held_by_gated_store");
    $display("fill and eviction: ring sweep done");
  endtask

  // Evictions and fills right after stores, and the two deadlock cases
  task automatic test_fill_evict();
    bit [33:0] crowded [$];
    bit [33:0] spread [$];
    bit [33:0] lines [$];

    ring_sweep();

    // Random traffic on crowded indices
    crowded_lines(2, 5, lines);
    issue.lines = lines;
    issue.doublewords = 8;
    issue.replay_pause = 6;
    issue.store_percent = 45;
    issue.alias_set_percent = 5;
    issue.alias_check_percent = 5;
    cache.drop_clean_percent = 40;
    cache.ev_ready_percent = 55;
    cache.fill_gap_percent = 30;
    cache.shuffle_percent = 50;
    cache.victim_after_store_percent = 12;
    commit.interval = 8;
    commit.conflict_delay = 4;
    commit.conflict_commit_percent = 30;
    issue.active = 1'b1;
    commit.active = 1'b1;
    cycles(8000);
    wait_quiet();
    require_case("eviction_behind_gated_store");
    require_case("fill_behind_gated_store");
    require_case("fill_beat_and_eviction_request_together");
    if (cache.store_to_victim == 0)
      error("no store met a victim line");
    if (cache.victim_after_store == 0)
      error("no eviction or fill came right after a store");
    $display("fill and eviction: random part done");

    // With CONFLICT_ENABLE set, a waiting eviction and a full buffer both ask for a rollback
    crowded_lines(1, 6, crowded);
    spread_lines(4, spread);
    conflicts_observed = 0;
    region_cases(crowded, spread, 0);
    require_case("conflict_cause");
    require_case("buffer_full_of_gated_stores");
    if (conflicts_observed == 0)
      error("tr_conflict never rose");
    $display("fill and eviction: deadlock cases done, %0d conflict cycles", conflicts_observed);

    // With it clear, only the commit unit's own commit ends the wait
    apb_write_check(ADDRESS_MODE, 32'hFFFF_FFF1);
    conflicts_observed = 0;
    region_cases(crowded, spread, 40);
    if (conflicts_observed != 0)
      error("tr_conflict rose with CONFLICT_ENABLE clear");
    apb_write_check(ADDRESS_MODE, 32'h0000_0003);
    $display("fill and eviction: deadlock cases without conflict done");

    // Loads hold bank 2 in every bundle while committed stores drain into it
    spread_lines(4, spread);
    warm_up(spread);
    issue.lines = spread;
    issue.offer_percent = 100;
    issue.bank_spread = 1'b1;
    issue.hot_bank = 2;
    issue.store_bank = 2;
    issue.store_percent = 50;
    issue.replay_pause = 0;
    issue.alias_set_percent = 0;
    issue.alias_check_percent = 0;
    commit.interval = 3;
    commit.region_limit = 24;
    stalls_observed = 0;
    issue.active = 1'b1;
    commit.active = 1'b1;
    cycles(1500);
    wait_quiet();
    if (stalls_observed == 0)
      error("no bundle stalled while loads held the bank of the drain");
    $display("fill and eviction: drain pressure done, %0d stalled cycles", stalls_observed);

    // Loads that hit hold bank 1 in every bundle while stores drain into bank 0,
    // and fills of new lines into the same way wait on bank 1 until urgent
    spread_lines(4, spread);
    warm_up(spread);
    issue.lines = spread;
    issue.doublewords = 8;
    issue.offer_percent = 100;
    issue.bank_spread = 1'b1;
    issue.hot_bank = 1;
    issue.store_bank = 0;
    issue.store_percent = 50;
    issue.replay_pause = 0;
    issue.alias_set_percent = 0;
    issue.alias_check_percent = 0;
    cache.fill_gap_percent = 0;
    cache.ev_ready_percent = 90;
    cache.drop_clean_percent = 60;
    commit.interval = 3;
    commit.region_limit = 24;
    issue.active = 1'b1;
    commit.active = 1'b1;
    for (int count = 0; count < 60; count++) begin
      cycles(50);
      cache.request_line({27'(27'h0_5000 + count), 7'(96 + count % 8)});
    end
    wait_quiet();
    $display("fill and eviction: bank pressure done");

    // Random traffic that keeps requests waiting on gated stores
    issue.store_lines.delete();
    issue.bank_spread = 1'b0;
    issue.hot_bank = -1;
    issue.store_bank = -1;
    issue.offer_percent = 90;
    issue.pair_percent = 70;
    issue.same_bank_percent = 10;
    issue.replay_pause = 6;
    issue.alias_set_percent = 5;
    issue.alias_check_percent = 5;
    cache.fill_gap_percent = 30;
    cache.ev_ready_percent = 55;
    crowded_lines(2, 5, lines);
    issue.lines = lines;
    issue.pair_percent = 70;
    issue.store_percent = 60;
    cache.victim_after_store_percent = 20;
    commit.interval = 30;
    commit.region_limit = 30;
    commit.wait_commit = 40;
    issue.active = 1'b1;
    commit.active = 1'b1;
    cycles(4000);
    wait_quiet();
  endtask

  // Commit and rollback in the issue cycle of loads, stores and checks
  task automatic test_commit_edge();
    bit [33:0]     lines [$];
    script_entry_t steps [$];
    bit [39:0]     x;
    bit [39:0]     y;
    spread_lines(4, lines);
    warm_up(lines);
    x = {lines[0], 3'd4, 3'd0};
    y = {lines[1], 3'd6, 3'd0};

    // Load in the rollback cycle does not see the dropped store, and a store taken then survives
    steps.push_back(step_of(store_of(x, 2'd3), '0, 64'h1111_0000_0000_0001));
    steps.push_back(idle_step());
    steps.push_back(step_of(load_of(x, 2'd3), '0, '0, 2'b00, 1'b0, 1'b1));
    steps.push_back(step_of(store_of(x, 2'd3), '0, 64'h1111_0000_0000_0002));
    steps.push_back(step_of(store_of(x + 2, 2'd1), load_of(x, 2'd3), 64'h0000_0000_0000_ABCD,
                            2'b00, 1'b0, 1'b1));
    steps.push_back(step_of(load_of(x, 2'd3), '0));
    steps.push_back(idle_step(1'b1));
    run_script(steps);
    steps.delete();

    // Load in the commit cycle sees the committed store
    steps.push_back(step_of(store_of(y, 2'd2), '0, 64'h0000_0000_2222_0001));
    steps.push_back(step_of(load_of(y, 2'd3), '0, '0, 2'b00, 1'b1));
    steps.push_back(step_of(load_of(y, 2'd2), '0));
    run_script(steps);
    steps.delete();

    // Checks in the rollback and commit cycles do not see the cleared entries
    steps.push_back(step_of(with_set(load_of(x, 2'd3), 5), with_set(store_of(y, 2'd3), 6), 64'h3));
    steps.push_back(step_of(with_check(load_of(x, 2'd3), 4, 7), '0, '0, 2'b00, 1'b0, 1'b1));
    steps.push_back(step_of(with_set(load_of(x, 2'd3), 5), with_set(store_of(y, 2'd3), 6), 64'h4));
    steps.push_back(step_of(with_check(store_of(y, 2'd3), 4, 7), '0, 64'h5, 2'b00, 1'b1));
    steps.push_back(idle_step());
    steps.push_back(idle_step(1'b1));
    run_script(steps);
    steps.delete();

    // A commit in the cycle of a trap is cancelled, so stores stay gated and entries stay
    steps.push_back(step_of(with_set(load_of(x, 2'd3), 3), '0));
    steps.push_back(step_of(store_of(y, 2'd3), with_check(load_of(x, 2'd2), 3, 4), 64'h6666_0000_0000_0006));
    steps.push_back(idle_step(1'b1));
    steps.push_back(step_of(with_check(load_of(x, 2'd1), 2, 9), '0));
    steps.push_back(step_of(load_of(y, 2'd3), '0));
    steps.push_back(idle_step(1'b0, 1'b1));
    steps.push_back(step_of(load_of(y, 2'd3), '0));
    run_script(steps);
    steps.delete();

    // Commit and rollback together act as a rollback
    steps.push_back(step_of(store_of(x, 2'd3), '0, 64'h7777_0000_0000_0007));
    steps.push_back(idle_step(1'b1, 1'b1));
    steps.push_back(step_of(load_of(x, 2'd3), '0));
    run_script(steps);
    $display("commit edge: directed part done");

    // Random traffic with frequent commits and rollbacks
    crowded_lines(2, 4, lines);
    issue.lines = lines;
    issue.doublewords = 4;
    issue.store_percent = 45;
    issue.alias_set_percent = 25;
    issue.alias_check_percent = 25;
    issue.window_limit = 8;
    commit.interval = 0;
    commit.commit_percent = 10;
    commit.rollback_percent = 6;
    commit.both_percent = 20;
    issue.active = 1'b1;
    commit.active = 1'b1;
    cycles(8000);
    wait_quiet();
    require_case("load_in_rollback_cycle_over_dropped_store");
    require_case("store_in_rollback_cycle_over_dropped_store");
    require_case("load_in_commit_cycle_over_committed_store");
    require_case("overlap_hidden_by_clear");
    require_case("commit_cancelled_by_trap");
    require_case("commit_and_rollback");
  endtask

  // Alias windows and classes, with known counts
  task automatic test_alias();
    bit [33:0]     lines [$];
    script_entry_t steps [$];
    bit [39:0]     x;
    bit [39:0]     y;
    spread_lines(4, lines);
    warm_up(lines);
    x = {lines[0], 3'd0, 3'd0};
    y = {lines[1], 3'd7, 3'd0};

    // Window that wraps, base 56 and number 5
    steps.push_back(step_of(with_set(load_of(x, 2'd3), 61), with_set(store_of(y, 2'd2), 2), 64'h1));
    steps.push_back(step_of(with_check(load_of(x + 4, 2'd2), 56, 5), with_check(store_of(y + 4, 2'd2), 56, 5), 64'h2));
    steps.push_back(step_of(with_check(load_of(y, 2'd0), 56, 5), with_check(load_of(x, 2'd0), 62, 5)));
    steps.push_back(idle_step(1'b0, 1'b1));

    // Empty window over an overlapping entry, and entries just outside the window
    steps.push_back(step_of(with_set(load_of(x, 2'd3), 10), with_set(load_of(y, 2'd3), 11)));
    steps.push_back(step_of(with_check(load_of(x, 2'd3), 10, 10), with_check(store_of(y, 2'd3), 11, 11), 64'h3));
    steps.push_back(step_of(with_check(load_of(x, 2'd3), 11, 10), with_check(load_of(y, 2'd3), 12, 11)));
    steps.push_back(idle_step(1'b0, 1'b1));

    // Cross-slot set in the window, both directions, and both slots on one number
    steps.push_back(step_of(with_check(load_of(x, 2'd3), 20, 25), with_set(store_of(x, 2'd0), 22), 64'h4));
    steps.push_back(step_of(with_set(load_of(y, 2'd1), 30), with_check(store_of(y, 2'd3), 29, 31), 64'h5));
    steps.push_back(step_of(with_set(load_of(x, 2'd3), 33), with_set(store_of(y, 2'd3), 33), 64'h6));
    steps.push_back(step_of(with_check(load_of(x, 2'd3), 32, 34), with_check(load_of(y, 2'd3), 32, 34)));
    steps.push_back(idle_step(1'b0, 1'b1));

    // The other slot rewrites an overlapping entry with values that do not overlap
    steps.push_back(step_of(with_set(load_of(x, 2'd3), 12), '0));
    steps.push_back(step_of(with_check(load_of(x, 2'd2), 10, 14), with_set(store_of(y, 2'd3), 12), 64'h9));
    steps.push_back(step_of(with_check(load_of(x, 2'd2), 10, 14), '0));
    steps.push_back(idle_step(1'b0, 1'b1));

    // Every class, and a load over entries of both kinds
    steps.push_back(step_of(with_set(load_of(x, 2'd2), 1), with_set(store_of(x + 4, 2'd2), 2), 64'h7));
    steps.push_back(step_of(with_check(load_of(x, 2'd3), 0, 3), '0));
    steps.push_back(step_of(with_check(store_of(x, 2'd0), 0, 3), '0, 64'h8));
    steps.push_back(step_of(with_check(load_of(x + 4, 2'd1), 1, 3), with_check(load_of(x, 2'd1), 2, 1)));
    steps.push_back(idle_step(1'b0, 1'b1));

    // An invalid slot whose fields overlap an entry of its window, beside a valid one
    steps.push_back(step_of(with_set(load_of(x, 2'd3), 40), '0));
    steps.push_back(step_of(load_of(y, 2'd3), invalid_of(with_check(load_of(x, 2'd3), 38, 42))));
    steps.push_back(step_of(invalid_of(with_check(store_of(x, 2'd2), 39, 41)), load_of(y, 2'd2)));
    steps.push_back(idle_step(1'b0, 1'b1));
    run_script(steps);
    cycles(8);
    expect_counters("after the window cases");
    require_case("overlap_window_wraps");
    require_case("empty_window_with_overlapping_entry");
    require_case("overlap_cross_slot");
    require_case("class_store");
    require_case("class_load_store");
    require_case("class_load_load");
    require_case("class_load_both");

    // Each class alone, from the bundle before and from the other slot
    for (int cross_slot = 0; cross_slot < 2; cross_slot++) begin
      class_case(x, 1'b0, 1'b0, cross_slot, 1);
      class_case(x, 1'b1, 1'b0, cross_slot, 1);
      class_case(x, 1'b0, 1'b1, cross_slot, 1);
    end
    cycles(8);
    expect_counters("after each class alone");

    // With TRAP_ENABLE clear, overlaps count but do not trap
    apb_wait_edge();
    apb_write_check(ADDRESS_MODE, 32'h0000_0002);
    cycles(4);
    run_script(steps);
    cycles(8);
    expect_counters("with TRAP_ENABLE clear");
    require_case("overlap_with_trap_disabled");
    apb_wait_edge();
    apb_write_check(ADDRESS_MODE, 32'h0000_0003);
    $display("alias: directed part done");

    // Read the counters while every bundle overlaps, so that the count moves in each cycle of a read
    steps.delete();
    steps.push_back(step_of(with_set(load_of(x, 2'd3), 50), '0));
    for (int count = 0; count < 640; count++)
      steps.push_back(step_of(with_check(load_of(x, 2'd2), 49, 51), '0));
    steps.push_back(idle_step(1'b0, 1'b1));
    fork
      run_script(steps);
      begin
        bit [31:0] value;
        cycles(4);
        for (int round = 0; round < 10; round++) begin
          apb_read_check(ADDRESS_TRAP_LOAD_LOAD, value);
          $display("alias: steady read %0d gave %0d, bounds %0d to %0d", round, value, read_lower, read_upper);
        end
      end
    join
    cycles(8);
    expect_counters("after reads under steady overlaps");

    // Random alias traffic, with MODE changed under it
    issue.lines = lines[0:1];
    issue.doublewords = 2;
    issue.store_percent = 35;
    issue.alias_set_percent = 50;
    issue.alias_check_percent = 50;
    issue.window_limit = 12;
    issue.empty_window_percent = 5;
    commit.interval = 14;
    issue.active = 1'b1;
    commit.active = 1'b1;
    fork
      cycles(6000);
      begin
        bit [31:0] value;
        for (int round = 0; round < 12; round++) begin
          repeat (20) @(posedge pclk);
          apb_wait_edge();
          apb_write_check(ADDRESS_MODE, 32'(apb_random.below(4)));
          apb_wait_edge();
          apb_read_check(ADDRESS_TRAP_LOAD_LOAD, value);
        end
        apb_wait_edge();
        apb_write_check(ADDRESS_MODE, 32'h3);
      end
    join
    wait_quiet();
    expect_counters("after random alias traffic");
  endtask

  // Register map, error responses and reads during core reset
  task automatic test_apb_map();
    bit [33:0] lines [$];
    bit [31:0] value;
    bit [11:0] unmapped [$];
    spread_lines(2, lines);
    warm_up(lines);

    apb_wait_edge();
    apb_read_check(ADDRESS_ID, value);
    apb_read_check(ADDRESS_MODE, value);
    apb_read_check(ADDRESS_STATUS, value);
    read_all_counters();
    for (int mode = 0; mode < 4; mode++) begin
      apb_write_check(ADDRESS_MODE, 32'(apb_random.next()) & ~32'h3 | 32'(mode));
      apb_read_check(ADDRESS_MODE, value);
    end

    // Read-only registers refuse writes and keep their values
    apb_write_check(ADDRESS_ID, 32'h1234_5678);
    apb_write_check(ADDRESS_STATUS, 32'h0);
    apb_write_check(ADDRESS_TRAP_STORE, 32'hFFFF_FFFF);
    apb_write_check(ADDRESS_TRAP_LOAD_STORE, 32'h1);
    apb_write_check(ADDRESS_TRAP_LOAD_LOAD, 32'h5);
    apb_read_check(ADDRESS_ID, value);
    apb_read_check(ADDRESS_STATUS, value);
    read_all_counters();

    // Other addresses end at once with pslverr and read zero
    unmapped = '{12'h008, 12'h00C, 12'h020, 12'h024, 12'h100, 12'h7FC, 12'hFFC, 12'h005, 12'h012};
    foreach (unmapped[position]) begin
      apb_read_check(unmapped[position], value);
      apb_write_check(unmapped[position], apb_random.next());
    end
    apb_read_check(ADDRESS_MODE, value);

    // Counters after known overlaps
    trap_probe(lines[0]);
    trap_probe(lines[1]);
    cycles(8);
    apb_wait_edge();
    expect_counters("after two probes");

    // During a core reset, counter reads end at once with pslverr and MODE writes at once without
    apb_wait_edge();
    apb_write_check(ADDRESS_MODE, 32'h0000_0002);
    fork
      pulse_core_reset(400);
      begin
        #(RESET_SEEN_NS + 20.0);
        apb_wait_edge();
        apb_read_check(ADDRESS_STATUS, value);
        read_all_counters();
        apb_write_check(ADDRESS_MODE, 32'h0000_0000);
        apb_read_check(ADDRESS_MODE, value);
        apb_read_check(ADDRESS_ID, value);
      end
    join
    #(MODE_SETTLE_NS + 20.0);
    wait_core_running();
    apb_wait_edge();
    apb_read_check(ADDRESS_STATUS, value);
    expect_counters("after core reset");
    trap_probe(lines[0]);
    apb_wait_edge();
    apb_write_check(ADDRESS_MODE, 32'h0000_0003);
    trap_probe(lines[0]);
    cycles(8);
    apb_wait_edge();
    expect_counters("after probes with both modes");

    // The bundle right after a MODE write ends uses the new value
    for (int mode = 0; mode < 4; mode++) begin
      apb_write_check(ADDRESS_MODE, 32'(mode));
      trap_probe(lines[mode % 2]);
    end
    cycles(8);
    expect_counters("after probes right after MODE writes");

    // An APB reset stops transfers and returns MODE to its reset value
    apb_write_check(ADDRESS_MODE, 32'h0000_0001);
    pulse_apb_reset(APB_RESET_CYCLES);
    apb_wait_edge();
    apb_read_check(ADDRESS_MODE, value);
    #(MODE_SETTLE_NS);
    trap_probe(lines[1]);
    apb_wait_edge();
    apb_read_check(ADDRESS_ID, value);
  endtask

  // Traffic for the reset runs
  task automatic reset_traffic(bit [33:0] lines [$]);
    issue.lines = lines;
    issue.doublewords = 4;
    issue.store_percent = 45;
    issue.alias_set_percent = 20;
    issue.alias_check_percent = 20;
    issue.window_limit = 10;
    issue.offer_percent = 100;
    issue.replay_pause = 4;
    cache.force_miss_percent = 3;
    cache.victim_after_store_percent = 5;
    commit.interval = 12;
    issue.active = 1'b1;
    commit.active = 1'b1;
  endtask

  // Core reset alone in traffic, both resets together, and a core reset in each
  // clk cycle of a MODE write and of a counter read
  task automatic test_reset_core();
    bit [33:0] lines [$];
    bit [31:0] value;
    int        crossing_errors;
    crowded_lines(3, 5, lines);
    reset_traffic(lines);

    // MODE written an even number of times before each core reset
    apb_write_check(ADDRESS_MODE, 32'h0000_0000);
    apb_write_check(ADDRESS_MODE, 32'h0000_0002);
    for (int round = 0; round < 4; round++) begin
      cycles(700 + random.below(300));
      if (round == 3) begin
        $display("both resets at cycle %0d", cycle);
        pulse_both_resets();
        apb_read_check(ADDRESS_MODE, value);
        apb_read_check(ADDRESS_STATUS, value);
        apb_write_check(ADDRESS_MODE, 32'h0000_0002);
      end else begin
        $display("core reset alone at cycle %0d", cycle);
        fork
          pulse_core_reset(CORE_RESET_CYCLES);
          begin
            apb_read_check(ADDRESS_TRAP_STORE, value);
            apb_read_check(ADDRESS_STATUS, value);
          end
        join
      end
    end
    cycles(800);
    wait_quiet();
    #(MODE_SETTLE_NS);
    trap_probe(lines[0]);
    if (loads_after_reset == 0)
      error("no load was checked right after a core reset");
    require_case("bundle_in_first_cycle_after_core_reset");

    // A core reset at each clk cycle of a MODE write, then of a counter read
    spread_lines(2, lines);
    warm_up(lines);
    crossing_errors = 0;
    for (int kind = 0; kind < 2; kind++)
      for (int offset = 0; offset < 34; offset++) begin
        apb_wait_edge();
        fork
          if (kind == 0)
            apb_write_check(ADDRESS_MODE, 32'(offset % 4));
          else begin
            apb_read_check(ADDRESS_TRAP_LOAD_LOAD, value);
            if (apb_failed)
              crossing_errors++;
          end
          begin
            #(PCLK_PERIOD_NS + period_ns * offset + 0.3);
            rst_n = 1'b0;
            #(period_ns * CORE_RESET_CYCLES);
            rst_n = 1'b1;
          end
        join
        #(MODE_SETTLE_NS);
        wait_core_running();
        apb_read_check(ADDRESS_MODE, value);
        if (kind == 1)
          expect_counters("after a core reset in a counter read");
        trap_probe(lines[offset % 2]);
      end
    $display("%0d of 34 counter reads ended with pslverr", crossing_errors);
    if (crossing_errors == 0)
      error("no counter read was waiting when the core reset began");

    // A core reset in test mode, where it acts and ends without the synchronizer
    cycles(8);
    scan_mode = 1'b1;
    cycles(4);
    $display("core reset with scan_mode high at cycle %0d", cycle);
    pulse_core_reset(CORE_RESET_CYCLES);
    wait_core_running();
    cycles(4);
    scan_mode = 1'b0;
    #(MODE_SETTLE_NS);
    trap_probe(lines[0]);
  endtask

  // APB reset alone in traffic and in each pclk cycle of a MODE write and of a counter read
  task automatic test_reset_apb();
    bit [33:0] lines [$];
    bit [31:0] value;
    crowded_lines(3, 5, lines);
    reset_traffic(lines);
    for (int round = 0; round < 4; round++) begin
      cycles(500 + random.below(300));
      $display("%s at cycle %0d", round == 3 ? "both resets" : "APB reset alone", cycle);
      apb_write_check(ADDRESS_MODE, 32'(apb_random.below(3)));
      fork
        if (round == 3)
          pulse_both_resets();
        else
          pulse_apb_reset(APB_RESET_CYCLES);
        apb_read_check(ADDRESS_TRAP_LOAD_STORE, value);
      join

      // Asked for during the reset, so the transfer starts in its first cycle after it
      apb_read_check(ADDRESS_MODE, value);
      apb_read_check(ADDRESS_ID, value);
      read_all_counters();
    end
    cycles(500);
    wait_quiet();
    #(MODE_SETTLE_NS);
    trap_probe(lines[0]);
    require_case("apb_transfer_in_first_cycle_after_apb_reset");

    // An APB reset at each pclk cycle of a MODE write, then of a counter read
    spread_lines(2, lines);
    warm_up(lines);
    for (int kind = 0; kind < 2; kind++)
      for (int offset = 0; offset < 6; offset++) begin
        apb_write_check(ADDRESS_MODE, 32'h0000_0000);
        trap_probe(lines[0]);
        apb_wait_edge();
        fork
          if (kind == 0)
            apb_write_check(ADDRESS_MODE, 32'h0000_0002);
          else
            apb_read_check(ADDRESS_TRAP_LOAD_LOAD, value);
          begin
            #(PCLK_PERIOD_NS * (offset + 1) + 1.7);
            presetn = 1'b0;
            #(PCLK_PERIOD_NS * APB_RESET_CYCLES);
            presetn = 1'b1;
          end
        join
        apb_read_check(ADDRESS_MODE, value);
        #(MODE_SETTLE_NS);
        trap_probe(lines[1]);
        expect_counters("after an APB reset");
      end
  endtask

  // Everything at once
  task automatic test_random();
    bit [33:0] lines [$];
    crowded_lines(3, 5, lines);
    issue.lines = lines;
    issue.doublewords = 4;
    issue.replay_pause = 6;
    issue.hot_percent = 60;
    issue.store_percent = 40;
    issue.alias_set_percent = 25;
    issue.alias_check_percent = 25;
    issue.window_limit = 24;
    issue.same_bank_percent = 20;
    cache.force_miss_percent = 3;
    cache.victim_after_store_percent = 6;
    cache.ev_ready_percent = 70;
    commit.interval = 14;
    commit.rollback_percent = 1;
    commit.both_percent = 10;
    commit.conflict_commit_percent = 20;
    issue.active = 1'b1;
    commit.active = 1'b1;
    fork
      cycles(8000);
      begin
        bit [31:0] value;
        for (int round = 0; round < 40; round++) begin
          repeat (15 + apb_random.below(20)) @(posedge pclk);
          apb_wait_edge();
          case (apb_random.below(6))
            0: apb_write_check(ADDRESS_MODE, 32'(apb_random.below(4)));
            1: apb_read_check(ADDRESS_MODE, value);
            2: apb_read_check(ADDRESS_STATUS, value);
            default: read_all_counters();
          endcase
        end
        apb_wait_edge();
        apb_write_check(ADDRESS_MODE, 32'h3);
      end
    join
    wait_quiet();
    expect_counters("after random traffic");
    require_case("same_bank_loads");
  endtask

  //--------------------------------------------------------------------------
  // Run

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("trace_from=%d", trace_from));
    void'($value$plusargs("trace_to=%d", trace_to));
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 64'd1;
      for (int position = 0; position < test_name.len(); position++)
        seed = seed * 64'd31 + 64'(test_name[position]);
    end
    random = new(seed);
    apb_random = new(seed + 64'd1);
    model = new();
    cache = new(random);
    issue = new(random);
    commit = new(random);
    $display("%s: seed %0d, clk period %0.3f ns", test_name, seed, period_ns);

    // Both resets at their minimum length from the start state
    #(PCLK_PERIOD_NS * APB_RESET_CYCLES);
    presetn = 1'b1;
    #(period_ns * CORE_RESET_CYCLES - PCLK_PERIOD_NS * APB_RESET_CYCLES);
    rst_n = 1'b1;
    wait_core_running();
    $display("out of reset at %0.1f ns", $realtime);

    case (test_name)
      "workload": stream_test(1'b0);
      "store_every_bundle": stream_test(1'b1);
      "forward": test_forward();
      "miss": test_miss();
      "fill_evict": test_fill_evict();
      "commit_edge": test_commit_edge();
      "alias": test_alias();
      "apb_map": test_apb_map();
      "reset_core": test_reset_core();
      "reset_apb": test_reset_apb();
      "random": test_random();
      default: error($sformatf("unknown test %s", test_name));
    endcase

    report_cases();
    finish_run();
  end

endmodule
