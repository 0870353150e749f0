// Memory-ordering unit testbench agents

package mou_tb_pkg;

  timeunit 1ns;
  timeprecision 1ps;

  import mou_reference_pkg::*;

  // One cycle of a directed sequence
  typedef struct packed {
    bundle_t  bundle;
    bit [1:0] force_miss;
    bit       commit;
    bit       rollback;
  } script_entry_t;

  function automatic bit has_store(bundle_t bundle);
    return (bundle.slot[0].valid && bundle.slot[0].store) ||
           (bundle.slot[1].valid && bundle.slot[1].store);
  endfunction

  function automatic int access_count(bundle_t bundle);
    return int'(bundle.slot[0].valid) + int'(bundle.slot[1].valid);
  endfunction

  // Random source that gives the same stream in every simulator
  class bench_random;
    bit [63:0] state;

    function new(bit [63:0] seed);
      state = seed * 64'h9E37_79B9_7F4A_7C15 + 64'h2545_F491_4F6C_DD1D;
      if (state == 0)
        state = 1;
      void'(next());
      void'(next());
    endfunction

    function bit [63:0] next();
      state ^= state >> 12;
      state ^= state << 25;
      state ^= state >> 27;
      return state * 64'h2545_F491_4F6C_DD1D;
    endfunction

    function int below(int limit);
      if (limit <= 1)
        return 0;
      return int'(next() % 64'(limit));
    endfunction

    function bit chance(int percent);
      return below(100) < percent;
    endfunction

    // Calls are sequenced one per statement, because simulators order the
    // operands of a concatenation differently
    function bit [127:0] wide();
      bit [63:0] high;
      bit [63:0] low;
      high = next();
      low = next();
      return {high, low};
    endfunction
  endclass

  // Tag block and L2 interface
  class cache_agent;
    typedef enum int {
      LINE_INVALID, LINE_VALID, LINE_EVICT_QUEUED, LINE_EVICTING, LINE_FILL_QUEUED, LINE_FILLING
    } line_state_e;

    bench_random random;

    line_state_e state      [4 * SETS];
    tag_t        tag        [4 * SETS];
    tag_t        new_tag    [4 * SETS];
    bit          dirty      [4 * SETS];
    bit [3:0]    beats_done [4 * SETS];
    bit          replacing  [4 * SETS];
    longint      filled_at  [4 * SETS];
    longint      now;

    // Lines being fetched or replaced, by addr[39:6]
    bit          busy [bit [33:0]];
    bit [33:0]   requests [$];
    int          evict_queue [$];
    int          fill_queue [$];

    // Contents of lines outside the block, by addr[39:6]
    bit [511:0]  backing [bit [33:0]];

    // Ports for the next cycle
    bit          ev_req_valid;
    int          ev_req_line;
    bit          ev_ready;
    bit          fl_valid;
    bit [1:0]    fl_beat;
    bit [127:0]  fl_data;
    int          fill_line;
    bit          filling;
    bit [1:0]    fill_order [4];
    bit [7:0]    fill_orders [$];
    int          fill_sent;
    int          fill_gap;
    bit [511:0]  fill_contents;

    // Eviction being taken
    int          evict_line;
    bit [511:0]  evict_contents;

    // Settings, in percent
    int force_miss_percent = 0;
    int drop_clean_percent = 50;
    int ev_ready_percent = 80;
    int fill_gap_percent = 20;
    int shuffle_percent = 30;
    int victim_after_store_percent = 0;
    int cancelled_miss_percent = 50;

    // A test can have the line of the next store that hits refilled at once, dropped clean (0)
    // or evicted (1), in the cycle its hit is reported
    int victim_after_next_store = -1;

    // A test can keep a line that was dropped clean hitting in its old way until its fill ends,
    // which the interface allows for a line without an eviction request
    bit [33:0] hit_kept_line;
    int        hit_kept_slot = -1;

    // A test can have a miss on a line that is leaving or arriving report that line's way, which
    // the interface leaves free, so that a dropped store meets the fill or eviction of its way
    bit        miss_way_in_transit = 1'b0;

    // Cases seen
    int kept_hits;
    int store_to_victim;
    int victim_after_store;
    int clean_drops;
    int evictions;
    int fills;

    function new(bench_random random);
      this.random = random;
      for (int line = 0; line < 4 * SETS; line++) begin
        state[line] = LINE_INVALID;
        tag[line] = '0;
        new_tag[line] = '0;
        dirty[line] = 1'b0;
        beats_done[line] = '0;
        replacing[line] = 1'b0;
        filled_at[line] = 0;
      end
      now = 0;
      reset_ports();
    endfunction

    function void reset_ports();
      ev_req_valid = 1'b0;
      ev_req_line = 0;
      ev_ready = 1'b0;
      fl_valid = 1'b0;
      fl_beat = '0;
      fl_data = '0;
      filling = 1'b0;
      fill_sent = 0;
      fill_gap = 0;
      evict_line = -1;
    endfunction

    function bit [33:0] old_line_address(int line);
      return {tag[line], index_t'(line >> 2)};
    endfunction

    function bit [33:0] new_line_address(int line);
      return {new_tag[line], index_t'(line >> 2)};
    endfunction

    // At a core reset transfers stop, a line being evicted stays and a line being filled is lost
    function void core_reset();
      for (int line = 0; line < 4 * SETS; line++)
        case (state[line])
          LINE_EVICT_QUEUED, LINE_EVICTING: state[line] = LINE_VALID;
          LINE_FILL_QUEUED, LINE_FILLING: begin
            state[line] = LINE_INVALID;
            beats_done[line] = '0;
            replacing[line] = 1'b0;
          end
          default: ;
        endcase
      busy.delete();
      requests.delete();
      evict_queue.delete();
      fill_queue.delete();
      fill_orders.delete();
      reset_ports();
    endfunction

    function int resident(bit [33:0] line_addr);
      index_t index;
      index = line_addr[INDEX_BITS-1:0];
      for (int way = 0; way < 4; way++)
        if (state[4*index + way] == LINE_VALID && tag[4*index + way] == line_addr[33:INDEX_BITS])
          return 4*index + way;
      return -1;
    endfunction

    function bit is_victim(bit [33:0] line_addr);
      index_t index;
      index = line_addr[INDEX_BITS-1:0];
      for (int way = 0; way < 4; way++)
        if (state[4*index + way] inside {LINE_EVICT_QUEUED, LINE_EVICTING} &&
            tag[4*index + way] == line_addr[33:INDEX_BITS])
          return 1'b1;
      return busy.exists(line_addr) && resident(line_addr) < 0;
    endfunction

    // Way that a line is being evicted from or filled into, or -1
    function int way_in_transit(bit [33:0] line_addr);
      index_t index;
      index = line_addr[INDEX_BITS-1:0];
      for (int way = 0; way < 4; way++)
        if (state[4*index + way] != LINE_VALID && replacing[4*index + way] &&
            tag[4*index + way] == line_addr[33:INDEX_BITS])
          return way;
      for (int way = 0; way < 4; way++)
        if (state[4*index + way] inside {LINE_FILL_QUEUED, LINE_FILLING} &&
            new_tag[4*index + way] == line_addr[33:INDEX_BITS])
          return way;
      return -1;
    endfunction

    function void request_line(bit [33:0] line_addr);
      if (busy.exists(line_addr) || resident(line_addr) >= 0)
        return;
      busy[line_addr] = 1'b1;
      requests.push_back(line_addr);
    endfunction

    function bit idle();
      return requests.size() == 0 && evict_queue.size() == 0 && fill_queue.size() == 0 &&
             !filling && !ev_req_valid && evict_line < 0 && busy.size() == 0;
    endfunction

    // Replace a valid line, by eviction or by dropping it
    function void replace(int line, tag_t incoming_tag, bit evict);
      busy[old_line_address(line)] = 1'b1;
      replacing[line] = 1'b1;
      new_tag[line] = incoming_tag;
      if (evict) begin
        state[line] = LINE_EVICT_QUEUED;
        evict_queue.push_back(line);
        evictions++;
      end else begin
        state[line] = LINE_FILL_QUEUED;
        fill_queue.push_back(line);
        clean_drops++;
      end
    endfunction

    // Line that a refill of a way brings, clear of the lines in use
    function bit [33:0] refill_target(int line);
      tag_t incoming;
      incoming = tag[line] ^ tag_t'('h155);
      while (busy.exists({incoming, index_t'(line >> 2)}) || resident({incoming, index_t'(line >> 2)}) >= 0)
        incoming = incoming + tag_t'(4);
      return {incoming, index_t'(line >> 2)};
    endfunction

    // Give a resident line's way to a new line, after an eviction or without one
    function bit [33:0] refill(int line, bit evict);
      bit [33:0] incoming;
      incoming = refill_target(line);
      busy[incoming] = 1'b1;
      replace(line, incoming[33:INDEX_BITS], evict);
      return incoming;
    endfunction

    // As for a clean line
    function bit [33:0] refill_clean(int line);
      return refill(line, 1'b0);
    endfunction

    // Handshakes and writes of the cycle just ended
    function void observe(sample_t s, mou_reference model);
      now = s.cycle;
      if (model.event_fill_written) begin
        int line;
        line = 4 * int'(model.event_fill_index) + int'(model.event_fill_way);
        beats_done[line][model.event_fill_beat] = 1'b1;
        if (beats_done[line] == 4'hF && state[line] == LINE_FILLING) begin
          if (replacing[line] && busy.exists(old_line_address(line)))
            busy.delete(old_line_address(line));
          replacing[line] = 1'b0;
          if (busy.exists(new_line_address(line)))
            busy.delete(new_line_address(line));
          tag[line] = new_tag[line];
          dirty[line] = 1'b0;
          state[line] = LINE_VALID;
          filled_at[line] = now;
          beats_done[line] = '0;
        end
      end
      if (s.ev_req_valid && s.ev_req_ready && ev_req_valid) begin
        state[ev_req_line] = LINE_EVICTING;
        evict_line = ev_req_line;
        ev_req_valid = 1'b0;
      end
      if (s.ev_valid && s.ev_ready && evict_line >= 0) begin
        evict_contents[128 * int'(s.ev_beat) +: 128] = s.ev_data;
        if (s.ev_beat == 2'd3) begin
          backing[old_line_address(evict_line)] = evict_contents;
          state[evict_line] = LINE_FILL_QUEUED;
          fill_queue.push_back(evict_line);
          evict_line = -1;
        end
      end
      if (s.fl_valid && s.fl_ready && fl_valid) begin
        fl_valid = 1'b0;
        fill_sent++;
        if (fill_sent == 4)
          filling = 1'b0;
      end
    endfunction

    // Tag results of the bundle offered in this cycle, driven in the next
    function void lookup(bundle_t bundle, bit taken, bit live, bit [1:0] force_miss,
                         output bit [1:0] hit, output bit [1:0][1:0] way);
      for (int slot = 0; slot < 2; slot++) begin
        access_t access;
        int line;
        bit forced;
        access = bundle.slot[slot];
        hit[slot] = random.chance(50);
        way[slot] = 2'(random.below(4));
        if (!taken || !access.valid)
          continue;
        if (!live) begin
          hit[slot] = !random.chance(cancelled_miss_percent);
          if (force_miss[slot])
            hit[slot] = 1'b0;
          continue;
        end
        line = resident(access.addr[39:6]);
        if (line < 0 && hit_kept_slot >= 0 && access.addr[39:6] == hit_kept_line)
          line = hit_kept_slot;
        forced = random.chance(force_miss_percent);
        if (line < 0) begin
          hit[slot] = 1'b0;
          if (miss_way_in_transit && way_in_transit(access.addr[39:6]) >= 0)
            way[slot] = 2'(way_in_transit(access.addr[39:6]));
          if (access.store && is_victim(access.addr[39:6]))
            store_to_victim++;
          request_line(access.addr[39:6]);
        end else if (force_miss[slot] || forced) begin
          hit[slot] = 1'b0;
        end else begin
          hit[slot] = 1'b1;
          way[slot] = 2'(line & 3);
          if (access.store)
            dirty[line] = 1'b1;
          if (resident(access.addr[39:6]) < 0)
            kept_hits++;
        end
      end

      // Take the line a store just hit, so that its request meets the store
      for (int slot = 0; slot < 2; slot++) begin
        bit take;
        take = random.chance(victim_after_store_percent);
        if (taken && live && hit[slot] && bundle.slot[slot].valid && bundle.slot[slot].store &&
            (take || victim_after_next_store >= 0)) begin
          int line;
          line = 4 * int'(bundle.slot[slot].addr[INDEX_BITS+5:6]) + int'(way[slot]);
          if (state[line] == LINE_VALID && victim_after_next_store >= 0) begin
            void'(refill(line, victim_after_next_store == 1));
            victim_after_next_store = -1;
            victim_after_store++;
          end else if (state[line] == LINE_VALID) begin
            tag_t incoming;
            incoming = tag[line] ^ tag_t'(1 + random.below(3));
            while (busy.exists({incoming, index_t'(line >> 2)}) || resident({incoming, index_t'(line >> 2)}) >= 0)
              incoming = incoming + tag_t'(4);
            busy[{incoming, index_t'(line >> 2)}] = 1'b1;
            replace(line, incoming, random.chance(50));
            victim_after_store++;
          end
        end
      end
    endfunction

    // Requests and transfers for the next cycle
    function void decide();
      bit gap;

      // Place waiting requests
      for (int position = 0; position < requests.size(); position++) begin
        bit [33:0] line_addr;
        index_t    index;
        int        chosen;
        bit        drop;
        int        candidates [$];
        line_addr = requests[position];
        index = line_addr[INDEX_BITS-1:0];
        chosen = -1;
        for (int way = 0; way < 4; way++)
          if (state[4*index + way] == LINE_INVALID) begin
            chosen = 4*index + way;
            break;
          end
        if (chosen >= 0) begin
          new_tag[chosen] = line_addr[33:INDEX_BITS];
          state[chosen] = LINE_FILL_QUEUED;
          fill_queue.push_back(chosen);
        end else begin
          for (int way = 0; way < 4; way++)
            if (state[4*index + way] == LINE_VALID && now - filled_at[4*index + way] > 48)
              candidates.push_back(4*index + way);
          if (candidates.size() == 0)
            for (int way = 0; way < 4; way++)
              if (state[4*index + way] == LINE_VALID)
                candidates.push_back(4*index + way);
          if (candidates.size() == 0)
            continue;
          chosen = candidates[random.below(candidates.size())];
          drop = random.chance(drop_clean_percent);
          replace(chosen, line_addr[33:INDEX_BITS], dirty[chosen] || !drop);
        end
        requests.delete(position);
        position--;
      end

      // Eviction request, held until taken
      if (!ev_req_valid && evict_queue.size() > 0) begin
        ev_req_line = evict_queue.pop_front();
        ev_req_valid = 1'b1;
      end
      ev_ready = random.chance(ev_ready_percent);

      // Fill beats, each held until taken
      if (!filling && fill_queue.size() > 0) begin
        bit [33:0] line_addr;
        fill_line = fill_queue.pop_front();
        line_addr = new_line_address(fill_line);
        if (!backing.exists(line_addr))
          for (int part = 0; part < 4; part++)
            backing[line_addr][128 * part +: 128] = random.wide();
        fill_contents = backing[line_addr];
        state[fill_line] = LINE_FILLING;
        beats_done[fill_line] = '0;

        // Take the next order a test asked for, else in order or shuffled
        if (fill_orders.size() > 0) begin
          bit [7:0] order;
          order = fill_orders.pop_front();
          for (int beat = 0; beat < 4; beat++)
            fill_order[beat] = order[2*beat +: 2];
        end else begin
          for (int beat = 0; beat < 4; beat++)
            fill_order[beat] = 2'(beat);
          if (random.chance(shuffle_percent))
            for (int beat = 3; beat > 0; beat--) begin
              int other;
              bit [1:0] swap;
              other = random.below(beat + 1);
              swap = fill_order[beat];
              fill_order[beat] = fill_order[other];
              fill_order[other] = swap;
            end
        end
        filling = 1'b1;
        fill_sent = 0;
        fills++;
      end
      gap = random.chance(fill_gap_percent);
      if (filling && !fl_valid && fill_sent < 4 && !gap) begin
        fl_valid = 1'b1;
        fl_beat = fill_order[fill_sent];
        fl_data = fill_contents[128 * int'(fl_beat) +: 128];
      end
    endfunction

  endclass

  // Issue unit, which offers bundles, holds stalled ones and replays after a miss
  class issue_unit;
    bench_random random;

    bit [33:0] lines [$];
    bit [33:0] store_lines [$];
    int doublewords = 8;

    // Settings, in percent
    int offer_percent = 90;
    int pair_percent = 70;
    int store_percent = 40;
    int alias_set_percent = 20;
    int alias_check_percent = 20;
    int signed_percent = 30;
    int same_bank_percent = 10;
    int empty_window_percent = 0;
    int window_limit = ALIAS_ENTRIES;
    int size_weight [4] = '{1, 1, 1, 2};
    bit bank_spread = 1'b0;
    int store_bank = -1;
    int hot_bank = -1;
    int store_every = 0;
    int store_limit = 28;
    int replay_pause = 0;
    int hot_percent = 0;
    bit active = 1'b0;

    // Doublewords recently given an alias entry, for checks that overlap
    bit [39:0] hot [$];
    bit [5:0]  hot_number [$];
    int        pause;

    bundle_t queue [$];
    bundle_t current;
    bit      current_valid;
    bundle_t previous;
    bit      previous_valid;
    int      generated;

    function new(bench_random random);
      this.random = random;
      reset();
    endfunction

    function void reset();
      pause = 0;
      queue.delete();
      current = '0;
      current_valid = 1'b0;
      previous = '0;
      previous_valid = 1'b0;
    endfunction

    function access_t random_access();
      bit [63:0] bits;
      bits = random.next();
      return bits[$bits(access_t)-1:0];
    endfunction

    function bit [1:0] pick_size();
      int total;
      int draw;
      total = size_weight[0] + size_weight[1] + size_weight[2] + size_weight[3];
      draw = random.below(total);
      for (int size = 0; size < 4; size++) begin
        if (draw < size_weight[size])
          return 2'(size);
        draw -= size_weight[size];
      end
      return 2'd3;
    endfunction

    function access_t make_access(bit store, int bank);
      access_t access;
      bit [33:0] line;
      bit [2:0]  doubleword;
      bit [1:0]  size;
      bit [2:0]  offset;
      bit        use_hot;
      access = random_access();
      if (store && store_lines.size() > 0)
        line = store_lines[random.below(store_lines.size())];
      else
        line = lines[random.below(lines.size())];
      doubleword = 3'(random.below(doublewords));
      if (bank >= 0)
        doubleword = {1'(random.below(2)), 2'(bank)};
      size = pick_size();
      offset = 3'(random.below(8)) & ~3'((1 << size) - 1);
      access.valid = 1'b1;
      access.store = store;
      access.size = size;
      access.signed_load = random.chance(signed_percent);
      access.addr = {line, doubleword, offset};
      access.alias_set = random.chance(alias_set_percent);
      access.alias_check = random.chance(alias_check_percent);
      use_hot = random.chance(hot_percent);
      if (access.alias_check && hot.size() > 0 && bank < 0 && use_hot) begin
        int pick;
        pick = random.below(hot.size());
        access.addr = {hot[pick][39:3], offset};
        access.alias_base = 6'((int'(hot_number[pick]) + ALIAS_ENTRIES - random.below(4)) % ALIAS_ENTRIES);
        access.alias_num = 6'((int'(hot_number[pick]) + 1 + random.below(4)) % ALIAS_ENTRIES);
      end
      if (access.alias_set) begin
        hot.push_back(access.addr);
        hot_number.push_back(access.alias_num);
        if (hot.size() > 6) begin
          void'(hot.pop_front());
          void'(hot_number.pop_front());
        end
      end
      access.alias_num = 6'(random.below(ALIAS_ENTRIES));
      if (random.chance(empty_window_percent))
        access.alias_base = access.alias_num;
      else
        access.alias_base = 6'((int'(access.alias_num) + ALIAS_ENTRIES -
                                random.below(window_limit)) % ALIAS_ENTRIES);
      return access;
    endfunction

    function bundle_t make_bundle();
      bundle_t bundle;
      bit      store;
      int      store_slot;
      int      bank0;
      int      bank1;
      bit      pair;
      bit      same_bank;
      bundle = '0;
      bundle.store_data = random.next();
      generated++;
      if (store_every > 0)
        store = (generated % store_every) == 0;
      else
        store = random.chance(store_percent);
      pair = random.chance(pair_percent);
      pair = pair || bank_spread;
      store_slot = random.below(2);
      same_bank = random.chance(same_bank_percent);
      bank0 = -1;
      bank1 = -1;
      if (bank_spread && hot_bank >= 0) begin
        int other;
        other = (hot_bank + 1 + random.below(3)) % 4;
        if (store && store_bank >= 0)
          other = store_bank;
        bank0 = (store && store_slot == 0) ? other : hot_bank;
        bank1 = (store && store_slot == 0) ? hot_bank : other;
      end else if (bank_spread) begin
        bank0 = random.below(4);
        bank1 = (bank0 + 1 + random.below(3)) % 4;
      end else if (pair && !store && same_bank) begin
        bank0 = random.below(4);
        bank1 = bank0;
      end
      bundle.slot[0] = make_access(store && store_slot == 0, bank0);
      bundle.slot[1] = make_access(store && store_slot == 1, bank1);
      if (!pair) begin
        int drop;
        drop = random.below(2);
        if (store)
          drop = 1 - store_slot;
        bundle.slot[drop] = random_access();
        bundle.slot[drop].valid = 1'b0;
      end
      return bundle;
    endfunction

    // The idle bundle carries random fields with both slots invalid
    function bundle_t idle_bundle();
      bundle_t bundle;
      bundle.slot[0] = random_access();
      bundle.slot[1] = random_access();
      bundle.slot[0].valid = 1'b0;
      bundle.slot[1].valid = 1'b0;
      bundle.slot[0].alias_num = 6'(random.below(ALIAS_ENTRIES));
      bundle.slot[1].alias_num = 6'(random.below(ALIAS_ENTRIES));
      bundle.slot[0].alias_base = 6'(random.below(ALIAS_ENTRIES));
      bundle.slot[1].alias_base = 6'(random.below(ALIAS_ENTRIES));
      bundle.store_data = random.next();
      return bundle;
    endfunction

    // Called once a cycle with what happened to the bundle offered in it
    function bundle_t step(bit taken, bit miss_effective, int gated_stores);
      bundle_t offered;
      bit      offer;

      // Replay the missed bundle, then the one behind it
      if (miss_effective) begin
        if (current_valid)
          queue.push_front(current);
        if (previous_valid)
          queue.push_front(previous);
        current_valid = 1'b0;
        previous_valid = 1'b0;
        pause = random.below(replay_pause + 1);
      end else begin
        previous = current;
        previous_valid = taken;
        if (taken)
          current_valid = 1'b0;
      end

      if (pause > 0) begin
        pause--;
        if (!current_valid)
          return idle_bundle();
      end
      offer = random.chance(offer_percent);
      if (!current_valid && queue.size() > 0 && offer) begin
        current = queue.pop_front();
        current_valid = 1'b1;
      end else if (!current_valid && active && lines.size() > 0 &&
                   offer && gated_stores < store_limit) begin
        current = make_bundle();
        current_valid = 1'b1;
      end

      if (!current_valid)
        return idle_bundle();
      offered = current;
      for (int slot = 0; slot < 2; slot++)
        if (!offered.slot[slot].valid) begin
          offered.slot[slot] = random_access();
          offered.slot[slot].valid = 1'b0;
          offered.slot[slot].alias_num = 6'(random.below(ALIAS_ENTRIES));
          offered.slot[slot].alias_base = 6'(random.below(ALIAS_ENTRIES));
        end
      if (!has_store(offered))
        offered.store_data = random.next();
      return offered;
    endfunction
  endclass

  // Commit unit, which commits regions and rolls back on a trap or a conflict
  class commit_unit;
    bench_random random;

    int interval = 16;
    int commit_percent = 0;
    int rollback_percent = 0;
    int both_percent = 0;
    int trap_delay = 2;
    int conflict_delay = 3;
    int conflict_commit_percent = 0;
    int region_limit = 24;
    int wait_commit = 0;
    bit active = 1'b0;

    int bundles;
    int idle_cycles;
    bit commit_wanted;
    int rollback_countdown;

    function new(bench_random random);
      this.random = random;
      reset();
    endfunction

    function void reset();
      bundles = 0;
      idle_cycles = 0;
      commit_wanted = 1'b0;
      rollback_countdown = -1;
    endfunction

    function void step(mou_reference model, bit [1:0] trap, bit conflict,
                       output bit commit, output bit rollback);
      bit spontaneous;
      commit = 1'b0;
      rollback = 1'b0;
      if (model.event_taken && model.event_live)
        bundles++;
      if (model.event_taken)
        idle_cycles = 0;
      else
        idle_cycles++;
      if (model.event_commit_effective || model.event_rollback) begin
        bundles = 0;
        commit_wanted = 1'b0;
      end
      if (model.event_rollback)
        rollback_countdown = -1;
      if (!active)
        return;

      // Roll back after a trap or a conflict
      if (trap != 0) begin
        if (rollback_countdown < 0)
          rollback_countdown = random.below(trap_delay + 1);
      end
      if (conflict) begin
        if (random.chance(conflict_commit_percent))
          commit_wanted = 1'b1;
        else if (rollback_countdown < 0)
          rollback_countdown = random.below(conflict_delay + 1);
      end

      if (interval > 0 && bundles >= interval)
        commit_wanted = 1'b1;
      if (model.gated_stores() >= region_limit)
        commit_wanted = 1'b1;
      if (wait_commit > 0 && idle_cycles >= wait_commit && model.gated_stores() > 0)
        commit_wanted = 1'b1;
      if (random.chance(commit_percent))
        commit_wanted = 1'b1;
      spontaneous = random.chance(rollback_percent);
      if (rollback_countdown < 0 && spontaneous)
        rollback_countdown = 0;

      if (rollback_countdown == 0) begin
        rollback = 1'b1;
        commit = random.chance(both_percent);
        rollback_countdown = -1;
      end else begin
        if (rollback_countdown > 0)
          rollback_countdown--;
        else if (commit_wanted)
          commit = 1'b1;
      end
    endfunction
  endclass

endpackage
