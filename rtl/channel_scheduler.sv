module channel_scheduler
  import fs_pkg::*;
#(
  parameter int CHANNEL = 0
)
(
  input  logic                 clk,
  input  logic                 reset,
  input  logic                 abort,
  input  logic                 enable,
  input  logic [TIME_BITS-1:0] read_time,

  input  logic                 entry_new_valid,
  input  logic [2:0]           entry_new_die,
  input  logic [WAY_BITS-1:0]  entry_new_way,
  input  logic                 entry_new_waiter,
  input  logic                 promote_valid,
  input  logic [2:0]           promote_die,
  input  logic [WAY_BITS-1:0]  promote_way,
  output logic [63:0]          entry_valid,
  output logic                 age_block,

  output logic                 buffer_valid,
  output logic [2:0]           buffer_die,
  output logic [WAY_BITS-1:0]  buffer_way,
  output logic                 buffer_waiter,
  input  logic                 buffer_take,

  output logic [DIES-1:0]      die_ready,
  output logic [WAY_BITS-1:0]  die_way [DIES],
  output logic [DIES-1:0]      die_waiter,
  input  logic                 dataout_valid,
  input  logic [2:0]           dataout_die,
  input  logic                 read_sent_valid,
  input  logic [2:0]           read_sent_die,
  input  logic                 done_valid,
  input  logic [2:0]           done_die,

  input  logic [SLOTS-1:0]     slot_busy,
  input  logic [SLOTS-1:0]     slot_filling,
  input  logic [ID_BITS-1:0]   slot_owner [SLOTS]
);

  // arrival counter
  logic [STAMP_BITS-1:0] arrival_count;
  logic [STAMP_BITS-1:0] arrival_count_next;

  assign arrival_count_next = arrival_count + STAMP_BITS'(entry_new_valid);

  always_ff @(posedge clk) begin
    if (reset)
      arrival_count <= '0;
    else
      arrival_count <= arrival_count_next;
  end

  // entries owning a slot kept through fl_rst_n, registered ahead of candidate 1
  logic [ENTRIES_PER_DIE-1:0] slot_owned      [DIES];
  logic [ENTRIES_PER_DIE-1:0] slot_owned_next [DIES];

  always_comb begin
    for (int die = 0; die < DIES; die++) begin
      for (int way = 0; way < ENTRIES_PER_DIE; way++) begin
        slot_owned_next[die][way] = 1'b0;
        for (int slot = 0; slot < SLOTS; slot++) begin
          if (slot_busy[slot] && !slot_filling[slot]
              && slot_owner[slot] == {3'(CHANNEL), 3'(die), 3'(way)})
            slot_owned_next[die][way] = 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int die = 0; die < DIES; die++) begin
      if (reset)
        slot_owned[die] <= '0;
      else
        slot_owned[die] <= slot_owned_next[die];
    end
  end

  // dies
  logic [ENTRIES_PER_DIE-1:0] queue_valid  [DIES];
  logic [ENTRIES_PER_DIE-1:0] queue_waiter [DIES];
  logic [DIES-1:0]            oldest_valid;
  logic [WAY_BITS-1:0]        oldest_way   [DIES];
  logic [STAMP_BITS-1:0]      oldest_stamp [DIES];
  logic [DIES-1:0]            waited_valid;
  logic [WAY_BITS-1:0]        waited_way   [DIES];
  logic [STAMP_BITS-1:0]      waited_stamp [DIES];
  logic [DIES-1:0]            working_valid;
  logic [STAMP_BITS-1:0]      working_stamp [DIES];
  logic [DIES-1:0]            die_idle;
  logic [DIES-1:0]            grant;
  logic [WAY_BITS-1:0]        grant_way    [DIES];

  for (genvar die = 0; die < DIES; die++) begin : g_die
    die_queue u_queue (
      .clk           (clk),
      .reset         (reset),
      .abort         (abort),
      .arrival_stamp (arrival_count),
      .new_valid     (entry_new_valid && entry_new_die == die),
      .new_way       (entry_new_way),
      .new_waiter    (entry_new_waiter),
      .promote_valid (promote_valid && promote_die == die),
      .promote_way   (promote_way),
      .grant         (grant[die]),
      .grant_way     (grant_way[die]),
      .done          (done_valid && done_die == die),
      .done_way      (die_way[die]),
      .slot_owned    (slot_owned[die]),
      .valid         (queue_valid[die]),
      .waiter        (queue_waiter[die]),
      .oldest_valid  (oldest_valid[die]),
      .oldest_way    (oldest_way[die]),
      .oldest_stamp  (oldest_stamp[die]),
      .waited_valid  (waited_valid[die]),
      .waited_way    (waited_way[die]),
      .waited_stamp  (waited_stamp[die]),
      .working_valid (working_valid[die]),
      .working_stamp (working_stamp[die])
    );

    die_state u_state (
      .clk           (clk),
      .reset         (reset),
      .abort         (abort),
      .read_time     (read_time),
      .grant         (grant[die]),
      .grant_way     (grant_way[die]),
      .entry_waiter  (queue_waiter[die]),
      .promote_valid (promote_valid && promote_die == die),
      .promote_way   (promote_way),
      .read_sent     (read_sent_valid && read_sent_die == die),
      .dataout       (dataout_valid && dataout_die == die),
      .done          (done_valid && done_die == die),
      .idle          (die_idle[die]),
      .ready         (die_ready[die]),
      .way           (die_way[die]),
      .waiter        (die_waiter[die])
    );

    for (genvar way = 0; way < 8; way++) begin : g_way
      if (way < ENTRIES_PER_DIE) begin : g_used
        assign entry_valid[die * 8 + way] = queue_valid[die][way];
      end else begin : g_unused
        assign entry_valid[die * 8 + way] = 1'b0;
      end
    end
  end

  // pick
  channel_select u_select (
    .clk          (clk),
    .reset        (reset),
    .abort        (abort),
    .enable       (enable),
    .buffer_free  (!buffer_valid || buffer_take),
    .idle         (die_idle),
    .oldest_valid (oldest_valid),
    .oldest_way   (oldest_way),
    .oldest_stamp (oldest_stamp),
    .waited_valid (waited_valid),
    .waited_way   (waited_way),
    .waited_stamp (waited_stamp),
    .grant        (grant),
    .grant_way    (grant_way)
  );

  // channel buffer
  logic                granted;
  logic [2:0]          granted_die;
  logic [WAY_BITS-1:0] granted_way;
  logic                granted_waiter;

  always_comb begin
    granted = |grant;
    granted_die = '0;
    granted_way = '0;
    granted_waiter = 1'b0;
    for (int die = 0; die < DIES; die++) begin
      if (grant[die]) begin
        granted_die |= 3'(die);
        granted_way |= grant_way[die];
        granted_waiter |= queue_waiter[die][grant_way[die]];
      end
    end
    if (promote_valid && promote_die == granted_die && promote_way == granted_way)
      granted_waiter = granted;
  end

  always_ff @(posedge clk) begin
    if (reset || abort) begin
      buffer_valid <= 1'b0;
      buffer_waiter <= 1'b0;
    end else if (granted) begin
      buffer_valid <= 1'b1;
      buffer_waiter <= granted_waiter;
    end else begin
      if (buffer_take)
        buffer_valid <= 1'b0;
      if (promote_valid && promote_die == buffer_die && promote_way == buffer_way)
        buffer_waiter <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      buffer_die <= '0;
      buffer_way <= '0;
    end else if (granted) begin
      buffer_die <= granted_die;
      buffer_way <= granted_way;
    end
  end

  // Guard on the stamp window, taken from the counter after this cycle's
  // arrival so that the ready flop and the request path fit below 128.
  logic block_next;

  always_comb begin
    block_next = 1'b0;
    for (int die = 0; die < DIES; die++) begin
      if (oldest_valid[die] && STAMP_BITS'(arrival_count_next - oldest_stamp[die]) >= STAMP_BITS'(AGE_GUARD))
        block_next = 1'b1;
      if (working_valid[die] && STAMP_BITS'(arrival_count_next - working_stamp[die]) >= STAMP_BITS'(AGE_GUARD))
        block_next = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset)
      age_block <= 1'b0;
    else
      age_block <= block_next;
  end

endmodule
