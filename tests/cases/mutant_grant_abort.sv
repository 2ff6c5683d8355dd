// Channel 3's scheduler as the command unit and the intake read it, with the
// inputs held to the rules that the rest of the block keeps. The state that
// both copies hold alike is compared too, and the invariants that hide the
// mutant's way, waiter and working stamp are asserted in each copy.
module scheduler_view
  import fs_pkg::*;
(
  input  logic                     clk,
  input  logic                     reset,
  input  logic                     abort,
  input  logic                     enable,
  input  logic [TIME_BITS-1:0]     read_time,
  input  logic                     entry_new_valid,
  input  logic [2:0]               entry_new_die,
  input  logic [WAY_BITS-1:0]      entry_new_way,
  input  logic                     entry_new_waiter,
  input  logic                     promote_valid,
  input  logic [2:0]               promote_die,
  input  logic [WAY_BITS-1:0]      promote_way,
  input  logic                     buffer_take,
  input  logic                     dataout_valid,
  input  logic [2:0]               dataout_die,
  input  logic                     read_sent_valid,
  input  logic [2:0]               read_sent_die,
  input  logic                     done_valid,
  input  logic [2:0]               done_die,
  input  logic [SLOTS-1:0]         slot_busy,
  input  logic [SLOTS-1:0]         slot_filling,
  input  logic [SLOTS*ID_BITS-1:0] slot_owner_bits,
  output logic [63:0]              entry_valid,
  output logic                     age_block,
  output logic                     buffer_valid,
  output logic [5:0]               buffer_seen,
  output logic [DIES-1:0]          die_ready,
  output logic [DIES*WAY_BITS-1:0] way_seen,
  output logic [DIES*WAY_BITS-1:0] way_seen_before,
  output logic [DIES-1:0]          waiter_seen,
  output logic [DIES-1:0]          waiter_taken,
  output logic [DIES*107-1:0]      die_shared,
  output logic [111:0]             channel_shared,
  output logic [65:0]              view_shared
);

  localparam int DIE_BITS = 107;

  logic [ID_BITS-1:0]  slot_owner [SLOTS];
  logic [2:0]          buffer_die;
  logic [WAY_BITS-1:0] buffer_way;
  logic                buffer_waiter;
  logic [WAY_BITS-1:0] die_way [DIES];
  logic [DIES-1:0]     die_waiter;

  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_owner
    assign slot_owner[slot] = slot_owner_bits[slot*ID_BITS +: ID_BITS];
  end

  channel_scheduler #(.CHANNEL(3)) u_scheduler (
    .clk              (clk),
    .reset            (reset),
    .abort            (abort),
    .enable           (enable),
    .read_time        (read_time),
    .entry_new_valid  (entry_new_valid),
    .entry_new_die    (entry_new_die),
    .entry_new_way    (entry_new_way),
    .entry_new_waiter (entry_new_waiter),
    .promote_valid    (promote_valid),
    .promote_die      (promote_die),
    .promote_way      (promote_way),
    .entry_valid      (entry_valid),
    .age_block        (age_block),
    .buffer_valid     (buffer_valid),
    .buffer_die       (buffer_die),
    .buffer_way       (buffer_way),
    .buffer_waiter    (buffer_waiter),
    .buffer_take      (buffer_take),
    .die_ready        (die_ready),
    .die_way          (die_way),
    .die_waiter       (die_waiter),
    .dataout_valid    (dataout_valid),
    .dataout_die      (dataout_die),
    .read_sent_valid  (read_sent_valid),
    .read_sent_die    (read_sent_die),
    .done_valid       (done_valid),
    .done_die         (done_die),
    .slot_busy        (slot_busy),
    .slot_filling     (slot_filling),
    .slot_owner       (slot_owner)
  );

  // channel buffer, read only with its valid
  assign buffer_seen = buffer_valid ? {buffer_die, buffer_way, buffer_waiter} : '0;

  // The command unit reads a die's way at select and, for the kept-slot
  // match, one cycle earlier. It reads the waiter at select and in the read
  // stage after a data-out.
  logic [WAY_BITS-1:0] way_last [DIES];
  logic [DIES-1:0]     dataout_last;

  always_ff @(posedge clk) begin
    for (int die = 0; die < DIES; die++) begin
      way_last[die] <= die_way[die];
      dataout_last[die] <= !reset && dataout_valid && dataout_die == die;
    end
  end

  // rules of the rest of the block
  // A page-done names a die whose data-out is open. No fragment is written
  // after the first cycle of an abort, and the slot table reports a finished
  // page within a few cycles, well inside the 8 cycles of fl_rst_n, so a
  // data-out cut off by an abort can report only before the abort ends.
  logic [DIES-1:0] report_due;
  logic [2:0]      abort_history;
  logic            abort_recent;

  always_ff @(posedge clk) begin
    abort_history <= {abort_history[1:0], abort};
    for (int die = 0; die < DIES; die++) begin
      if (reset)
        report_due[die] <= 1'b0;
      else if (dataout_valid && dataout_die == die)
        report_due[die] <= 1'b1;
      else if ((done_valid && done_die == die) || (abort_history[0] && !abort))
        report_due[die] <= 1'b0;
    end
  end

  // The restart hold keeps enable low from the second cycle of an abort to
  // the third cycle after it, even with READ_TIME and QUIET_TIME at 0.
  assign abort_recent = |abort_history;

  // at most four entries stamped while age_block is high
  logic [2:0] late_entries;

  always_ff @(posedge clk) begin
    if (reset || !age_block)
      late_entries <= '0;
    else if (entry_new_valid)
      late_entries <= late_entries + 1'b1;
  end

  always_comb begin
    if (!reset && done_valid)
      assume (report_due[done_die]);
    if (!reset && dataout_valid)
      assume (die_ready[dataout_die] && !abort);
    if (!reset && entry_new_valid)
      assume (!entry_valid[{entry_new_die, 1'b0, entry_new_way}]);
    if (!reset && entry_new_valid && age_block)
      assume (late_entries < 3'd4);
    if (!reset && abort_recent)
      assume (!enable);
  end

  // state both copies hold alike
  logic [DIES-1:0] die_idle;
  logic [DIES-1:0] die_idle_last;

  always_ff @(posedge clk) begin
    die_idle_last <= die_idle;
  end

  assign channel_shared = {u_scheduler.arrival_count,
                           u_scheduler.u_select.plain_valid,
                           u_scheduler.u_select.plain_way,
                           u_scheduler.u_select.plain_before,
                           u_scheduler.u_select.urgent_valid,
                           u_scheduler.u_select.urgent_way,
                           u_scheduler.u_select.urgent_before};

  logic [ENTRIES_PER_DIE-1:0] candidate_last [DIES];

  assign view_shared = {report_due, abort_history, late_entries, dataout_last, die_idle_last,
                        candidate_last[0], candidate_last[1], candidate_last[2], candidate_last[3],
                        candidate_last[4], candidate_last[5], candidate_last[6], candidate_last[7]};

  for (genvar die = 0; die < DIES; die++) begin : g_die
    logic [2:0]                 state;
    logic [ENTRIES_PER_DIE-1:0] valid;
    logic [ENTRIES_PER_DIE-1:0] issued;
    logic [ENTRIES_PER_DIE-1:0] candidate;
    logic [STAMP_BITS-1:0]      stamp [ENTRIES_PER_DIE];
    logic [STAMP_BITS-1:0]      distance [ENTRIES_PER_DIE];
    logic [5:0]                 age_order;
    logic [WAY_BITS-1:0]        way;
    logic                       working_valid;
    logic [STAMP_BITS-1:0]      working_stamp;
    logic                       oldest_valid;
    logic [STAMP_BITS-1:0]      oldest_stamp;
    logic [STAMP_BITS-1:0]      arrival;
    logic [STAMP_BITS-1:0]      arrival_next;
    logic                       busy;

    assign state = u_scheduler.g_die[die].u_state.state;
    assign valid = u_scheduler.g_die[die].u_queue.valid;
    assign issued = u_scheduler.g_die[die].u_queue.issued;
    assign age_order = u_scheduler.g_die[die].u_queue.age_order;
    assign way = u_scheduler.g_die[die].u_state.way;
    assign working_valid = u_scheduler.g_die[die].u_queue.working_valid;
    assign working_stamp = u_scheduler.g_die[die].u_queue.working_stamp;
    assign oldest_valid = u_scheduler.g_die[die].u_queue.oldest_valid;
    assign oldest_stamp = u_scheduler.g_die[die].u_queue.oldest_stamp;
    assign arrival = u_scheduler.arrival_count;
    assign arrival_next = u_scheduler.arrival_count_next;
    assign candidate = valid & ~issued;
    assign die_idle[die] = state == 3'd0;
    assign busy = !die_idle[die] || !die_idle_last[die];

    for (genvar entry = 0; entry < ENTRIES_PER_DIE; entry++) begin : g_entry
      assign stamp[entry] = u_scheduler.g_die[die].u_queue.stamp[entry];
      assign distance[entry] = arrival - stamp[entry];
    end

    always_ff @(posedge clk) begin
      candidate_last[die] <= candidate;
    end

    // consumers
    assign way_seen[die*WAY_BITS +: WAY_BITS] = die_ready[die] ? die_way[die] : '0;
    assign way_seen_before[die*WAY_BITS +: WAY_BITS] = die_ready[die] ? way_last[die] : '0;
    assign waiter_seen[die] = die_ready[die] && die_waiter[die];
    assign waiter_taken[die] = dataout_last[die] && die_waiter[die];

    // The way and the waiter flag differ only at an idle die, and the
    // working stamp only at a die idle for two cycles.
    assign die_shared[die*DIE_BITS +: DIE_BITS] = {
      state,
      u_scheduler.g_die[die].u_state.timer,
      valid,
      u_scheduler.g_die[die].u_queue.waiter,
      issued,
      u_scheduler.g_die[die].u_queue.stamp,
      age_order,
      oldest_valid,
      u_scheduler.g_die[die].u_queue.oldest_way,
      oldest_stamp,
      u_scheduler.g_die[die].u_queue.waited_valid,
      u_scheduler.g_die[die].u_queue.waited_way,
      u_scheduler.g_die[die].u_queue.waited_stamp,
      u_scheduler.slot_owned[die],
      (!die_idle[die] || report_due[die]) ? way : {WAY_BITS{1'b0}},
      !die_idle[die] && die_waiter[die],
      busy ? {working_valid, working_stamp} : 9'd0};

    // invariants of one copy
    always_comb begin
      if (!reset) begin
        assert (state <= 3'd4);
        assert (die_idle[die] ? issued == '0 : issued == ENTRIES_PER_DIE'(1) << way);
        assert (die_idle[die] || working_valid);
        assert (!working_valid || (valid[way] && working_stamp == stamp[way]));
        assert (!report_due[die] || state == 3'd4 || (die_idle[die] && abort_history[0]));
        assert (!(die_idle[die] && !abort_recent && u_scheduler.u_select.plain_valid[die])
                || valid[u_scheduler.u_select.plain_way[die]]);
        assert (!(die_idle[die] && !abort_recent && u_scheduler.u_select.urgent_valid[die])
                || valid[u_scheduler.u_select.urgent_way[die]]);
        assert (!oldest_valid || candidate_last[die][u_scheduler.g_die[die].u_queue.oldest_way]);
        assert (!u_scheduler.g_die[die].u_queue.waited_valid
                || candidate_last[die][u_scheduler.g_die[die].u_queue.waited_way]);
        for (int entry = 0; entry < ENTRIES_PER_DIE; entry++) begin
          // the age window of the guard
          if (valid[entry])
            assert (distance[entry] != '0
                    && distance[entry] <= 8'd123 + (age_block ? 8'd1 + 8'(late_entries) : 8'd0));
          if (valid[entry] && candidate_last[die][entry])
            assert (oldest_valid && STAMP_BITS'(arrival - oldest_stamp) >= distance[entry]);
          if (valid[entry] && STAMP_BITS'(arrival_next - stamp[entry]) >= STAMP_BITS'(AGE_GUARD))
            assert (u_scheduler.block_next);
        end
        for (int first = 0; first < ENTRIES_PER_DIE; first++) begin
          for (int second = first + 1; second < ENTRIES_PER_DIE; second++) begin
            if (valid[first] && valid[second])
              assert (age_order[first * ENTRIES_PER_DIE - first * (first + 1) / 2 + second - first - 1]
                      ? distance[first] > distance[second] : distance[second] > distance[first]);
          end
        end
        if (die_idle[die] && die_idle_last[die] && working_valid
            && STAMP_BITS'(arrival_next - working_stamp) >= STAMP_BITS'(AGE_GUARD))
          assert (oldest_valid && STAMP_BITS'(arrival_next - oldest_stamp) >= STAMP_BITS'(AGE_GUARD));
      end
    end
  end

  always_comb begin
    if (!reset)
      assert (late_entries <= 3'd4);
  end

endmodule
