`timescale 1ns/1ps

module canberra_fs_tb;

  import fs_pkg::*;
  import canberra_fs_ref::*;

  localparam logic [11:0] ADDRESS_CONTROL = 12'h000;
  localparam logic [11:0] ADDRESS_READ_TIME = 12'h004;
  localparam logic [11:0] ADDRESS_QUIET_TIME = 12'h008;
  localparam logic [11:0] ADDRESS_COUNTERS = 12'h010;
  localparam real SETTLE = 0.05;

  // clocks and resets
  real  core_period = 1.111;
  logic clk_core = 1'b0;
  logic clk_fl = 1'b0;
  logic hclk = 1'b0;
  logic scan_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic fl_rst_n = 1'b0;
  logic hresetn = 1'b0;

  // ports
  logic                 req_valid = 1'b0;
  logic                 req_ready;
  logic [63:0]          req_data = '0;
  logic                 promote_valid = 1'b0;
  logic                 promote_ready;
  logic [8:0]           promote_id = '0;
  logic                 fill_valid;
  logic                 fill_ready = 1'b0;
  logic [BEAT_BITS-1:0] fill_data;
  logic [8:0]           fill_id;
  logic [6:0]           fill_offset;
  logic                 fill_last;
  logic                 cmd_valid;
  logic                 cmd_ready = 1'b0;
  logic [63:0]          cmd_data;
  logic                 frag_valid = 1'b0;
  logic                 frag_ready;
  logic [BEAT_BITS-1:0] frag_data = '0;
  logic [2:0]           frag_slot = '0;
  logic [6:0]           frag_offset = '0;
  logic                 ahb_hsel = 1'b0;
  logic [11:0]          ahb_haddr = '0;
  logic [1:0]           ahb_htrans = '0;
  logic                 ahb_hwrite = 1'b0;
  logic [2:0]           ahb_hsize = 3'd2;
  logic [31:0]          ahb_hwdata = '0;
  logic                 ahb_hready;
  logic                 ahb_hreadyout;
  logic [31:0]          ahb_hrdata;
  logic                 ahb_hresp;
  logic                 scan_mode = 1'b0;
  logic                 scan_en = 1'b0;
  logic                 scan_trigger = 1'b0;
  logic                 scan_domain = 1'b0;
  logic [15:0]          scan_in = '0;
  logic [15:0]          scan_out;

  // a single subordinate drives the bus ready
  assign ahb_hready = ahb_hreadyout;

  canberra_fs dut (
    .clk_core      (clk_core),
    .clk_fl        (clk_fl),
    .hclk          (hclk),
    .scan_clk      (scan_clk),
    .core_rst_n    (core_rst_n),
    .fl_rst_n      (fl_rst_n),
    .hresetn       (hresetn),
    .req_valid     (req_valid),
    .req_ready     (req_ready),
    .req_data      (req_data),
    .promote_valid (promote_valid),
    .promote_ready (promote_ready),
    .promote_id    (promote_id),
    .fill_valid    (fill_valid),
    .fill_ready    (fill_ready),
    .fill_data     (fill_data),
    .fill_id       (fill_id),
    .fill_offset   (fill_offset),
    .fill_last     (fill_last),
    .cmd_valid     (cmd_valid),
    .cmd_ready     (cmd_ready),
    .cmd_data      (cmd_data),
    .frag_valid    (frag_valid),
    .frag_ready    (frag_ready),
    .frag_data     (frag_data),
    .frag_slot     (frag_slot),
    .frag_offset   (frag_offset),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hresp     (ahb_hresp),
    .scan_mode     (scan_mode),
    .scan_en       (scan_en),
    .scan_trigger  (scan_trigger),
    .scan_domain   (scan_domain),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  canberra_fs_model model;
  string            test_name = "";
  int               seed = 1;

  // random streams, one per process so that stimulus does not depend on process order
  logic [63:0] random_core = 64'h1;
  logic [63:0] random_flash = 64'h2;
  logic [63:0] random_test = 64'h3;
  logic [63:0] random_scan = 64'h4;

  function automatic void seed_streams(int value);
    random_core = 64'h9E37_79B9_7F4A_7C15 ^ 64'(value * 7919 + 1);
    random_flash = 64'hC2B2_AE3D_27D4_EB4F ^ 64'(value * 104729 + 3);
    random_test = 64'h1656_67B1_9E37_79F9 ^ 64'(value * 1299709 + 5);
    random_scan = 64'h2545_F491_4F6C_DD1D ^ 64'(value * 15485863 + 7);
  endfunction

  function automatic int unsigned draw(inout logic [63:0] state);
    state ^= state << 13;
    state ^= state >> 7;
    state ^= state << 17;
    return state[31:0] ^ state[63:32];
  endfunction

  function automatic bit chance(inout logic [63:0] state, input int percent);
    if (percent >= 100) return 1'b1;
    if (percent <= 0) return 1'b0;
    return (draw(state) % 100) < percent;
  endfunction

  function automatic int below(inout logic [63:0] state, input int limit);
    return int'(draw(state) % limit);
  endfunction

  // run control
  int  core_cycle = 0;
  real core_edge_time [64];
  int  run_limit = 40000;
  bit  monitor_on = 1'b0;
  bit  trace = 1'b0;
  bit  finished = 1'b0;

  task automatic bench_fail(string reason);
    if (!finished) begin
      finished = 1'b1;
      $display("BENCH FAIL %s (cycle %0d, %0.3f ns)", reason, core_cycle, $realtime);
      $finish(0);
    end
  endtask

  string deferred_failure = "";

  // a failure that lets the run go on, so that later checks still report
  function automatic void defer_fail(string reason);
    $display("check failed: %s (cycle %0d)", reason, core_cycle);
    if (deferred_failure == "") deferred_failure = reason;
  endfunction

  task automatic bench_pass();
    if (model.error != "") bench_fail(model.error);
    if (deferred_failure != "") bench_fail(deferred_failure);
    if (finished) return;
    finished = 1'b1;
    $display("FIGURE cycles %0d", core_cycle);
    $display("BENCH PASS");
    $finish(0);
  endtask

  // clock generation, edges placed on absolute times so that the mean period is exact
  initial begin
    longint edges;
    edges = 0;
    void'($value$plusargs("period_ns=%f", core_period));
    forever begin
      edges++;
      #((edges * core_period / 2.0) - $realtime);
      clk_core = ~clk_core;
    end
  end

  initial begin
    #0.3;
    forever begin
      #0.5;
      clk_fl = ~clk_fl;
    end
  end

  initial begin
    #0.7;
    forever begin
      #1.25;
      hclk = ~hclk;
    end
  end

  // scan_clk runs only in the test-mode run, rising at 5 ns past every 10 ns
  real scan_period = 10.0;
  bit  scan_clock_on = 1'b0;
  real last_scan_rise = -1.0;

  initial begin
    longint edges;
    edges = 0;
    wait (scan_clock_on);
    forever begin
      edges++;
      #((edges * scan_period / 2.0) - $realtime);
      scan_clk = ~scan_clk;
      if (scan_clk) last_scan_rise = $realtime;
    end
  end

  // settings in use, as far as the ports can tell
  int read_time_set = 512;
  int quiet_time_set = 64;
  int read_time_floor_value = 512;
  int read_time_change_cycle = -1000;

  function automatic int read_time_floor();
    if (core_cycle - read_time_change_cycle < 80 && read_time_floor_value < read_time_set)
      return read_time_floor_value;
    return read_time_set;
  endfunction

  function automatic void note_read_time(int value);
    read_time_floor_value = read_time_floor();
    if (value < read_time_floor_value) read_time_floor_value = value;
    read_time_set = value;
    read_time_change_cycle = core_cycle;
  endfunction

  // reset tracking
  int  core_reset_cycle = 0;
  real core_reset_time = 0.0;
  int  core_release_cycle = 0;
  int  fl_reset_cycle = 0;
  real fl_reset_time = 0.0;
  int  fl_release_cycle = 0;
  int  last_reset_cycle = 0;
  bit  core_port_block = 1'b0;
  int  first_request_after_reset = -1;
  int  first_promote_after_reset = -1;
  real last_fragment_fire_time = -1.0;

  // hub
  logic [63:0] request_queue [$];
  bit          request_paired [$];
  logic [8:0]  promote_queue [$];
  bit          hub_busy [IDS];
  bit          hub_auto = 1'b0;
  int          hub_limit = 16;
  logic [7:0]  hub_channels = 8'hFF;
  logic [7:0]  hub_dies = 8'hFF;
  int          hub_rate = 100;
  int          hub_promote_rate = 0;
  int          hub_pair_rate = 0;
  bit          hub_reserved_bits = 1'b0;
  bit          hub_one_per_die = 1'b0;
  int          row_sequence = 0;
  bit          pair_pending = 1'b0;
  bit          promote_is_pair = 1'b0;

  // Promotes drawn per miss. With hub_promote_delay above zero, hub_waiter_share
  // percent of the misses are promoted, hub_pair_rate percent with their
  // request and the rest 1 to hub_promote_delay cycles after it.
  int          hub_waiter_share = 0;
  int          hub_promote_delay = 0;
  bit          late_promote_armed [IDS];
  int          late_promote_id [$];
  int          late_promote_due [$];
  int          late_promote_request [$];
  int          waiter_requests = 0;
  int          waiter_paired = 0;
  int          waiter_late = 0;
  int          waiter_late_dropped = 0;
  int          waiter_delay_low = 0;
  int          waiter_delay_high = 0;

  // fill sink and command acceptor
  int fill_ready_percent = 100;
  int cmd_ready_percent = 100;

  // port events and logs
  int         requests_accepted = 0;
  int         channel_accepted [CHANNELS];
  int         request_block_run = 0;
  int         fill_beats_total = 0;
  bit         fill_window_on = 1'b0;
  int         fill_idle_cycles = 0;
  int         fill_first_idle = -1;
  int         commands_total = 0;
  int         array_reads_total = 0;
  int         data_outs_total = 0;
  int         first_command_after_reset = -1;
  int         last_request_cycle [IDS];
  int         last_promote_cycle = -1;
  logic [8:0] array_read_log [$];
  int         array_read_log_cycle [$];
  logic [8:0] fill_log [$];
  bit         fill_log_last [$];

  // an id that the hub requests again in the cycle after its fill_last
  int         reuse_id = -1;
  bit         reuse_paired = 1'b0;
  int         reuse_last_cycle = -1;
  int         reuse_accept_cycle = -1;
  bit         reuse_reread = 1'b0;

  // the slots that the data-out of a watched id finds taken
  int         watch_id = -1;
  int         watch_cycle = -1;
  int         watch_others = 0;
  int         watch_receiving = 0;
  int         watch_complete = 0;
  int         watch_plain = 0;

  // port counts of the last 64 cycles, for counter reads while the counters move
  longint     count_history [COUNTERS][64];

  // sampled at the falling edge for the coming rising edge
  bit                   request_fire = 1'b0;
  bit                   promote_fire = 1'b0;
  bit                   fill_fire = 1'b0;
  bit                   command_fire = 1'b0;
  bit                   fill_held = 1'b0;
  logic [BEAT_BITS-1:0] fill_held_data = '0;
  logic [8:0]           fill_held_id = '0;
  logic [6:0]           fill_held_offset = '0;
  logic                 fill_held_last = 1'b0;
  bit                   command_held = 1'b0;
  logic [63:0]          command_held_data = '0;

  // flash back end: pages in flight, one entry per data-out
  int          job_serial [$];
  int          job_id [$];
  int          job_slot [$];
  logic [47:0] job_row [$];
  int          job_generation [$];
  real         job_start [$];
  int          job_next [$];
  int          job_stride [$];
  int          job_base [$];
  int          job_order [$];
  logic [BEATS*7-1:0] job_permutation [$];
  int          job_count = 0;
  int          generation = 0;
  real         old_job_deadline = 1.0e12;
  bit          count_old_fragments = 1'b0;
  int          old_fragments_counted = 0;
  int          backend_mode = 0;
  int          backend_order = 0;
  int          fragment_percent = 100;
  real         backend_latency = 10.0;
  int          backend_latency_spread = 0;
  int          withhold_a = -1;
  int          withhold_b = -1;
  int          fragment_stop = BEATS;
  int          backend_rotation = 0;
  real         old_job_resume = 0.0;
  int          old_window_start = -1;
  int          old_window_end = -1;
  int          stray_slot [$];
  int          stray_offset [$];
  int          stray_after_id = -1;
  int          stray_after_gap = 0;
  int          stray_after_offset = 0;
  int          stray_countdown = -1;
  int          stray_countdown_slot = 0;
  bit          fragment_fire = 1'b0;
  int          presented_serial = -1;
  bit          presented_stray = 1'b0;
  bit          frag_ready_fell = 1'b0;
  real         last_old_fragment_time = -1.0;
  int          last_old_fragment_cycle = -1000;
  bit          flash_in_reset = 1'b0;
  real         recent_fragment_time [$];

  function automatic int job_index(int serial);
    for (int index = 0; index < job_serial.size(); index++) begin
      if (job_serial[index] == serial) return index;
    end
    return -1;
  endfunction

  function automatic int job_offset(int index);
    int step;
    step = job_next[index];
    case (job_order[index])
      0: return step;
      1: return (step * job_stride[index] + job_base[index]) % BEATS;
      3: return (step + job_base[index]) % BEATS;
      4, 5: return int'(job_permutation[index][step*7 +: 7]);
      default: return ((step % 32) << 2) | (step / 32);
    endcase
  endfunction

  function automatic void delete_job(int index);
    job_serial.delete(index);
    job_id.delete(index);
    job_slot.delete(index);
    job_row.delete(index);
    job_generation.delete(index);
    job_start.delete(index);
    job_next.delete(index);
    job_stride.delete(index);
    job_base.delete(index);
    job_order.delete(index);
    job_permutation.delete(index);
  endfunction

  function automatic int live_jobs();
    int total;
    total = 0;
    for (int index = 0; index < job_serial.size(); index++) begin
      if (job_generation[index] == generation) total++;
    end
    return total;
  endfunction

  // a data-out of the current generation with fragments still to come
  function automatic bit open_job(int id);
    for (int index = 0; index < job_serial.size(); index++) begin
      if (job_generation[index] == generation && job_id[index] == id) return 1'b1;
    end
    return 1'b0;
  endfunction

  function automatic bit open_die_job(int die);
    for (int index = 0; index < job_serial.size(); index++) begin
      if (job_generation[index] == generation && job_id[index] / 8 == die) return 1'b1;
    end
    return 1'b0;
  endfunction

  function automatic int open_job_serial(int id);
    for (int index = 0; index < job_serial.size(); index++) begin
      if (job_generation[index] == generation && job_id[index] == id) return job_serial[index];
    end
    return -1;
  endfunction

  // offsets of one page in a random order
  function automatic logic [BEATS*7-1:0] random_permutation();
    int order [BEATS];
    int other;
    int swap;
    logic [BEATS*7-1:0] packed_order;
    for (int offset = 0; offset < BEATS; offset++) order[offset] = offset;
    for (int offset = BEATS - 1; offset > 0; offset--) begin
      other = below(random_flash, offset + 1);
      swap = order[offset];
      order[offset] = order[other];
      order[other] = swap;
    end
    for (int step = 0; step < BEATS; step++) packed_order[step*7 +: 7] = 7'(order[step]);
    return packed_order;
  endfunction

  function automatic void shuffle(ref int values [$]);
    int other;
    int swap;
    for (int index = values.size() - 1; index > 0; index--) begin
      other = below(random_flash, index + 1);
      swap = values[index];
      values[index] = values[other];
      values[other] = swap;
    end
  endfunction

  // Offsets grouped by bank pair (offset[1:0]): the four pairs in a random
  // order, and the 32 offsets of each pair in a random order, so the scatter
  // writes one pair for 32 cycles in a row.
  function automatic logic [BEATS*7-1:0] grouped_permutation();
    int pairs [$];
    int rows [$];
    int step;
    logic [BEATS*7-1:0] packed_order;
    for (int pair = 0; pair < 4; pair++) pairs.push_back(pair);
    shuffle(pairs);
    step = 0;
    foreach (pairs[index]) begin
      rows.delete();
      for (int row = 0; row < BEATS / 4; row++) rows.push_back(row);
      shuffle(rows);
      foreach (rows[row]) begin
        packed_order[step*7 +: 7] = 7'(rows[row] * 4 + pairs[index]);
        step++;
      end
    end
    return packed_order;
  endfunction

  function automatic void add_job(int id, int slot);
    real latency;
    latency = backend_latency;
    if (backend_latency_spread > 0) latency += real'(below(random_flash, backend_latency_spread + 1));
    job_count++;
    job_serial.push_back(job_count);
    job_id.push_back(id);
    job_slot.push_back(slot);
    job_row.push_back(model.row[id]);
    job_generation.push_back(generation);
    job_start.push_back($realtime + latency);
    job_next.push_back(0);
    job_stride.push_back(int'(draw(random_flash) % 64) * 2 + 1);
    job_base.push_back(int'(draw(random_flash) % 128));
    if (backend_order == 3) job_base[job_base.size() - 1] = backend_rotation;
    job_order.push_back(backend_order);
    if (backend_order == 4) job_permutation.push_back(random_permutation());
    else if (backend_order == 5) job_permutation.push_back(grouped_permutation());
    else job_permutation.push_back('0);
  endfunction

  function automatic bit die_in_use(int channel, int die);
    for (int way = 0; way < ENTRIES_PER_DIE; way++) begin
      if (hub_busy[make_id(channel, die, way)]) return 1'b1;
    end
    return 1'b0;
  endfunction

  // id choice for the hub: spread over the allowed channels and dies
  function automatic int pick_free_id();
    int channel;
    int die;
    logic [8:0] id;
    for (int tries = 0; tries < 24; tries++) begin
      channel = below(random_core, CHANNELS);
      die = below(random_core, DIES);
      if (!hub_channels[channel] || !hub_dies[die]) continue;
      if (hub_one_per_die && die_in_use(channel, die)) continue;
      for (int way = 0; way < ENTRIES_PER_DIE; way++) begin
        id = {3'(channel), 3'(die), 3'(way)};
        if (!hub_busy[id]) return int'(id);
      end
    end
    return -1;
  endfunction

  function automatic logic [47:0] new_row();
    row_sequence++;
    return {16'(row_sequence), 32'(draw(random_test))};
  endfunction

  function automatic void push_request(int id, bit paired = 1'b0, logic [6:0] reserved = '0);
    request_queue.push_back(request_word(9'(id), new_row(), reserved));
    request_paired.push_back(paired);
    hub_busy[id] = 1'b1;
  endfunction

  // a promote that is sure to match: its miss is well before fill_last
  function automatic int pick_promote_id();
    int start;
    int id;
    start = below(random_core, IDS);
    for (int step = 0; step < IDS; step++) begin
      id = (start + step) % IDS;
      if (model.in_use[id] && model.beats[id] < 64) return id;
    end
    return -1;
  endfunction

  // one draw per miss: promoted with its request, promoted later, or neither
  function automatic void push_waiter_request(int id);
    int lot;
    lot = below(random_core, 100);
    push_request(id, lot < hub_pair_rate);
    late_promote_armed[id] = lot >= hub_pair_rate && lot < hub_waiter_share;
  endfunction

  function automatic void schedule_late_promote(int id);
    late_promote_id.push_back(id);
    late_promote_due.push_back(core_cycle + 1 + below(random_core, hub_promote_delay));
    late_promote_request.push_back(core_cycle);
  endfunction

  // a promote is sent only while its miss is still well before fill_last
  function automatic void release_late_promotes();
    int index;
    int id;
    index = 0;
    while (index < late_promote_id.size()) begin
      if (late_promote_due[index] <= core_cycle) begin
        id = late_promote_id[index];
        if (model.in_use[id] && last_request_cycle[id] == late_promote_request[index] && model.beats[id] < 64)
          promote_queue.push_back(9'(id));
        else
          waiter_late_dropped++;
        late_promote_id.delete(index);
        late_promote_due.delete(index);
        late_promote_request.delete(index);
      end
      else index++;
    end
  endfunction

  function automatic void note_watched_data_out();
    int owner;
    watch_cycle = core_cycle;
    watch_others = 0;
    watch_receiving = 0;
    watch_complete = 0;
    watch_plain = 0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      owner = model.slot_owner[slot];
      if (owner < 0 || owner == watch_id) continue;
      watch_others++;
      if (model.fragment_sent[owner] != '0) watch_receiving++;
      if (model.page_complete(owner)) watch_complete++;
      if (!model.promoted[owner]) watch_plain++;
    end
  endfunction

  // core-side ports
  always begin
    @(negedge clk_core);
    core_sample();
    @(posedge clk_core);
    core_cycle++;
    core_edge_time[core_cycle % 64] = $realtime;
    #(SETTLE);
    core_drive();
  end

  task automatic core_sample();
    request_outcome_t outcome;
    int slot;
    int delay;
    bit resetting;
    request_fire = 1'b0;
    promote_fire = 1'b0;
    fill_fire = 1'b0;
    command_fire = 1'b0;
    if (!monitor_on || finished) return;
    resetting = !core_rst_n || !fl_rst_n || !hresetn;

    if (scan_out !== 16'h0) bench_fail($sformatf("scan_out is %h in mission mode", scan_out));

    // ports of a domain in reset
    if (!core_rst_n && core_cycle - core_reset_cycle >= 4) begin
      if (req_ready) bench_fail("req_ready high during core_rst_n");
      if (promote_ready) bench_fail("promote_ready high during core_rst_n");
      if (cmd_valid) bench_fail("cmd_valid high during core_rst_n");
      if (fill_valid) bench_fail("fill_valid high during core_rst_n");
    end
    if (!fl_rst_n && core_cycle - fl_reset_cycle >= 5) begin
      if (cmd_valid) bench_fail("cmd_valid high during fl_rst_n");
    end

    // a request and its own promote in one cycle
    if (req_valid && req_ready && pair_pending && !promote_valid) begin
      promote_valid = 1'b1;
      promote_id = req_data[8:0];
      promote_is_pair = 1'b1;
    end

    request_fire = req_valid && req_ready;
    promote_fire = promote_valid && promote_ready;
    fill_fire = fill_valid && fill_ready;
    command_fire = cmd_valid && cmd_ready;
    if (fill_window_on && !fill_fire) begin
      fill_idle_cycles++;
      if (fill_first_idle < 0) fill_first_idle = core_cycle;
    end

    if (req_valid && !req_ready) request_block_run++;
    else request_block_run = 0;

    // valid and payload held until the transfer
    if (core_cycle - last_reset_cycle > 8 && !resetting) begin
      if (fill_held && (!fill_valid || fill_data != fill_held_data || fill_id != fill_held_id ||
                        fill_offset != fill_held_offset || fill_last != fill_held_last))
        bench_fail("fill beat changed or withdrawn before its transfer");
      if (command_held && (!cmd_valid || cmd_data != command_held_data))
        bench_fail("command changed or withdrawn before its transfer");
    end
    fill_held = fill_valid && !fill_ready;
    fill_held_data = fill_data;
    fill_held_id = fill_id;
    fill_held_offset = fill_offset;
    fill_held_last = fill_last;
    command_held = cmd_valid && !cmd_ready;
    command_held_data = cmd_data;

    if (trace) begin
      if (request_fire) $display("%0d request %0d row %h", core_cycle, req_data[8:0], req_data[56:9]);
      if (promote_fire) $display("%0d promote %0d", core_cycle, promote_id);
      if (command_fire) $display("%0d command %b id %0d slot %0d", core_cycle, cmd_data[63:62], cmd_data[8:0], cmd_data[61:59]);
      if (fill_fire && (fill_last || model.beats[fill_id] == 0)) $display("%0d fill id %0d offset %0d last %0b", core_cycle, fill_id, fill_offset, fill_last);
    end
    if (request_fire && first_request_after_reset < 0) first_request_after_reset = core_cycle;
    if (promote_fire && first_promote_after_reset < 0) first_promote_after_reset = core_cycle;
    if (request_fire) begin
      outcome = model.on_request(core_cycle, req_data);
      requests_accepted++;
      if (outcome == REQUEST_ACCEPTED) begin
        channel_accepted[req_data[8:6]]++;
        last_request_cycle[req_data[8:0]] = core_cycle;
        if (reuse_last_cycle >= 0 && reuse_accept_cycle < 0 && int'(req_data[8:0]) == reuse_id) reuse_accept_cycle = core_cycle;
        if (hub_promote_delay > 0) waiter_requests++;
        if (hub_promote_delay > 0 && late_promote_armed[req_data[8:0]]) schedule_late_promote(int'(req_data[8:0]));
      end
      late_promote_armed[req_data[8:0]] = 1'b0;
    end
    if (promote_fire && hub_promote_delay > 0) begin
      delay = core_cycle - last_request_cycle[promote_id];
      if (promote_is_pair) waiter_paired++;
      else begin
        waiter_late++;
        if (waiter_late == 1 || delay < waiter_delay_low) waiter_delay_low = delay;
        if (delay > waiter_delay_high) waiter_delay_high = delay;
      end
    end
    if (promote_fire) begin
      void'(model.on_promote(core_cycle, promote_id));
      last_promote_cycle = core_cycle;
    end
    if (command_fire) begin
      commands_total++;
      if (first_command_after_reset < 0) first_command_after_reset = core_cycle;
      if (model.on_command(core_cycle, cmd_data, read_time_floor(), slot)) begin
        data_outs_total++;
        add_job(int'(cmd_data[8:0]), slot);
        if (int'(cmd_data[8:0]) == watch_id) note_watched_data_out();
      end
      else if (cmd_data[63:62] == OP_ARRAY_READ) begin
        if (open_die_job(int'(cmd_data[8:3])))
          bench_fail($sformatf("array read for id %0d while a data-out of its die still has fragments to come", cmd_data[8:0]));
        array_reads_total++;
        array_read_log.push_back(cmd_data[8:0]);
        array_read_log_cycle.push_back(core_cycle);
      end
    end
    if (fill_fire) begin
      fill_beats_total++;
      fill_log.push_back(fill_id);
      fill_log_last.push_back(fill_last);
      if (fill_last && open_job(int'(fill_id)))
        bench_fail($sformatf("fill_last of id %0d while its data-out still has fragments to come", fill_id));
      if (fill_last && int'(fill_id) == reuse_id && reuse_last_cycle < 0) begin
        reuse_last_cycle = core_cycle;
        reuse_reread = model.data_out_cycle[fill_id] > fl_reset_cycle;
      end
      model.on_fill(core_cycle, fill_id, fill_offset, fill_data, fill_last);
      if (fill_last) hub_busy[fill_id] = 1'b0;
      if (fill_last && reuse_last_cycle == core_cycle) push_request(reuse_id, reuse_paired);
    end
    for (int index = 0; index < COUNTERS; index++) count_history[index][core_cycle % 64] = model.low[index];
    if (model.error != "") bench_fail(model.error);
  endtask

  task automatic core_drive();
    int id;
    if (!monitor_on || finished) return;

    if (request_fire) begin
      void'(request_queue.pop_front());
      void'(request_paired.pop_front());
      req_valid = 1'b0;
      pair_pending = 1'b0;
    end
    if (promote_fire) begin
      if (!promote_is_pair) void'(promote_queue.pop_front());
      promote_valid = 1'b0;
      promote_is_pair = 1'b0;
    end

    // hub traffic
    if (hub_auto && request_queue.size() == 0 && model.outstanding < hub_limit && chance(random_core, hub_rate)) begin
      id = pick_free_id();
      if (id >= 0 && hub_promote_delay > 0) push_waiter_request(id);
      else if (id >= 0) push_request(id, chance(random_core, hub_pair_rate), hub_reserved_bits ? 7'(draw(random_core)) : 7'd0);
    end
    if (hub_auto && late_promote_id.size() > 0) release_late_promotes();
    if (hub_auto && promote_queue.size() == 0 && chance(random_core, hub_promote_rate)) begin
      id = pick_promote_id();
      if (id >= 0) promote_queue.push_back(9'(id));
    end

    if (core_port_block) begin
      req_valid = 1'b0;
      promote_valid = 1'b0;
      pair_pending = 1'b0;
      promote_is_pair = 1'b0;
      fill_ready = 1'b0;
      cmd_ready = 1'b0;
      return;
    end

    if (!req_valid && request_queue.size() > 0 && !(request_paired[0] && promote_valid)) begin
      req_valid = 1'b1;
      req_data = request_queue[0];
      pair_pending = request_paired[0];
    end
    if (!promote_valid && !pair_pending && promote_queue.size() > 0) begin
      promote_valid = 1'b1;
      promote_id = promote_queue[0];
      promote_is_pair = 1'b0;
    end

    fill_ready = chance(random_core, fill_ready_percent);
    cmd_ready = !flash_in_reset && chance(random_core, cmd_ready_percent);
  endtask

  // flash back end, fragment side
  always begin
    @(negedge clk_fl);
    flash_sample();
    @(posedge clk_fl);
    #(SETTLE);
    flash_drive();
  end

  task automatic flash_sample();
    int index;
    int offset;
    fragment_fire = 1'b0;
    if (!monitor_on || finished) return;
    if (frag_valid && !frag_ready && core_rst_n && fl_rst_n) frag_ready_fell = 1'b1;
    if ((!core_rst_n && $realtime - core_reset_time > 5.0) || (!fl_rst_n && $realtime - fl_reset_time > 5.0)) begin
      if (frag_ready) bench_fail("frag_ready high while clk_fl or clk_core is in reset");
    end
    fragment_fire = frag_valid && frag_ready;
    if (!fragment_fire) return;
    last_fragment_fire_time = $realtime;

    // a fragment taken while a reset is low, or shortly before, may be written, lost or dropped
    if (!core_rst_n || !fl_rst_n) model.high[COUNT_FRAGMENT_DROP]++;
    recent_fragment_time.push_back($realtime);
    while (recent_fragment_time.size() > 0 && recent_fragment_time[0] < $realtime - 20.0) void'(recent_fragment_time.pop_front());
    if (trace && (presented_stray || frag_offset == 0 || frag_offset == 127 || !fl_rst_n || !core_rst_n || core_cycle - last_reset_cycle < 100))
      $display("%0d fragment slot %0d offset %0d stray %0b serial %0d", core_cycle, frag_slot, frag_offset, presented_stray, presented_serial);
    if (presented_stray) begin
      // a transfer during a reset's synchronizer window may be lost, so only later ones are counted
      if (core_rst_n && fl_rst_n) model.on_dropped_fragment();
      return;
    end
    index = job_index(presented_serial);
    if (index < 0) return;
    offset = int'(frag_offset);
    if (job_generation[index] == generation) model.on_fragment(core_cycle, job_id[index], offset);
    else begin
      last_old_fragment_time = $realtime;
      last_old_fragment_cycle = core_cycle;
      if (count_old_fragments && core_rst_n && fl_rst_n) begin
        model.on_dropped_fragment();
        old_fragments_counted++;
      end
    end
    job_next[index]++;
    if (job_next[index] >= BEATS && job_id[index] == stray_after_id) begin
      stray_countdown = stray_after_gap;
      stray_countdown_slot = job_slot[index];
      stray_after_id = -1;
    end
    if (job_next[index] >= BEATS) delete_job(index);
  endtask

  function automatic bit job_eligible(int index);
    if (job_start[index] > $realtime) return 1'b0;
    if (job_next[index] >= fragment_stop) return 1'b0;
    if (job_generation[index] != generation && $realtime < old_job_resume) return 1'b0;
    if ((job_id[index] == withhold_a || job_id[index] == withhold_b) && job_next[index] == BEATS - 1) return 1'b0;
    return 1'b1;
  endfunction

  task automatic flash_drive();
    int choice;
    int candidates [$];
    if (!monitor_on || finished) return;
    if (frag_valid && !fragment_fire) return;
    frag_valid = 1'b0;
    presented_stray = 1'b0;
    presented_serial = -1;

    // pages of commands issued before a reset stop at their deadline
    for (int index = job_serial.size() - 1; index >= 0; index--) begin
      if (job_generation[index] != generation && $realtime > old_job_deadline) delete_job(index);
    end

    // a fragment that follows the last one of a page
    if (stray_countdown == 0) begin
      stray_slot.push_back(stray_countdown_slot);
      stray_offset.push_back(stray_after_offset);
    end
    if (stray_countdown >= 0) stray_countdown--;

    if (stray_slot.size() > 0) begin
      frag_valid = 1'b1;
      frag_slot = 3'(stray_slot.pop_front());
      frag_offset = 7'(stray_offset.pop_front());
      frag_data = {8{32'hDEAD_0000 | 32'(frag_offset)}};
      presented_stray = 1'b1;
      return;
    end

    // mode 2 keeps pages in data-out order, so a page not yet started holds back later ones
    if (!chance(random_flash, fragment_percent)) return;
    for (int index = 0; index < job_serial.size(); index++) begin
      if (backend_mode == 2 && !job_eligible(index)) break;
      if (job_eligible(index)) begin
        candidates.push_back(index);
        if (backend_mode != 1) break;
      end
    end
    if (candidates.size() == 0) return;
    choice = candidates[below(random_flash, candidates.size())];
    frag_valid = 1'b1;
    frag_slot = 3'(job_slot[choice]);
    frag_offset = 7'(job_offset(choice));
    frag_data = beat_data(job_row[choice], frag_offset);
    presented_serial = job_serial[choice];

    // the back end has lost its page registers, so an old data-out returns stale data
    if (job_generation[choice] != generation && core_rst_n && fl_rst_n) frag_data = ~frag_data;
  endtask

  // hreadyout held high from the third hclk edge of hresetn until the next transfer
  int hclk_edges_in_reset = 0;
  bit hreadyout_held = 1'b0;

  always @(posedge hclk) begin
    if (!hresetn) begin
      hclk_edges_in_reset++;
      if (hclk_edges_in_reset >= 3) hreadyout_held = 1'b1;
    end
    else begin
      hclk_edges_in_reset = 0;
      if (ahb_hsel && ahb_htrans[1]) hreadyout_held = 1'b0;
    end
  end

  always @(negedge hclk) begin
    if (hreadyout_held && !finished && (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0))
      bench_fail($sformatf("ahb_hreadyout %b and ahb_hresp %b %s hresetn", ahb_hreadyout, ahb_hresp, hresetn ? "after" : "during"));
  end

  // AHB-Lite manager
  int  ahb_stall = 0;
  real ahb_last_edge = 0.0;

  task automatic ahb_align();
    @(posedge hclk);
    #(SETTLE);
  endtask

  // starts on an aligned point and ends on one
  task automatic ahb_transfer(input bit write, input logic [11:0] address, input logic [31:0] write_data,
                              input logic [2:0] size, output logic [31:0] read_data, output bit error,
                              output int waits);
    int stall;
    ahb_hsel = 1'b1;
    ahb_haddr = address;
    ahb_htrans = 2'b10;
    ahb_hwrite = write;
    ahb_hsize = size;
    stall = 0;
    forever begin
      @(negedge hclk);
      if (ahb_hreadyout === 1'b1) break;
      stall++;
      if (stall > 64) bench_fail($sformatf("AHB address phase to %h never accepted", address));
    end
    ahb_stall = stall;
    @(posedge hclk);
    #(SETTLE);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    ahb_hwdata = write_data;
    waits = 0;
    forever begin
      @(negedge hclk);
      if (ahb_hreadyout === 1'b1) begin
        read_data = ahb_hrdata;
        error = ahb_hresp;
        ahb_last_edge = $realtime - 1.25;
        if (trace) $display("%0.2f ahb %s %h data %h resp %0b waits %0d stall %0d", $realtime, write ? "write" : "read", address,
                            write ? write_data : read_data, error, waits, stall);
        break;
      end
      waits++;
      if (waits > 64) bench_fail($sformatf("AHB access to %h never completes", address));
    end
    @(posedge hclk);
    #(SETTLE);
  endtask

  task automatic ahb_write(logic [11:0] address, logic [31:0] data);
    logic [31:0] unused;
    bit error;
    int waits;
    ahb_align();
    ahb_transfer(1'b1, address, data, 3'd2, unused, error, waits);
    if (error) bench_fail($sformatf("AHB write to %h gets ERROR", address));
    if (waits != 0) bench_fail($sformatf("AHB write to %h takes %0d wait states", address, waits));
    if (address == ADDRESS_READ_TIME) note_read_time(int'(data[15:0]));
    if (address == ADDRESS_QUIET_TIME) quiet_time_set = int'(data[15:0]);
  endtask

  task automatic ahb_read(logic [11:0] address, output logic [31:0] data, output bit error, output int waits);
    ahb_align();
    ahb_transfer(1'b0, address, '0, 3'd2, data, error, waits);
  endtask

  task automatic expect_setting(logic [11:0] address, logic [31:0] mask, logic [31:0] expected);
    logic [31:0] data;
    bit error;
    int waits;
    ahb_read(address, data, error, waits);
    if (error) bench_fail($sformatf("AHB read of %h gets ERROR", address));
    if (waits != 0) bench_fail($sformatf("AHB read of setting %h takes %0d wait states", address, waits));
    if ((data & mask) != (expected & mask))
      bench_fail($sformatf("register %h reads %h, expected %h under mask %h", address, data, expected, mask));
  endtask

  task automatic read_counter(int index, output longint value);
    logic [31:0] data;
    bit error;
    int waits;
    ahb_read(ADDRESS_COUNTERS + 12'(index * 4), data, error, waits);
    if (error) bench_fail($sformatf("counter %s read gets ERROR", counter_name(index)));
    if (waits > 16) bench_fail($sformatf("counter %s read takes %0d wait states", counter_name(index), waits));
    value = longint'(data);
  endtask

  // A moving counter must return a value that it held during the access. Port
  // events reach the counters a few cycles late, and commands count when they
  // enter the command register, ahead of their transfer.
  //
  // The snapshot is copied before its acknowledge toggles, and the acknowledge
  // passes two hclk flops before the edge that ends the wait states. A counter
  // that lags its port therefore returns no more than the port had counted two
  // hclk periods before that edge.
  task automatic read_moving_counter(int index);
    logic [31:0] data;
    bit error;
    int waits;
    int lag;
    int cycle;
    longint lowest;
    longint highest;
    real snapshot_limit;
    lag = index == COUNT_REQUEST ? 16 : 8;
    lowest = count_history[index][(core_cycle - lag) % 64];
    ahb_transfer(1'b0, ADDRESS_COUNTERS + 12'(index * 4), '0, 3'd2, data, error, waits);
    highest = model.high[index];
    if (index == COUNT_ARRAY_READ || index == COUNT_DATA_OUT) highest += 2;
    if (index == COUNT_FILL_BEAT || index == COUNT_REQUEST) begin
      snapshot_limit = ahb_last_edge - 5.0;
      cycle = core_cycle;
      while (core_edge_time[cycle % 64] > snapshot_limit && cycle > core_cycle - 60) cycle--;
      highest = count_history[index][(cycle - 1) % 64];
    end
    if (error) bench_fail($sformatf("counter %s read gets ERROR", counter_name(index)));
    if (waits > 16) bench_fail($sformatf("counter %s read takes %0d wait states", counter_name(index), waits));
    if (longint'(data) < lowest || longint'(data) > highest)
      bench_fail($sformatf("%s reads %0d while the ports count %0d to %0d during the access", counter_name(index), data, lowest, highest));
  endtask

  // a write and, in its data phase, the address phase of a read
  task automatic ahb_write_then_read(logic [11:0] write_address, logic [31:0] write_data, logic [11:0] read_address,
                                     output logic [31:0] read_data, output bit error, output int waits);
    int stall;
    ahb_align();
    ahb_hsel = 1'b1;
    ahb_haddr = write_address;
    ahb_htrans = 2'b10;
    ahb_hwrite = 1'b1;
    ahb_hsize = 3'd2;
    stall = 0;
    forever begin
      @(negedge hclk);
      if (ahb_hreadyout === 1'b1) break;
      stall++;
      if (stall > 64) bench_fail($sformatf("AHB address phase to %h never accepted", write_address));
    end
    ahb_stall = stall;
    @(posedge hclk);
    #(SETTLE);
    ahb_hwdata = write_data;
    ahb_haddr = read_address;
    ahb_hwrite = 1'b0;
    @(negedge hclk);
    if (ahb_hreadyout !== 1'b1) bench_fail($sformatf("AHB write to %h takes a wait state", write_address));
    if (ahb_hresp) bench_fail($sformatf("AHB write to %h gets ERROR", write_address));
    @(posedge hclk);
    #(SETTLE);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    waits = 0;
    forever begin
      @(negedge hclk);
      if (ahb_hreadyout === 1'b1) begin
        read_data = ahb_hrdata;
        error = ahb_hresp;
        break;
      end
      waits++;
      if (waits > 64) bench_fail($sformatf("AHB read of %h never completes", read_address));
    end
    @(posedge hclk);
    #(SETTLE);
  endtask

  // every counter against the model, with the block quiet
  task automatic check_counters();
    longint value [COUNTERS];
    string message;
    for (int index = 0; index < COUNTERS; index++) begin
      read_counter(index, value[index]);
      message = model.check_counter(index, value[index]);
      if (message != "") bench_fail(message);
    end
    message = model.check_promote_total(value[COUNT_PROMOTE], value[COUNT_ERROR_PROMOTE]);
    if (message != "") bench_fail(message);
    $display("counters: requests %0d promotes %0d array reads %0d data-outs %0d fill beats %0d dropped %0d id busy %0d way %0d promote errors %0d",
             value[0], value[1], value[2], value[3], value[4], value[5], value[6], value[7], value[8]);
  endtask

  // waiting
  task automatic wait_cycles(int cycles);
    repeat (cycles) @(posedge clk_core);
  endtask

  function automatic bit block_idle();
    return request_queue.size() == 0 && promote_queue.size() == 0 && !req_valid && !promote_valid &&
           model.outstanding == 0 && live_jobs() == 0;
  endfunction

  task automatic dump_state();
    for (int id = 0; id < IDS; id++) begin
      if (model.in_use[id])
        $display("id %0d: state %s slot %0d waiter %0b fragments %0d beats %0d", id, model.state[id].name(),
                 model.slot_of[id], model.promoted[id], $countones(model.fragment_sent[id]), model.beats[id]);
    end
    $display("jobs %0d, fill_valid %0b fill_ready %0b cmd_valid %0b frag_valid %0b frag_ready %0b req_valid %0b req_ready %0b",
             job_serial.size(), fill_valid, fill_ready, cmd_valid, frag_valid, frag_ready, req_valid, req_ready);
  endtask

  task automatic wait_idle(int limit);
    int waited;
    waited = 0;
    while (!block_idle()) begin
      wait_cycles(1);
      waited++;
      if (waited > limit) begin
        dump_state();
        bench_fail($sformatf("block not idle after %0d cycles, %0d misses outstanding", limit, model.outstanding));
      end
    end
    wait_cycles(24);
  endtask

  task automatic wait_until_accepted(int limit);
    int waited;
    waited = 0;
    while (request_queue.size() > 0 || req_valid || promote_queue.size() > 0 || promote_valid) begin
      wait_cycles(1);
      waited++;
      if (waited > limit) bench_fail("requests or promotes not accepted in time");
    end
  endtask

  task automatic wait_read(int id, int limit);
    int waited;
    waited = 0;
    while (model.read_cycle[id] < 0 || !model.in_use[id]) begin
      wait_cycles(1);
      waited++;
      if (waited > limit) bench_fail($sformatf("no array read for id %0d", id));
    end
  endtask

  task automatic wait_data_out(int id, int limit);
    int waited;
    waited = 0;
    while (model.data_out_cycle[id] < 0 || !model.in_use[id]) begin
      wait_cycles(1);
      waited++;
      if (waited > limit) bench_fail($sformatf("no data-out for id %0d", id));
    end
  endtask

  task automatic wait_page(int id, int limit);
    int waited;
    waited = 0;
    while (!model.in_use[id] || !model.page_complete(id)) begin
      wait_cycles(1);
      waited++;
      if (waited > limit) bench_fail($sformatf("page of id %0d not returned", id));
    end
  endtask

  task automatic wait_filled(int id, int limit);
    int waited;
    waited = 0;
    while (model.in_use[id] || request_queue.size() > 0 || req_valid) begin
      wait_cycles(1);
      waited++;
      if (waited > limit) bench_fail($sformatf("id %0d not filled", id));
    end
  endtask

  task automatic set_enable(bit enable);
    ahb_write(ADDRESS_CONTROL, {31'd0, enable});
    wait_cycles(48);
  endtask

  function automatic int make_id(int channel, int die, int way);
    return channel * 64 + die * 8 + way;
  endfunction

  // a miss that had a waiter early enough must start its fill before its page has arrived
  task automatic expect_early_fill(int id);
    if (model.first_beat_cycle[id] < 0) bench_fail($sformatf("waited-on id %0d has no fill beat", id));
    if (model.first_beat_cycle[id] >= model.last_fragment_cycle[id])
      bench_fail($sformatf("waited-on id %0d starts its fill at cycle %0d, after its page arrived at %0d",
                           id, model.first_beat_cycle[id], model.last_fragment_cycle[id]));
  endtask

  // resets
  // settings written while clk_core is still in reset travel with the first settings transfer
  task automatic start_up(int read_time = 40, int quiet_time = 16);
    wait_cycles(2);
    ahb_align();
    hresetn = 1'b1;
    fl_rst_n = 1'b1;
    flash_in_reset = 1'b0;
    fl_release_cycle = core_cycle;
    repeat (4) @(posedge hclk);
    if (read_time > 0) begin
      ahb_write(ADDRESS_READ_TIME, 32'(read_time));
      ahb_write(ADDRESS_QUIET_TIME, 32'(quiet_time));
    end
    @(posedge clk_core);
    #(SETTLE);
    core_rst_n = 1'b1;
    core_release_cycle = core_cycle;
    last_reset_cycle = core_cycle;
    read_time_floor_value = read_time_set;
    read_time_change_cycle = -1000;
    // a settings transfer that started before clk_core left reset may land the defaults first
    wait_cycles(40 + (read_time_set > 512 ? read_time_set : 512) + 64 + 40);
  endtask

  task automatic program_timing(int read_time, int quiet_time);
    ahb_write(ADDRESS_READ_TIME, 32'(read_time));
    ahb_write(ADDRESS_QUIET_TIME, 32'(quiet_time));
    wait_cycles(48);
  endtask

  // clk_core reset alone: the hub and the model start again, the back end keeps its pages
  task automatic pulse_core_reset(int hclk_cycles, bit read_counter_during);
    logic [31:0] data;
    bit error;
    int waits;
    bit reader_done;
    int stall;

    // a counter read whose address phase is taken just before the reset
    if (read_counter_during) begin
      ahb_align();
      ahb_hsel = 1'b1;
      ahb_haddr = ADDRESS_COUNTERS + 12'(COUNT_FILL_BEAT * 4);
      ahb_htrans = 2'b10;
      ahb_hwrite = 1'b0;
      @(posedge hclk);
      #(SETTLE);
      ahb_hsel = 1'b0;
      ahb_htrans = 2'b00;
    end
    @(posedge clk_core);
    #(SETTLE + 0.2);
    core_rst_n = 1'b0;
    core_port_block = 1'b1;
    req_valid = 1'b0;
    promote_valid = 1'b0;
    pair_pending = 1'b0;
    promote_is_pair = 1'b0;
    fill_ready = 1'b0;
    cmd_ready = 1'b0;
    core_reset_cycle = core_cycle;
    core_reset_time = $realtime;
    model.reset_all();
    request_queue.delete();
    request_paired.delete();
    promote_queue.delete();
    for (int id = 0; id < IDS; id++) hub_busy[id] = 1'b0;
    generation++;
    old_job_deadline = 1.0e12;
    old_job_resume = old_window_end >= 0 ? 1.0e12 : 0.0;
    count_old_fragments = 1'b0;
    reader_done = !read_counter_during;
    if (read_counter_during) begin
      stall = 0;
      do begin
        @(negedge hclk);
        stall++;
      end while (ahb_hreadyout !== 1'b1 && stall < 32);
      if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b1)
        bench_fail("counter read pending when clk_core enters reset does not end with ERROR");
      @(posedge hclk);
    end
    wait_cycles(5);

    // accesses waiting at the ports for the end of the reset
    core_port_block = 1'b0;
    push_request(make_id(3, 3, 3), 1'b1);
    promote_queue.push_back(9'(make_id(6, 6, 6)));
    queue_waiting_fragment();
    if (read_counter_during) begin
      fork
        begin
          ahb_read(ADDRESS_COUNTERS, data, error, waits);
          if (!error) bench_fail("counter read during core_rst_n gets OKAY");
          if (core_rst_n) bench_fail("counter read during core_rst_n does not end during the reset");
          expect_setting(ADDRESS_READ_TIME, 32'hFFFF, 32'(read_time_set));
          reader_done = 1'b1;
        end
      join_none
    end
    repeat (hclk_cycles) @(posedge hclk);
    while (!reader_done) @(posedge hclk);
    @(posedge clk_core);
    #(SETTLE);
    core_rst_n = 1'b1;
    core_release_cycle = core_cycle;
    last_reset_cycle = core_cycle;
    first_command_after_reset = -1;
    first_request_after_reset = -1;
    first_promote_after_reset = -1;
    count_old_fragments = 1'b1;
    open_old_window();

    expect_fragment_taken("core_rst_n");

    // The request and its promote wait at the ports. The internal reset ends
    // two edges after the pin rises and the ready flops follow at the third,
    // so both transfer at the fourth edge.
    fork
      begin
        wait_cycles(8);
        if (first_request_after_reset != core_release_cycle + 3 || first_promote_after_reset != core_release_cycle + 3)
          defer_fail($sformatf("request and promote waiting through core_rst_n transfer %0d and %0d cycles after it ends, expected 4",
                               first_request_after_reset - core_release_cycle + 1, first_promote_after_reset - core_release_cycle + 1));
      end
    join_none

    // the clk_core copy holds the defaults until the first settings transfer lands
    read_time_floor_value = read_time_set < 512 ? read_time_set : 512;
    read_time_change_cycle = core_cycle;

    // a register access in the first hclk cycle after the reset
    fork
      begin
        ahb_align();
        ahb_transfer(1'b0, ADDRESS_READ_TIME, '0, 3'd2, data, error, waits);
        if (error || data[15:0] != 16'(read_time_set))
          defer_fail($sformatf("READ_TIME read just after core_rst_n returns %h with response %0b", data, error));
      end
    join_none
  endtask

  // Pages of commands issued before a reset return up to half the read time
  // after it ends, or within a window set in cycles after the end.
  function automatic void open_old_window();
    if (old_window_end >= 0) begin
      old_job_resume = $realtime + old_window_start * core_period;
      old_job_deadline = $realtime + old_window_end * core_period;
    end
    else begin
      old_job_resume = 0.0;
      old_job_deadline = $realtime + (read_time_set / 2) * core_period;
    end
  endfunction

  // A fragment waiting through a reset of the fragment port's write side
  // transfers at the fourth clk_fl edge after the reset ends. The write side
  // leaves reset at the second edge and frag_ready follows at the third.
  function automatic void queue_waiting_fragment();
    stray_slot.push_back(below(random_test, SLOTS));
    stray_offset.push_back(below(random_test, BEATS));
  endfunction

  task automatic expect_fragment_taken(string reset_name);
    real released;
    released = $realtime;
    fork
      begin
        repeat (4) @(posedge clk_fl);
        if (last_fragment_fire_time < released)
          defer_fail($sformatf("fragment waiting through %s not taken by the fourth clk_fl edge after it ends", reset_name));
      end
    join_none
  endtask

  task automatic pulse_flash_reset(int core_cycles, bit waiting_fragment = 1'b0);
    @(posedge clk_core);
    #(SETTLE + 0.2);
    fl_rst_n = 1'b0;
    flash_in_reset = 1'b1;
    cmd_ready = 1'b0;
    fl_reset_cycle = core_cycle;
    fl_reset_time = $realtime;
    model.flash_reset(core_cycle);
    model.high[COUNT_FRAGMENT_DROP] += recent_fragment_time.size();
    generation++;
    old_job_deadline = 1.0e12;
    old_job_resume = old_window_end >= 0 ? 1.0e12 : 0.0;
    count_old_fragments = 1'b0;

    // a fragment for a slot that is not filling waits at the port
    if (waiting_fragment) queue_waiting_fragment();
    wait_cycles(core_cycles);
    @(posedge clk_core);
    #(SETTLE);
    fl_rst_n = 1'b1;
    flash_in_reset = 1'b0;
    fl_release_cycle = core_cycle;
    last_reset_cycle = core_cycle;
    first_command_after_reset = -1;
    count_old_fragments = 1'b1;
    open_old_window();

    if (waiting_fragment) expect_fragment_taken("fl_rst_n");
  endtask

  // restart hold: no command before the read time, and none before the fragment port is quiet
  task automatic check_restart_hold(int release_cycle, int limit);
    int waited;
    waited = 0;
    while (first_command_after_reset < 0) begin
      wait_cycles(1);
      waited++;
      if (waited > limit) bench_fail("no command after the restart hold");
    end
    if (first_command_after_reset < release_cycle + read_time_set)
      bench_fail($sformatf("command %0d cycles after the reset ends, read time %0d",
                           first_command_after_reset - release_cycle, read_time_set));
    if (last_old_fragment_cycle >= release_cycle && first_command_after_reset < last_old_fragment_cycle + quiet_time_set)
      bench_fail($sformatf("command %0d cycles after the last fragment of the hold, quiet time %0d",
                           first_command_after_reset - last_old_fragment_cycle, quiet_time_set));
    if (first_command_after_reset > release_cycle + 32 + read_time_set + quiet_time_set + 48 &&
        first_command_after_reset > last_old_fragment_cycle + quiet_time_set + 48)
      bench_fail($sformatf("first command %0d cycles after the reset ends, beyond the programmed hold",
                           first_command_after_reset - release_cycle));
    $display("restart hold: first command %0d cycles after release", first_command_after_reset - release_cycle);
  endtask

  // tests
  task automatic run_test();
    case (test_name)
      "workload":     test_workload();
      "interleaved": begin
        test_interleaved();
        waiter_window("waiters random order", 4);
      end
      "promote": begin
        test_promote();
        waiter_priority_cases();
        waiter_window("waiters in order", 0);
        waiter_window("waiters grouped order", 5);
      end
      "reset_core": begin
        test_reset_core();
        ready_at_reset_cases();
        settings_in_reset_cases();
      end
      "reset_fl":     test_reset_fl();
      "reset_ahb":    test_reset_ahb();
      "backpressure": begin
        test_backpressure();
        window_after("grouped order", 5, 0, 0);
      end
      "errors": begin
        test_errors();
        late_fragment_cases();
      end
      "registers":    test_registers();
      "same_die": begin
        test_same_die();
        plain_after_waiters("plain after waiters");
      end
      "random": begin
        test_random();
        window_after("all waiters random order", 4, 100, 33);
      end
      "test_modes":   test_test_modes();
      "settings_in_reset": test_settings_in_reset();
      "waiter_priority": test_waiter_priority();
      "random_order": window_alone("random order", 4, 0, 0);
      "waiters_in_order": window_alone("waiters in order", 0, 30, 10);
      "waiters_random_order": window_alone("waiters random order", 4, 30, 10);
      "grouped_order": window_alone("grouped order", 5, 0, 0);
      "waiters_grouped_order": window_alone("waiters grouped order", 5, 30, 10);
      "all_waiters_random_order": window_alone("all waiters random order", 4, 100, 33);
      "plain_after_waiters": test_plain_after_waiters();
      "late_fragment": test_late_fragment();
      "ready_at_reset": test_ready_at_reset();
      default:        bench_fail($sformatf("unknown test %s", test_name));
    endcase
  endtask

  task automatic traffic(int limit, int promote_rate, int pair_rate);
    hub_channels = 8'hFF;
    hub_dies = 8'hFF;
    hub_limit = limit;
    hub_promote_rate = promote_rate;
    hub_pair_rate = pair_rate;
    hub_rate = 100;
    hub_auto = 1'b1;
  endtask

  task automatic wait_log(int entries, int limit);
    int waited;
    waited = 0;
    while (array_read_log.size() < entries) begin
      wait_cycles(1);
      waited++;
      if (waited > limit) bench_fail($sformatf("only %0d of %0d array reads", array_read_log.size(), entries));
    end
  endtask

  task automatic clear_logs();
    array_read_log.delete();
    array_read_log_cycle.delete();
    fill_log.delete();
    fill_log_last.delete();
  endtask

  task automatic test_workload();
    int commands_before;
    int beats_before;
    int window_start;
    int burst_commands;
    int cycles;
    int beats;
    real rate;
    real gbps;
    start_up();

    // command burst: one miss at every die, released at once
    set_enable(1'b0);
    for (int channel = 0; channel < CHANNELS; channel++) begin
      for (int die = 0; die < DIES; die++) push_request(make_id(channel, die, 0));
    end
    wait_until_accepted(400);
    clear_logs();
    commands_before = commands_total;
    ahb_write(ADDRESS_CONTROL, 32'h1);
    wait_log(CHANNELS * DIES, 600);
    burst_commands = commands_total - commands_before;
    cycles = array_read_log_cycle[CHANNELS * DIES - 1] - array_read_log_cycle[0] + 1;
    rate = real'(burst_commands) / real'(cycles);
    $display("FIGURE command_burst_per_cycle %0.3f", rate);
    if (rate < 0.9) bench_fail($sformatf("command burst of %0d commands takes %0d cycles", burst_commands, cycles));

    // sustained fill, pages returned back to back
    traffic(40, 0, 0);
    wait_cycles(700);
    beats_before = fill_beats_total;
    commands_before = commands_total;
    window_start = core_cycle;
    fork
      begin
        ahb_align();
        repeat (8) begin
          read_moving_counter(COUNT_FILL_BEAT);
          repeat (40) ahb_align();
        end
      end
    join_none
    wait_cycles(2400);
    cycles = core_cycle - window_start;
    beats = fill_beats_total - beats_before;
    gbps = real'(beats) * 32.0 / (real'(cycles) * core_period);
    $display("workload: %0d fill beats and %0d commands in %0d cycles", beats, commands_total - commands_before, cycles);
    $display("FIGURE fill_gbps %0.3f", gbps);
    $display("FIGURE command_rate %0.4f", real'(commands_total - commands_before) / real'(cycles));
    if (real'(beats) < 0.95 * real'(cycles)) bench_fail($sformatf("fill rate %0.3f beats per cycle", real'(beats) / real'(cycles)));
    hub_auto = 1'b0;

    // then the pages in a random offset order
    run_limit = core_cycle + 50000;
    fill_window("random order", 4, 0, 0);
  endtask

  task automatic test_interleaved();
    int beats_before;
    int window_start;
    int cycles;
    int beats;
    real gbps;
    start_up();
    backend_mode = 1;
    backend_order = 1;
    traffic(24, 0, 0);
    wait_cycles(600);
    beats_before = fill_beats_total;
    window_start = core_cycle;
    wait_cycles(2000);
    cycles = core_cycle - window_start;
    beats = fill_beats_total - beats_before;
    gbps = real'(beats) * 32.0 / (real'(cycles) * core_period);
    $display("FIGURE interleaved_fill_gbps %0.3f", gbps);
    hub_auto = 1'b0;
    wait_idle(6000);
    check_counters();
  endtask

  // Sustained traffic, each page returned back to back with its offsets in
  // order (0), in a random permutation (4) or grouped by bank pair (5), and a
  // share of the misses promoted. Once the block is full every cycle of the
  // window must carry a fill beat.
  task automatic fill_window(string label, int order, int waiter_share, int pair_share);
    int beats_before;
    int window_start;
    sustained_traffic(order, 256, waiter_share, pair_share);
    wait_cycles(5000);

    beats_before = fill_beats_total;
    window_start = core_cycle;
    open_window();
    wait_cycles(40000);
    fill_window_on = 1'b0;
    if (waiter_share > 0)
      $display("%s: %0d misses, %0.1f%% promoted, %0.1f%% with their request and %0.1f%% %0d to %0d cycles after it, %0d promotes not sent as the fill had begun",
               label, waiter_requests, 100.0 * real'(waiter_paired + waiter_late) / real'(waiter_requests),
               100.0 * real'(waiter_paired) / real'(waiter_requests), 100.0 * real'(waiter_late) / real'(waiter_requests),
               waiter_delay_low, waiter_delay_high, waiter_late_dropped);
    close_window(label, window_start, beats_before);
    stop_traffic();
  endtask

  task automatic sustained_traffic(int order, int limit, int waiter_share, int pair_share);
    // A data-out is seen half a clk_core cycle before it transfers, so its
    // page starts 0 to 4 clk_fl cycles after the transfer.
    backend_mode = 2;
    backend_order = order;
    backend_latency = 0.6;
    backend_latency_spread = 4;
    fragment_percent = 100;
    fill_ready_percent = 100;
    cmd_ready_percent = 100;
    hub_reserved_bits = 1'b0;
    traffic(limit, 0, pair_share);
    hub_waiter_share = waiter_share;
    hub_promote_delay = waiter_share > 0 ? 600 : 0;
    waiter_requests = 0;
    waiter_paired = 0;
    waiter_late = 0;
    waiter_late_dropped = 0;
    waiter_delay_low = 0;
    waiter_delay_high = 0;
  endtask

  task automatic stop_traffic();
    hub_auto = 1'b0;
    hub_waiter_share = 0;
    hub_promote_delay = 0;
    late_promote_id.delete();
    late_promote_due.delete();
    late_promote_request.delete();
    for (int id = 0; id < IDS; id++) late_promote_armed[id] = 1'b0;
  endtask

  function automatic void open_window();
    fill_idle_cycles = 0;
    fill_first_idle = -1;
    fill_window_on = 1'b1;
  endfunction

  // the window's rate, and a failure for any cycle without a fill beat
  task automatic close_window(string label, int window_start, int beats_before);
    int cycles;
    int beats;
    real per_cycle;
    real gbps;
    string figure;
    fill_window_on = 1'b0;
    cycles = core_cycle - window_start;
    beats = fill_beats_total - beats_before;
    per_cycle = real'(beats) / real'(cycles);
    gbps = real'(beats) * 32.0 / (real'(cycles) * core_period);
    $display("%s: %0d fill beats in %0d cycles, %0.5f beats per cycle, %0.3f GB/s at %0.3f ns, %0.3f GB/s at 900 MHz",
             label, beats, cycles, per_cycle, gbps, core_period, per_cycle * 32.0 * 0.9);
    figure = label;
    for (int index = 0; index < figure.len(); index++) if (figure.getc(index) == " ") figure.putc(index, "_");
    $display("FIGURE %s_fill_gbps %0.3f", figure, gbps);
    if (fill_idle_cycles > 0)
      bench_fail($sformatf("%s: %0d cycles without a fill beat in %0d, the first at cycle %0d, %0d after the window opens",
                           label, fill_idle_cycles, cycles, fill_first_idle, fill_first_idle - window_start));
  endtask

  // a window at the default settings, after the rest of a run
  task automatic window_after(string label, int order, int waiter_share, int pair_share);
    program_timing(512, 64);
    run_limit = core_cycle + 50000;
    fill_window(label, order, waiter_share, pair_share);
  endtask

  // traffic with waiters at the default settings: 30% of the misses
  // promoted, a third of them with their request
  task automatic waiter_window(string label, int order);
    window_after(label, order, 30, 10);
  endtask

  // The window at the default settings. The misses still outstanding at the
  // end would take some 30,000 cycles to drain, so only the counters that
  // cannot move are read.
  task automatic window_alone(string label, int order, int waiter_share, int pair_share);
    run_limit = 60000;
    start_up(0, 0);
    fill_window(label, order, waiter_share, pair_share);
    wait_until_accepted(2000);
    wait_cycles(40);
    check_counters_partial();
  endtask

  // From an idle block, waited-on misses, each promoted with its request
  // and one per die, so their pages are sent as their fragments arrive. Then
  // a miss without a waiter at a die that the stream leaves out. Its
  // data-out can take a slot only when no waited-on data-out is due, so the
  // stream is held back from the plain request until that data-out. The
  // plain page then meets only waited-on pages, which the back end returns
  // in data-out order, and every cycle from the window's start to the plain
  // page's last beat must carry a fill beat.
  localparam int PLAIN_DIE = 7;

  task automatic plain_after_waiters(string label);
    int plain;
    int beats_before;
    int window_start;
    int hold_start;
    int waited;
    run_limit = core_cycle + 80000;
    wait_idle(20000);
    program_timing(512, 64);
    plain = make_id(3, PLAIN_DIE, 0);
    sustained_traffic(0, 32, 0, 100);
    hub_dies[PLAIN_DIE] = 1'b0;
    hub_one_per_die = 1'b1;
    wait_cycles(2500);

    beats_before = fill_beats_total;
    window_start = core_cycle;
    open_window();
    wait_cycles(1500);

    // the plain miss, with the stream held back until its data-out
    hub_auto = 1'b0;
    hold_start = core_cycle;
    watch_id = plain;
    watch_cycle = -1;
    push_request(plain);
    waited = 0;
    while (watch_cycle < 0) begin
      wait_cycles(1);
      waited++;
      if (waited > 8000) bench_fail($sformatf("%s: no data-out for id %0d in %0d cycles", label, plain, waited));
    end
    watch_id = -1;
    hub_auto = 1'b1;
    $display("%s: data-out of id %0d %0d cycles after its request, with %0d other slots taken, %0d of them receiving, %0d complete, %0d without a waiter",
             label, plain, watch_cycle - hold_start, watch_others, watch_receiving, watch_complete, watch_plain);
    if (watch_others == 0 || watch_complete > 0 || watch_plain > 0)
      bench_fail($sformatf("%s: the data-out of id %0d finds %0d other slots taken, %0d complete and %0d without a waiter, where only waited-on pages still arriving were due",
                           label, plain, watch_others, watch_complete, watch_plain));

    // Waited-on pages go first, so the stream stops once the plain page has
    // arrived to let its last beats leave.
    waited = 0;
    while (!model.page_complete(plain)) begin
      wait_cycles(1);
      waited++;
      if (waited > 4000) bench_fail($sformatf("%s: page of id %0d not returned", label, plain));
    end
    hub_auto = 1'b0;
    waited = 0;
    while (model.in_use[plain] && waited < 20000) begin
      wait_cycles(1);
      waited++;
    end
    $display("%s: page of id %0d issued at cycle %0d, its last fragment at cycle %0d, sent from cycle %0d to %0d",
             label, plain, model.data_out_cycle[plain], model.last_fragment_cycle[plain],
             model.first_beat_cycle[plain], model.fill_done_cycle[plain]);
    close_window(label, window_start, beats_before);
    if (model.in_use[plain]) bench_fail($sformatf("%s: id %0d not filled after %0d cycles", label, plain, waited));
    stop_traffic();
    hub_one_per_die = 1'b0;
    hub_dies = 8'hFF;
  endtask

  task automatic test_plain_after_waiters();
    start_up(0, 0);
    plain_after_waiters("plain after waiters");
    wait_until_accepted(2000);
    wait_cycles(40);
    check_counters_partial();
  endtask

  // array reads of each channel in the order of a list of ids
  task automatic expect_channel_order(logic [8:0] expected [CHANNELS][$], string what);
    int position [CHANNELS];
    logic [8:0] logged;
    foreach (position[channel]) position[channel] = 0;
    foreach (array_read_log[index]) begin
      logged = array_read_log[index];
      if (position[logged[8:6]] < expected[logged[8:6]].size()) begin
        if (logged != expected[logged[8:6]][position[logged[8:6]]])
          bench_fail($sformatf("%s: array read %0d of channel %0d is id %0d, expected id %0d", what,
                               position[logged[8:6]], logged[8:6], logged, expected[logged[8:6]][position[logged[8:6]]]));
        position[logged[8:6]]++;
      end
    end
  endtask

  // Every way of every die holds a miss, accepted die 7 first so that age
  // runs against die number, and the youngest way of each die is promoted. The
  // promoted misses go first, oldest first, then the plain ones in age order
  // once every die is idle again.
  localparam int ORDER_WAYS = ENTRIES_PER_DIE < 4 ? ENTRIES_PER_DIE : 4;

  task automatic check_order_across_dies();
    logic [8:0] expected [CHANNELS][$];
    int waited;
    int youngest;
    youngest = ORDER_WAYS - 1;
    program_timing(200, 16);
    set_enable(1'b0);
    for (int way = 0; way < ORDER_WAYS; way++) begin
      for (int channel = 0; channel < CHANNELS; channel++) begin
        for (int die = DIES - 1; die >= 0; die--) push_request(make_id(channel, die, way));
      end
    end
    wait_until_accepted(800);
    for (int channel = 0; channel < CHANNELS; channel++) begin
      for (int die = 0; die < DIES; die++) promote_queue.push_back(9'(make_id(channel, die, youngest)));
    end
    wait_until_accepted(200);
    wait_cycles(16);

    // promoted misses across dies, with fragments slower than the fill port
    fragment_percent = 80;
    clear_logs();
    ahb_write(ADDRESS_CONTROL, 32'h1);
    wait_log(CHANNELS * DIES, 600);
    ahb_write(ADDRESS_CONTROL, 32'h0);
    for (int channel = 0; channel < CHANNELS; channel++) begin
      for (int die = DIES - 1; die >= 0; die--) expected[channel].push_back(9'(make_id(channel, die, youngest)));
    end
    expect_channel_order(expected, "promoted misses across dies");
    waited = 0;
    for (int channel = 0; channel < CHANNELS; channel++) begin
      for (int die = 0; die < DIES; die++) begin
        while (model.in_use[make_id(channel, die, youngest)]) begin
          wait_cycles(1);
          waited++;
          if (waited > 16000) bench_fail($sformatf("promoted id %0d not filled", make_id(channel, die, youngest)));
        end
      end
    end
    for (int channel = 0; channel < CHANNELS; channel++) begin
      for (int die = 0; die < DIES; die++) expect_early_fill(make_id(channel, die, youngest));
    end
    if (array_read_log.size() != CHANNELS * DIES)
      bench_fail($sformatf("%0d array reads with ENABLE low", array_read_log.size() - CHANNELS * DIES));

    // plain misses, first across dies, then within each die by the model
    fragment_percent = 100;
    clear_logs();
    ahb_write(ADDRESS_CONTROL, 32'h1);
    wait_log(CHANNELS * DIES, 600);
    foreach (expected[channel]) begin
      expected[channel].delete();
      for (int die = DIES - 1; die >= 0; die--) expected[channel].push_back(9'(make_id(channel, die, 0)));
    end
    expect_channel_order(expected, "plain misses across dies");
    wait_idle(40000);
    program_timing(40, 16);
  endtask

  task automatic test_promote();
    int id;
    int promote_cycle;
    int latest;
    int extra;
    int waited [$];
    int sweep_ids [$];
    int done;
    int first_seen [CHANNELS];
    logic [8:0] waited_first [$];
    logic [8:0] logged;
    int y1;
    int y2;
    int y3;
    int y4;
    run_limit = 90000;
    start_up();
    check_order_across_dies();

    // a promote to an idle die reaches the command port within 8 cycles
    for (int trial = 0; trial < 3; trial++) begin
      id = make_id(trial * 3, trial + 1, trial);
      push_request(id);
      wait_until_accepted(50);
      wait_cycles(4 + trial);
      promote_queue.push_back(9'(id));
      wait_until_accepted(50);
      promote_cycle = last_promote_cycle;
      wait_read(id, 200);
      if (model.read_cycle[id] > promote_cycle + 8)
        bench_fail($sformatf("array read of id %0d comes %0d cycles after its promote", id, model.read_cycle[id] - promote_cycle));
      wait_idle(2000);
    end

    // same-cycle and next-cycle promotes at one die, and waited-on entries first on the command port
    set_enable(1'b0);
    y1 = make_id(2, 3, 0);
    y2 = make_id(2, 3, 1);
    y3 = make_id(2, 3, 2);
    y4 = make_id(2, 3, 3);
    push_request(y1);
    push_request(y2, 1'b1);
    push_request(y3);
    wait_until_accepted(50);
    promote_queue.push_back(9'(y3));
    push_request(y4);
    foreach (first_seen[channel]) first_seen[channel] = -1;
    for (int channel = 0; channel < CHANNELS; channel++) begin
      if (channel == 2 || channel == 3 || channel == 6 || channel == 7) continue;
      for (int die = 0; die < 2; die++) push_request(make_id(channel, die, 0));
    end
    wait_until_accepted(100);
    promote_queue.push_back(9'(make_id(0, 1, 0)));
    promote_queue.push_back(9'(make_id(4, 1, 0)));
    wait_until_accepted(50);
    waited_first = '{9'(y2), 9'(make_id(0, 1, 0)), 9'(make_id(4, 1, 0))};
    clear_logs();
    ahb_write(ADDRESS_CONTROL, 32'h1);
    wait_log(8, 400);
    for (int index = 0; index < 3; index++) begin
      logged = array_read_log[index];
      if (!(logged == waited_first[0] || logged == waited_first[1] || logged == waited_first[2]))
        bench_fail($sformatf("array read %0d after enable is id %0d, a waited-on entry was due", index, logged));
    end
    for (int index = 0; index < array_read_log.size(); index++) begin
      logged = array_read_log[index];
      if (first_seen[logged[8:6]] < 0) first_seen[logged[8:6]] = int'(logged);
    end
    if (first_seen[1] != make_id(1, 0, 0) || first_seen[5] != make_id(5, 0, 0))
      bench_fail("oldest entry of a channel without waiters is not granted first");
    wait_idle(6000);
    if (!(model.read_cycle[y2] >= 0 && model.read_cycle[y2] < model.read_cycle[y3] &&
          model.read_cycle[y3] < model.read_cycle[y1] && model.read_cycle[y1] < model.read_cycle[y4]))
      bench_fail($sformatf("die order %0d %0d %0d %0d, expected the same-cycle promote, the next-cycle promote, then age",
                           model.read_cycle[y2], model.read_cycle[y3], model.read_cycle[y1], model.read_cycle[y4]));

    // promotes while reading, around the data-out issue, in transfer and during the drain
    backend_mode = 1;
    for (int step = 0; step < 9; step++) sweep_ids.push_back(make_id(step % 8, 2 + step / 8, 1));
    foreach (sweep_ids[index]) push_request(sweep_ids[index]);
    done = 0;
    for (int index = 0; index < 9; index++) begin
      fork
        automatic int slot_index = index;
        begin
          automatic int target = sweep_ids[slot_index];
          wait_read(target, 400);
          if (slot_index < 7) begin
            while (core_cycle < model.read_cycle[target] + read_time_set + slot_index - 3) wait_cycles(1);
            promote_queue.push_back(9'(target));
          end
          else if (slot_index == 7) begin
            wait_cycles(10);
            promote_queue.push_back(9'(target));
          end
          else begin
            wait_data_out(target, 2000);
            wait_cycles(15);
            promote_queue.push_back(9'(target));
            wait_cycles(25);
            promote_queue.push_back(9'(target));
          end
          done++;
        end
      join_none
    end
    while (done < 9) wait_cycles(1);
    wait_idle(6000);
    foreach (sweep_ids[index]) expect_early_fill(sweep_ids[index]);

    // a promote with no free slot, and a promote after the page has arrived but before fill_last
    backend_mode = 0;
    fill_ready_percent = 0;
    for (int channel = 0; channel < CHANNELS; channel++) push_request(make_id(channel, 5, 2));
    for (int channel = 0; channel < CHANNELS; channel++) wait_page(make_id(channel, 5, 2), 3000);
    wait_cycles(30);
    extra = make_id(0, 6, 2);
    push_request(extra);
    wait_read(extra, 200);
    wait_cycles(read_time_set + 20);
    latest = make_id(0, 5, 2);
    for (int channel = 0; channel < CHANNELS; channel++) begin
      if (model.data_out_cycle[make_id(channel, 5, 2)] > model.data_out_cycle[latest]) latest = make_id(channel, 5, 2);
    end
    promote_queue.push_back(9'(extra));
    promote_queue.push_back(9'(latest));
    wait_until_accepted(20);
    wait_cycles(20);
    clear_logs();
    fill_ready_percent = 100;
    wait_filled(latest, 2000);
    waited.push_back(latest);
    waited.push_back(extra);
    expect_waited_first(waited, "promoted full slot");
    wait_idle(4000);
    expect_early_fill(extra);

    // a promote before its request matches nothing
    id = make_id(5, 5, 5);
    promote_queue.push_back(9'(id));
    wait_until_accepted(20);
    wait_cycles(3);
    push_request(id);
    wait_idle(2000);
    check_counters();
  endtask

  // With fill_ready low the drain fills the output register and spends its
  // four credits, so five beats picked before a promote matched can leave
  // ahead of the waited-on slots. Every later beat of a slot without a waiter
  // must follow the last beat of every waited-on slot.
  localparam int PICKED_AHEAD = 5;

  task automatic expect_waited_first(int waited [$], string what);
    int last_waited;
    last_waited = -1;
    foreach (fill_log[index]) begin
      if (is_listed(int'(fill_log[index]), waited)) last_waited = index;
    end
    for (int index = PICKED_AHEAD; index < last_waited; index++) begin
      if (!is_listed(int'(fill_log[index]), waited)) begin
        defer_fail($sformatf("%s: beat %0d on the fill port is of id %0d, which has no waiter, and a waited-on slot still has beats to send",
                             what, index, fill_log[index]));
        return;
      end
    end
  endtask

  function automatic bit is_listed(int id, int list [$]);
    foreach (list[entry]) if (list[entry] == id) return 1'b1;
    return 1'b0;
  endfunction

  // Four pages arrive in slots 0 to 3 while fill_ready is low, then the
  // owners of slots 0 and 2 are promoted.
  task automatic test_waiter_priority();
    start_up();
    waiter_priority_cases();
  endtask

  task automatic waiter_priority_cases();
    int ids [4];
    int waited [$];
    run_limit = core_cycle + 40000;
    backend_mode = 0;
    backend_order = 0;
    fill_ready_percent = 0;
    for (int index = 0; index < 4; index++) ids[index] = make_id(2 * index, 2 * index + 1, 0);
    foreach (ids[index]) push_request(ids[index]);
    foreach (ids[index]) wait_page(ids[index], 3000);
    wait_cycles(30);
    foreach (ids[index]) begin
      if (model.slot_of[ids[index]] > 3) bench_fail($sformatf("id %0d takes slot %0d with slots 0 to 3 free", ids[index], model.slot_of[ids[index]]));
      if (model.slot_of[ids[index]] == 0 || model.slot_of[ids[index]] == 2) waited.push_back(ids[index]);
    end
    if (waited.size() != 2) bench_fail("the four pages do not take slots 0 to 3");
    foreach (waited[index]) promote_queue.push_back(9'(waited[index]));
    wait_until_accepted(50);
    wait_cycles(40);
    clear_logs();
    fill_ready_percent = 100;
    foreach (ids[index]) wait_filled(ids[index], 3000);
    expect_waited_first(waited, "slots 0 and 2 promoted");
    wait_idle(2000);
    waited_slot_behind();
    check_counters();
  endtask

  // Every slot holds a full page. Slot 7 is promoted and drains first, and
  // slot 5 is promoted while it does, so the order must wrap from slot 7 back
  // to slot 5 past slot 3, which has no waiter.
  task automatic waited_slot_behind();
    int ids [SLOTS];
    int owner [SLOTS];
    int waited [$];
    int waited_cycles;
    fill_ready_percent = 0;
    for (int index = 0; index < SLOTS; index++) ids[index] = make_id(index, 7 - index, 2);
    foreach (ids[index]) push_request(ids[index]);
    foreach (ids[index]) wait_page(ids[index], 4000);
    wait_cycles(30);
    foreach (owner[slot]) owner[slot] = -1;
    foreach (ids[index]) owner[model.slot_of[ids[index]]] = ids[index];
    foreach (owner[slot]) if (owner[slot] < 0) bench_fail($sformatf("no page in slot %0d with every slot free before", slot));
    waited.push_back(owner[7]);
    promote_queue.push_back(9'(owner[7]));
    wait_until_accepted(50);
    wait_cycles(40);
    clear_logs();
    fill_ready_percent = 100;
    waited_cycles = 0;
    while (model.beats[owner[7]] < 20) begin
      wait_cycles(1);
      waited_cycles++;
      if (waited_cycles > 400) bench_fail($sformatf("promoted slot 7 sends %0d beats", model.beats[owner[7]]));
    end
    waited.push_back(owner[5]);
    promote_queue.push_back(9'(owner[5]));
    foreach (ids[index]) wait_filled(ids[index], 4000);
    expect_waited_first(waited, "slot 5 promoted while slot 7 drains");
    wait_idle(2000);
  endtask

  task automatic test_reset_core();
    int waited;
    start_up(60, 16);
    backend_mode = 1;
    traffic(24, 3, 10);
    wait_cycles(900);
    hub_auto = 1'b0;
    pulse_core_reset(16, 1'b1);
    check_restart_hold(core_release_cycle, 2000);

    // the programmed read time is in use after the reset
    waited = 0;
    while (model.gap_count == 0) begin
      wait_cycles(1);
      waited++;
      if (waited > 2000) bench_fail("no data-out after core_rst_n");
    end
    if (model.last_gap > read_time_set + 24)
      bench_fail($sformatf("first data-out after core_rst_n comes %0d cycles after its array read, read time %0d",
                           model.last_gap, read_time_set));
    traffic(24, 3, 10);
    wait_cycles(800);
    hub_auto = 1'b0;
    wait_idle(6000);
    $display("old fragments after the reset: %0d", old_fragments_counted);
    check_counters();

    // a long read time, and old pages still returning after it has passed
    backend_mode = 1;
    fragment_percent = 50;
    traffic(24, 3, 10);
    wait_cycles(600);
    hub_auto = 1'b0;
    program_timing(2000, 64);
    old_window_start = read_time_set - 64;
    old_window_end = read_time_set + quiet_time_set / 2;
    pulse_core_reset(16, 1'b0);
    check_restart_hold(core_release_cycle, 4000);
    expect_late_old_fragment(core_release_cycle);
    old_window_end = -1;
    program_timing(60, 16);
    fragment_percent = 100;
    wait_idle(8000);
    check_counters();
  endtask

  // the quiet rule is exercised only if old pages return after the read time
  task automatic expect_late_old_fragment(int release_cycle);
    if (last_old_fragment_cycle < release_cycle + read_time_set)
      bench_fail($sformatf("last old fragment %0d cycles after the reset ends, before the read time %0d",
                           last_old_fragment_cycle - release_cycle, read_time_set));
    $display("old fragments until %0d cycles after the reset ends", last_old_fragment_cycle - release_cycle);
  endtask

  // Settings transfers made since the register side left reset: one as it
  // leaves reset and one for each write, spaced so that none merges with the
  // next. The handshake toggle is high after an odd number.
  int settings_transfers = 0;

  task automatic write_setting(logic [11:0] address, logic [31:0] data);
    ahb_write(address, data);
    settings_transfers++;
    wait_cycles(48);
  endtask

  // Each case runs after an odd and after an even number of transfers
  task automatic test_settings_in_reset();
    start_up();
    settings_in_reset_cases();
  endtask

  task automatic settings_in_reset_cases();
    run_limit = core_cycle + 20000;
    settings_written_in_reset(1'b0, 1'b1);
    settings_written_in_reset(1'b0, 1'b0);
    settings_written_in_reset(1'b1, 1'b1);
    settings_written_in_reset(1'b1, 1'b0);
  endtask

  // READ_TIME 250 written during core_rst_n must set the restart hold, or
  // CONTROL 0 must stop every grant after it
  task automatic settings_written_in_reset(bit enable_off, bit odd);
    string parity;
    string written;
    int landing_cycle;
    int gap;
    int waited;
    int commands_before;
    parity = odd ? "odd" : "even";
    written = enable_off ? "CONTROL 0" : "READ_TIME 250";
    pulse_ahb_reset(10);
    settings_transfers = 1;
    wait_cycles(48);
    if (enable_off) begin
      write_setting(ADDRESS_READ_TIME, 32'd1);
      write_setting(ADDRESS_QUIET_TIME, 32'd0);
    end
    else begin
      write_setting(ADDRESS_READ_TIME, 32'd30);
      write_setting(ADDRESS_QUIET_TIME, 32'd20);
    end
    if (settings_transfers % 2 != int'(odd)) write_setting(ADDRESS_QUIET_TIME, 32'(quiet_time_set));

    fork
      begin
        @(negedge core_rst_n);
        repeat (5) @(posedge hclk);
        ahb_write(enable_off ? ADDRESS_CONTROL : ADDRESS_READ_TIME, enable_off ? 32'd0 : 32'd250);
      end
    join_none
    pulse_core_reset(11, 1'b0);
    commands_before = commands_total;

    // The first transfer cannot start before core_reset_ahb releases at the
    // second hclk edge after core_rst_n rises, and it passes two clk_core
    // flops. Its landing is not seen at the ports, so the hold is measured
    // from that bound, which lies before it.
    repeat (2) @(posedge hclk);
    repeat (2) @(posedge clk_core);
    #(SETTLE);
    landing_cycle = core_cycle;

    // four requests for idle dies, one of them waiting through the reset
    push_request(make_id(0, 1, 0));
    push_request(make_id(2, 5, 1));
    push_request(make_id(5, 0, 2));

    if (enable_off) begin
      wait_cycles(400);
      $display("%s written during core_rst_n after an %s number of settings transfers: %0d commands in 400 cycles",
               written, parity, commands_total - commands_before);
      if (first_command_after_reset >= 0)
        defer_fail($sformatf("%s written during core_rst_n after an %s number of settings transfers, yet a command transfers %0d cycles after the reset ends",
                             written, parity, first_command_after_reset + 1 - core_release_cycle));
      write_setting(ADDRESS_CONTROL, 32'd1);
    end
    else begin
      waited = 0;
      while (first_command_after_reset < 0) begin
        wait_cycles(1);
        waited++;
        if (waited > 2000) bench_fail("no command after core_rst_n");
      end
      gap = first_command_after_reset + 1 - landing_cycle;
      $display("%s written during core_rst_n after an %s number of settings transfers: first command %0d cycles after the reset ends",
               written, parity, first_command_after_reset + 1 - core_release_cycle);
      if (gap < read_time_set + quiet_time_set)
        defer_fail($sformatf("%s written during core_rst_n after an %s number of settings transfers, yet a command transfers %0d cycles after the first settings transfer can land, READ_TIME plus QUIET_TIME is %0d",
                             written, parity, gap, read_time_set + quiet_time_set));
    end
    wait_idle(4000);
    check_counters();
  endtask

  // core_rst_n falls at points across one clk_core cycle, between edges E0
  // and E1, with a request and a promote on their ports. core_reset is
  // asserted from E2, so E3 must sample both readies low.
  task automatic test_ready_at_reset();
    start_up();
    ready_at_reset_cases();
  endtask

  task automatic ready_at_reset_cases();
    real phases [6];
    run_limit = core_cycle + 40000;
    phases = '{0.1, 0.3, 0.5, 0.7, 0.9, 1.05};
    foreach (phases[index]) reset_within_cycle(phases[index], make_id(index, index + 1, 1));
    wait_idle(2000);
    check_counters();
  endtask

  task automatic reset_within_cycle(real phase, int id);
    bit request_seen [4];
    bit promote_seen [4];
    wait_idle(2000);

    // the hub is frozen with both transfers presented
    @(posedge clk_core);
    #(phase);
    monitor_on = 1'b0;
    req_valid = 1'b1;
    req_data = request_word(9'(id), new_row(), 7'd0);
    promote_valid = 1'b1;
    promote_id = 9'(id);
    core_rst_n = 1'b0;
    core_reset_cycle = core_cycle;
    core_reset_time = $realtime;

    // the readies as E1 to E4 sample them, steady between edges
    for (int edge_number = 0; edge_number < 4; edge_number++) begin
      if (edge_number > 0) begin
        @(posedge clk_core);
        #(SETTLE);
      end
      request_seen[edge_number] = req_ready;
      promote_seen[edge_number] = promote_ready;
    end
    $display("core_rst_n falls %0.2f ns after a clk_core edge: req_ready %0b%0b%0b%0b and promote_ready %0b%0b%0b%0b at E1 to E4",
             phase, request_seen[0], request_seen[1], request_seen[2], request_seen[3],
             promote_seen[0], promote_seen[1], promote_seen[2], promote_seen[3]);
    if (request_seen[2] || request_seen[3] || promote_seen[2] || promote_seen[3])
      defer_fail($sformatf("core_rst_n falls %0.2f ns after a clk_core edge, and the third edge samples req_ready %0b and promote_ready %0b",
                           phase, request_seen[2], promote_seen[2]));

    // whatever transferred is lost with the reset
    req_valid = 1'b0;
    promote_valid = 1'b0;
    model.reset_all();
    request_queue.delete();
    request_paired.delete();
    promote_queue.delete();
    for (int entry = 0; entry < IDS; entry++) hub_busy[entry] = 1'b0;
    generation++;
    repeat (8) @(posedge hclk);
    @(posedge clk_core);
    #(SETTLE);
    core_rst_n = 1'b1;
    monitor_on = 1'b1;
    core_release_cycle = core_cycle;
    last_reset_cycle = core_cycle;
    first_command_after_reset = -1;
    read_time_floor_value = read_time_set < 512 ? read_time_set : 512;
    read_time_change_cycle = core_cycle;
    push_request(id);
    check_restart_hold(core_release_cycle, 2000);
  endtask

  task automatic test_reset_fl();
    run_limit = 80000;
    start_up();
    backend_mode = 1;
    backend_order = 0;
    fragment_percent = 60;
    traffic(24, 4, 10);
    wait_cycles(900);
    backend_mode = 0;
    fragment_percent = 100;
    pulse_flash_reset(20, 1'b1);
    check_restart_hold(fl_release_cycle, 2000);
    wait_cycles(600);
    hub_auto = 1'b0;
    wait_idle(8000);
    $display("old fragments after the reset: %0d", old_fragments_counted);
    check_counters();

    abort_partial_page();
    abort_waited_page();
    abort_every_slot();
    abort_last_fragment();
    check_counters();
  endtask

  // the hub requests an id again in the cycle after its fill_last
  function automatic void arm_reuse(int id, bit paired = 1'b0);
    reuse_id = id;
    reuse_paired = paired;
    reuse_last_cycle = -1;
    reuse_accept_cycle = -1;
  endfunction

  task automatic expect_reuse(int limit);
    int waited;
    longint value;
    waited = 0;
    while (reuse_accept_cycle < 0) begin
      wait_cycles(1);
      waited++;
      if (waited > limit) bench_fail($sformatf("id %0d not requested again after its fill_last", reuse_id));
    end
    if (reuse_accept_cycle != reuse_last_cycle + 1)
      bench_fail($sformatf("request for id %0d accepted %0d cycles after its fill_last", reuse_id, reuse_accept_cycle - reuse_last_cycle));
    read_counter(COUNT_ERROR_ID_BUSY, value);
    if (value != model.low[COUNT_ERROR_ID_BUSY])
      bench_fail($sformatf("request for id %0d in the cycle after its fill_last counted as ERROR_ID_BUSY", reuse_id));
    reuse_id = -1;
  endtask

  task automatic wait_fragments(int id, int count, int limit);
    int waited;
    waited = 0;
    while ($countones(model.fragment_sent[id]) < count) begin
      wait_cycles(1);
      waited++;
      if (waited > limit) bench_fail($sformatf("only %0d fragments of id %0d", $countones(model.fragment_sent[id]), id));
    end
  endtask

  // Half a page has arrived, and the page read again returns the missing half
  // first. The kept bitmap is then full while half the data-out is still to
  // come, and neither the entry nor the die may be freed before it has.
  task automatic abort_partial_page();
    int owner;
    int queued;
    owner = make_id(4, 2, 0);
    queued = make_id(4, 2, 1);
    backend_mode = 0;
    backend_order = 0;
    fragment_stop = BEATS / 2;
    push_request(owner);
    wait_data_out(owner, 500);
    wait_fragments(owner, BEATS / 2, 500);
    push_request(queued);
    wait_until_accepted(50);
    wait_cycles(20);
    backend_order = 3;
    backend_rotation = BEATS / 2;
    fragment_stop = BEATS;
    arm_reuse(owner);
    pulse_flash_reset(12);
    check_restart_hold(fl_release_cycle, 2000);
    expect_reuse(2000);
    if (!reuse_reread) bench_fail($sformatf("id %0d completes without its page read again", owner));
    wait_idle(4000);
    backend_order = 0;
  endtask

  // A waited-on page has sent half its beats, and the page read again returns
  // the unsent half first. The slot then holds every beat while half the
  // data-out is still to come, and fill_last must wait for it.
  task automatic abort_waited_page();
    int owner;
    owner = make_id(2, 5, 1);
    backend_mode = 0;
    backend_order = 0;
    fragment_stop = BEATS / 2;
    push_request(owner, 1'b1);
    wait_data_out(owner, 500);
    while (model.beats[owner] < BEATS / 2) begin
      wait_cycles(1);
      if (core_cycle - model.data_out_cycle[owner] > 1000) bench_fail($sformatf("waited-on id %0d sends %0d beats", owner, model.beats[owner]));
    end
    wait_cycles(20);
    backend_order = 3;
    backend_rotation = BEATS / 2;
    fragment_stop = BEATS;
    arm_reuse(owner);
    pulse_flash_reset(12);
    check_restart_hold(fl_release_cycle, 2000);
    expect_reuse(2000);
    if (!reuse_reread) bench_fail($sformatf("id %0d completes without its page read again", owner));
    wait_idle(4000);
    backend_order = 0;
  endtask

  // Every slot is held mid-page by a die of channel 0, each die has more
  // misses queued, and one of them is promoted during the restart hold. Each
  // owner must be read again first, or its die takes a miss that then waits
  // for a slot forever. The hold runs with a long read time, and old pages
  // keep returning stale data until after it.
  task automatic abort_every_slot();
    backend_mode = 0;
    backend_order = 0;
    fragment_stop = 10;
    for (int die = 0; die < DIES; die++) push_request(make_id(0, die, 0));
    for (int die = 0; die < DIES; die++) wait_data_out(make_id(0, die, 0), 1000);
    for (int way = 1; way < ENTRIES_PER_DIE; way++) begin
      for (int die = 0; die < DIES; die++) push_request(make_id(0, die, way));
    end
    wait_until_accepted(200);
    for (int die = 0; die < DIES; die++) wait_fragments(make_id(0, die, 0), 10, 200);
    program_timing(2000, 64);
    old_window_start = read_time_set - 64;
    old_window_end = read_time_set + quiet_time_set / 2;
    fragment_stop = BEATS;
    pulse_flash_reset(12);
    wait_cycles(20);
    for (int die = 0; die < DIES; die++) promote_queue.push_back(9'(make_id(0, die, 1)));
    wait_until_accepted(100);
    check_restart_hold(fl_release_cycle, 4000);
    expect_late_old_fragment(fl_release_cycle);
    old_window_end = -1;
    program_timing(40, 16);
    wait_idle(20000);
  endtask

  // The abort is swept across the last fragment of a page, one cycle a step,
  // so that one step writes that fragment in the first cycle of the abort.
  // Whether or not the page is read again, it is sent once and its entry is
  // freed once. The last fragment is held back until the fragment FIFO is
  // empty, which fixes its delay to the staging slot. The read time is long
  // enough that a complete page drains during the hold, so an entry left
  // valid would turn away the request that reuses its id.
  localparam int ABORT_SWEEP = 8;

  task automatic abort_last_fragment();
    int id;
    int serial;
    int read_again;
    int complete;
    id = make_id(1, 6, 2);
    backend_mode = 0;
    backend_order = 0;
    program_timing(200, 16);
    read_again = 0;
    complete = 0;
    push_request(id);
    for (int delay = 0; delay < ABORT_SWEEP; delay++) begin
      arm_reuse(id);
      withhold_a = id;
      wait_data_out(id, 1000);
      wait_fragments(id, BEATS - 1, 500);
      wait_cycles(30);
      serial = open_job_serial(id);
      withhold_a = -1;
      while (job_index(serial) >= 0) @(negedge clk_fl);
      @(posedge clk_fl);
      wait_cycles(delay);
      if (trace) $display("%0d abort", core_cycle + 1);
      pulse_flash_reset(10);
      expect_reuse(2000);
      if (reuse_reread) begin
        read_again++;
        $display("abort %0d cycles after the last fragment: page read again", delay + 1);
      end
      else begin
        complete++;
        $display("abort %0d cycles after the last fragment: page complete", delay + 1);
      end
    end
    wait_idle(2000);
    program_timing(40, 16);
    if (read_again == 0 || complete == 0)
      bench_fail($sformatf("abort sweep reads %0d pages again and completes %0d, so it misses the last fragment", read_again, complete));
  endtask

  // hresetn alone, with the manager driving IDLE throughout as AHB-Lite asks
  task automatic pulse_ahb_reset(int hclk_cycles);
    ahb_align();
    hresetn = 1'b0;
    repeat (hclk_cycles) @(posedge hclk);
    #(SETTLE);
    hresetn = 1'b1;
    last_reset_cycle = core_cycle;
    note_read_time(512);
    quiet_time_set = 64;
  endtask

  // A manager leaves reset at the first hclk edge that sees hresetn high, so
  // the address phase of its first transfer is sampled at the edge after that.
  // Every transfer below starts in that cycle, while the register logic is
  // still in reset.
  task automatic test_reset_ahb();
    int beats_before;
    logic [31:0] data;
    bit error;
    int waits;
    longint requests;
    string message;
    start_up();
    traffic(24, 3, 0);
    wait_cycles(800);
    beats_before = fill_beats_total;

    // hresetn in the wait states of a counter read
    ahb_align();
    ahb_hsel = 1'b1;
    ahb_haddr = ADDRESS_COUNTERS + 12'(COUNT_FILL_BEAT * 4);
    ahb_htrans = 2'b10;
    ahb_hwrite = 1'b0;
    @(posedge hclk);
    #(SETTLE);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    @(negedge hclk);
    if (ahb_hreadyout !== 1'b0) bench_fail("FILL_BEATS read completes without a wait state");
    fork
      begin
        @(negedge hresetn);
        repeat (3) @(posedge hclk);
        @(negedge hclk);
        if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0 || ahb_hrdata !== 32'd0)
          defer_fail($sformatf("FILL_BEATS read waiting at hresetn ends with ready %b, response %b and data %h at the third hclk edge, expected OKAY and zero",
                               ahb_hreadyout, ahb_hresp, ahb_hrdata));
      end
    join_none
    pulse_ahb_reset(10);

    // a write in the first cycle and a read of the same register right behind it
    ahb_write_then_read(ADDRESS_READ_TIME, 32'd77, ADDRESS_READ_TIME, data, error, waits);
    note_read_time(77);
    if (ahb_stall != 0 || error || waits != 0 || data != 32'd77)
      defer_fail($sformatf("READ_TIME write in the first cycle after hresetn: address phase after %0d cycles, read behind it %h with response %0b after %0d wait states, expected 4d",
                           ahb_stall, data, error, waits));
    expect_setting(ADDRESS_READ_TIME, 32'hFFFF_FFFF, 32'd77);
    expect_setting(ADDRESS_CONTROL, 32'hFFFF_FFFF, 32'h1);
    expect_setting(ADDRESS_QUIET_TIME, 32'hFFFF_FFFF, 32'h40);
    if (fill_beats_total == beats_before) bench_fail("traffic stops at hresetn");

    // a setting read in the first cycle, then the defaults in use in clk_core
    pulse_ahb_reset(10);
    ahb_read(ADDRESS_READ_TIME, data, error, waits);
    if (ahb_stall != 0 || error || waits != 0 || data != 32'h200)
      defer_fail($sformatf("READ_TIME read in the first cycle after hresetn: address phase after %0d cycles, %h with response %0b after %0d wait states, expected 200",
                           ahb_stall, data, error, waits));
    wait_cycles(200);
    hub_auto = 1'b0;
    wait_idle(8000);
    push_request(make_id(5, 4, 1));
    wait_idle(2000);
    if (model.last_gap < 512 || model.last_gap > 512 + 16)
      bench_fail($sformatf("data-out %0d cycles after its array read, the default read time after hresetn is 512", model.last_gap));

    // a counter read in the first cycle
    pulse_ahb_reset(10);
    read_counter(COUNT_REQUEST, requests);
    message = model.check_counter(COUNT_REQUEST, requests);
    if (ahb_stall != 0 || message != "")
      defer_fail($sformatf("REQUESTS read in the first cycle after hresetn: address phase after %0d cycles, %s", ahb_stall, message));
    program_timing(40, 16);
    traffic(24, 3, 0);
    wait_cycles(400);
    hub_auto = 1'b0;
    wait_idle(6000);
    check_counters();
  endtask

  task automatic test_backpressure();
    start_up();
    backend_mode = 1;
    backend_order = 1;
    fragment_percent = 70;
    fill_ready_percent = 35;
    cmd_ready_percent = 50;
    traffic(24, 2, 5);
    wait_cycles(1200);

    // fragments and drain meeting on one bank pair
    backend_mode = 0;
    backend_order = 2;
    fragment_percent = 100;
    fill_ready_percent = 100;
    cmd_ready_percent = 100;
    wait_cycles(1200);
    backend_mode = 1;
    fill_ready_percent = 60;
    cmd_ready_percent = 80;
    wait_cycles(1000);
    hub_auto = 1'b0;
    fill_ready_percent = 100;
    wait_idle(8000);
    if (!frag_ready_fell) $display("note: frag_ready did not fall in this run");
    check_counters();
  endtask

  task automatic test_errors();
    int id;
    int other;
    start_up();

    // id in the request path, queued, and owner of a slot
    id = make_id(1, 2, 3);
    push_request(id);
    request_queue.push_back(request_word(9'(id), new_row(), 7'd0));
    request_paired.push_back(1'b0);
    wait_idle(2000);
    set_enable(1'b0);
    push_request(id);
    wait_until_accepted(50);
    wait_cycles(10);
    request_queue.push_back(request_word(9'(id), new_row(), 7'd0));
    request_paired.push_back(1'b0);
    wait_until_accepted(50);
    set_enable(1'b1);
    wait_idle(2000);
    fill_ready_percent = 0;
    push_request(id);
    wait_page(id, 2000);
    wait_cycles(20);
    request_queue.push_back(request_word(9'(id), new_row(), 7'd0));
    request_paired.push_back(1'b0);
    wait_until_accepted(50);
    fill_ready_percent = 100;
    wait_idle(2000);

    // unused way bits
    if (ENTRIES_PER_DIE < 8) begin
      request_queue.push_back(request_word(9'(make_id(4, 4, ENTRIES_PER_DIE)), new_row(), 7'd0));
      request_paired.push_back(1'b0);
      request_queue.push_back(request_word(9'(make_id(4, 5, 7)), new_row(), 7'd0));
      request_paired.push_back(1'b0);
      wait_idle(500);
    end
    else $display("note: no unused way bits with %0d entries per die", ENTRIES_PER_DIE);

    // reserved request bits are ignored
    push_request(make_id(6, 1, 1), 1'b0, 7'h7F);
    wait_idle(2000);

    // promotes that match nothing: never requested, after fill_last, before the request
    promote_queue.push_back(9'(make_id(7, 7, 7)));
    promote_queue.push_back(9'(id));
    wait_until_accepted(50);
    other = make_id(3, 6, 2);
    promote_queue.push_back(9'(other));
    wait_until_accepted(50);
    wait_cycles(2);
    push_request(other);
    wait_idle(2000);

    // fragments for slots that are not filling
    for (int slot = 0; slot < SLOTS; slot++) begin
      stray_slot.push_back(slot);
      stray_offset.push_back(below(random_test, BEATS));
    end
    wait_cycles(40);
    fragment_percent = 10;
    other = make_id(2, 2, 2);
    push_request(other);
    wait_data_out(other, 500);
    wait_cycles(10);
    stray_slot.push_back((model.slot_of[other] + 4) % SLOTS);
    stray_offset.push_back(5);
    wait_idle(4000);
    fragment_percent = 100;
    check_counters();
  endtask

  // A fragment for the slot of a page that has had its 128, sent d idle
  // clk_fl cycles after the 128th for d from 0 to 24. With fill_ready low the
  // slot keeps its page, and the FIFO's backlog at the end of a page brings a
  // close one to the scatter right behind the 128th.
  task automatic test_late_fragment();
    start_up();
    late_fragment_cases();
  endtask

  task automatic late_fragment_cases();
    int id;
    longint dropped;
    run_limit = core_cycle + 40000;
    backend_mode = 0;
    backend_order = 0;
    fragment_percent = 100;
    for (int gap = 0; gap <= 24; gap++) begin
      id = make_id(gap % CHANNELS, gap / CHANNELS, 1);
      fill_ready_percent = 0;
      stray_after_id = id;
      stray_after_gap = gap;
      stray_after_offset = 16 + below(random_test, BEATS - 16);
      push_request(id);
      wait_page(id, 2000);
      wait_cycles(60);
      if (stray_countdown >= 0 || stray_slot.size() > 0) bench_fail($sformatf("fragment %0d cycles after the page of id %0d not sent", gap, id));
      read_counter(COUNT_FRAGMENT_DROP, dropped);
      if (dropped != model.low[COUNT_FRAGMENT_DROP])
        bench_fail($sformatf("fragment for the slot of id %0d, %0d clk_fl cycles after its 128th, not counted: FRAGMENTS_DROPPED reads %0d, expected %0d",
                             id, gap, dropped, model.low[COUNT_FRAGMENT_DROP]));
      fill_ready_percent = 100;
      wait_filled(id, 2000);
    end
    wait_idle(2000);
    check_counters();
  endtask

  task automatic test_registers();
    logic [31:0] data;
    bit error;
    int waits;
    longint value;
    int reads_before;
    int id;
    start_up(0, 0);

    // reset values
    expect_setting(ADDRESS_CONTROL, 32'h1, 32'h1);
    expect_setting(ADDRESS_READ_TIME, 32'hFFFF, 32'h200);
    expect_setting(ADDRESS_QUIET_TIME, 32'hFFFF, 32'h40);
    for (int index = 0; index < COUNTERS; index++) begin
      read_counter(index, value);
      if (value != 0) bench_fail($sformatf("%s reads %0d after reset", counter_name(index), value));
    end

    // unmapped addresses read 0 and ignore writes
    ahb_write(12'h00C, 32'hFFFF_FFFF);
    ahb_write(12'hFFC, 32'hFFFF_FFFF);
    for (int index = 0; index < 5; index++) begin
      logic [11:0] address;
      address = index == 0 ? 12'h00C : index == 1 ? 12'h034 : index == 2 ? 12'h100 : index == 3 ? 12'h800 : 12'hFFC;
      ahb_read(address, data, error, waits);
      if (error || data != 0) bench_fail($sformatf("unmapped address %h reads %h, response %0b", address, data, error));
    end
    expect_setting(ADDRESS_CONTROL, 32'h1, 32'h1);
    expect_setting(ADDRESS_READ_TIME, 32'hFFFF, 32'h200);

    // read and write, whatever the transfer size
    ahb_write(ADDRESS_READ_TIME, 32'h1234_ABCD);
    expect_setting(ADDRESS_READ_TIME, 32'hFFFF, 32'hABCD);
    ahb_write(ADDRESS_QUIET_TIME, 32'h0000_5A5A);
    expect_setting(ADDRESS_QUIET_TIME, 32'hFFFF, 32'h5A5A);
    ahb_write(ADDRESS_CONTROL, 32'h0);
    expect_setting(ADDRESS_CONTROL, 32'h1, 32'h0);
    ahb_align();
    ahb_transfer(1'b1, ADDRESS_READ_TIME, 32'h0000_0064, 3'd0, data, error, waits);
    note_read_time(100);
    expect_setting(ADDRESS_READ_TIME, 32'hFFFF, 32'h64);

    // an idle transfer and an unselected one write nothing
    ahb_align();
    ahb_hsel = 1'b1;
    ahb_haddr = ADDRESS_QUIET_TIME;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b1;
    @(posedge hclk);
    #(SETTLE);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b10;
    ahb_hwdata = 32'h0000_1111;
    @(posedge hclk);
    #(SETTLE);
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    ahb_hwdata = 32'h0000_2222;
    @(posedge hclk);
    #(SETTLE);
    expect_setting(ADDRESS_QUIET_TIME, 32'hFFFF, 32'h5A5A);
    ahb_write(ADDRESS_QUIET_TIME, 32'd16);
    wait_cycles(48);

    // with ENABLE low nothing is granted
    reads_before = array_reads_total;
    for (int die = 0; die < 4; die++) push_request(make_id(die, die, 0));
    wait_until_accepted(100);
    wait_cycles(200);
    if (array_reads_total != reads_before) bench_fail("array read issued with ENABLE low");
    read_counter(COUNT_REQUEST, value);
    if (value != 4) bench_fail($sformatf("REQUESTS reads %0d with four requests queued", value));
    read_counter(COUNT_ARRAY_READ, value);
    if (value != 0) bench_fail($sformatf("ARRAY_READS reads %0d with ENABLE low", value));
    set_enable(1'b1);
    wait_idle(2000);

    // the read time in use follows the register
    id = make_id(7, 1, 1);
    push_request(id);
    wait_idle(2000);
    if (model.last_gap > 100 + 16) bench_fail($sformatf("data-out %0d cycles after its array read, read time 100", model.last_gap));
    ahb_write(ADDRESS_READ_TIME, 32'd1);
    wait_cycles(48);
    push_request(make_id(7, 2, 1));
    wait_idle(2000);
    if (model.last_gap > 1 + 16) bench_fail($sformatf("data-out %0d cycles after its array read, read time 1", model.last_gap));
    program_timing(40, 16);

    // counter reads back to back while the counters move
    traffic(12, 5, 10);
    wait_cycles(150);
    ahb_align();
    for (int round = 0; round < 4; round++) begin
      read_moving_counter(COUNT_FILL_BEAT);
      read_moving_counter(COUNT_ARRAY_READ);
      read_moving_counter(COUNT_FILL_BEAT);
      read_moving_counter(COUNT_REQUEST);
      read_moving_counter(COUNT_DATA_OUT);
    end
    wait_cycles(300);

    // counters against the model after mixed traffic
    hub_auto = 1'b0;
    wait_idle(4000);
    promote_queue.push_back(9'(make_id(0, 0, 7)));
    wait_idle(200);

    // writes to counter addresses complete at once and change nothing
    for (int index = 0; index < COUNTERS; index++) ahb_write(ADDRESS_COUNTERS + 12'(index * 4), 32'hFFFF_FFFF);
    ahb_write_then_read(ADDRESS_COUNTERS + 12'(COUNT_FILL_BEAT * 4), 32'h0, ADDRESS_COUNTERS + 12'(COUNT_REQUEST * 4), data, error, waits);
    if (error || longint'(data) != model.low[COUNT_REQUEST])
      bench_fail($sformatf("REQUESTS read right behind a counter write returns %0d with response %0b, expected %0d",
                           data, error, model.low[COUNT_REQUEST]));
    ahb_write_then_read(ADDRESS_COUNTERS + 12'(COUNT_ERROR_WAY * 4), 32'h5, ADDRESS_COUNTERS + 12'(COUNT_FILL_BEAT * 4), data, error, waits);
    if (error || longint'(data) != model.low[COUNT_FILL_BEAT])
      bench_fail($sformatf("FILL_BEATS read right behind a counter write returns %0d with response %0b, expected %0d",
                           data, error, model.low[COUNT_FILL_BEAT]));
    check_counters();
  endtask

  task automatic test_same_die();
    int a;
    int b0;
    int b1;
    int base;
    int accepted;
    int waited;
    int oldest;
    int die_sequence [$];
    logic [8:0] channel_reads [$];
    start_up();

    // back-to-back misses at one die, ids reused at once
    hub_channels = 8'h08;
    hub_dies = 8'h10;
    hub_limit = 8;
    hub_promote_rate = 0;
    hub_pair_rate = 0;
    hub_auto = 1'b1;
    while (fill_beats_total < 6 * BEATS) wait_cycles(10);
    hub_auto = 1'b0;
    wait_idle(3000);

    // the request comes with its promote in the cycle after fill_last, and
    // the promote matches the new entry, whose fill then starts early
    for (int round = 0; round < 2; round++) begin
      a = make_id(3, 4, round);
      arm_reuse(a, 1'b1);
      push_request(a);
      expect_reuse(4000);
      wait_filled(a, 4000);
      expect_early_fill(a);
    end
    wait_idle(3000);

    // request bursts into one queue memory under command load
    set_enable(1'b0);
    for (int channel = 0; channel < 4; channel++) begin
      for (int die = 0; die < DIES; die++) push_request(make_id(channel, die, 0));
    end
    wait_until_accepted(200);
    ahb_write(ADDRESS_CONTROL, 32'h1);
    for (int channel = 0; channel < 4; channel++) begin
      for (int die = 0; die < DIES; die++) push_request(make_id(channel, die, 1));
    end
    wait_until_accepted(400);
    while (array_reads_total < 48) wait_cycles(1);
    check_counters_partial();
    pulse_core_reset(10, 1'b0);
    check_restart_hold(core_release_cycle, 2000);
    program_timing(40, 16);

    // age guard: one entry held live while the channel's counter runs ahead
    a = make_id(0, 0, 0);
    b0 = make_id(0, 1, 0);
    b1 = make_id(0, 1, 1);
    withhold_a = a;
    withhold_b = b0;
    push_request(a);
    push_request(b0);
    wait_data_out(a, 500);
    wait_data_out(b0, 500);
    push_request(b1);
    wait_until_accepted(50);
    base = channel_accepted[0] - 2;
    hub_channels = 8'h01;
    hub_dies = 8'hFC;
    hub_limit = 30;
    hub_auto = 1'b1;
    while (channel_accepted[0] - base < 100) wait_cycles(10);
    hub_auto = 1'b0;
    wait_until_accepted(100);

    // Drain the channel down to a, b0 and b1 before grants stop. With 4 ways
    // per die the misses left queued would otherwise hold the ways that the
    // counter needs to reach the guard.
    waited = 0;
    for (int id = 0; id < 64; id++) begin
      while (model.in_use[id] && id != a && id != b0 && id != b1) begin
        wait_cycles(1);
        waited++;
        if (waited > 12000) bench_fail("channel 0 does not drain to its held misses");
      end
    end
    set_enable(1'b0);
    withhold_b = -1;
    wait_filled(b0, 3000);

    // new entries, dies in a scrambled order, until the guard holds req_ready low
    die_sequence = '{5, 2, 7, 3, 1, 6, 4, 0};
    for (int way = 0; way < ENTRIES_PER_DIE; way++) begin
      foreach (die_sequence[index]) begin
        if (!hub_busy[make_id(0, die_sequence[index], way)]) push_request(make_id(0, die_sequence[index], way));
      end
    end
    waited = 0;
    while (request_block_run < 100) begin
      wait_cycles(1);
      waited++;
      if (waited > 3000) bench_fail("req_ready does not fall at the age guard");
    end
    accepted = channel_accepted[0] - base;
    $display("age guard: req_ready low after %0d requests behind the oldest live entry", accepted);
    if (accepted < 122 || accepted > 127)
      bench_fail($sformatf("req_ready falls after %0d requests behind the oldest live entry", accepted));

    // order across dies at the edge of the stamp range
    oldest = -1;
    for (int id = 8; id < 64; id++) begin
      if (model.in_use[id] && model.state[id] == MISS_QUEUED && (oldest < 0 || model.accept_order[id] < model.accept_order[oldest])) oldest = id;
    end
    clear_logs();
    ahb_write(ADDRESS_CONTROL, 32'h1);
    wait_log(7, 400);
    for (int index = 0; index < 7; index++) channel_reads.push_back(array_read_log[index]);
    if (channel_reads[0] != 9'(oldest))
      bench_fail($sformatf("first grant after the guard is id %0d, not the oldest id %0d", channel_reads[0], oldest));
    for (int index = 1; index < 7; index++) begin
      if (model.accept_order[channel_reads[index]] < model.accept_order[channel_reads[index - 1]])
        bench_fail($sformatf("grant order across dies broken at the age guard: id %0d after id %0d", channel_reads[index], channel_reads[index - 1]));
    end
    withhold_a = -1;
    wait_filled(a, 2000);
    wait_cycles(600);
    check_counters_partial();
  endtask

  // counters while the block is busy: only the ones that cannot move
  task automatic check_counters_partial();
    longint value;
    read_counter(COUNT_REQUEST, value);
    if (value != model.low[COUNT_REQUEST]) bench_fail($sformatf("REQUESTS reads %0d, expected %0d", value, model.low[COUNT_REQUEST]));
    read_counter(COUNT_ERROR_ID_BUSY, value);
    if (value != model.low[COUNT_ERROR_ID_BUSY]) bench_fail($sformatf("ERROR_ID_BUSY reads %0d", value));
  endtask

  // two rounds, the second on the streams of the next seed
  task automatic test_random();
    start_up(20 + below(random_test, 60), 8 + below(random_test, 24));
    random_round();
    seed_streams(seed + 1);
    program_timing(20 + below(random_test, 60), 8 + below(random_test, 24));
    random_round();
  endtask

  task automatic random_round();
    for (int phase = 0; phase < 6; phase++) begin
      backend_mode = below(random_test, 2);
      backend_order = below(random_test, 3);
      fragment_percent = 30 + below(random_test, 71);
      fill_ready_percent = below(random_test, 2) == 0 ? 100 : 20 + below(random_test, 80);
      cmd_ready_percent = below(random_test, 2) == 0 ? 100 : 30 + below(random_test, 70);
      hub_channels = 8'(draw(random_test)) | 8'(1 << below(random_test, 8));
      hub_dies = 8'(draw(random_test)) | 8'(1 << below(random_test, 8));
      hub_limit = 4 + below(random_test, 28);
      hub_promote_rate = below(random_test, 8);
      hub_pair_rate = below(random_test, 20);
      hub_reserved_bits = below(random_test, 2);
      hub_rate = 20 + below(random_test, 81);
      hub_auto = 1'b1;
      if (below(random_test, 3) == 0) begin
        set_enable(1'b0);
        wait_cycles(100);
        set_enable(1'b1);
      end
      wait_cycles(500 + below(random_test, 300));
    end
    hub_auto = 1'b0;
    fill_ready_percent = 100;
    cmd_ready_percent = 100;
    wait_idle(8000);
    check_counters();
  endtask

  // test inputs that move in mission mode
  bit test_input_noise = 1'b0;

  always @(negedge clk_core) begin
    if (test_input_noise && !scan_mode) begin
      scan_trigger = chance(random_scan, 50);
      scan_domain = chance(random_scan, 50);
    end
  end

  // Capture: a trigger gives two edges to the selected domain and none to the
  // other. A promote that matches nothing and a fragment for a slot that is
  // not filling are held on their ports, so each edge of their domain
  // transfers one, and the error counters show the number of edges once
  // mission mode resumes.
  task automatic trigger_capture();
    @(posedge scan_clk);
    #0.5;
    scan_trigger = 1'b1;
    #20.0;
    scan_trigger = 1'b0;
    #20.0;
  endtask

  // In capture the register bus runs on scan_clk and clk_core gets two pulses
  // per trigger, so a counter read completes after a few triggers.
  task automatic capture_counter_read(int index, output logic [31:0] data);
    bit done;
    @(negedge scan_clk);
    ahb_hsel = 1'b1;
    ahb_haddr = ADDRESS_COUNTERS + 12'(index * 4);
    ahb_htrans = 2'b10;
    ahb_hwrite = 1'b0;
    @(negedge scan_clk);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    done = 1'b0;
    for (int trigger = 0; trigger < 6 && !done; trigger++) begin
      trigger_capture();
      @(negedge scan_clk);
      if (ahb_hreadyout === 1'b1) begin
        done = 1'b1;
        data = ahb_hrdata;
        if (ahb_hresp) bench_fail($sformatf("%s read in capture gets ERROR", counter_name(index)));
      end
    end
    if (!done) bench_fail($sformatf("%s read in capture not answered after six clk_core triggers", counter_name(index)));
  endtask

  task automatic capture_pulses(longint requests);
    logic [31:0] data;
    @(posedge clk_core);
    #(SETTLE);
    monitor_on = 1'b0;
    @(negedge scan_clk);
    #1.0;
    scan_en = 1'b0;
    scan_domain = 1'b0;
    scan_mode = 1'b1;
    #30.0;
    capture_counter_read(COUNT_REQUEST, data);
    if (longint'(data) != requests) bench_fail($sformatf("REQUESTS reads %0d in capture, expected %0d", data, requests));
    promote_id = 9'(make_id(7, 7, 3));
    promote_valid = 1'b1;
    frag_slot = 3'd0;
    frag_offset = 7'd9;
    frag_data = {8{32'hC0DE_0009}};
    frag_valid = 1'b1;
    #20.0;
    trigger_capture();
    scan_domain = 1'b1;
    #30.0;
    trigger_capture();
    promote_valid = 1'b0;
    frag_valid = 1'b0;
    #20.0;
    @(negedge scan_clk);
    #1.0;
    scan_mode = 1'b0;
    scan_domain = 1'b0;
    #30.0;
    @(posedge clk_core);
    #(SETTLE);
    monitor_on = 1'b1;
    wait_cycles(200);
  endtask

  // Shift: with scan_clk between its edges no output may move, however
  // clk_core and clk_fl run. The resets end just before shift starts, so the
  // ready flops change at the first edge that reaches their domains.
  task automatic shift_edges();
    real shift_start;
    @(posedge clk_core);
    #(SETTLE);
    monitor_on = 1'b0;
    core_rst_n = 1'b0;
    fl_rst_n = 1'b0;
    #25.0;
    @(negedge scan_clk);
    #0.3;
    core_rst_n = 1'b1;
    fl_rst_n = 1'b1;
    #0.2;
    scan_en = 1'b1;
    scan_mode = 1'b1;
    shift_start = $realtime;
    fork
      forever begin
        @(frag_ready or req_ready or promote_ready or cmd_valid or fill_valid or ahb_hreadyout or ahb_hresp);
        if ($realtime != last_scan_rise && $realtime != shift_start)
          bench_fail($sformatf("outputs change in shift %0.3f ns after the last scan_clk edge: frag_ready %0b req_ready %0b promote_ready %0b",
                               $realtime - last_scan_rise, frag_ready, req_ready, promote_ready));
      end
      begin
        repeat (4) @(posedge scan_clk);
        #1.0;
      end
    join_any
    disable fork;
    scan_en = 1'b0;
  endtask

  // In test mode a reset bypasses its synchronizer, so core_rst_n acts at the
  // first clk_core pulse of a capture. Through the synchronizer the ready
  // flops would see it only at the third.
  task automatic capture_reset();
    @(posedge clk_core);
    #(SETTLE);
    monitor_on = 1'b0;
    @(negedge scan_clk);
    #1.0;
    scan_en = 1'b0;
    scan_domain = 1'b0;
    scan_mode = 1'b1;
    #30.0;
    if (!req_ready || !promote_ready)
      bench_fail($sformatf("req_ready %0b and promote_ready %0b low in capture before core_rst_n", req_ready, promote_ready));
    core_rst_n = 1'b0;
    #20.0;
    trigger_capture();
    if (req_ready || promote_ready)
      bench_fail($sformatf("req_ready %0b and promote_ready %0b after two clk_core pulses of core_rst_n in capture", req_ready, promote_ready));
    core_rst_n = 1'b1;
    @(negedge scan_clk);
    scan_mode = 1'b0;
  endtask

  task automatic test_test_modes();
    longint counts_before [COUNTERS];
    longint after;
    longint expected;
    start_up();

    // mission traffic with the capture inputs moving and scan_clk running
    test_input_noise = 1'b1;
    traffic(24, 3, 5);
    wait_cycles(1500);
    hub_auto = 1'b0;
    wait_idle(6000);
    test_input_noise = 1'b0;
    scan_trigger = 1'b0;
    scan_domain = 1'b0;
    check_counters();

    for (int index = 0; index < COUNTERS; index++) read_counter(index, counts_before[index]);
    capture_pulses(counts_before[COUNT_REQUEST]);
    for (int index = 0; index < COUNTERS; index++) begin
      read_counter(index, after);
      expected = counts_before[index];
      if (index == COUNT_ERROR_PROMOTE || index == COUNT_FRAGMENT_DROP) expected += 2;
      if (after != expected)
        bench_fail($sformatf("%s moves from %0d to %0d over one capture in each domain, expected %0d",
                             counter_name(index), counts_before[index], after, expected));
    end
    model.promote_errors_sure += 2;
    model.count(COUNT_FRAGMENT_DROP);
    model.count(COUNT_FRAGMENT_DROP);
    check_counters();

    capture_reset();
    shift_edges();
  endtask

  // watchdog
  always @(posedge clk_core) begin
    if (core_cycle > run_limit && !finished) bench_fail("watchdog: run exceeds its cycle limit");
  end

  initial begin
    model = new();
    for (int id = 0; id < IDS; id++) begin
      hub_busy[id] = 1'b0;
      last_request_cycle[id] = -1;
    end
    for (int channel = 0; channel < CHANNELS; channel++) channel_accepted[channel] = 0;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    trace = $test$plusargs("trace");
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    seed_streams(seed);
    scan_clock_on = test_name == "test_modes";
    $display("test %s seed %0d period %0.4f ns entries per die %0d", test_name, seed, core_period, ENTRIES_PER_DIE);
    wait_cycles(10);
    monitor_on = 1'b1;
    run_test();
    bench_pass();
  end

endmodule
