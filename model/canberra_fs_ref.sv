package canberra_fs_ref;

  import fs_pkg::*;

  typedef enum int {
    MISS_QUEUED,
    MISS_READ,
    MISS_SENT
  } miss_state_t;

  typedef enum int {
    REQUEST_ACCEPTED,
    REQUEST_ID_BUSY,
    REQUEST_WAY
  } request_outcome_t;

  // splitmix64 finalizer, a bijection, so distinct {row, offset, lane} give distinct words
  function automatic logic [63:0] mix64(logic [63:0] value);
    logic [63:0] z;
    z = value + 64'h9E37_79B9_7F4A_7C15;
    z = (z ^ (z >> 30)) * 64'hBF58_476D_1CE4_E5B9;
    z = (z ^ (z >> 27)) * 64'h94D0_49BB_1331_11EB;
    return z ^ (z >> 31);
  endfunction

  function automatic logic [BEAT_BITS-1:0] beat_data(logic [47:0] row, logic [6:0] offset);
    logic [BEAT_BITS-1:0] data;
    for (int lane = 0; lane < BEAT_BITS / 64; lane++) begin
      data[lane*64 +: 64] = mix64({row, offset, 9'(lane)});
    end
    return data;
  endfunction

  function automatic logic [63:0] request_word(logic [8:0] id, logic [47:0] row, logic [6:0] reserved);
    return {reserved, row, id};
  endfunction

  function automatic logic [63:0] array_read_command(logic [8:0] id, logic [47:0] row);
    return {OP_ARRAY_READ, 3'd0, 2'd0, row, id};
  endfunction

  function automatic logic [63:0] data_out_command(logic [8:0] id, logic [2:0] slot);
    return {OP_DATA_OUT, slot, 2'd0, 48'd0, id};
  endfunction

  function automatic string counter_name(int index);
    case (index)
      COUNT_REQUEST:       return "REQUESTS";
      COUNT_PROMOTE:       return "PROMOTES";
      COUNT_ARRAY_READ:    return "ARRAY_READS";
      COUNT_DATA_OUT:      return "DATA_OUTS";
      COUNT_FILL_BEAT:     return "FILL_BEATS";
      COUNT_FRAGMENT_DROP: return "FRAGMENTS_DROPPED";
      COUNT_ERROR_ID_BUSY: return "ERROR_ID_BUSY";
      COUNT_ERROR_WAY:     return "ERROR_WAY";
      COUNT_ERROR_PROMOTE: return "ERROR_PROMOTE";
      default:             return "unknown";
    endcase
  endfunction

  class canberra_fs_model;

    // misses, by id
    bit          in_use [IDS];
    logic [47:0] row [IDS];
    longint      accept_order [IDS];
    int          accept_cycle [IDS];
    miss_state_t state [IDS];
    bit          rearmed [IDS];
    int          slot_of [IDS];
    bit          promoted [IDS];
    int          waited_cycle [IDS];
    bit [127:0]  fragment_sent [IDS];
    bit [127:0]  beat_sent [IDS];
    int          beats [IDS];
    int          first_beat_cycle [IDS];
    int          last_fragment_cycle [IDS];
    int          last_fill_cycle [IDS];
    int          fill_done_cycle [IDS];
    int          read_cycle [IDS];
    int          data_out_cycle [IDS];

    // dies, by {channel, die}
    int die_owner [CHANNELS*DIES];
    bit die_page_valid [CHANNELS*DIES];
    bit die_data_out_done [CHANNELS*DIES];
    int die_read_cycle [CHANNELS*DIES];
    int die_read_time [CHANNELS*DIES];
    int die_free_cycle [CHANNELS*DIES];

    int slot_owner [SLOTS];

    // expected counter values, as ranges
    longint low [COUNTERS];
    longint high [COUNTERS];
    longint promotes_sure;
    longint promote_errors_sure;
    longint promotes_either;
    int     recent_promote_id [$];
    int     recent_promote_cycle [$];

    longint accept_sequence;
    int     outstanding;
    int     last_gap;
    int     gap_count;
    string  error;

    function new();
      reset_all();
      for (int id = 0; id < IDS; id++) begin
        last_fill_cycle[id] = -1000;
        fill_done_cycle[id] = -1;
      end
      error = "";
    endfunction

    function void fail(string message);
      if (error == "") error = message;
    endfunction

    // core reset: every miss, die and counter returns to its default
    function void reset_all();
      for (int id = 0; id < IDS; id++) begin
        in_use[id] = 0;
        row[id] = '0;
        accept_order[id] = 0;
        accept_cycle[id] = 0;
        state[id] = MISS_QUEUED;
        rearmed[id] = 0;
        slot_of[id] = -1;
        promoted[id] = 0;
        waited_cycle[id] = -1;
        fragment_sent[id] = '0;
        beat_sent[id] = '0;
        beats[id] = 0;
        first_beat_cycle[id] = -1;
        last_fragment_cycle[id] = -1;
        last_fill_cycle[id] = -1000;
        read_cycle[id] = -1;
        data_out_cycle[id] = -1;
      end
      for (int die = 0; die < CHANNELS * DIES; die++) begin
        die_owner[die] = -1;
        die_page_valid[die] = 0;
        die_data_out_done[die] = 0;
        die_read_cycle[die] = 0;
        die_read_time[die] = 0;
        die_free_cycle[die] = 0;
      end
      for (int slot = 0; slot < SLOTS; slot++) slot_owner[slot] = -1;
      for (int index = 0; index < COUNTERS; index++) begin
        low[index] = 0;
        high[index] = 0;
      end
      promotes_sure = 0;
      promote_errors_sure = 0;
      promotes_either = 0;
      recent_promote_id.delete();
      recent_promote_cycle.delete();
      accept_sequence = 0;
      outstanding = 0;
      last_gap = -1;
      gap_count = 0;
    endfunction

    function void count(int index);
      low[index]++;
      high[index]++;
    endfunction

    // flash back-end reset: dies return to IDLE and lose their page registers
    function void flash_reset(int cycle);
      for (int die = 0; die < CHANNELS * DIES; die++) begin
        die_owner[die] = -1;
        die_page_valid[die] = 0;
        die_data_out_done[die] = 0;
        die_free_cycle[die] = cycle;
      end
      for (int id = 0; id < IDS; id++) begin
        if (in_use[id] && state[id] != MISS_QUEUED) rearmed[id] = 1;
      end
      // a command in the command register is counted but never transfers
      high[COUNT_ARRAY_READ]++;
      high[COUNT_DATA_OUT]++;
    endfunction

    function request_outcome_t on_request(int cycle, logic [63:0] data);
      logic [8:0] id;
      id = data[8:0];
      if (int'(id[2:0]) >= ENTRIES_PER_DIE) begin
        count(COUNT_ERROR_WAY);
        return REQUEST_WAY;
      end
      if (in_use[id]) begin
        count(COUNT_ERROR_ID_BUSY);
        return REQUEST_ID_BUSY;
      end
      in_use[id] = 1;
      if (die_owner[id >> 3] == int'(id)) die_owner[id >> 3] = -1;
      row[id] = data[56:9];
      accept_sequence++;
      accept_order[id] = accept_sequence;
      accept_cycle[id] = cycle;
      state[id] = MISS_QUEUED;
      rearmed[id] = 0;
      slot_of[id] = -1;
      promoted[id] = 0;
      waited_cycle[id] = -1;
      fragment_sent[id] = '0;
      beat_sent[id] = '0;
      beats[id] = 0;
      first_beat_cycle[id] = -1;
      last_fragment_cycle[id] = -1;
      fill_done_cycle[id] = -1;
      read_cycle[id] = -1;
      data_out_cycle[id] = -1;
      outstanding++;
      count(COUNT_REQUEST);
      return REQUEST_ACCEPTED;
    endfunction

    // returns 1 when the promote is sure to match
    function bit on_promote(int cycle, logic [8:0] id);
      if (in_use[id]) begin
        promotes_sure++;
        recent_promote_id.push_back(id);
        recent_promote_cycle.push_back(cycle);
        if (!promoted[id]) waited_cycle[id] = cycle;
        promoted[id] = 1;
        return 1;
      end
      if (cycle - last_fill_cycle[id] <= 5) begin
        promotes_either++;
        return 0;
      end
      promote_errors_sure++;
      return 0;
    endfunction

    function bit page_complete(int id);
      return fragment_sent[id] == '1;
    endfunction

    // per die: the oldest waited-on candidate, else the oldest candidate
    function void check_die_order(int cycle, int id, int die);
      int since;
      since = (die_free_cycle[die] > accept_cycle[id]) ? die_free_cycle[die] : accept_cycle[id];
      for (int other = 0; other < IDS; other++) begin
        if (other == id || !in_use[other] || other[8:3] != die) continue;
        if (!(state[other] == MISS_QUEUED || rearmed[other])) continue;
        if (waited_cycle[other] >= 0 && waited_cycle[other] + 12 <= since) begin
          if (accept_order[other] < accept_order[id])
            fail($sformatf("array read of id %0d passes the older waited-on id %0d at its die", id, other));
          else if (!promoted[id])
            fail($sformatf("array read of plain id %0d passes the waited-on id %0d at its die", id, other));
        end
        if (accept_order[other] < accept_order[id] && !promoted[other] && !promoted[id])
          fail($sformatf("array read of id %0d passes the older id %0d at its die", id, other));
      end
    endfunction

    // an aborted miss whose slot keeps part of its page
    function bit owns_kept_slot(int id);
      return in_use[id] && rearmed[id] && slot_of[id] >= 0 && !page_complete(id);
    endfunction

    // after fl_rst_n the owner of a kept slot goes before every other entry of its die
    function void check_kept_slot_first(int id, int die);
      for (int other = 0; other < IDS; other++) begin
        if (other != id && other[8:3] == die && owns_kept_slot(other))
          fail($sformatf("array read of id %0d passes id %0d, which owns a kept slot", id, other));
      end
    endfunction

    // returns 1 for a data-out, with the slot in slot_number
    function bit on_command(int cycle, logic [63:0] command, int read_time_floor, output int slot_number);
      logic [1:0] opcode;
      logic [8:0] id;
      int die;
      slot_number = -1;
      opcode = command[63:62];
      id = command[8:0];
      die = int'(id[8:3]);
      if (opcode == OP_ARRAY_READ) begin
        if (command[61:57] != '0) fail($sformatf("array read with nonzero bits 61:57: %h", command));
        if (!in_use[id]) begin
          fail($sformatf("array read for id %0d, which is not in use", id));
          return 0;
        end
        if (command[56:9] != row[id])
          fail($sformatf("array read for id %0d carries row %h, expected %h", id, command[56:9], row[id]));
        if (state[id] != MISS_QUEUED && !rearmed[id])
          fail($sformatf("second array read for id %0d", id));
        if (die_owner[die] >= 0 && die_owner[die] != id && in_use[die_owner[die]] && !page_complete(die_owner[die]))
          fail($sformatf("array read for id %0d while its die still serves id %0d", id, die_owner[die]));
        if (!owns_kept_slot(id)) begin
          check_kept_slot_first(id, die);
          check_die_order(cycle, id, die);
        end
        die_owner[die] = id;
        die_page_valid[die] = 1;
        die_data_out_done[die] = 0;
        die_read_cycle[die] = cycle;
        die_read_time[die] = read_time_floor;
        state[id] = MISS_READ;
        rearmed[id] = 0;
        read_cycle[id] = cycle;
        low[COUNT_ARRAY_READ]++;
        high[COUNT_ARRAY_READ]++;
        return 0;
      end
      if (opcode == OP_DATA_OUT) begin
        slot_number = int'(command[61:59]);
        if (command[58:9] != '0) fail($sformatf("data-out with nonzero bits 58:9: %h", command));
        if (!in_use[id]) begin
          fail($sformatf("data-out for id %0d, which is not in use", id));
          return 0;
        end
        if (!die_page_valid[die] || die_owner[die] != id) begin
          fail($sformatf("data-out for id %0d without an array read of it at its die", id));
          return 0;
        end
        if (die_data_out_done[die]) fail($sformatf("second data-out for id %0d after one array read", id));
        if (cycle - die_read_cycle[die] < die_read_time[die])
          fail($sformatf("data-out for id %0d %0d cycles after its array read, read time %0d",
                         id, cycle - die_read_cycle[die], die_read_time[die]));
        if (slot_of[id] >= 0 && slot_of[id] != slot_number)
          fail($sformatf("data-out for id %0d names slot %0d, but the id owns slot %0d", id, slot_number, slot_of[id]));
        if (slot_owner[slot_number] >= 0 && slot_owner[slot_number] != id)
          fail($sformatf("data-out for id %0d names slot %0d, owned by id %0d", id, slot_number, slot_owner[slot_number]));
        last_gap = cycle - die_read_cycle[die];
        gap_count++;
        slot_owner[slot_number] = id;
        slot_of[id] = slot_number;
        die_data_out_done[die] = 1;
        state[id] = MISS_SENT;
        data_out_cycle[id] = cycle;
        low[COUNT_DATA_OUT]++;
        high[COUNT_DATA_OUT]++;
        return 1;
      end
      fail($sformatf("command with opcode %b: %h", opcode, command));
      return 0;
    endfunction

    function void on_fragment(int cycle, int id, int offset);
      if (!in_use[id]) return;
      fragment_sent[id][offset] = 1;
      last_fragment_cycle[id] = cycle;
      if (page_complete(id) && die_owner[id >> 3] == id) die_free_cycle[id >> 3] = cycle;
    endfunction

    function void on_dropped_fragment();
      count(COUNT_FRAGMENT_DROP);
    endfunction

    function void on_fill(int cycle, logic [8:0] id, logic [6:0] offset, logic [BEAT_BITS-1:0] data, logic last);
      int slot;
      count(COUNT_FILL_BEAT);
      if (!in_use[id]) begin
        fail($sformatf("fill beat for id %0d, which is not in use", id));
        return;
      end
      if (slot_of[id] < 0) fail($sformatf("fill beat for id %0d before its data-out", id));
      if (beat_sent[id][offset]) fail($sformatf("fill beat %0d of id %0d sent twice", offset, id));
      if (!fragment_sent[id][offset]) fail($sformatf("fill beat %0d of id %0d before its fragment", offset, id));
      if (data != beat_data(row[id], offset))
        fail($sformatf("fill beat %0d of id %0d has wrong data", offset, id));
      if (beats[id] == 0) first_beat_cycle[id] = cycle;
      beat_sent[id][offset] = 1;
      beats[id]++;
      if (last != (beats[id] == BEATS))
        fail($sformatf("fill_last %0b on beat %0d of id %0d", last, beats[id], id));
      if (beats[id] == BEATS) begin
        slot = slot_of[id];
        if (slot >= 0) slot_owner[slot] = -1;
        if (die_owner[id >> 3] == int'(id)) die_owner[id >> 3] = -1;
        in_use[id] = 0;
        slot_of[id] = -1;
        last_fill_cycle[id] = cycle;
        fill_done_cycle[id] = cycle;
        outstanding--;
        // a promote within a few cycles of fill_last may have lost the race
        for (int index = recent_promote_id.size() - 1; index >= 0; index--) begin
          if (recent_promote_id[index] == int'(id) && recent_promote_cycle[index] > cycle - 8) begin
            promotes_sure--;
            promotes_either++;
            recent_promote_id.delete(index);
            recent_promote_cycle.delete(index);
          end
        end
      end
      while (recent_promote_cycle.size() > 0 && recent_promote_cycle[0] < cycle - 64) begin
        void'(recent_promote_id.pop_front());
        void'(recent_promote_cycle.pop_front());
      end
    endfunction

    // expected range of one counter, as a message when the value falls outside it
    function string check_counter(int index, longint value);
      longint expect_low;
      longint expect_high;
      expect_low = low[index];
      expect_high = high[index];
      if (index == COUNT_PROMOTE) begin
        expect_low = promotes_sure;
        expect_high = promotes_sure + promotes_either;
      end
      if (index == COUNT_ERROR_PROMOTE) begin
        expect_low = promote_errors_sure;
        expect_high = promote_errors_sure + promotes_either;
      end
      expect_low = expect_low & 64'hFFFF_FFFF;
      expect_high = expect_high & 64'hFFFF_FFFF;
      if (value < expect_low || value > expect_high)
        return $sformatf("%s reads %0d, expected %0d to %0d", counter_name(index), value, expect_low, expect_high);
      return "";
    endfunction

    function string check_promote_total(longint promotes, longint errors);
      if (promotes + errors != promotes_sure + promote_errors_sure + promotes_either)
        return $sformatf("PROMOTES %0d plus ERROR_PROMOTE %0d, expected a total of %0d",
                         promotes, errors, promotes_sure + promote_errors_sure + promotes_either);
      return "";
    endfunction

  endclass

endpackage
