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

  // Urgency bound of a fill beat at 64 KB. Its read comes two cycles after the transfer at the
  // earliest and its write two cycles after the read. Each waits at most 16 cycles before it is
  // urgent and is served by the second cycle after that. The bound allows two more cycles to
  // each, for an urgent drain write and drain read ahead of the fill in the fixed order.
  localparam int URGENT_SERVED = 16 + 2;
  localparam int FILL_BOUND_ALONE = 2 + URGENT_SERVED + 2 + URGENT_SERVED;
  localparam int FILL_BOUND = FILL_BOUND_ALONE + 4;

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
  index_t        drive_fl_index = '0;
  bit [1:0]      drive_fl_way = '0;
  bit [1:0]      drive_fl_beat = '0;
  bit [127:0]    drive_fl_data = '0;
  bit            drive_ev_req_valid = 1'b0;
  index_t        drive_ev_req_index = '0;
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
  int            expected_kb = 0;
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
  bit            apb_power_up_watched = 1'b0;
  realtime       apb_fall_time = 0.0;
  realtime       apb_rise_time = -1.0e9;

  // Directed sequences
  script_entry_t script [$];
  bit [1:0]      offered_force_miss = '0;
  bit            script_hold = 1'b0;
  bit            script_driven = 1'b0;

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

  // Fill beats against the urgency bound
  int            fill_bound = FILL_BOUND;
  longint        longest_beat = 0;
  longint        longest_bounded_beat = 0;
  int            bounded_beats = 0;
  int            urgent_first_beats = 0;
  int            urgent_following_beats = 0;

  // Grant bounds, from the first cycle a requester asks to its grant
  // A requester is urgent after 16 cycles, and the delayed load of the last bundle taken holds its
  // bank two cycles after that, so the first urgent requester is granted three cycles later. An
  // urgent drain write goes first once, and a full buffer lets two drain reads and a drain write
  // go ahead of a fill. An urgent fill goes ahead of an eviction once.
  localparam int DRAIN_WRITE_GRANT = 16 + 3;
  localparam int DRAIN_READ_GRANT = DRAIN_WRITE_GRANT + 1;
  localparam int FILL_GRANT = DRAIN_WRITE_GRANT + 3;
  localparam int EVICTION_GRANT = FILL_GRANT + 1;

  // A 64 KB beat asks for its read, then for its write two cycles after the read's grant
  localparam int FILL_WRITTEN = ARRAY_KB == 64 ? FILL_GRANT + 2 + FILL_GRANT : FILL_GRANT;

  // Drain dues of the committed stores, oldest first
  typedef struct {
    key_t   key;
    longint read_due;
    longint write_due;
  } drain_due_t;

  drain_due_t    drain_dues [$];

  // Beats of the open eviction
  int            awaited_beat = -1;
  longint        eviction_accept = 0;
  longint        eviction_release = -1;
  longint        beat_due = 0;
  bit            beat_late = 1'b0;
  bit            by_drain_eviction = 1'b0;

  // Write of the held fill beat
  bit            fill_timed = 1'b0;
  longint        fill_accept = 0;
  longint        fill_release = -1;
  longint        fill_due = 0;
  bit            fill_late = 1'b0;
  bit            by_drain_fill = 1'b0;

  // Wait bound figures
  int            stores_timed = 0;
  int            beats_shown = 0;
  longint        least_beat_slack = 1000;
  int            beats_behind_stores = 0;
  int            fills_timed = 0;
  longint        least_fill_slack = 1000;
  int            fills_behind_stores = 0;
  longint        beat_shown_at [4] = '{-1, -1, -1, -1};
  longint        fill_written_at = -1;

  // Port events that the rows run reads back to show that a case reached its window
  longint        last_commit_cycle = -1000;
  longint        last_load_cycle = -1000;
  int            loads_after_commit [4] = '{0, 0, 0, 0};
  bit [36:0]     watched_doubleword = '0;
  bit            watching = 1'b0;
  longint        watched_loads [$];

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
    string when;
    if (core_low_edges > 0)
      when = $sformatf("between clk edges %0d and %0d after rst_n fell", core_low_edges - 1, core_low_edges);
    else
      when = $sformatf("between clk edges %0d and %0d after rst_n rose", core_high_edges - 1, core_high_edges);
    if (is_stall !== 1'b1)
      error($sformatf("is_stall %b during core reset, %s", is_stall, when));
    if (ld0_valid !== 1'b0 || ld1_valid !== 1'b0)
      error($sformatf("load response during core reset, ld_valid %b%b %s", ld1_valid, ld0_valid, when));
    if (tr_trap !== 2'b00 || tr_conflict !== 1'b0)
      error($sformatf("tr_trap %b or tr_conflict %b during core reset, %s", tr_trap, tr_conflict, when));
    if (fl_ready !== 1'b0 || ev_req_ready !== 1'b0 || ev_valid !== 1'b0)
      error($sformatf("fill or eviction handshake open during core reset, fl_ready %b ev_req_ready %b ev_valid %b %s",
                      fl_ready, ev_req_ready, ev_valid, when));
  endfunction

  // Outputs in the two cycles after the core reset ends
  // The fill and eviction request handshakes stay closed in the first of them, and may open in the second.
  function automatic void check_release_outputs();
    if (is_stall !== 1'b1)
      error($sformatf("is_stall low in cycle %0d after the core reset ended", core_high_edges - 2));
    if (ld0_valid !== 1'b0 || ld1_valid !== 1'b0)
      error("load response right after core reset");
    if (tr_trap !== 2'b00 || tr_conflict !== 1'b0 || ev_valid !== 1'b0)
      error("trap, conflict or eviction beat right after core reset");
    if (core_high_edges == 3 && (fl_ready !== 1'b0 || ev_req_ready !== 1'b0))
      error($sformatf("fill or eviction request handshake open in the first cycle after the core reset ended, fl_ready %b ev_req_ready %b",
                      fl_ready, ev_req_ready));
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
    else if (e.fl_ready_early && fl_ready)
      error("fl_ready high within three cycles of taking a beat, before its read and write");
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

  // Last cycle in which a store to the line can still be buffered. A gated store is buffered in
  // the next cycle at least, and one whose hit way has not arrived holds every way of its index.
  function automatic longint line_release(index_t index, bit [1:0] way, output bit by_drain);
    longint buffered_until;
    buffered_until = -1;
    by_drain = 1'b0;
    foreach (model.gated[position])
      if (model.gated[position].index == index &&
          (!model.gated[position].way_known || model.gated[position].way == way))
        buffered_until = cycle + 1;
    foreach (drain_dues[position])
      if (drain_dues[position].key[KEY_BITS-1:3] == {index, way} && drain_dues[position].write_due > buffered_until) begin
        buffered_until = drain_dues[position].write_due;
        by_drain = 1'b1;
      end
    return buffered_until;
  endfunction

  // Due cycles of a store committed in this cycle
  function automatic void schedule_drain(key_t key);
    longint read_asked;
    longint read_due;
    longint write_asked;
    longint write_due;
    longint step;
    int     count;

    // Only the newest committed stores can still be buffered beside the gated ones
    while (drain_dues.size() > 0 && drain_dues.size() + 1 + model.gated.size() > BUFFER_ENTRIES)
      void'(drain_dues.pop_front());
    count = drain_dues.size();

    // Read behind the store before, in the slot of the fourth before
    read_asked = cycle + 2;
    if (count > 0 && drain_dues[count - 1].read_due + 1 > read_asked)
      read_asked = drain_dues[count - 1].read_due + 1;
    if (count >= 4 && drain_dues[count - 4].write_due + 1 > read_asked)
      read_asked = drain_dues[count - 4].write_due + 1;

    // At 64 KB also behind an older write to the other half of the row
    if (ARRAY_KB == 64)
      foreach (drain_dues[position])
        if (model.same_row_other_half(drain_dues[position].key, key) && drain_dues[position].write_due + 1 > read_asked)
          read_asked = drain_dues[position].write_due + 1;
    read_due = read_asked + DRAIN_READ_GRANT;

    // Write in buffer order
    write_asked = read_due + 2;
    if (count > 0 && drain_dues[count - 1].write_due + 1 > write_asked)
      write_asked = drain_dues[count - 1].write_due + 1;
    write_due = write_asked + DRAIN_WRITE_GRANT;

    // However the stores ahead were timed, each of them delays this one by one step at most
    step = ARRAY_KB == 64 ? 1 + DRAIN_READ_GRANT + 2 + DRAIN_WRITE_GRANT : 1 + DRAIN_READ_GRANT;
    if (read_due > cycle + 2 + DRAIN_READ_GRANT + step * count)
      read_due = cycle + 2 + DRAIN_READ_GRANT + step * count;
    if (write_due > cycle + 2 + DRAIN_READ_GRANT + 2 + DRAIN_WRITE_GRANT + step * count)
      write_due = cycle + 2 + DRAIN_READ_GRANT + 2 + DRAIN_WRITE_GRANT + step * count;
    drain_dues.push_back('{key: key, read_due: read_due, write_due: write_due});
    stores_timed++;
  endfunction

  // Forget what the core reset loses
  function automatic void forget_waits();
    drain_dues.delete();
    awaited_beat = -1;
    fill_timed = 1'b0;
  endfunction

  // Fail a run that ends with a beat or fill write still awaited
  function automatic void check_waits_closed();
    if (awaited_beat >= 0)
      error($sformatf("eviction beat %0d of line %0d way %0d still awaited when the run ends, due in cycle %0d",
                      awaited_beat, model.evict_index, model.evict_way, beat_due));
    if (fill_timed)
      error($sformatf("fill beat %0d of line %0d way %0d still awaited when the run ends, due in cycle %0d",
                      model.held_beat, model.held_index, model.held_way, fill_due));
  endfunction

  // Check eviction beats and fill writes against their bounds
  function automatic void time_waits(sample_t s);
    bit     by_drain;
    longint buffered_until;

    // Time new commits
    while (drain_dues.size() > 0 && drain_dues[0].write_due < cycle)
      void'(drain_dues.pop_front());
    if (model.event_commit_effective)
      foreach (model.committed[position])
        if (model.committed[position].commit_cycle == cycle)
          schedule_drain(model.committed[position].key);

    // Await the next eviction beat
    if (s.ev_valid && awaited_beat >= 0) begin
      beats_shown++;
      if (cycle > beat_due && !beat_late)
        error($sformatf("eviction beat %0d of line %0d way %0d on ev_valid in cycle %0d, after its due cycle %0d",
                        awaited_beat, model.evict_index, model.evict_way, cycle, beat_due));
      if (beat_due - cycle < least_beat_slack)
        least_beat_slack = beat_due - cycle;
      if (awaited_beat == 0 && eviction_release > eviction_accept && by_drain_eviction)
        beats_behind_stores++;
      beat_shown_at[awaited_beat] = cycle;
      awaited_beat = -1;
    end
    if (s.ev_valid && s.ev_ready && s.ev_beat != 2'd3 && model.evict_open) begin
      awaited_beat = int'(s.ev_beat) + 1;
      beat_due = cycle + 1 + EVICTION_GRANT + 2;
      beat_late = 1'b0;
    end
    if (s.ev_req_valid && s.ev_req_ready) begin
      awaited_beat = 0;
      eviction_accept = cycle;
      eviction_release = -1;
      by_drain_eviction = 1'b0;
      beat_late = 1'b0;
      beat_shown_at = '{-1, -1, -1, -1};
    end

    // Hold beat 0 behind stores to the line
    if (awaited_beat == 0) begin
      buffered_until = line_release(model.evict_index, model.evict_way, by_drain);
      if (buffered_until > eviction_release) begin
        eviction_release = buffered_until;
        by_drain_eviction = by_drain;
      end
      beat_due = (eviction_release > eviction_accept ? eviction_release : eviction_accept) + 2 + EVICTION_GRANT + 2;
    end
    if (awaited_beat >= 0 && cycle > beat_due && !beat_late) begin
      beat_late = 1'b1;
      error($sformatf("eviction beat %0d of line %0d way %0d not on ev_valid by cycle %0d, %0d cycles after the request%s",
                      awaited_beat, model.evict_index, model.evict_way, beat_due, cycle - eviction_accept,
                      awaited_beat == 0 && eviction_release > eviction_accept ?
                        $sformatf(", a store to the line buffered until cycle %0d at the latest", eviction_release) : ""));
    end

    // Hold fill writes behind stores to the line
    if (fill_timed && model.event_fill_written) begin
      fills_timed++;
      if (cycle > fill_due && !fill_late)
        error($sformatf("fill beat %0d of line %0d way %0d written in cycle %0d, after its due cycle %0d",
                        model.event_fill_beat, model.event_fill_index, model.event_fill_way, cycle, fill_due));
      if (fill_due - cycle < least_fill_slack)
        least_fill_slack = fill_due - cycle;
      if (fill_release > fill_accept && by_drain_fill)
        fills_behind_stores++;
      fill_written_at = cycle;
      fill_timed = 1'b0;
    end
    if (s.fl_valid && s.fl_ready) begin
      fill_timed = 1'b1;
      fill_accept = cycle;
      fill_release = -1;
      by_drain_fill = 1'b0;
      fill_late = 1'b0;
    end
    if (fill_timed) begin
      buffered_until = line_release(model.held_index, model.held_way, by_drain);
      if (buffered_until > fill_release) begin
        fill_release = buffered_until;
        by_drain_fill = by_drain;
      end
      fill_due = (fill_release > fill_accept ? fill_release : fill_accept) + 2 + FILL_WRITTEN;
      if (cycle > fill_due && !fill_late) begin
        fill_late = 1'b1;
        error($sformatf("fill beat %0d of line %0d way %0d not written by cycle %0d, %0d cycles after its transfer%s",
                        model.held_beat, model.held_index, model.held_way, fill_due, cycle - fill_accept,
                        fill_release > fill_accept ?
                          $sformatf(", a store to the line buffered until cycle %0d at the latest", fill_release) : ""));
      end
    end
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
        forget_waits();
        cache.core_reset();
        issue.reset();
        commit.reset();
        script.delete();
      end
      core_low_edges++;
      core_high_edges = 0;
      if (core_low_edges >= 4)
        core_reset_acted = 1'b1;
      // The reset acts at its second edge, so the outputs hold their reset values from the cycle
      // after it. With scan_mode high the synchronizer is bypassed and the reset acts at once.
      if (core_reset_acted && core_low_edges >= (scan_mode === 1'b1 ? 2 : 3))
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
    time_waits(s);
    taken_load0 = model.event_taken && s.bundle.slot[0].valid && !s.bundle.slot[0].store;
    taken_load1 = model.event_taken && s.bundle.slot[1].valid && !s.bundle.slot[1].store;
    load_pipe0 = {load_pipe0[3:0], taken_load0};
    load_pipe1 = {load_pipe1[3:0], taken_load1};
    last_ev_waiting = ev_valid === 1'b1 && !s.ev_ready;
    last_ev_beat = ev_beat;
    last_ev_data = ev_data;
    if (model.event_commit_effective) begin
      last_commit_cycle = cycle;
      loads_after_commit = '{0, 0, 0, 0};
    end
    for (int slot = 0; slot < 2; slot++)
      if (slot == 0 ? taken_load0 : taken_load1) begin
        last_load_cycle = cycle;
        if (cycle - last_commit_cycle <= 12)
          loads_after_commit[s.bundle.slot[slot].addr[4:3]]++;
        if (watching && s.bundle.slot[slot].addr[39:3] == watched_doubleword)
          watched_loads.push_back(cycle);
      end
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
    // A beat taken in the cycle the previous one is written starts its own count
    fill_wait = !model.held_valid ? 0 : model.event_fill_written ? 1 : fill_wait + 1;
    if (fill_wait == 600)
      error($sformatf("fill beat of line %0d way %0d not written for 600 cycles, %0d gated stores",
                      model.held_index, model.held_way, model.gated_stores()));
    if (ARRAY_KB == 64 && model.held_valid && !model.held_exempt && fill_wait == fill_bound + 1)
      error($sformatf("fill beat %0d of line %0d way %0d not written within %0d cycles of its transfer, with no store to its line",
                      model.held_beat, model.held_index, model.held_way, fill_bound));
    if (model.event_fill_written) begin
      if (model.written_wait > longest_beat)
        longest_beat = model.written_wait;
      if (!model.written_exempt) begin
        bounded_beats++;
        if (model.written_wait > longest_bounded_beat)
          longest_bounded_beat = model.written_wait;
        if (model.written_wait >= URGENT_SERVED + 2 && model.written_back_to_back)
          urgent_following_beats++;
        else if (model.written_wait >= URGENT_SERVED + 2)
          urgent_first_beats++;
      end
    end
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
    if (script_hold && script_driven && s.offered && !model.event_taken) begin
      // Offer a stalled directed bundle again, without its commit or rollback
      next_bundle = s.bundle;
      next_force_miss = offered_force_miss;
      commit_next = 1'b0;
      rollback_next = 1'b0;
    end else if (script.size() > 0) begin
      script_entry_t entry;
      entry = script.pop_front();
      script_driven = 1'b1;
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
      script_driven = 1'b0;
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
    drive_fl_index <= cache.fl_valid ? index_t'(cache.fill_line >> 2) : noise[0 +: INDEX_BITS];
    drive_fl_way <= cache.fl_valid ? 2'(cache.fill_line & 3) : noise[INDEX_BITS +: 2];
    drive_fl_beat <= cache.fl_valid ? cache.fl_beat : noise[INDEX_BITS + 2 +: 2];
    drive_fl_data <= cache.fl_valid ? cache.fl_data : {noise[63:0], noise[127:64]};
    drive_ev_req_valid <= cache.ev_req_valid;
    drive_ev_req_index <= cache.ev_req_valid ? index_t'(cache.ev_req_line >> 2) : noise[INDEX_BITS + 4 +: INDEX_BITS];
    drive_ev_req_way <= cache.ev_req_valid ? 2'(cache.ev_req_line & 3) : noise[2 * INDEX_BITS + 4 +: 2];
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
    script_driven = 1'b0;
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

    // The reset acts at its second edge, so the outputs hold their reset values from the cycle
    // after it. The first reset is judged only in a run that watches the power-up.
    if (!finished && (apb_reset_acted || apb_power_up_watched) &&
        (apb_low_edges >= 3 || (apb_reset_acted && apb_high_edges >= 1 && apb_high_edges <= 2))) begin
      string when;
      if (apb_low_edges > 0)
        when = $sformatf("between pclk edges %0d and %0d after presetn fell", apb_low_edges - 1, apb_low_edges);
      else
        when = $sformatf("between pclk edges %0d and %0d after presetn rose", apb_high_edges - 1, apb_high_edges);
      if (pready !== 1'b0 || pslverr !== 1'b0)
        error($sformatf("pready %b pslverr %b during APB reset, %s", pready, pslverr, when));
      if (prdata !== 32'h0)
        error($sformatf("prdata %h during APB reset, not its reset value 0, %s", prdata, when));
      if (apb_low_edges == 3 && model != null)
        model.note(apb_reset_acted ? "apb_reset_outputs_at_second_edge" : "apb_power_up_outputs_at_second_edge");
    end

    // The master resets with the APB side, and a transfer in progress ends without a response
    if (presetn !== 1'b1) begin
      if (apb_busy) begin
        apb_busy = 1'b0;
        apb_ended = 1'b0;
        apb_end_time = $realtime;
        apb_done = 1'b1;
      end
      apb_pins_idle();

      // At power-up, in the run that watches it, a read of ID has its setup phase between the
      // first and second pclk edges and waits in its access phase up to the fourth, so that the
      // reset must refuse a transfer from its second edge
      if (apb_power_up_watched && !apb_reset_acted && apb_low_edges <= 3) begin
        psel <= 1'b1;
        penable <= apb_low_edges >= 2;
        pwrite <= 1'b0;
        paddr <= ADDRESS_ID;
      end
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

  // Lines on distinct indices across the sets, so that all stay resident
  function automatic void spread_lines(int count, output bit [33:0] lines [$]);
    lines.delete();
    for (int position = 0; position < count; position++)
      lines.push_back({tag_t'('h2A5A + 'h3C1 * position), index_t'(SETS / 16 * position + 3)});
  endfunction

  // Lines that crowd a few indices, so that replacements happen
  function automatic void crowded_lines(int indices, int per_index, output bit [33:0] lines [$]);
    lines.delete();
    for (int index = 0; index < indices; index++)
      for (int position = 0; position < per_index; position++)
        lines.push_back({tag_t'('h1357 + 'h111 * position), index_t'(17 * index + 5)});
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
    if (ARRAY_KB == 64)
      $display("fill beats: %0d with no store to their line, longest %0d cycles (bound %0d), urgent %0d taken alone and %0d taken at a write, longest of all %0d",
               bounded_beats, longest_bounded_beat, FILL_BOUND, urgent_first_beats, urgent_following_beats, longest_beat);
    $display("wait bounds: drain dues computed for %0d committed stores, seen at the ports %0d times (%0d first eviction beats and %0d fill writes behind a committed store)",
             stores_timed, beats_behind_stores + fills_behind_stores, beats_behind_stores, fills_behind_stores);
    $display("wait bounds: %0d eviction beats shown%s, %0d fill beats written%s",
             beats_shown, beats_shown > 0 ? $sformatf(", least slack %0d cycles", least_beat_slack) : "",
             fills_timed, fills_timed > 0 ? $sformatf(", least slack %0d cycles", least_fill_slack) : "");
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

  // Doubleword of an entry number in the sweeps, eight numbers to a resident line, so that
  // neighbouring numbers lie on different banks
  function automatic bit [39:0] sweep_address(bit [33:0] lines [$], int number);
    return {lines[(number / 8) % lines.size()], 3'(number % 8), 3'd0};
  endfunction

  // A bundle with one access in the given slot and the other slot empty
  function automatic script_entry_t single_step(int slot, access_t access, bit [63:0] data = '0);
    return slot == 0 ? step_of(access, '0, data) : step_of('0, access, data);
  endfunction

  // A check whose window holds one entry number
  function automatic access_t check_one(access_t access, int number);
    return with_check(access, number, (number + 1) % ALIAS_ENTRIES);
  endfunction

  // Run the steps and require their number of tr_trap cycles, which also shows that every
  // bundle was taken
  task automatic run_trap_steps(string name, script_entry_t steps [$], int traps_expected);
    int traps_before;
    traps_before = traps_observed;
    run_script(steps);
    if (traps_observed - traps_before != traps_expected)
      error($sformatf("%s gave %0d trap cycles, expected %0d", name, traps_observed - traps_before,
                      traps_expected));
  endtask

  // Set every entry number from each slot, by a load and by a store, and check each entry
  // alone with an access of a class that traps in every revision
  task automatic entry_sweep(bit [33:0] lines [$]);
    int traps_total;
    traps_total = 0;
    for (int set_slot = 0; set_slot < 2; set_slot++)
      for (int by_store = 0; by_store < 2; by_store++)
        for (int first = 0; first < ALIAS_ENTRIES; first += 16) begin
          script_entry_t steps [$];

          // Set sixteen numbers from one slot
          for (int number = first; number < first + 16; number++) begin
            bit [39:0] address;
            address = sweep_address(lines, number);
            steps.push_back(single_step(set_slot, with_set(by_store ? store_of(address, 2'd3)
                                                                    : load_of(address, 2'd3), number),
                                        {32'h5E70_0000, 32'(number)}));
          end

          // Check each number with a store over a load entry or a load over a store entry
          for (int number = first; number < first + 16; number++) begin
            bit [39:0] address;
            address = sweep_address(lines, number) + 4;
            steps.push_back(single_step((number + by_store) % 2,
                                        check_one(by_store ? load_of(address, 2'd2) : store_of(address, 2'd2),
                                                  number),
                                        {32'hC4EC_0000, 32'(number)}));
          end

          steps.push_back(idle_step(1'b0, 1'b1));
          run_trap_steps($sformatf("entries %0d to %0d set by slot %0d by a %s", first, first + 15, set_slot,
                                   by_store ? "store" : "load"), steps, 16);
          traps_total += 16;
        end
    $display("alias: every entry set by each slot by a load and by a store, %0d trap cycles", traps_total);
  endtask

  // Overlaps in one byte lane alone and in none, on every entry and from both slots. Entries
  // are set by stores and checked by loads, a class that traps in every revision.
  task automatic lane_sweep(bit [33:0] lines [$]);
    int traps_total;
    traps_total = 0;
    for (int first = 0; first < ALIAS_ENTRIES; first += 8) begin
      script_entry_t steps [$];

      // Set eight entries with doubleword stores
      for (int number = first; number < first + 8; number++)
        steps.push_back(single_step(number % 2, with_set(store_of(sweep_address(lines, number), 2'd3), number),
                                    {32'h1A7E_0000, 32'(number)}));

      // Check each entry from both slots with a byte load in every lane, two entries a bundle
      for (int lane = 0; lane < 8; lane++)
        for (int pair = first; pair < first + 8; pair += 2)
          for (int swap = 0; swap < 2; swap++) begin
            int number0;
            int number1;
            number0 = pair + swap;
            number1 = pair + 1 - swap;
            steps.push_back(step_of(check_one(load_of(sweep_address(lines, number0) + 40'(lane), 2'd0), number0),
                                    check_one(load_of(sweep_address(lines, number1) + 40'(lane), 2'd0), number1)));
          end
      steps.push_back(idle_step(1'b0, 1'b1));
      run_trap_steps($sformatf("byte loads over doubleword entries %0d to %0d", first, first + 7), steps, 64);
      traps_total += 64;

      for (int lane = 0; lane < 8; lane++) begin
        steps.delete();

        // Set eight entries with byte stores in one lane
        for (int number = first; number < first + 8; number++)
          steps.push_back(single_step(number % 2, with_set(store_of(sweep_address(lines, number) + 40'(lane), 2'd0),
                                                           number), {56'h0, 8'(number)}));

        // Check with a doubleword load, which overlaps in that lane alone, beside a load of the
        // word without the lane, which shares the doubleword but no byte
        for (int pair = first; pair < first + 8; pair += 2)
          for (int order = 0; order < 4; order++) begin
            access_t overlapping;
            access_t disjoint;
            int      wide_number;
            int      other_number;
            wide_number = pair + order / 2;
            other_number = pair + 1 - order / 2;
            overlapping = check_one(load_of(sweep_address(lines, wide_number), 2'd3), wide_number);
            disjoint = check_one(load_of(sweep_address(lines, other_number) + (lane < 4 ? 40'd4 : 40'd0), 2'd2),
                                 other_number);
            steps.push_back(order % 2 == 0 ? step_of(overlapping, disjoint) : step_of(disjoint, overlapping));
          end
        steps.push_back(idle_step(1'b0, 1'b1));
        run_trap_steps($sformatf("lane %0d of entries %0d to %0d", lane, first, first + 7), steps, 16);
        traps_total += 16;
      end
    end
    $display("alias: single-lane and disjoint overlaps on every entry from both slots, %0d trap cycles",
             traps_total);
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

  // Loads on two banks in every bundle, from two resident lines, until a new line has arrived.
  // Notes when the eviction or the first fill beat was taken, and when its first beat showed or
  // that fill beat was written.
  task automatic hold_banks(bit [33:0] first, bit [33:0] second, int first_bank, int second_bank,
                            bit [33:0] arriving, bit evict, string what, output longint taken_in,
                            output longint shown_in);
    int guard;
    guard = 0;
    taken_in = -1;
    shown_in = -1;
    while (cache.resident(arriving) < 0 && guard < 600) begin
      if (script.size() < 2)
        push(step_of(load_of({first, 1'(guard % 2), 2'(first_bank), 3'd0}, 2'd3),
                     load_of({second, 1'(guard % 2), 2'(second_bank), 3'd0}, 2'd3)));
      next_cycle();
      guard++;
      if (taken_in < 0 && (evict ? awaited_beat == 0 : fill_timed))
        taken_in = evict ? eviction_accept : fill_accept;
      if (taken_in >= 0 && shown_in < 0 && (evict ? beat_shown_at[0] >= 0 : fill_written_at >= taken_in))
        shown_in = evict ? beat_shown_at[0] : fill_written_at;
    end
    if (guard >= 600)
      error($sformatf("%s: line %h did not arrive under load in 600 cycles", what, arriving));
    drain_script();
  endtask

  // Wait until no earlier store can still be buffered and no fill or eviction is under way, so
  // that nothing but urgency gets the next case past its loads
  task automatic settle();
    int guard;
    guard = 0;
    while ((drain_dues.size() > 0 || !cache.idle() || model.held_valid || model.evict_open) && guard < 2000) begin
      next_cycle();
      guard++;
    end
    if (guard >= 2000)
      error("urgency cases: the block did not settle");
  endtask

  // A store committed while loads hold its bank in every bundle, and its line's way given to a new
  // line right after the commit, by an eviction or as a clean line. The eviction's first beat or the
  // fill's first write waits for the store's drain and shows it at the ports. In the fill case the
  // loads go on through the commit, so the drain read waits for urgency. In the eviction case they
  // pause until the commit, so the read is granted at once and the drain write waits. Each case can
  // exercise only one of the two, because a write behind a held read is granted in the stall's shadow.
  task automatic drain_behind_loads(bit [33:0] line, bit [33:0] first, bit [33:0] second, bit evict);
    bit [33:0] incoming;
    longint    committed_in;
    longint    taken_in;
    longint    shown_in;
    int        guard;
    settle();
    push(single_step(0, store_of({line, 3'd2, 3'd0}, 2'd3), random.next()));
    push(step_of(load_of({first, 3'd2, 3'd0}, 2'd3), load_of({second, 3'd3, 3'd0}, 2'd3), '0, 2'b00, 1'b1));
    committed_in = last_commit_cycle;
    guard = 0;
    while (last_commit_cycle == committed_in && guard < 100) begin
      if (!evict && script.size() < 2)
        push(step_of(load_of({first, 1'(guard % 2), 2'd2, 3'd0}, 2'd3), load_of({second, 1'(guard % 2), 2'd3, 3'd0}, 2'd3)));
      next_cycle();
      guard++;
    end
    committed_in = last_commit_cycle;
    incoming = cache.refill(cache.resident(line), evict);
    hold_banks(first, second, 2, 3, incoming, evict, evict ? "store behind loads, eviction" : "store behind loads, fill",
               taken_in, shown_in);

    // The request or beat came before the store could drain, and waited well past an unhindered drain
    $display("store behind loads: commit in cycle %0d, %s taken in %0d, %s in %0d", committed_in,
             evict ? "eviction" : "first fill beat", taken_in, evict ? "beat 0 shown" : "written", shown_in);
    if (taken_in > committed_in && taken_in - committed_in <= DRAIN_MIN_CYCLES && shown_in - committed_in >= 20)
      model.note(evict ? "urgency_drain_seen_by_eviction" : "urgency_drain_seen_by_fill");
    else
      error($sformatf("store behind loads: window not reached, commit in %0d, %s taken in %0d, shown in %0d",
                      committed_in, evict ? "eviction" : "fill beat", taken_in, shown_in));
  endtask

  // An eviction while loads hold a bank of each pair in every bundle, so that every beat waits
  // for urgency before its read
  task automatic eviction_behind_loads(bit [33:0] line, bit [33:0] first, bit [33:0] second);
    bit [33:0] incoming;
    bit        waited;
    longint    taken_in;
    longint    shown_in;
    settle();
    incoming = cache.refill(cache.resident(line), 1'b1);
    hold_banks(first, second, 1, 3, incoming, 1'b1, "eviction behind loads", taken_in, shown_in);
    waited = beat_shown_at[0] - eviction_accept - 2 >= 16;
    for (int beat = 1; beat < 4; beat++)
      waited &= beat_shown_at[beat] - beat_shown_at[beat - 1] - 1 >= 16;
    $display("eviction behind loads: taken in cycle %0d, beats shown in %0d %0d %0d %0d", eviction_accept,
             beat_shown_at[0], beat_shown_at[1], beat_shown_at[2], beat_shown_at[3]);
    if (waited)
      model.note("urgency_eviction_behind_loads");
    else
      error($sformatf("eviction behind loads: window not reached, beats shown in %0d %0d %0d %0d after the request in %0d",
                      beat_shown_at[0], beat_shown_at[1], beat_shown_at[2], beat_shown_at[3], eviction_accept));
  endtask

  // The drain and the eviction under loads that only urgency gets past, with the bounds checked
  // on the beats and fill writes that wait for them
  task automatic urgency_cases();
    bit [33:0] lines [$];
    bit        hold;
    int        ev_ready;
    int        fill_gap;
    int        victim_after_store;
    spread_lines(5, lines);
    warm_up(lines);
    hold = script_hold;
    ev_ready = cache.ev_ready_percent;
    fill_gap = cache.fill_gap_percent;
    victim_after_store = cache.victim_after_store_percent;
    script_hold = 1'b1;
    cache.ev_ready_percent = 100;
    cache.fill_gap_percent = 0;
    cache.victim_after_store_percent = 0;
    drain_behind_loads(lines[0], lines[1], lines[2], 1'b1);
    drain_behind_loads(lines[4], lines[1], lines[2], 1'b0);
    eviction_behind_loads(lines[3], lines[1], lines[2]);
    script_hold = hold;
    cache.ev_ready_percent = ev_ready;
    cache.fill_gap_percent = fill_gap;
    cache.victim_after_store_percent = victim_after_store;
    cycles(64);
    require_case("urgency_drain_seen_by_eviction");
    require_case("urgency_drain_seen_by_fill");
    require_case("urgency_eviction_behind_loads");
    $display("fill and eviction: urgency cases done at cycle %0d", cycle);
  endtask

  // A store that misses on a line being filled, or on a line under eviction, in one bundle with a
  // load on a bank of the first beat. The core offers the bundle again in every second cycle until
  // the store hits, and each miss drops the store in the cycle its hit result arrives. A store
  // dropped in that cycle targets no line, so every beat and the first eviction beat keep the
  // bounds of a line that no store targets.
  localparam int REPLAY_LIMIT = 1000;

  task automatic replayed_store_miss(bit [39:0] store_address, bit [39:0] load_address, bit evict);
    string     what;
    bit [33:0] line;
    bundle_t   bundle;
    longint    start;
    longint    first_due;
    longint    held_due;
    longint    first_seen;
    longint    stored_in;
    bit        held_awaited;
    bit        missed;
    bit        replayed;
    bit        stored;
    bit        stopped;
    int        replays;
    int        conflicts_before;
    int        guard;

    what = evict ? "replayed store miss, eviction" : "replayed store miss, fill";
    line = store_address[39:6];
    settle();
    if (!model.mode_bit_must(1))
      error($sformatf("%s: CONFLICT_ENABLE is not set", what));
    if (evict && cache.resident(line) < 0) begin
      error($sformatf("%s: line %h is not resident", what, line));
      return;
    end

    // Offer the bundle with the eviction request or with beat 0 of the fill
    bundle = '0;
    bundle.slot[0] = store_of(store_address, 2'd3);
    bundle.slot[1] = load_of(load_address, 2'd3);
    bundle.store_data = random.next();
    if (evict)
      void'(cache.refill(cache.resident(line), 1'b1));
    else begin
      cache.fill_orders.push_back(beat_order(0, 1, 2, 3));
      cache.request_line(line);
    end
    issue.reset();
    issue.queue.push_back(bundle);
    cycles(2);
    if (!model.event_taken || (evict ? awaited_beat != 0 || eviction_accept != cycle
                                     : !fill_timed || fill_accept != cycle || model.held_index != line[INDEX_BITS-1:0])) begin
      error($sformatf("%s: window not reached, the bundle and the %s were not taken together in cycle %0d",
                      what, evict ? "eviction request" : "first fill beat", cycle));
      issue.reset();
      settle();
      return;
    end
    start = cycle;
    $display("%s: bundle and %s of line %0d way %0d taken in cycle %0d", what,
             evict ? "eviction request" : "fill beat 0", line[INDEX_BITS-1:0],
             evict ? model.evict_way : model.held_way, start);

    // Replay until the store hits, and time every beat from its transfer
    first_due = evict ? start + 2 + EVICTION_GRANT + 2 : start + 2 + FILL_WRITTEN;
    first_seen = -1;
    held_awaited = !evict;
    held_due = first_due;
    missed = 1'b0;
    replayed = 1'b0;
    stored = 1'b0;
    stopped = 1'b0;
    replays = 0;
    conflicts_before = conflicts_observed;
    guard = 0;
    while (!stored && !stopped && guard < REPLAY_LIMIT) begin
      next_cycle();
      guard++;
      if (model.event_miss_effective)
        replays++;
      if (cycle == start + 1)
        missed = model.event_miss_effective;
      if (cycle == start + 2)
        replayed = missed && model.event_taken;

      if (model.event_fill_written) begin
        held_awaited = 1'b0;
        if (first_seen < 0 && !evict)
          first_seen = cycle;
      end
      if (fill_timed && fill_accept == cycle) begin
        held_awaited = 1'b1;
        held_due = cycle + 2 + FILL_WRITTEN;
      end
      if (evict && first_seen < 0 && beat_shown_at[0] >= 0)
        first_seen = beat_shown_at[0];

      if (held_awaited && cycle > held_due) begin
        error($sformatf("%s: fill beat %0d of line %0d way %0d, taken in cycle %0d, not written by cycle %0d (fl_ready low throughout), while each store to the line was dropped by its own miss",
                        what, model.held_beat, model.held_index, model.held_way, fill_accept, held_due));
        stopped = 1'b1;
      end
      if (evict && first_seen < 0 && cycle > first_due) begin
        error($sformatf("%s: beat 0 of line %0d way %0d, requested in cycle %0d, not on ev_valid by cycle %0d, while each store to the line was dropped by its own miss",
                        what, model.evict_index, model.evict_way, start, first_due));
        stopped = 1'b1;
      end

      foreach (model.gated[position])
        if (model.gated[position].doubleword == store_address[39:3] && model.gated[position].way_known) begin
          stored = 1'b1;
          stored_in = cycle - 1;
        end
    end
    if (!stored && !stopped)
      error($sformatf("%s: the store to %h did not hit within %0d cycles", what, store_address, REPLAY_LIMIT));
    if (conflicts_observed != conflicts_before)
      error($sformatf("%s: tr_conflict high in %0d cycles with CONFLICT_ENABLE set, while each store to the line was dropped by its own miss",
                      what, conflicts_observed - conflicts_before));
    if (replayed)
      model.note(evict ? "replayed_store_miss_on_eviction" : "replayed_store_miss_on_fill");
    else
      error($sformatf("%s: window not reached, the miss did not drop the store in cycle %0d or the bundle was not taken again in cycle %0d",
                      what, start + 1, start + 2));

    // Stop the replays after a failure, else commit the store and read it back
    if (!stored) begin
      issue.reset();
      settle();
      return;
    end
    $display("%s: %s in cycle %0d, store hit when taken in cycle %0d after %0d misses", what,
             evict ? "beat 0 shown" : "beat 0 written", first_seen, stored_in, replays);
    push(idle_step(1'b1));
    push(step_of(load_of(store_address, 2'd3), '0));
    drain_script();
    cycles(8);
  endtask

  // The store of the bundle lies on index 117 at 32 KB and 245 at 64 KB, bank 3, and the load on
  // index 6, bank 1, at both sizes
  task automatic replayed_store_cases();
    bit [39:0] store_address;
    bit [39:0] load_address;
    bit [33:0] lines [$];
    int        fill_gap;
    int        ev_ready;
    int        victim_after_store;
    int        force_miss;
    int        replay_pause;
    int        offer;
    store_address = 40'h00_0eee_fd58;
    load_address = 40'h36_c171_4188;
    fill_gap = cache.fill_gap_percent;
    ev_ready = cache.ev_ready_percent;
    victim_after_store = cache.victim_after_store_percent;
    force_miss = cache.force_miss_percent;
    replay_pause = issue.replay_pause;
    offer = issue.offer_percent;
    cache.fill_gap_percent = 0;
    cache.ev_ready_percent = 100;
    cache.victim_after_store_percent = 0;
    cache.force_miss_percent = 0;
    cache.miss_way_in_transit = 1'b1;
    issue.replay_pause = 0;
    issue.offer_percent = 100;
    lines.push_back(load_address[39:6]);
    warm_up(lines);
    replayed_store_miss(store_address, load_address, 1'b0);
    replayed_store_miss(store_address, load_address, 1'b1);
    cache.fill_gap_percent = fill_gap;
    cache.ev_ready_percent = ev_ready;
    cache.victim_after_store_percent = victim_after_store;
    cache.force_miss_percent = force_miss;
    cache.miss_way_in_transit = 1'b0;
    issue.replay_pause = replay_pause;
    issue.offer_percent = offer;
    require_case("replayed_store_miss_on_fill");
    require_case("replayed_store_miss_on_eviction");
    $display("fill and eviction: replayed store misses done at cycle %0d", cycle);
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
      cache.request_line({tag_t'('h5000 + count), index_t'(SETS - 32 + count % 8)});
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

    // The drain and the eviction past loads that only urgency gets them by
    urgency_cases();

    // A store replayed after each miss on a line being filled or evicted
    replayed_store_cases();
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

    // Every entry number from both slots, and overlaps in each byte lane alone
    entry_sweep(lines);
    lane_sweep(lines);
    cycles(8);
    expect_counters("after the entry and lane sweeps");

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

  // A core reset while loads are in flight and, with busy set, an eviction beat waits for ev_ready
  // and a fill beat waits on a gated store, so that tr_conflict is high. Without busy the fill and
  // eviction ports are idle, with fl_ready and ev_req_ready high. The reset falls between clk edges
  // e0 and e1, so a load taken two cycles before e0 would answer between e2 and e3, the first cycle
  // in which every output must hold its reset value.
  task automatic core_reset_with_outputs_active(bit [33:0] lines [$], bit busy);
    string     what;
    bit [33:0] victim;
    bit [33:0] stored_line;
    bit        owed;
    bit        was_stalled;
    bit        was_fl_ready;
    bit        was_ev_req_ready;
    bit        was_ev_valid;
    bit        was_conflict;
    int        guard;

    what = busy ? "core reset with a fill and an eviction waiting" : "core reset with the fill and eviction ports idle";
    settle();
    stored_line = lines[2];
    victim = lines[3];
    if (busy) begin
      // Hold a fill beat on a gated store and an eviction beat on ev_ready
      push(single_step(0, store_of({stored_line, 3'd1, 3'd0}, 2'd3), random.next()));
      drain_script();
      void'(cache.refill_clean(cache.resident(stored_line)));
      void'(cache.refill(cache.resident(victim), 1'b1));
      guard = 0;
      while (!(ev_valid === 1'b1 && tr_conflict === 1'b1 && fl_ready === 1'b0) && guard < 200) begin
        next_cycle();
        guard++;
      end
    end

    // Loads on two banks in every bundle up to the reset
    for (int step = 0; step < 16; step++)
      push(step_of(load_of({lines[0], 3'(step % 8), 3'd0}, 2'd3), load_of({lines[1], 3'((step + 1) % 8), 3'd0}, 2'd3)));
    cycles(8);

    $display("%s at cycle %0d", what, cycle);
    @(posedge clk);
    #(period_ns * 0.37);
    owed = load_pipe0[2] || load_pipe1[2];
    was_stalled = is_stall !== 1'b0;
    was_fl_ready = fl_ready === 1'b1;
    was_ev_req_ready = ev_req_ready === 1'b1;
    was_ev_valid = ev_valid === 1'b1;
    was_conflict = tr_conflict === 1'b1;
    rst_n = 1'b0;
    #(period_ns * CORE_RESET_CYCLES);
    rst_n = 1'b1;
    wait_core_running();
    #(MODE_SETTLE_NS);

    // The outputs were checked from the cycle after e2, and must have been active before the reset
    if (owed && !was_stalled && (busy ? was_ev_valid && was_conflict && !was_fl_ready && !was_ev_req_ready
                                      : was_fl_ready && was_ev_req_ready))
      model.note(busy ? "core_reset_with_fill_and_eviction_waiting" : "core_reset_with_ports_idle");
    else
      error($sformatf("%s: window not reached, load answer owed %b, is_stall %b, fl_ready %b, ev_req_ready %b, ev_valid %b, tr_conflict %b before the reset",
                      what, owed, was_stalled, was_fl_ready, was_ev_req_ready, was_ev_valid, was_conflict));
  endtask

  // Outputs at their reset values from the second clk edge of a core reset, with loads, an eviction
  // beat, a waiting fill beat and tr_conflict active, and again with both L2 ports idle
  task automatic core_reset_outputs_cases();
    bit [33:0] lines [$];
    bit        hold;
    int        ev_ready;
    int        fill_gap;
    int        victim_after_store;
    int        force_miss;
    hold = script_hold;
    ev_ready = cache.ev_ready_percent;
    fill_gap = cache.fill_gap_percent;
    victim_after_store = cache.victim_after_store_percent;
    force_miss = cache.force_miss_percent;
    script_hold = 1'b1;
    cache.ev_ready_percent = 0;
    cache.fill_gap_percent = 0;
    cache.victim_after_store_percent = 0;
    cache.force_miss_percent = 0;
    apb_write_check(ADDRESS_MODE, 32'h0000_0003);
    #(MODE_SETTLE_NS);
    spread_lines(4, lines);
    warm_up(lines);
    core_reset_with_outputs_active(lines, 1'b1);
    cache.ev_ready_percent = 100;
    warm_up(lines);
    core_reset_with_outputs_active(lines, 1'b0);
    script_hold = hold;
    cache.ev_ready_percent = ev_ready;
    cache.fill_gap_percent = fill_gap;
    cache.victim_after_store_percent = victim_after_store;
    cache.force_miss_percent = force_miss;
    require_case("core_reset_with_fill_and_eviction_waiting");
    require_case("core_reset_with_ports_idle");
  endtask

  // Core reset alone in traffic, both resets together, and a core reset in each
  // clk cycle of a MODE write and of a counter read
  task automatic test_reset_core();
    bit [33:0] lines [$];
    bit [31:0] value;
    int        crossing_errors;

    // Reset values from the second edge with every core output active before the reset
    core_reset_outputs_cases();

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
    require_case("apb_power_up_outputs_at_second_edge");
    require_case("apb_reset_outputs_at_second_edge");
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
  // Rows of the 64 KB array

  // At 64 KB the two doublewords of one bank in a line share a macro row, half addr[5]
  localparam int TOP_SETS = SETS / 2;

  function automatic index_t top_set(int offset);
    return index_t'(TOP_SETS + offset % TOP_SETS);
  endfunction

  function automatic bit [39:0] half_address(bit [33:0] line, int bank, int half, int offset = 0);
    return {line, 1'(half), 2'(bank), 3'(offset)};
  endfunction

  // Beat k of a fill order sits in bits 2k+1:2k
  function automatic bit [7:0] beat_order(int first, int second, int third, int fourth);
    return {2'(fourth), 2'(third), 2'(second), 2'(first)};
  endfunction

  // Beat of a line that carries the doubleword of a bank and half
  function automatic int beat_of(int bank, int half);
    return 2 * half + bank / 2;
  endfunction

  function automatic access_t store_within(bit [39:0] address, int size);
    return store_of(address + 40'(random.below(8) & ~((1 << size) - 1)), 2'(size));
  endfunction

  function automatic void push(script_entry_t entry);
    script.push_back(entry);
  endfunction

  function automatic void push_idle(int count);
    for (int step = 0; step < count; step++)
      push(idle_step());
  endfunction

  // Load every doubleword of a line, two banks a bundle
  function automatic void push_line_loads(bit [33:0] line);
    for (int pair = 0; pair < 4; pair++)
      push(step_of(load_of({line, 3'(2 * pair), 3'd0}, 2'd3), load_of({line, 3'(2 * pair + 1), 3'd0}, 2'd3)));
  endfunction

  // Wait until every directed bundle has been taken
  task automatic drain_script();
    int guard;
    guard = 0;
    while ((script.size() > 0 || script_driven) && guard < 5000) begin
      next_cycle();
      guard++;
    end
    if (guard >= 5000)
      error("directed bundles were not taken");
  endtask

  // Note a case once the port event that shows its window has been seen since the count was taken
  function automatic void note_reached(string name, string evidence, int count_before, bit required = 1'b1);
    if (model.seen(evidence) > count_before)
      model.note(name);
    else if (required)
      error($sformatf("%s: window not reached, no %s", name, evidence));
  endfunction

  task automatic wait_resident(bit [33:0] line, string what);
    int guard;
    guard = 0;
    while (cache.resident(line) < 0 && guard < 1500) begin
      next_cycle();
      guard++;
    end
    if (guard >= 1500)
      error($sformatf("%s: line %h did not arrive", what, line));
  endtask

  // Stores and loads on both halves of every row of the lines, each store beside a load of the other half
  task automatic rows_halves(bit [33:0] lines [$]);
    foreach (lines[position]) begin
      for (int bank = 0; bank < 4; bank++) begin
        int size;
        size = random.below(4);
        push(step_of(store_within(half_address(lines[position], bank, 0), size),
                     load_of(half_address(lines[position], bank, 1), 2'd3), random.next()));
        size = random.below(4);
        push(step_of(load_of(half_address(lines[position], bank, 0), 2'd3),
                     store_within(half_address(lines[position], bank, 1), size), random.next()));
      end

      // Read back while the drain writes the rows, then from the array
      push(idle_step(1'b1));
      push_line_loads(lines[position]);
      push_idle(24);
      push_line_loads(lines[position]);
      drain_script();
      model.note("rows_halves");
    end
  endtask

  // Two stores on the two halves of one row committed together, so that both are in flight at once
  task automatic rows_pairs(bit [33:0] lines [$]);
    int together;
    for (int bank = 0; bank < 4; bank++)
      for (int position = 0; position < lines.size(); position++)
        for (int first = 0; first < 2; first++)
          for (int gap = 0; gap < 3; gap++) begin
            bit [33:0] line;
            bit [33:0] other;
            line = lines[position];
            other = lines[(position + 1) % lines.size()];
            push(single_step(gap % 2, store_within(half_address(line, bank, first), random.below(4)), random.next()));

            // Stores to another macro between the two shift the second read against the first write
            for (int count = 0; count < gap; count++)
              push(single_step(count % 2, store_within(half_address(other, (bank + count) % 4, count % 2), 3),
                               random.next()));
            push(single_step(1 - gap % 2, store_within(half_address(line, bank, 1 - first), random.below(4)),
                             random.next()));
            push(idle_step(1'b1));
            push_idle(random.below(3));
            push(step_of(load_of(half_address(line, bank, 0), 2'd3), load_of(half_address(line, bank, 1), 2'd3)));
            push_idle(20);
            push(step_of(load_of(half_address(line, bank, 1), 2'd3), load_of(half_address(line, bank, 0), 2'd3)));
            together = model.seen("rows_halves_committed_together");
            drain_script();
            note_reached("rows_pair_in_flight", "rows_halves_committed_together", together);
          end

    // A pair behind an older store on another bank, whose write loads hold off after its read.
    // The older half is read and waits behind it, while the younger half is handed over, right
    // after it or after a store to another way in between.
    for (int bank = 0; bank < 4; bank++)
      for (int first = 0; first < 2; first++)
        for (int lead = 0; lead < 4; lead++)
          for (int middle = 0; middle < 2; middle++) begin
            bit [33:0] line;
            int        held_bank;
            line = lines[(bank + first) % lines.size()];
            held_bank = (bank + 1 + lead) % 4;
            if (held_bank == bank)
              held_bank = (held_bank + 1) % 4;
            push(single_step(0, store_within(half_address(lines[0], held_bank, first), 3), random.next()));
            push(single_step(1, store_within(half_address(line, bank, first), random.below(4)), random.next()));
            if (middle)
              push(single_step(1, store_within(half_address(lines[(bank + first + 2) % lines.size()], bank, lead % 2), 3),
                               random.next()));
            push(single_step(0, store_within(half_address(line, bank, 1 - first), random.below(4)), random.next()));
            push(idle_step(1'b1));
            push_idle(lead);
            for (int count = 0; count < 12; count++)
              push(single_step(count % 2, load_of(half_address(lines[1], held_bank, count % 2), 2'd3)));
            together = model.seen("rows_halves_committed_together");
            drain_script();

            // The older store's write is held off only if loads took its bank in most cycles after the commit
            if (loads_after_commit[held_bank] < 8)
              error($sformatf("pairs behind a write: %0d loads on bank %0d after the commit", loads_after_commit[held_bank],
                              held_bank));
            push_idle(24);
            push(step_of(load_of(half_address(line, bank, 0), 2'd3), load_of(half_address(line, bank, 1), 2'd3)));
            drain_script();
            note_reached("rows_pair_behind_held_write", "rows_halves_committed_together", together);
          end

    // Alternate halves four times in a row, which chains the waits
    for (int bank = 0; bank < 4; bank++) begin
      for (int count = 0; count < 4; count++)
        push(single_step(count % 2, store_within(half_address(lines[bank % lines.size()], bank, count % 2),
                                                 random.below(4)), random.next()));
      push(idle_step(1'b1));
      push_idle(24);
      push(step_of(load_of(half_address(lines[bank % lines.size()], bank, 0), 2'd3),
                   load_of(half_address(lines[bank % lines.size()], bank, 1), 2'd3)));
      together = model.seen("rows_halves_committed_together");
      drain_script();
      note_reached("rows_pair_chain", "rows_halves_committed_together", together);
    end
  endtask

  // Loads of one half, every one to three cycles, while a store of the other half drains
  task automatic rows_loads_beside_drain(bit [33:0] lines [$], bit [33:0] far);
    int beside;
    for (int bank = 0; bank < 4; bank++)
      for (int half = 0; half < 2; half++)
        for (int period = 1; period <= 3; period++) begin
          bit [33:0] line;
          line = lines[bank % lines.size()];
          push(single_step(0, store_within(half_address(line, bank, half), random.below(4)), random.next()));
          push(idle_step(1'b1));
          for (int count = 0; count < 18; count++)
            if (count % period == 0)
              push(step_of(load_of(half_address(line, bank, 1 - half), 2'(random.below(4))),
                           load_of(half_address(far, (bank + 2) % 4, count % 2), 2'd3)));
            else
              push(idle_step());
          push_idle(16);
          push(step_of(load_of(half_address(line, bank, half), 2'd3), load_of(half_address(line, bank, 1 - half), 2'd3)));
          beside = model.seen("rows_load_of_other_half_beside_drain");
          drain_script();
          note_reached("rows_load_beside_drain", "rows_load_of_other_half_beside_drain", beside);
        end
  endtask

  // A gated store, then a clean refill of its way whose first beat is the other half of the
  // store's row, or its own half. The beat must wait until the store has drained.
  task automatic rows_fill_beside_drain(bit [33:0] start);
    bit [33:0] line;
    int        behind;
    line = start;
    for (int bank = 0; bank < 4; bank++)
      for (int half = 0; half < 2; half++)
        for (int own_first = 0; own_first < 2; own_first++)
          for (int delay = 0; delay <= 6; delay += 3) begin
            bit [33:0] incoming;
            int        own;
            int        other;
            own = beat_of(bank, half);
            other = beat_of(bank, 1 - half);
            push(single_step(0, store_within(half_address(line, bank, half), random.below(4)), random.next()));
            drain_script();
            cache.fill_orders.push_back(own_first ? beat_order(own, other, own ^ 1, other ^ 1)
                                                  : beat_order(other, own, other ^ 1, own ^ 1));
            behind = model.seen("rows_fill_taken_behind_buffered_store");
            incoming = cache.refill_clean(cache.resident(line));
            cycles(delay);
            push(idle_step(1'b1));
            drain_script();
            wait_resident(incoming, "fill beside a drain");
            push_line_loads(incoming);
            drain_script();
            line = incoming;
            note_reached("rows_fill_beside_drain", "rows_fill_taken_behind_buffered_store", behind);
          end
  endtask

  // A store, then an eviction of its line requested before the commit or a few cycles after it.
  // The beats must carry the store and the other half of its row as it was.
  task automatic rows_eviction_beside_drain(bit [33:0] start);
    bit [33:0] line;
    bit [7:0]  orders [4];
    int        round;
    int        behind;

    // Assign the orders one at a time, because Verilator fills only the first element of an
    // assignment pattern made of function calls
    orders[0] = beat_order(0, 2, 1, 3);
    orders[1] = beat_order(2, 0, 3, 1);
    orders[2] = beat_order(1, 3, 2, 0);
    orders[3] = beat_order(3, 1, 0, 2);
    line = start;
    round = 0;
    for (int bank = 0; bank < 4; bank++)
      for (int half = 0; half < 2; half++)
        for (int delay = -3; delay <= 5; delay += 2) begin
          bit [33:0] incoming;
          push(single_step(1, store_within(half_address(line, bank, half), random.below(4)), random.next()));
          drain_script();
          behind = model.seen("rows_eviction_taken_behind_buffered_store");
          cache.fill_orders.push_back(orders[round % 4]);
          if (delay < 0) begin
            incoming = cache.refill(cache.resident(line), 1'b1);
            cycles(-delay);
            push(idle_step(1'b1));
            drain_script();
          end else begin
            push(idle_step(1'b1));
            drain_script();
            cycles(delay);
            incoming = cache.refill(cache.resident(line), 1'b1);
          end
          wait_resident(incoming, "eviction beside a drain");
          push_line_loads(incoming);
          drain_script();
          line = incoming;
          round++;

          // A request after the commit may come once the store has drained, which only the sweep covers
          note_reached("rows_eviction_beside_drain", "rows_eviction_taken_behind_buffered_store", behind, delay < 0);
        end
  endtask

  // Contents whose every byte of doubleword k is first + k
  function automatic bit [511:0] line_pattern(bit [7:0] first);
    bit [511:0] contents;
    for (int k = 0; k < 8; k++)
      contents[64 * k +: 64] = {8{8'(first + k)}};
    return contents;
  endfunction

  // Give way 0 back to the replay's own line, with its old contents
  task automatic replay_restore(bit [33:0] current, bit [33:0] home);
    bit [33:0] back;
    cache.backing[home] = line_pattern(8'h10);
    back = cache.refill_clean(cache.resident(current));
    if (back != home)
      error($sformatf("replay: way 0 went to line %h, not %h", back, home));
    wait_resident(back, "replay");
  endtask

  // Load half 0 and half 1 of bank 0, one bundle after the other, as the replays do
  function automatic void push_replay_loads(bit [33:0] line);
    push(single_step(0, load_of({line, 6'h00}, 2'd3)));
    push(single_step(0, load_of({line, 6'h20}, 2'd3)));
  endfunction

  // The row model's counterexamples at the ports, on line L in way 0: half 0 of bank 0 is its
  // doubleword 0 and half 1 its doubleword 4. L holds the old contents O (bytes 0x10 + k), a refill
  // brings N (bytes 0x80 + k), stores are bytes from slot 1 and loads doublewords from slot 0.
  task automatic rows_replays(bit [33:0] home, bit [33:0] far);
    bit [33:0] incoming;
    bit [33:0] lines [$];
    int        way0;
    int        earlier;
    int        close;
    int        conflicts;
    cache.backing[home] = line_pattern(8'h10);
    lines.push_back(home);
    warm_up(lines);
    way0 = 4 * int'(home[INDEX_BITS-1:0]);
    if (cache.resident(home) != way0)
      error($sformatf("replay: line %h is not in way 0", home));

    // 1: stores to both halves committed one after the other, the second 0 to 3 cycles later
    for (int gap = 0; gap < 4; gap++) begin
      push(single_step(1, store_of({home, 6'h00}, 2'd0), 64'hA5));
      for (int count = 0; count < gap; count++)
        push(idle_step(count == 0));
      push(step_of('0, store_of({home, 6'h20}, 2'd0), 64'h5A, 2'b00, gap == 0));
      push(idle_step(1'b1));
      push_idle(17 - gap);
      push_replay_loads(home);
      earlier = model.seen("rows_halves_committed_together");
      close = model.seen("rows_halves_committed_close");
      drain_script();

      // The second commit must come while the first store can still be in flight
      if (model.seen("rows_halves_committed_together") > earlier || model.seen("rows_halves_committed_close") > close)
        model.note("rows_replay_drain_other_half");
    end

    // 2: a gated store, its line dropped clean and refilled in order from cycle 1 or 2, the commit
    // in cycles 4 to 10
    for (int beat_cycle = 1; beat_cycle <= 2; beat_cycle++)
      for (int delay = 0; delay <= 6; delay++) begin
        incoming = cache.refill_target(way0);
        cache.backing[incoming] = line_pattern(8'h80);
        cache.fill_orders.push_back(beat_order(0, 1, 2, 3));
        if (beat_cycle == 1)
          cache.victim_after_next_store = 0;
        push(single_step(1, store_of({home, 6'h00}, 2'd0), 64'hA5));
        if (beat_cycle == 2) begin
          cycles(2);
          void'(cache.refill_clean(way0));
          push_idle(2 + delay);
        end else
          push_idle(3 + delay);
        push(idle_step(1'b1));
        earlier = model.seen("fill_held_by_gated_store");
        conflicts = conflicts_observed;
        drain_script();
        wait_resident(incoming, "replay 2");
        push_replay_loads(incoming);
        drain_script();
        replay_restore(incoming, home);
        if (conflicts_observed == conflicts)
          error("replay 2: no tr_conflict while the beat waited on the gated store");
        note_reached("rows_replay_fill_hold", "fill_held_by_gated_store", earlier);
      end

    // 3 and 4: a clean refill whose second beat shares the first one's rows
    for (int order = 0; order < 2; order++) begin
      incoming = cache.refill_target(way0);
      cache.backing[incoming] = line_pattern(8'h80);
      cache.fill_orders.push_back(order == 0 ? beat_order(0, 2, 1, 3) : beat_order(2, 0, 3, 1));
      earlier = model.seen("rows_partner_taken_at_write");
      void'(cache.refill_clean(way0));
      wait_resident(incoming, "replay 3");
      push_replay_loads(incoming);
      drain_script();
      replay_restore(incoming, home);
      note_reached("rows_replay_fill_write_after_read", "rows_partner_taken_at_write", earlier);
    end

    // 5: a gated store and an eviction of its line requested as its hit arrives, the commit in
    // cycles 2 to 8
    for (int commit_cycle = 2; commit_cycle <= 8; commit_cycle += 2) begin
      incoming = cache.refill_target(way0);
      cache.backing[incoming] = line_pattern(8'h80);
      cache.fill_orders.push_back(beat_order(0, 1, 2, 3));
      cache.victim_after_next_store = 1;
      push(single_step(1, store_of({home, 6'h00}, 2'd0), 64'hA5));
      push_idle(commit_cycle - 1);
      push(idle_step(1'b1));
      earlier = model.seen("eviction_behind_gated_store");
      drain_script();
      wait_resident(incoming, "replay 5");
      push_replay_loads(incoming);
      drain_script();
      replay_restore(incoming, home);
      note_reached("rows_replay_eviction_hold", "eviction_behind_gated_store", earlier);
    end

    // 6: a store to the line right after a clean refill begins, first with the old line still
    // hitting, as the interface allows, then missing, as the tag block has it otherwise
    incoming = cache.refill_target(way0);
    cache.backing[incoming] = line_pattern(8'h80);
    cache.fill_orders.push_back(beat_order(0, 1, 2, 3));
    cache.hit_kept_line = home;
    cache.hit_kept_slot = way0;
    earlier = cache.kept_hits;
    void'(cache.refill_clean(way0));
    push(idle_step());
    push(single_step(1, store_of({home, 6'h00}, 2'd0), 64'hA5));
    push(idle_step(1'b1));
    drain_script();
    wait_resident(incoming, "replay 6");
    cache.hit_kept_slot = -1;
    push_replay_loads(incoming);
    drain_script();
    replay_restore(incoming, home);
    if (cache.kept_hits > earlier)
      model.note("rows_replay_clean_victim_hit");
    else
      error("replay 6: the store did not hit the line dropped clean");

    incoming = cache.refill_target(way0);
    cache.backing[incoming] = line_pattern(8'h80);
    cache.fill_orders.push_back(beat_order(0, 1, 2, 3));
    void'(cache.refill_clean(way0));
    push(idle_step());
    push(single_step(1, store_of({home, 6'h00}, 2'd0), 64'hA5));
    push(idle_step(1'b1));
    drain_script();
    wait_resident(incoming, "replay 6");
    push_replay_loads(incoming);
    drain_script();
    model.note("rows_replay_clean_victim");
    replay_restore(incoming, home);

    // A store after the beat's read, to the half of the partner beat not yet written, committed at
    // once or held gated, then to the half that the partner beat has written. A 32 KB beat has no read.
    if (ARRAY_KB == 64) begin
      rows_store_after_read(home, "rows_store_after_read_other_half", beat_order(0, 1, 2, 3), 0, 1, 1'b1, 1);
      rows_store_after_read(home, "rows_store_after_read_other_half", beat_order(0, 1, 2, 3), 0, 1, 1'b0, 1);
      rows_store_after_read(home, "rows_store_after_read_held_commit", beat_order(0, 1, 2, 3), 0, 1, 1'b1, 12);
      rows_store_after_read(home, "rows_store_after_read_written_half", beat_order(0, 2, 1, 3), 2, 0, 1'b0, 1);
      rows_store_after_read(home, "rows_store_after_read_held_commit", beat_order(0, 2, 1, 3), 2, 0, 1'b0, 12);
    end
    rows_fill_behind_slow_drain(home, far);
  endtask

  // A store to doubleword 0 of line L, committed behind four older stores to bank 2, whose writes
  // loads then hold off, while a clean refill of L's way waits on it. The beat must wait until the
  // store has drained. A beat written once the store is committed is overwritten by the late drain,
  // which puts the store's byte over the new line.
  task automatic rows_fill_behind_slow_drain(bit [33:0] home, bit [33:0] far);
    bit [33:0] incoming;
    int        way0;
    longint    accepted;
    int        buffered;
    cycles(48);
    way0 = 4 * int'(home[INDEX_BITS-1:0]);
    incoming = cache.refill_target(way0);
    cache.backing[incoming] = line_pattern(8'h80);
    cache.fill_orders.push_back(beat_order(0, 1, 2, 3));
    for (int count = 0; count < 4; count++)
      push(single_step(count % 2, store_of(half_address(far, 2, count / 2, count % 2), 2'd0), random.next()));
    push(single_step(1, store_of({home, 6'h00}, 2'd0), 64'hA5));
    drain_script();
    buffered = model.gated_stores();

    // Give the way to the new line while the store is gated, then commit and hold bank 2 with loads
    void'(cache.refill_clean(way0));
    accepted = -1;
    for (int guard = 0; guard < 200 && accepted < 0; guard++) begin
      next_cycle();
      if (model.held_valid && model.held_accept == cycle && model.held_index == home[INDEX_BITS-1:0] &&
          model.held_way == 2'd0)
        accepted = cycle;
    end
    push_idle(2);
    push(idle_step(1'b1));
    for (int count = 0; count < 16; count++)
      push(single_step(count % 2, load_of(half_address(far, 2, count % 2), 2'd3)));
    drain_script();
    if (buffered != 5 || accepted < 0 || accepted >= last_commit_cycle || loads_after_commit[2] < 8)
      error($sformatf("fill behind a slow drain: window not reached, %0d stores buffered, beat in cycle %0d, commit in %0d, %0d loads on bank 2",
                      buffered, accepted, last_commit_cycle, loads_after_commit[2]));
    else
      model.note("rows_fill_behind_slow_drain");
    wait_resident(incoming, "fill behind a slow drain");
    push_replay_loads(incoming);
    drain_script();
    replay_restore(incoming, home);
  endtask

  // A byte store to doubleword 4 * half of line L in way 0, taken after the read of one beat of a
  // clean refill while L still hits, in the cycle after the first beat's transfer (early) or two
  // cycles after the transfer of the beat named. The store's drain changes the row between that
  // beat's read and its write, so the beat must wait for it and read the row again. A beat that
  // writes the row as it first read it, or writes before its second read has been merged, loses
  // the store, which the loads of its doubleword every three cycles until the fill ends show.
  task automatic rows_store_after_read(bit [33:0] home, string name, bit [7:0] order, int beat, int half,
                                       bit early, int commit_delay);
    bit [33:0] incoming;
    bit [39:0] address;
    int        way0;
    longint    accepted [4];
    longint    written [4];
    longint    store_cycle;
    longint    commit_cycle;
    bit        quiet;
    bit        pushed;
    int        conflicts;
    int        partner;
    int        guard;
    int        spacing;
    string     missing;

    way0 = 4 * int'(home[INDEX_BITS-1:0]);
    address = {home, 1'(half), 5'h00};
    partner = beat ^ 2;
    cycles(48);
    incoming = cache.refill_target(way0);
    cache.backing[incoming] = line_pattern(8'h80);
    cache.fill_orders.push_back(order);
    cache.hit_kept_line = home;
    cache.hit_kept_slot = way0;
    for (int k = 0; k < 4; k++) begin
      accepted[k] = -1;
      written[k] = -1;
    end
    store_cycle = -1;
    commit_cycle = -1;
    quiet = 1'b0;
    watched_doubleword = address[39:3];
    watched_loads.delete();
    watching = 1'b1;
    conflicts = model.seen("rows_conflict_on_store_after_transfer");

    // Follow the fill beat by beat and place the store, its commit and the loads
    void'(cache.refill_clean(way0));
    pushed = early;
    if (early) begin
      push(idle_step());
      push(single_step(1, store_of(address, 2'd0), 64'h5A));
      push_idle(commit_delay - 1);
      push(idle_step(1'b1));
    end
    guard = 0;
    spacing = 0;
    while ((written[0] < 0 || written[1] < 0 || written[2] < 0 || written[3] < 0) && guard < 800) begin
      next_cycle();
      guard++;
      if (model.event_fill_written && model.event_fill_index == home[INDEX_BITS-1:0] && model.event_fill_way == 2'd0)
        written[model.event_fill_beat] = cycle;
      if (model.held_valid && model.held_accept == cycle && model.held_index == home[INDEX_BITS-1:0] &&
          model.held_way == 2'd0) begin
        accepted[model.held_beat] = cycle;
        if (model.held_beat == beat)
          quiet = last_load_cycle < cycle - 1 && last_commit_cycle < cycle - 40 && model.gated_stores() == 0 &&
                  !model.evict_open && model.fastest_beat == 4;
      end
      if (!pushed && accepted[beat] == cycle) begin
        push(single_step(1, store_of(address, 2'd0), 64'h5A));
        push_idle(commit_delay - 1);
        push(idle_step(1'b1));
        pushed = 1'b1;
      end
      if (store_cycle < 0)
        foreach (model.gated[position])
          if (model.gated[position].doubleword == address[39:3])
            store_cycle = model.gated[position].taken_cycle;
      if (commit_cycle < 0 && store_cycle >= 0 && last_commit_cycle > store_cycle)
        commit_cycle = last_commit_cycle;

      // Loads every three cycles from the commit on
      if (commit_cycle >= 0 && script.size() == 0) begin
        if (spacing == 0)
          push(single_step(0, load_of(address, 2'd3)));
        spacing = (spacing + 1) % 3;
      end
    end
    drain_script();
    push(single_step(0, load_of(address, 2'd3)));
    drain_script();
    watching = 1'b0;
    cache.hit_kept_slot = -1;

    // The store must come after the beat's read, which a quiet array puts two cycles after the
    // transfer, and before its check could pass the write. The drain must fall while the beat is held.
    missing = "";
    if (!quiet)
      missing = "loads, stores or an eviction near the beat's transfer";
    else if (store_cycle < accepted[beat] + 1 || store_cycle > written[beat] - 2)
      missing = $sformatf("store in cycle %0d, not between the read of the beat taken in %0d and the check before its write in %0d",
                          store_cycle, accepted[beat], written[beat]);
    else if (commit_cycle < 0 || commit_cycle >= written[beat])
      missing = "no commit before the beat's write";
    else if (commit_delay > 1 && model.seen("rows_conflict_on_store_after_transfer") == conflicts)
      missing = "no tr_conflict while the beat waited on the gated store";
    else begin
      bit ahead_of_partner;
      bit after_partner;
      ahead_of_partner = written[partner] < written[beat];
      after_partner = 1'b0;
      foreach (watched_loads[position]) begin
        if (watched_loads[position] >= written[beat] && watched_loads[position] < written[partner])
          ahead_of_partner = 1'b1;
        if (watched_loads[position] >= written[partner] && watched_loads[position] >= written[beat])
          after_partner = 1'b1;
      end
      if (!ahead_of_partner || !after_partner)
        missing = "no load of the store's doubleword between the beat's write and the partner's, or after both";
    end
    if (missing != "")
      error($sformatf("%s: window not reached, %s", name, missing));
    else
      model.note(name);
    $display("rows: %s, beat %0d taken in cycle %0d, store in %0d, commit in %0d, beat written in %0d", name, beat,
             accepted[beat], store_cycle, commit_cycle, written[beat]);
    push_replay_loads(incoming);
    drain_script();
    replay_restore(incoming, home);
  endtask

  // Fills of lines new to a top set while loads hold banks 1 and 3 in every bundle and no store is
  // buffered. The first beat of each line waits for urgency before its read. A beat taken as the
  // one before it is written reads in the stall that the urgent write caused, and waits for
  // urgency before its write. The bound with no requester ahead of the fill must cover both.
  task automatic rows_fill_under_load_pressure(bit [33:0] loaded [$]);
    bit [33:0] fresh [$];
    int        first;
    int        following;
    int        guard;
    int        count;
    bit        missing;
    for (int way = 0; way < 3; way++)
      fresh.push_back({tag_t'('h3F00 + way), top_set(60)});
    drain_script();
    cycles(48);
    fill_bound = FILL_BOUND_ALONE;
    first = urgent_first_beats;
    following = urgent_following_beats;
    guard = 0;
    count = 0;
    missing = 1'b0;

    // One line at a time, so that each line's first beat is taken alone
    foreach (fresh[position]) begin
      cache.request_line(fresh[position]);
      do begin
        if (script.size() < 2) begin
          push(step_of(load_of(half_address(loaded[count % loaded.size()], 1, count % 2), 2'd3),
                       load_of(half_address(loaded[(count + 1) % loaded.size()], 3, count % 2), 2'd3)));
          count++;
        end
        next_cycle();
        guard++;
      end while (cache.resident(fresh[position]) < 0 && guard < 2000);
      if (cache.resident(fresh[position]) < 0)
        missing = 1'b1;
    end
    drain_script();
    fill_bound = FILL_BOUND;
    if (missing)
      error("fills under load pressure: lines did not arrive");
    foreach (fresh[position])
      push_line_loads(fresh[position]);
    drain_script();

    // Both kinds of beat must have waited for urgency, which shows that the loads held their banks.
    // A 32 KB beat taken at a write is written in the stall and never waits.
    if (urgent_first_beats - first >= fresh.size() &&
        (ARRAY_KB == 32 || urgent_following_beats - following >= 3 * fresh.size()))
      model.note("rows_fill_under_load_pressure");
    else
      error($sformatf("fills under load pressure: %0d first beats and %0d beats taken at a write waited for urgency",
                      urgent_first_beats - first, urgent_following_beats - following));
  endtask

  // Stores and loads on both halves of rows in the top sets, fills and evictions there in both
  // orders of the beats that share a row, and a drain's read-modify-write beside each of them
  task automatic test_rows();
    bit [33:0] lines [$];
    bit [33:0] ways [$];
    bit [33:0] partners [$];
    bit [33:0] single;
    bit [33:0] last;
    bit [7:0]  orders [4];
    if (ARRAY_KB == 64)
      $display("rows: 64 KB array, top sets %0d to %0d", TOP_SETS, SETS - 1);
    else
      $display("rows: %0d KB array, top sets %0d to %0d, where a row holds one doubleword and no pair below shares a row",
               ARRAY_KB, TOP_SETS, SETS - 1);
    script_hold = 1'b1;
    model.rows_notes = 1'b1;
    cache.fill_gap_percent = 0;
    cache.ev_ready_percent = 60;

    // Four ways of one top set, a set of its own and the last set, each filled in a row-sharing order
    for (int way = 0; way < 4; way++)
      ways.push_back({tag_t'('h3A00 + way), top_set(37)});
    single = {tag_t'('h3B00), top_set(90)};
    last = {tag_t'('h3C00), index_t'(SETS - 1)};
    orders[0] = beat_order(0, 1, 2, 3);
    orders[1] = beat_order(2, 3, 0, 1);
    orders[2] = beat_order(0, 3, 2, 1);
    orders[3] = beat_order(2, 1, 0, 3);
    lines = ways;
    lines.push_back(single);
    lines.push_back(last);
    foreach (lines[position])
      cache.fill_orders.push_back(orders[position % 4]);
    warm_up(lines);
    foreach (lines[position])
      push_line_loads(lines[position]);
    drain_script();
    $display("rows: fills in four orders done at cycle %0d", cycle);
    rows_fill_under_load_pressure(ways);
    $display("rows: fills under load pressure done at cycle %0d", cycle);

    // The same sets with the top index bit low hold lines of their own in way 0
    partners.push_back({tag_t'('h3D00), index_t'(top_set(37) - TOP_SETS)});
    partners.push_back({tag_t'('h3E00), index_t'(SETS - 1 - TOP_SETS)});
    warm_up(partners);
    rows_halves(lines);
    rows_halves(partners);
    foreach (lines[position])
      push_line_loads(lines[position]);
    foreach (partners[position])
      push_line_loads(partners[position]);
    drain_script();
    model.note("rows_top_and_bottom_sets");
    $display("rows: both halves of every row done at cycle %0d", cycle);

    rows_pairs(ways);
    $display("rows: pairs in flight done at cycle %0d", cycle);
    rows_loads_beside_drain(ways, last);
    $display("rows: loads beside a drain done at cycle %0d", cycle);
    rows_fill_beside_drain(single);
    $display("rows: fills beside a drain done at cycle %0d", cycle);
    rows_eviction_beside_drain(last);
    $display("rows: evictions beside a drain done at cycle %0d", cycle);

    // The row model's counterexamples on its own line, then on the same line in a top set
    cache.ev_ready_percent = 100;
    rows_replays(34'h105, ways[0]);
    rows_replays({tag_t'(1), top_set(5)}, ways[1]);
    cache.ev_ready_percent = 60;
    $display("rows: replays of the row model's counterexamples done at cycle %0d", cycle);
    script_hold = 1'b0;

    // Random traffic on crowded top sets, with evictions, shuffled fills and stores right before them
    lines.delete();
    for (int index = 0; index < 2; index++)
      for (int position = 0; position < 5; position++)
        lines.push_back({tag_t'('h4400 + 'h111 * position), top_set(17 * index + 5)});
    issue.lines = lines;
    issue.doublewords = 8;
    issue.store_percent = 50;
    issue.pair_percent = 70;
    issue.same_bank_percent = 20;
    issue.alias_set_percent = 0;
    issue.alias_check_percent = 0;
    issue.replay_pause = 4;
    cache.fill_gap_percent = 20;
    cache.shuffle_percent = 60;
    cache.drop_clean_percent = 40;
    cache.victim_after_store_percent = 10;
    commit.interval = 6;
    commit.region_limit = 24;
    issue.active = 1'b1;
    commit.active = 1'b1;
    cycles(3000);
    wait_quiet();
    $display("rows: random part done at cycle %0d", cycle);

    require_case("rows_halves");
    require_case("rows_top_and_bottom_sets");
    require_case("rows_pair_in_flight");
    require_case("rows_pair_chain");
    require_case("rows_pair_behind_held_write");
    require_case("rows_load_beside_drain");
    require_case("rows_fill_beside_drain");
    require_case("rows_eviction_beside_drain");
    require_case("rows_beat_order_0_2");
    require_case("rows_beat_order_2_0");
    require_case("rows_beat_order_1_3");
    require_case("rows_beat_order_3_1");
    require_case("rows_replay_drain_other_half");
    require_case("rows_replay_fill_hold");
    require_case("rows_replay_fill_write_after_read");
    require_case("rows_replay_eviction_hold");
    require_case("rows_replay_clean_victim");
    require_case("rows_replay_clean_victim_hit");
    require_case("rows_fill_under_load_pressure");
    if (ARRAY_KB == 64) begin
      require_case("rows_store_after_read_other_half");
      require_case("rows_store_after_read_held_commit");
      require_case("rows_store_after_read_written_half");
    end
    require_case("rows_fill_behind_slow_drain");
    require_case("fill_held_by_gated_store");
    require_case("eviction_behind_gated_store");
  endtask

  //--------------------------------------------------------------------------
  // Run

  initial begin
    // Refuse an array size that has no row layout
    if (ARRAY_KB != 32 && ARRAY_KB != 64)
      $fatal(1, "MOU_ARRAY_KB is %0d, and the bench knows only 32 and 64", ARRAY_KB);
    void'($value$plusargs("test=%s", test_name));
    apb_power_up_watched = test_name == "reset_apb";

    // A run list can name the size it expects, so that a build that lost the define fails
    if ($value$plusargs("array_kb=%d", expected_kb) && expected_kb != ARRAY_KB)
      $fatal(1, "the run expects a %0d KB array, and the bench was built for %0d KB", expected_kb, ARRAY_KB);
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
      "rows": test_rows();
      default: error($sformatf("unknown test %s", test_name));
    endcase

    check_waits_closed();
    report_cases();
    finish_run();
  end

endmodule
