// Memory-ordering unit reference model

`ifndef MOU_ARRAY_KB
`define MOU_ARRAY_KB 32
`endif

package mou_reference_pkg;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int ALIAS_ENTRIES = 64;
  localparam int BUFFER_ENTRIES = 32;
  localparam bit [31:0] ID_VALUE = 32'h4D4F_5501;
  localparam bit [1:0] MODE_RESET = 2'b11;

  // The interface only says "a few cycles of each clock" for the MODE reload.
  localparam realtime MODE_SETTLE_NS = 100.0;

  // A drain reads a committed entry in the cycle after its commit at the earliest and writes it
  // two cycles later, so the store stays buffered for this many cycles after its commit
  localparam int DRAIN_MIN_CYCLES = 3;

  localparam int CLASS_STORE = 0;
  localparam int CLASS_LOAD_STORE = 1;
  localparam int CLASS_LOAD_LOAD = 2;

  // Array size, from the macro that sizes the RTL
  localparam int ARRAY_KB = `MOU_ARRAY_KB;
  localparam int SETS = ARRAY_KB * 1024 / (4 * 64);
  localparam int INDEX_BITS = $clog2(SETS);
  localparam int TAG_BITS = 34 - INDEX_BITS;
  localparam int KEY_BITS = INDEX_BITS + 5;

  typedef bit [INDEX_BITS-1:0] index_t;
  typedef bit [TAG_BITS-1:0]   tag_t;
  typedef bit [KEY_BITS-1:0]   key_t;

  typedef struct packed {
    bit        valid;
    bit        store;
    bit [1:0]  size;
    bit        signed_load;
    bit [39:0] addr;
    bit        alias_set;
    bit        alias_check;
    bit [5:0]  alias_num;
    bit [5:0]  alias_base;
  } access_t;

  typedef struct packed {
    access_t [1:0] slot;
    bit [63:0]     store_data;
  } bundle_t;

  // Everything seen at the ports in one clk cycle
  typedef struct packed {
    longint          cycle;
    bit              offered;
    bundle_t         bundle;
    bit              is_stall;
    bit [1:0]        hw_hit;
    bit [1:0][1:0]   hw_way;
    bit              cm_commit;
    bit              cm_rollback;
    bit [1:0]        tr_trap;
    bit              tr_conflict;
    bit              fl_valid;
    bit              fl_ready;
    index_t          fl_index;
    bit [1:0]        fl_way;
    bit [1:0]        fl_beat;
    bit [127:0]      fl_data;
    bit              ev_req_valid;
    bit              ev_req_ready;
    index_t          ev_req_index;
    bit [1:0]        ev_req_way;
    bit              ev_valid;
    bit              ev_ready;
    bit [1:0]        ev_beat;
    bit [127:0]      ev_data;
  } sample_t;

  // What the ports must show in one clk cycle
  typedef struct packed {
    bit [1:0]        ld_valid;
    bit [1:0]        ld_miss;
    bit [1:0][63:0]  ld_data;
    bit [1:0][63:0]  ld_care;
    bit [1:0]        trap_must;
    bit [1:0]        trap_may;
    bit              stall_must;
    bit              fl_ready_must;
    bit              fl_ready_early;
    bit              ev_open;
    bit              ev_blocked;
    bit [1:0]        ev_beat;
    bit [127:0]      ev_data;
    bit [127:0]      ev_care;
    bit              conflict_may;
  } expect_t;

  typedef struct packed {
    bit [36:0] doubleword;
    bit [7:0]  mask;
    bit [63:0] data;
    index_t    index;
    bit [1:0]  way;
    bit        way_known;
    longint    taken_cycle;
    int        order;
  } store_t;

  typedef struct packed {
    key_t      key;
    bit [7:0]  mask;
    longint    taken_cycle;
    longint    commit_cycle;
  } pending_t;

  typedef struct packed {
    longint    time_ps;
    bit [31:0] store_count;
    bit [31:0] load_store_count;
    bit [31:0] load_load_count;
  } history_t;

  typedef struct packed {
    bit [1:0]       valid;
    bit [1:0]       miss;
    bit [1:0][63:0] data;
    bit [1:0][63:0] care;
  } load_expect_t;

  typedef struct packed {
    bit [5:0]  number;
    bit [36:0] doubleword;
    bit [7:0]  mask;
    bit        by_store;
  } alias_entry_t;

  function automatic bit [7:0] byte_mask(bit [1:0] size, bit [2:0] offset);
    bit [8:0] span;
    bit [7:0] ones;
    span = 9'd1 << (4'd1 << size);
    ones = 8'(span - 9'd1);
    return ones << offset;
  endfunction

  function automatic int store_slot(bundle_t bundle);
    for (int slot = 0; slot < 2; slot++)
      if (bundle.slot[slot].valid && bundle.slot[slot].store)
        return slot;
    return -1;
  endfunction

  function automatic bit [36:0] store_doubleword(bundle_t bundle);
    int slot;
    slot = store_slot(bundle);
    return slot < 0 ? '0 : bundle.slot[slot].addr[39:3];
  endfunction

  function automatic key_t array_key(index_t index, bit [1:0] way, bit [2:0] doubleword);
    return {index, way, doubleword};
  endfunction

  function automatic bit in_window(int entry, bit [5:0] base, bit [5:0] number);
    int distance;
    int length;
    distance = (entry - int'(base) + ALIAS_ENTRIES) % ALIAS_ENTRIES;
    length = (int'(number) - int'(base) + ALIAS_ENTRIES) % ALIAS_ENTRIES;
    return distance < length;
  endfunction

  // Align and extend a doubleword read for one load
  function automatic void format_load(input bit [63:0] raw, input bit [63:0] raw_care,
                                      input access_t load,
                                      output bit [63:0] data, output bit [63:0] care);
    bit [63:0] shifted;
    bit [63:0] shifted_care;
    bit [63:0] keep;
    int width;
    shifted = raw >> (8 * int'(load.addr[2:0]));
    shifted_care = raw_care >> (8 * int'(load.addr[2:0]));
    width = 8 << load.size;
    if (load.size == 2'd3) begin
      data = shifted;
      care = shifted_care;
      return;
    end
    keep = (64'd1 << width) - 64'd1;
    data = shifted & keep;
    care = shifted_care & keep;
    if (load.signed_load) begin
      if (shifted[width-1])
        data |= ~keep;
      if (shifted_care[width-1])
        care |= ~keep;
    end else begin
      care |= ~keep;
    end
  endfunction

  class mou_reference;

    // Alias file
    bit        alias_valid      [ALIAS_ENTRIES];
    bit [36:0] alias_doubleword [ALIAS_ENTRIES];
    bit [7:0]  alias_mask       [ALIAS_ENTRIES];
    bit        alias_by_store   [ALIAS_ENTRIES];
    alias_entry_t cancelled_entries [$];

    // Stores not yet committed, oldest first
    store_t gated [$];
    int     store_sequence;

    // Committed stores that may not have drained yet, oldest first
    pending_t committed [$];

    // Data array by index, way and doubleword, with the bytes that are known
    bit [63:0] array_data  [1 << KEY_BITS];
    bit [7:0]  array_known [1 << KEY_BITS];

    // Bundle of the previous cycle
    bit                  prev_taken;
    bit                  prev_live;
    bundle_t             prev_bundle;
    longint              prev_cycle;
    int                  prev_store_sequence;
    bit [1:0][3:0][63:0] prev_candidate;
    bit [1:0][3:0][63:0] prev_candidate_care;

    // Predictions for later cycles
    load_expect_t load_expect [longint];
    bit [1:0] trap_must_next;
    bit [1:0] trap_may_next;
    bit       stall_must_next;
    bit       conflict_certain_now;
    bit [2:0] conflict_possible_recent;

    // Trap counters and their history
    bit [31:0] counter [3];
    history_t  history [$];

    // MODE, as the APB side holds it and as the core may hold it
    bit [1:0] apb_mode;
    bit [3:0] core_mode_possible;
    bit       mode_write_active;
    bit [1:0] mode_write_value;
    bit       mode_settling;
    realtime  mode_settle_time;
    bit       core_in_reset;
    bit       apb_in_reset;

    // Fill beat held by the block
    bit         held_valid;
    index_t     held_index;
    bit [1:0]   held_way;
    bit [1:0]   held_beat;
    bit [127:0] held_data;
    longint     held_accept;

    // A beat that a store could have held, whose wait the urgency bound does not cover, and one
    // taken in the cycle the beat before it was written
    bit         held_exempt;
    bit         held_back_to_back;

    // Beats written of each line's fill in progress, by 4 * index + way, and the shortest beat
    bit [3:0]   fill_beats_written [int];
    longint     fastest_beat;

    // The beat written last: cycles from its transfer, and the flags above
    longint     written_wait;
    bit         written_exempt;
    bit         written_back_to_back;

    // Notes that only the rows run asks for
    bit         rows_notes;

    // Open eviction request
    bit                  evict_open;
    index_t              evict_index;
    bit [1:0]            evict_way;
    longint              evict_accept;
    int                  evict_beats;
    bit                  evict_frozen;
    bit [3:0][127:0]     evict_data;
    bit [3:0][127:0]     evict_care;

    // Events of the last advance, for the bench agents
    bit       event_taken;
    bit       event_live;
    bit       event_miss_effective;
    bit       event_commit_effective;
    bit       event_rollback;
    bit       event_fill_written;
    index_t   event_fill_index;
    bit [1:0] event_fill_way;
    bit [1:0] event_fill_beat;

    // Cases seen, by name
    int coverage [string];
    bit notes_muted;

    // Model faults and port rule breaches found while advancing
    string errors [$];

    function new();
      for (int key = 0; key < (1 << KEY_BITS); key++) begin
        array_data[key] = '0;
        array_known[key] = '0;
      end
      apb_mode = MODE_RESET;
      core_mode_possible = 4'b1111;
      mode_settling = 1'b1;
      mode_settle_time = 0.0;
      core_in_reset = 1'b1;
      apb_in_reset = 1'b1;
      clear_core();
    endfunction

    function void note(string name);
      if (notes_muted)
        return;
      if (coverage.exists(name))
        coverage[name] = coverage[name] + 1;
      else
        coverage[name] = 1;
    endfunction

    function int seen(string name);
      if (coverage.exists(name))
        return coverage[name];
      return 0;
    endfunction

    // Core reset of everything in the core domain but the data array
    function void clear_core();
      for (int entry = 0; entry < ALIAS_ENTRIES; entry++) begin
        alias_valid[entry] = 1'b0;
        alias_doubleword[entry] = '0;
        alias_mask[entry] = '0;
        alias_by_store[entry] = 1'b0;
      end
      cancelled_entries.delete();
      gated.delete();
      committed.delete();
      prev_taken = 1'b0;
      prev_live = 1'b0;
      prev_bundle = '0;
      prev_cycle = 0;
      prev_store_sequence = -1;
      load_expect.delete();
      trap_must_next = '0;
      trap_may_next = '0;
      stall_must_next = 1'b0;
      conflict_certain_now = 1'b0;
      conflict_possible_recent = '0;
      for (int index = 0; index < 3; index++)
        counter[index] = '0;
      held_valid = 1'b0;
      held_exempt = 1'b0;
      fill_beats_written.delete();
      fastest_beat = 0;
      evict_open = 1'b0;
      evict_beats = 0;
      evict_frozen = 1'b0;
      clear_events();
    endfunction

    function void clear_events();
      event_taken = 1'b0;
      event_live = 1'b0;
      event_miss_effective = 1'b0;
      event_commit_effective = 1'b0;
      event_rollback = 1'b0;
      event_fill_written = 1'b0;
    endfunction

    function void forget_bytes(key_t key, bit [7:0] mask);
      array_known[key] &= ~mask;
    endfunction

    // Called at the first clk edge that sees rst_n low. The sample is the
    // last cycle before the reset, which the block may still act on.
    function void core_reset(sample_t last, realtime now);
      longint time_ps;

      // Forget what a drain may or may not have written
      foreach (committed[position])
        forget_bytes(committed[position].key, committed[position].mask);
      if (last.cm_commit && !last.cm_rollback) begin
        foreach (gated[position])
          if (gated[position].way_known)
            forget_bytes(array_key(gated[position].index, gated[position].way,
                                   gated[position].doubleword[2:0]), gated[position].mask);
          else
            for (int way = 0; way < 4; way++)
              forget_bytes(array_key(gated[position].index, 2'(way),
                                     gated[position].doubleword[2:0]), gated[position].mask);
      end

      // Forget fill beats that may or may not have been written
      if (held_valid) begin
        forget_bytes(array_key(held_index, held_way, {held_beat, 1'b0}), 8'hFF);
        forget_bytes(array_key(held_index, held_way, {held_beat, 1'b1}), 8'hFF);
      end
      if (last.fl_valid && last.fl_ready) begin
        forget_bytes(array_key(last.fl_index, last.fl_way, {last.fl_beat, 1'b0}), 8'hFF);
        forget_bytes(array_key(last.fl_index, last.fl_way, {last.fl_beat, 1'b1}), 8'hFF);
      end

      clear_core();
      time_ps = longint'(now * 1000.0);
      history.push_back('{time_ps: time_ps, store_count: 0, load_store_count: 0, load_load_count: 0});
    endfunction

    // MODE as the core may hold it
    function void mode_tick(realtime now);
      if (mode_settling && !core_in_reset && !apb_in_reset && now >= mode_settle_time) begin
        core_mode_possible = 4'b0001 << apb_mode;
        if (mode_write_active)
          core_mode_possible |= 4'b0001 << mode_write_value;
        mode_settling = 1'b0;
      end
    endfunction

    function void mode_write_begin(bit [1:0] value);
      mode_write_active = 1'b1;
      mode_write_value = value;
      core_mode_possible |= 4'b0001 << value;
    endfunction

    function void mode_write_end(bit [1:0] value, bit completed);
      mode_write_active = 1'b0;
      if (completed)
        apb_mode = value;
      if (!mode_settling && !core_in_reset && !apb_in_reset)
        core_mode_possible = 4'b0001 << apb_mode;
    endfunction

    function void core_reset_begin();
      core_in_reset = 1'b1;
      mode_settling = 1'b1;
      core_mode_possible = 4'b1111;
    endfunction

    function void core_reset_end(realtime now);
      core_in_reset = 1'b0;
      mode_settling = 1'b1;
      if (now + MODE_SETTLE_NS > mode_settle_time)
        mode_settle_time = now + MODE_SETTLE_NS;
    endfunction

    function void apb_reset_begin();
      apb_in_reset = 1'b1;
      mode_settling = 1'b1;
      mode_write_active = 1'b0;
      apb_mode = MODE_RESET;
      core_mode_possible |= 4'b0001 << MODE_RESET;
    endfunction

    function void apb_reset_end(realtime now);
      apb_in_reset = 1'b0;
      mode_settling = 1'b1;
      if (now + MODE_SETTLE_NS > mode_settle_time)
        mode_settle_time = now + MODE_SETTLE_NS;
    endfunction

    function bit mode_bit_may(int position);
      for (int value = 0; value < 4; value++)
        if (core_mode_possible[value] && value[position])
          return 1'b1;
      return 1'b0;
    endfunction

    function bit mode_bit_must(int position);
      for (int value = 0; value < 4; value++)
        if (core_mode_possible[value] && !value[position])
          return 1'b0;
      return 1'b1;
    endfunction

    // Counters as read over APB
    function void counts_at(longint time_ps, output bit [31:0] counts [3]);
      counts[0] = '0;
      counts[1] = '0;
      counts[2] = '0;
      for (int position = history.size() - 1; position >= 0; position--)
        if (history[position].time_ps <= time_ps) begin
          counts[0] = history[position].store_count;
          counts[1] = history[position].load_store_count;
          counts[2] = history[position].load_load_count;
          return;
        end
    endfunction

    function void record_counts(realtime now);
      history.push_back('{time_ps: longint'(now * 1000.0), store_count: counter[0],
                          load_store_count: counter[1], load_load_count: counter[2]});
      if (history.size() > 8192)
        void'(history.pop_front());
    endfunction

    // The store to this line and every older one are in the array
    function void drained_through(index_t index, bit [1:0] way);
      int last;
      last = -1;
      foreach (committed[position])
        if (committed[position].key[KEY_BITS-1:3] == {index, way})
          last = position;
      for (int count = 0; count <= last; count++)
        void'(committed.pop_front());
    endfunction

    // A store buffered since before cycle limit that targets the line
    function bit line_has_gated_store(index_t index, bit [1:0] way, longint taken_before);
      foreach (gated[position])
        if (gated[position].way_known && gated[position].index == index &&
            gated[position].way == way && gated[position].taken_cycle < taken_before)
          return 1'b1;
      return 1'b0;
    endfunction

    // A gated store on the index, in any way, since a store whose way has not arrived targets them all
    function bit index_has_gated_store(index_t index);
      foreach (gated[position])
        if (gated[position].index == index)
          return 1'b1;
      return 1'b0;
    endfunction

    // A committed store to the line that may not have drained
    function bit line_has_committed_store(index_t index, bit [1:0] way);
      foreach (committed[position])
        if (committed[position].key[KEY_BITS-1:3] == {index, way})
          return 1'b1;
      return 1'b0;
    endfunction

    // The latest commit of a store to the line, taken before cycle limit, that can still be buffered
    function longint line_commit_in_drain(index_t index, bit [1:0] way, longint now, longint taken_before);
      longint latest;
      latest = -1;
      foreach (committed[position])
        if (committed[position].key[KEY_BITS-1:3] == {index, way} &&
            committed[position].taken_cycle < taken_before &&
            now - committed[position].commit_cycle <= DRAIN_MIN_CYCLES &&
            committed[position].commit_cycle > latest)
          latest = committed[position].commit_cycle;
      return latest;
    endfunction

    // A store to the rows of a beat (its index, way and bank pair) buffered when the beat is taken
    function bit beat_rows_store_buffered(index_t index, bit [1:0] way, bit [1:0] beat, longint now);
      foreach (gated[position])
        if (gated[position].way_known && gated[position].index == index && gated[position].way == way &&
            gated[position].doubleword[1] == beat[0] && gated[position].taken_cycle < now)
          return 1'b1;
      foreach (committed[position])
        if (committed[position].key[KEY_BITS-1:3] == {index, way} && committed[position].key[1] == beat[0] &&
            now - committed[position].commit_cycle <= DRAIN_MIN_CYCLES)
          return 1'b1;
      return 1'b0;
    endfunction

    // The other doubleword of a 64 KB row: same index, way and bank, the other addr[5]
    function bit same_row_other_half(key_t first, key_t second);
      return first[KEY_BITS-1:3] == second[KEY_BITS-1:3] && first[1:0] == second[1:0] && first[2] != second[2];
    endfunction

    function void evict_expectation(output bit [3:0][127:0] data, output bit [3:0][127:0] care);
      for (int beat = 0; beat < 4; beat++) begin
        key_t low_key;
        key_t high_key;
        low_key = array_key(evict_index, evict_way, 3'(2 * beat));
        high_key = array_key(evict_index, evict_way, 3'(2 * beat + 1));
        data[beat] = {array_data[high_key], array_data[low_key]};
        for (int lane = 0; lane < 8; lane++) begin
          care[beat][8*lane +: 8] = {8{array_known[low_key][lane]}};
          care[beat][64 + 8*lane +: 8] = {8{array_known[high_key][lane]}};
        end
      end
    endfunction

    // Predictions for the cycle about to be sampled
    function expect_t expect_outputs(longint cycle);
      expect_t result;
      result = '0;
      if (load_expect.exists(cycle)) begin
        result.ld_valid = load_expect[cycle].valid;
        result.ld_miss = load_expect[cycle].miss;
        result.ld_data = load_expect[cycle].data;
        result.ld_care = load_expect[cycle].care;
        load_expect.delete(cycle);
      end
      result.trap_must = trap_must_next;
      result.trap_may = trap_may_next;
      result.stall_must = stall_must_next;
      result.fl_ready_must = !held_valid;
      // A 64 KB beat reads its rows in c+2 at the earliest and writes them two cycles later
      result.fl_ready_early = ARRAY_KB == 64 && held_valid && cycle - held_accept < 4;
      result.conflict_may = conflict_possible_recent != 0;
      result.ev_open = evict_open;
      if (evict_open) begin
        bit [3:0][127:0] data;
        bit [3:0][127:0] care;
        if (evict_frozen) begin
          data = evict_data;
          care = evict_care;
        end else begin
          evict_expectation(data, care);
          result.ev_blocked = line_has_gated_store(evict_index, evict_way, evict_accept);
        end
        result.ev_beat = 2'(evict_beats);
        result.ev_data = data[evict_beats];
        result.ev_care = care[evict_beats];
      end
      return result;
    endfunction

    // Candidates of one load for each way
    function void load_candidates(access_t load, output bit [3:0][63:0] data,
                                  output bit [3:0][63:0] care);
      bit [7:0]  mask;
      bit [7:0]  forwarded;
      bit [63:0] forward_data;
      int        sources;
      mask = byte_mask(load.size, load.addr[2:0]);
      forwarded = '0;
      forward_data = '0;
      sources = 0;
      for (int position = gated.size() - 1; position >= 0; position--)
        if (gated[position].doubleword == load.addr[39:3]) begin
          bit [7:0] take;
          take = gated[position].mask & mask & ~forwarded;
          if (take != 0)
            sources++;
          for (int lane = 0; lane < 8; lane++)
            if (take[lane])
              forward_data[8*lane +: 8] = gated[position].data[8*lane +: 8];
          forwarded |= take;
        end
      if (sources > 1)
        note("load_from_several_stores");
      if (sources > 0 && (mask & ~forwarded) != 0)
        note("load_from_store_and_array");
      for (int way = 0; way < 4; way++) begin
        key_t      key;
        bit [63:0] raw;
        bit [63:0] raw_care;
        key = array_key(load.addr[INDEX_BITS+5:6], 2'(way), load.addr[5:3]);
        raw = array_data[key];
        raw_care = '1;
        for (int lane = 0; lane < 8; lane++)
          if (forwarded[lane])
            raw[8*lane +: 8] = forward_data[8*lane +: 8];
          else if (mask[lane])
            raw_care[8*lane +: 8] = {8{array_known[key][lane]}};
        format_load(raw, raw_care, load, data[way], care[way]);
      end
    endfunction

    // Overlap classes of one slot against the entries it sees
    function bit [2:0] overlap_classes(bundle_t bundle, int slot, bit clear);
      access_t access;
      access_t other;
      bit [7:0] mask;
      bit [2:0] classes;
      access = bundle.slot[slot];
      other = bundle.slot[1 - slot];
      classes = '0;
      if (!access.valid || !access.alias_check)
        return classes;
      mask = byte_mask(access.size, access.addr[2:0]);
      for (int entry = 0; entry < ALIAS_ENTRIES; entry++) begin
        bit [36:0] doubleword;
        bit [7:0]  entry_mask;
        bit        by_store;
        if (!in_window(entry, access.alias_base, access.alias_num))
          continue;
        if (other.valid && other.alias_set && int'(other.alias_num) == entry) begin
          doubleword = other.addr[39:3];
          entry_mask = byte_mask(other.size, other.addr[2:0]);
          by_store = other.store;
          if (doubleword == access.addr[39:3] && (entry_mask & mask) != 0)
            note("overlap_cross_slot");
        end else if (clear || !alias_valid[entry]) begin
          if (clear && alias_valid[entry] && alias_doubleword[entry] == access.addr[39:3] &&
              (alias_mask[entry] & mask) != 0)
            note("overlap_hidden_by_clear");
          continue;
        end else begin
          doubleword = alias_doubleword[entry];
          entry_mask = alias_mask[entry];
          by_store = alias_by_store[entry];
        end
        if (doubleword != access.addr[39:3] || (entry_mask & mask) == 0)
          continue;
        if (access.store)
          classes[CLASS_STORE] = 1'b1;
        else if (by_store)
          classes[CLASS_LOAD_STORE] = 1'b1;
        else
          classes[CLASS_LOAD_LOAD] = 1'b1;
      end

      // A cancelled bundle wrote no entry, so its values must not count
      foreach (cancelled_entries[position])
        if (in_window(int'(cancelled_entries[position].number), access.alias_base, access.alias_num)) begin
          int number;
          number = int'(cancelled_entries[position].number);
          if (cancelled_entries[position].doubleword == access.addr[39:3] &&
              (cancelled_entries[position].mask & mask) != 0)
            note("overlap_hidden_by_cancel");
          if (!clear && alias_valid[number] && alias_doubleword[number] == access.addr[39:3] &&
              (alias_mask[number] & mask) != 0) begin
            note("older_entry_kept_through_cancel");
            if (alias_by_store[number])
              note("older_store_entry_kept_through_cancel");
          end
        end

      if (classes != 0) begin
        if (access.alias_num < access.alias_base)
          note("overlap_window_wraps");
      end else if (access.alias_base == access.alias_num) begin
        for (int entry = 0; entry < ALIAS_ENTRIES; entry++)
          if (!clear && alias_valid[entry] && alias_doubleword[entry] == access.addr[39:3] &&
              (alias_mask[entry] & mask) != 0)
            note("empty_window_with_overlapping_entry");
      end
      return classes;
    endfunction

    // One clk cycle: the sample holds the inputs and the handshakes of cycle s.cycle
    function void advance(sample_t s, realtime now);
      bit        taken;
      bit        prev_missed;
      bit        miss_effective;
      bit        commit_effective;
      bit        clear;
      bit        live;
      bit [1:0]  trap_now;
      int        gated_count;
      bit        cause_certain;
      bit        cause_possible;
      bit        held_before;
      bit        evict_waiting_before;
      bit [1:0][3:0][63:0] candidate;
      bit [1:0][3:0][63:0] candidate_care;
      bit        counts_changed;

      clear_events();
      mode_tick(now);
      taken = s.offered && !s.is_stall;

      // Conflict causes in this cycle, from the state the cycle began with
      gated_count = gated.size();
      held_before = held_valid;
      evict_waiting_before = evict_open && !evict_frozen && !s.ev_valid;
      cause_certain = (gated_count == BUFFER_ENTRIES);
      if (evict_waiting_before && line_has_gated_store(evict_index, evict_way, evict_accept))
        cause_certain = 1'b1;
      if (held_valid && !s.fl_ready && line_has_gated_store(held_index, held_way, held_accept))
        cause_certain = 1'b1;

      // A 64 KB beat also waits before its write, so a store taken after the transfer holds it
      // too, from the cycle after its hit way arrives
      if (ARRAY_KB == 64 && held_valid && !s.fl_ready && line_has_gated_store(held_index, held_way, s.cycle - 1))
        cause_certain = 1'b1;
      if (rows_notes && s.tr_conflict && held_valid && !s.fl_ready)
        foreach (gated[position])
          if (gated[position].way_known && gated[position].index == held_index &&
              gated[position].way == held_way && gated[position].taken_cycle >= held_accept)
            note("rows_conflict_on_store_after_transfer");
      cause_possible = gated_count == BUFFER_ENTRIES ||
                       (held_valid && index_has_gated_store(held_index)) ||
                       (evict_open && index_has_gated_store(evict_index));
      if (gated_count == BUFFER_ENTRIES)
        note("buffer_full_of_gated_stores");
      if (cause_certain && !s.cm_commit && !s.cm_rollback)
        note("conflict_cause");

      // Miss of the previous bundle
      prev_missed = prev_taken &&
                    ((prev_bundle.slot[0].valid && !s.hw_hit[0]) ||
                     (prev_bundle.slot[1].valid && !s.hw_hit[1]));
      miss_effective = prev_missed && prev_live && !s.cm_rollback;
      live = !miss_effective;

      // Commit and rollback of this cycle
      trap_now = (s.tr_trap & trap_may_next) | trap_must_next;
      commit_effective = s.cm_commit && !s.cm_rollback && trap_now == 2'b00 && !miss_effective;
      clear = commit_effective || s.cm_rollback;
      if (s.cm_commit && !s.cm_rollback && trap_now != 2'b00)
        note("commit_cancelled_by_trap");
      if (s.cm_commit && !s.cm_rollback && miss_effective)
        note("commit_cancelled_by_miss");
      if (s.cm_commit && s.cm_rollback)
        note("commit_and_rollback");
      if (s.cm_rollback && prev_missed && prev_live) begin
        note("rollback_with_miss");
        if (taken && ((s.bundle.slot[0].valid && s.bundle.slot[0].store) ||
                      (s.bundle.slot[1].valid && s.bundle.slot[1].store)))
          note("rollback_with_miss_store_taken");
      end
      if (prev_missed && !prev_live && taken &&
          ((s.bundle.slot[0].valid && s.bundle.slot[0].store) ||
           (s.bundle.slot[1].valid && s.bundle.slot[1].store)))
        note("late_miss_of_cancelled_bundle_store_taken");
      if (miss_effective) begin
        note("miss_effective");
        if (prev_store_sequence >= 0)
          note("miss_drops_store");
        if (prev_store_sequence >= 0 && taken && store_slot(s.bundle) >= 0)
          for (int slot = 0; slot < 2; slot++)
            if (s.bundle.slot[slot].valid && !s.bundle.slot[slot].store &&
                s.bundle.slot[slot].addr[39:3] == store_doubleword(prev_bundle))
              note("miss_drops_stores_of_both_bundles");
        if (prev_bundle.slot[0].valid && !prev_bundle.slot[0].store ||
            prev_bundle.slot[1].valid && !prev_bundle.slot[1].store)
          note("miss_of_load");
      end

      // Hit way of the previous store, or its drop
      if (prev_store_sequence >= 0) begin
        for (int position = gated.size() - 1; position >= 0; position--)
          if (gated[position].order == prev_store_sequence) begin
            if (miss_effective)
              gated.delete(position);
            else begin
              int slot;
              slot = (prev_bundle.slot[1].valid && prev_bundle.slot[1].store) ? 1 : 0;
              gated[position].way = s.hw_way[slot];
              gated[position].way_known = 1'b1;
            end
            break;
          end
      end

      // Eviction beats
      if (evict_open && s.ev_valid) begin
        if (!evict_frozen) begin
          evict_expectation(evict_data, evict_care);
          evict_frozen = 1'b1;
          drained_through(evict_index, evict_way);
        end
        if (s.ev_ready) begin
          evict_beats++;
          if (evict_beats == 4)
            evict_open = 1'b0;
        end
      end

      // Fill beat written in this cycle
      if (held_valid && s.fl_ready) begin
        if (!s.cm_rollback && line_has_gated_store(held_index, held_way, s.cycle - 1))
          errors.push_back($sformatf("fill beat %0d of line %0d way %0d written while a gated store targets the line",
                                     held_beat, held_index, held_way));
        if (line_has_gated_store(held_index, held_way, held_accept))
          note("fill_waited_for_store");
        if (ARRAY_KB == 64) begin
          longint commit_cycle;
          commit_cycle = line_commit_in_drain(held_index, held_way, s.cycle, s.cycle - 1);
          if (commit_cycle >= 0)
            errors.push_back($sformatf("fill beat %0d of line %0d way %0d written %0d cycles after the commit of a store to its line, before that store can have drained",
                                       held_beat, held_index, held_way, s.cycle - commit_cycle));
        end
        begin
          int line;
          line = 4 * int'(held_index) + int'(held_way);
          if (!fill_beats_written.exists(line))
            fill_beats_written[line] = '0;
          fill_beats_written[line][held_beat] = 1'b1;
          if (fill_beats_written[line] == 4'hF)
            fill_beats_written.delete(line);
          if (fastest_beat == 0 || s.cycle - held_accept < fastest_beat)
            fastest_beat = s.cycle - held_accept;
          written_wait = s.cycle - held_accept;
          written_exempt = held_exempt;
          written_back_to_back = held_back_to_back;
        end
        array_data[array_key(held_index, held_way, {held_beat, 1'b0})] = held_data[63:0];
        array_data[array_key(held_index, held_way, {held_beat, 1'b1})] = held_data[127:64];
        array_known[array_key(held_index, held_way, {held_beat, 1'b0})] = 8'hFF;
        array_known[array_key(held_index, held_way, {held_beat, 1'b1})] = 8'hFF;
        drained_through(held_index, held_way);
        event_fill_written = 1'b1;
        event_fill_index = held_index;
        event_fill_way = held_way;
        event_fill_beat = held_beat;
        held_valid = 1'b0;
      end

      // New eviction request and fill beat
      if (s.ev_req_valid && s.ev_req_ready && s.fl_valid && s.fl_ready)
        note("fill_beat_and_eviction_request_together");
      if (s.ev_req_valid && s.ev_req_ready) begin
        if (line_has_gated_store(s.ev_req_index, s.ev_req_way, s.cycle))
          note("eviction_behind_gated_store");
        if (rows_notes && (line_has_gated_store(s.ev_req_index, s.ev_req_way, s.cycle) ||
                           line_commit_in_drain(s.ev_req_index, s.ev_req_way, s.cycle, s.cycle) >= 0))
          note("rows_eviction_taken_behind_buffered_store");
        evict_open = 1'b1;
        evict_index = s.ev_req_index;
        evict_way = s.ev_req_way;
        evict_accept = s.cycle;
        evict_beats = 0;
        evict_frozen = 1'b0;
      end
      if (s.fl_valid && s.fl_ready) begin
        if (line_has_gated_store(s.fl_index, s.fl_way, s.cycle))
          note("fill_behind_gated_store");
        if (rows_notes) begin
          int line;
          line = 4 * int'(s.fl_index) + int'(s.fl_way);
          if (fill_beats_written.exists(line) && fill_beats_written[line][s.fl_beat ^ 2'd2])
            note($sformatf("rows_beat_order_%0d_%0d", s.fl_beat ^ 2'd2, s.fl_beat));
          if (event_fill_written && event_fill_index == s.fl_index && event_fill_way == s.fl_way &&
              event_fill_beat == (s.fl_beat ^ 2'd2))
            note("rows_partner_taken_at_write");
          if (beat_rows_store_buffered(s.fl_index, s.fl_way, s.fl_beat, s.cycle))
            note("rows_fill_taken_behind_buffered_store");
        end
        held_valid = 1'b1;
        held_exempt = 1'b0;
        held_back_to_back = event_fill_written;
        held_index = s.fl_index;
        held_way = s.fl_way;
        held_beat = s.fl_beat;
        held_data = s.fl_data;
        held_accept = s.cycle;
      end

      // Loads of the previous bundle respond in its t+5
      if (prev_taken) begin
        load_expect_t response;
        response = '0;
        for (int slot = 0; slot < 2; slot++)
          if (prev_bundle.slot[slot].valid && !prev_bundle.slot[slot].store) begin
            response.valid[slot] = 1'b1;
            response.miss[slot] = prev_missed || !prev_live;
            response.data[slot] = prev_candidate[slot][s.hw_way[slot]];
            response.care[slot] = prev_candidate_care[slot][s.hw_way[slot]];
          end
        if (response.valid != 0)
          load_expect[prev_cycle + 5] = response;
      end

      // Rollback drops, commit opens the gate
      if (s.cm_rollback) begin
        if (gated.size() > 0)
          note("rollback_drops_stores");
        if (taken && gated.size() > 0)
          for (int slot = 0; slot < 2; slot++)
            if (s.bundle.slot[slot].valid && !s.bundle.slot[slot].store)
              foreach (gated[position])
                if (gated[position].doubleword == s.bundle.slot[slot].addr[39:3])
                  note("load_in_rollback_cycle_over_dropped_store");
        if (taken && store_slot(s.bundle) >= 0)
          foreach (gated[position])
            if (gated[position].doubleword == store_doubleword(s.bundle))
              note("store_in_rollback_cycle_over_dropped_store");
        gated.delete();
      end
      if (commit_effective) begin
        if (taken && gated.size() > 0)
          for (int slot = 0; slot < 2; slot++)
            if (s.bundle.slot[slot].valid && !s.bundle.slot[slot].store)
              foreach (gated[position])
                if (gated[position].doubleword == s.bundle.slot[slot].addr[39:3])
                  note("load_in_commit_cycle_over_committed_store");
        foreach (gated[position]) begin
          key_t key;
          if (!gated[position].way_known) begin
            errors.push_back("model: committed store without a way");
            continue;
          end
          key = array_key(gated[position].index, gated[position].way, gated[position].doubleword[2:0]);
          for (int lane = 0; lane < 8; lane++)
            if (gated[position].mask[lane])
              array_data[key][8*lane +: 8] = gated[position].data[8*lane +: 8];
          if (rows_notes) begin
            foreach (gated[other])
              if (other > position && gated[other].way_known &&
                  same_row_other_half(key, array_key(gated[other].index, gated[other].way, gated[other].doubleword[2:0])))
                note("rows_halves_committed_together");
            foreach (committed[older])
              if (same_row_other_half(key, committed[older].key) &&
                  s.cycle - committed[older].commit_cycle <= DRAIN_MIN_CYCLES)
                note("rows_halves_committed_close");
          end
          committed.push_back('{key: key, mask: gated[position].mask, taken_cycle: gated[position].taken_cycle,
                                commit_cycle: s.cycle});
        end
        gated.delete();
      end

      // Loads of this bundle
      candidate = '0;
      candidate_care = '0;
      if (rows_notes && taken && live)
        for (int slot = 0; slot < 2; slot++)
          if (s.bundle.slot[slot].valid && !s.bundle.slot[slot].store)
            foreach (committed[position])
              if (committed[position].key[KEY_BITS-1:5] == s.bundle.slot[slot].addr[INDEX_BITS+5:6] &&
                  committed[position].key[2:0] == {!s.bundle.slot[slot].addr[5], s.bundle.slot[slot].addr[4:3]} &&
                  s.cycle - committed[position].commit_cycle < DRAIN_MIN_CYCLES)
                note("rows_load_of_other_half_beside_drain");
      if (taken) begin
        for (int slot = 0; slot < 2; slot++)
          if (s.bundle.slot[slot].valid && !s.bundle.slot[slot].store) begin
            bit [3:0][63:0] data;
            bit [3:0][63:0] care;
            load_candidates(s.bundle.slot[slot], data, care);
            candidate[slot] = data;
            candidate_care[slot] = care;
          end
      end

      // Alias check of this bundle, trap in the next cycle
      trap_must_next = '0;
      trap_may_next = '0;
      counts_changed = 1'b0;
      if (taken && live) begin
        for (int slot = 0; slot < 2; slot++) begin
          bit [2:0] classes;
          classes = overlap_classes(s.bundle, slot, clear);
          if (classes != 0) begin
            if (mode_bit_may(0))
              trap_may_next[slot] = 1'b1;
            if (mode_bit_must(0))
              trap_must_next[slot] = 1'b1;
            if (!mode_bit_may(0))
              note("overlap_with_trap_disabled");
            if (classes[CLASS_STORE])
              note("class_store");
            if (classes[CLASS_LOAD_STORE])
              note("class_load_store");
            if (classes[CLASS_LOAD_LOAD])
              note("class_load_load");
            if (classes[CLASS_LOAD_STORE] && classes[CLASS_LOAD_LOAD])
              note("class_load_both");
            for (int index = 0; index < 3; index++)
              counter[index] += 32'(classes[index]);
            counts_changed = 1'b1;
          end
        end
      end
      if (counts_changed)
        record_counts(now);

      // Note checks of a cancelled bundle that would overlap, without counting them
      if (taken && !live) begin
        bit [2:0] hidden;
        notes_muted = 1'b1;
        hidden = overlap_classes(s.bundle, 0, clear) | overlap_classes(s.bundle, 1, clear);
        notes_muted = 1'b0;
        if (hidden != 0)
          note("overlap_in_cancelled_bundle");
      end

      // Note a load of the doubleword that the previous bundle stored to
      if (taken && live && prev_taken && prev_live && prev_store_sequence >= 0 && !s.cm_rollback)
        for (int slot = 0; slot < 2; slot++)
          if (s.bundle.slot[slot].valid && !s.bundle.slot[slot].store &&
              s.bundle.slot[slot].addr[39:3] == store_doubleword(prev_bundle))
            note("load_after_store_of_previous_bundle");

      // Alias file at the end of the cycle
      cancelled_entries.delete();
      if (clear)
        for (int entry = 0; entry < ALIAS_ENTRIES; entry++)
          alias_valid[entry] = 1'b0;
      if (taken)
        for (int slot = 0; slot < 2; slot++) begin
          access_t access;
          int number;
          access = s.bundle.slot[slot];
          if (!access.valid || !access.alias_set)
            continue;
          number = int'(access.alias_num);
          if (live) begin
            alias_valid[number] = 1'b1;
            alias_doubleword[number] = access.addr[39:3];
            alias_mask[number] = byte_mask(access.size, access.addr[2:0]);
            alias_by_store[number] = access.store;
          end else begin
            cancelled_entries.push_back('{number: access.alias_num, doubleword: access.addr[39:3],
                                          mask: byte_mask(access.size, access.addr[2:0]),
                                          by_store: access.store});
          end
        end

      // Store of this bundle joins the buffer
      prev_store_sequence = -1;
      if (taken && live)
        for (int slot = 0; slot < 2; slot++)
          if (s.bundle.slot[slot].valid && s.bundle.slot[slot].store) begin
            store_t store;
            store.doubleword = s.bundle.slot[slot].addr[39:3];
            store.mask = byte_mask(s.bundle.slot[slot].size, s.bundle.slot[slot].addr[2:0]);
            store.data = s.bundle.store_data << (8 * int'(s.bundle.slot[slot].addr[2:0]));
            store.index = s.bundle.slot[slot].addr[INDEX_BITS+5:6];
            store.way = '0;
            store.way_known = 1'b0;
            store.taken_cycle = s.cycle;
            store.order = store_sequence;
            prev_store_sequence = store_sequence;
            store_sequence++;
            gated.push_back(store);
            break;
          end

      // A full buffer has freed its oldest committed entries
      while (gated.size() + committed.size() > BUFFER_ENTRIES && committed.size() > 0)
        void'(committed.pop_front());

      // Conflict causes of the last cycles, and one that must raise tr_conflict
      conflict_certain_now = cause_certain && !s.cm_commit && !s.cm_rollback && mode_bit_must(1);
      conflict_possible_recent = {conflict_possible_recent[1:0], cause_possible && mode_bit_may(1)};

      // Stall rule for the next cycle
      stall_must_next = taken && s.bundle.slot[0].valid && s.bundle.slot[1].valid &&
                        !s.bundle.slot[0].store && !s.bundle.slot[1].store &&
                        s.bundle.slot[0].addr[4:3] == s.bundle.slot[1].addr[4:3];
      if (stall_must_next)
        note("same_bank_loads");

      // Keep this bundle for the next cycle
      prev_taken = taken;
      prev_live = live;
      prev_bundle = s.bundle;
      prev_cycle = s.cycle;
      prev_candidate = candidate;
      prev_candidate_care = candidate_care;

      event_taken = taken;
      event_live = live;
      event_miss_effective = miss_effective;
      event_commit_effective = commit_effective;
      event_rollback = s.cm_rollback;
      if (held_before && !s.fl_ready && line_has_gated_store(held_index, held_way, held_accept))
        note("fill_held_by_gated_store");
      if (held_valid && (index_has_gated_store(held_index) || line_has_committed_store(held_index, held_way)))
        held_exempt = 1'b1;
    endfunction

    function int gated_stores();
      return gated.size();
    endfunction

  endclass

endpackage
