module die_queue
  import fs_pkg::*;
(
  input  logic                       clk,
  input  logic                       reset,
  input  logic                       abort,

  input  logic [STAMP_BITS-1:0]      arrival_stamp,
  input  logic                       new_valid,
  input  logic [WAY_BITS-1:0]        new_way,
  input  logic                       new_waiter,
  input  logic                       promote_valid,
  input  logic [WAY_BITS-1:0]        promote_way,
  input  logic                       grant,
  input  logic [WAY_BITS-1:0]        grant_way,
  input  logic                       done,
  input  logic [WAY_BITS-1:0]        done_way,
  input  logic [ENTRIES_PER_DIE-1:0] slot_owned,

  output logic [ENTRIES_PER_DIE-1:0] valid,
  output logic [ENTRIES_PER_DIE-1:0] waiter,

  output logic                       oldest_valid,
  output logic [WAY_BITS-1:0]        oldest_way,
  output logic [STAMP_BITS-1:0]      oldest_stamp,
  output logic                       waited_valid,
  output logic [WAY_BITS-1:0]        waited_way,
  output logic [STAMP_BITS-1:0]      waited_stamp,
  output logic                       working_valid,
  output logic [STAMP_BITS-1:0]      working_stamp
);

  localparam int PAIRS = ENTRIES_PER_DIE * (ENTRIES_PER_DIE - 1) / 2;

  // index of the age bit of ways first < second
  function automatic int pair_index(int first, int second);
    return first * ENTRIES_PER_DIE - first * (first + 1) / 2 + second - first - 1;
  endfunction

  logic [ENTRIES_PER_DIE-1:0] issued;
  logic [ENTRIES_PER_DIE-1:0][STAMP_BITS-1:0] stamp;
  logic [PAIRS-1:0]           age_order;

  // ahead[way][other]: way arrived before other
  logic [ENTRIES_PER_DIE-1:0] ahead [ENTRIES_PER_DIE];

  for (genvar way = 0; way < ENTRIES_PER_DIE; way++) begin : g_row
    for (genvar other = 0; other < ENTRIES_PER_DIE; other++) begin : g_column
      if (way < other) begin : g_upper
        assign ahead[way][other] = age_order[pair_index(way, other)];
      end else if (way > other) begin : g_lower
        assign ahead[way][other] = !age_order[pair_index(other, way)];
      end else begin : g_self
        assign ahead[way][other] = 1'b1;
      end
    end
  end

  // entry flags
  always_ff @(posedge clk) begin
    if (reset) begin
      valid <= '0;
      waiter <= '0;
      issued <= '0;
    end else begin
      for (int way = 0; way < ENTRIES_PER_DIE; way++) begin
        if (new_valid && new_way == WAY_BITS'(way)) begin
          valid[way] <= 1'b1;
          waiter[way] <= new_waiter || (promote_valid && promote_way == WAY_BITS'(way));
        end else if (done && done_way == WAY_BITS'(way)) begin
          valid[way] <= 1'b0;
          waiter[way] <= 1'b0;
        end else if (promote_valid && promote_way == WAY_BITS'(way) && valid[way]) begin
          waiter[way] <= 1'b1;
        end

        if (abort || (done && done_way == WAY_BITS'(way)))
          issued[way] <= 1'b0;
        else if (grant && grant_way == WAY_BITS'(way))
          issued[way] <= 1'b1;
      end
    end
  end

  // A new entry is younger than every other way. Bits of ways that are not
  // valid are left stale, since candidates mask them.
  always_ff @(posedge clk) begin
    for (int way = 0; way < ENTRIES_PER_DIE; way++) begin
      if (new_valid && new_way == WAY_BITS'(way)) begin
        stamp[way] <= arrival_stamp;
        for (int other = 0; other < ENTRIES_PER_DIE; other++) begin
          if (other < way)
            age_order[pair_index(other, way)] <= 1'b1;
          else if (other > way)
            age_order[pair_index(way, other)] <= 1'b0;
        end
      end
    end
  end

  // oldest candidates
  logic [ENTRIES_PER_DIE-1:0] candidate;
  logic [ENTRIES_PER_DIE-1:0] waited;
  logic [ENTRIES_PER_DIE-1:0] oldest_pick;
  logic [ENTRIES_PER_DIE-1:0] waited_pick;

  assign candidate = valid & ~issued;
  assign waited = candidate & waiter;

  always_comb begin
    for (int way = 0; way < ENTRIES_PER_DIE; way++) begin
      oldest_pick[way] = candidate[way];
      waited_pick[way] = waited[way];
      for (int other = 0; other < ENTRIES_PER_DIE; other++) begin
        if (other != way) begin
          if (candidate[other] && !ahead[way][other])
            oldest_pick[way] = 1'b0;
          if (waited[other] && !ahead[way][other])
            waited_pick[way] = 1'b0;
        end
      end
    end
  end

  // After fl_rst_n an entry that still owns a kept slot goes first in both
  // classes, or the die could take another entry that then waits for a slot
  // forever. The stamps stay those of the oldest entries, which keeps the
  // die's place in the channel and the age guard exact.
  logic [ENTRIES_PER_DIE-1:0] owning;
  logic                       owning_found;
  logic [WAY_BITS-1:0]        owning_way;

  assign owning = candidate & slot_owned;

  find_first #(.WIDTH(ENTRIES_PER_DIE)) u_owning (
    .bits  (owning),
    .found (owning_found),
    .index (owning_way)
  );

  logic [WAY_BITS-1:0]   oldest_way_next;
  logic [STAMP_BITS-1:0] oldest_stamp_next;
  logic [WAY_BITS-1:0]   waited_way_next;
  logic [STAMP_BITS-1:0] waited_stamp_next;

  always_comb begin
    oldest_way_next = '0;
    oldest_stamp_next = '0;
    waited_way_next = '0;
    waited_stamp_next = '0;
    for (int way = 0; way < ENTRIES_PER_DIE; way++) begin
      if (oldest_pick[way]) begin
        oldest_way_next |= WAY_BITS'(way);
        oldest_stamp_next |= stamp[way];
      end
      if (waited_pick[way]) begin
        waited_way_next |= WAY_BITS'(way);
        waited_stamp_next |= stamp[way];
      end
    end
    if (owning_found) begin
      oldest_way_next = owning_way;
      waited_way_next = owning_way;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      oldest_valid <= 1'b0;
      waited_valid <= 1'b0;
    end else begin
      oldest_valid <= |candidate;
      waited_valid <= |waited;
    end
    oldest_way <= oldest_way_next;
    oldest_stamp <= oldest_stamp_next;
    waited_way <= waited_way_next;
    waited_stamp <= waited_stamp_next;
  end

  // The oldest live entry is the oldest candidate or the entry in work. The
  // latter stays counted through an abort until its candidate copy is
  // registered, so the age guard never lapses.
  always_ff @(posedge clk) begin
    if (reset)
      working_valid <= 1'b0;
    else if (grant)
      working_valid <= 1'b1;
    else if (done)
      working_valid <= 1'b0;
    if (grant)
      working_stamp <= stamp[grant_way];
  end

endmodule
