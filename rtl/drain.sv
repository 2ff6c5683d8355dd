module drain
  import fs_pkg::*;
#(
  parameter int CREDITS = 4,
  parameter int START_HOLD = 40,
  parameter int EARLY_FRAGMENTS = 16,
  parameter int STAGED_LOW = 48,
  localparam int CREDIT_BITS = $clog2(CREDITS + 1)
) (
  input  logic                 clk,
  input  logic                 reset,

  input  logic [SLOTS-1:0]     slot_busy,
  input  logic [SLOTS-1:0]     slot_waiter,
  input  logic [SLOTS-1:0]     slot_complete,
  input  logic [SLOTS-1:0]     slot_received,
  input  logic [7:0]           slot_fragments [SLOTS],
  input  logic [ID_BITS-1:0]   slot_owner [SLOTS],
  input  logic [BEATS-1:0]     slot_arrival [SLOTS],
  input  logic [BEATS-1:0]     slot_sent [SLOTS],
  input  logic [7:0]           slot_sent_count [SLOTS],

  input  logic                 block_valid,
  input  logic [1:0]           block_pair,
  input  logic                 block_next_valid,
  input  logic [1:0]           block_next_pair,

  output logic [3:0]           read_valid,
  output logic [7:0]           read_row,
  input  logic [BEAT_BITS-1:0] read_data [4],

  output logic                 sent_valid,
  output logic [2:0]           sent_slot,
  output logic [6:0]           sent_offset,

  output logic                 beat_valid,
  output logic [BEAT_BITS-1:0] beat_data,
  output logic [2:0]           beat_slot,
  output logic [ID_BITS-1:0]   beat_id,
  output logic [6:0]           beat_offset,
  output logic                 beat_last,
  input  logic                 beat_taken
);

  logic [SLOTS-1:0] eligible;
  logic [SLOTS-1:0] finished;
  logic [SLOTS-1:0] send_early;
  logic [7:0]       staged [SLOTS];
  logic [10:0]      staged_total;
  logic             staged_low;
  logic [3:0]       candidate_found [SLOTS];
  logic [3:0]       candidate_valid [SLOTS];
  logic [4:0]       candidate_index [SLOTS][4];
  logic [SLOTS-1:0] slot_ready;
  logic [SLOTS-1:0] last_hold;
  logic [SLOTS-1:0] idle_hold;
  logic [3:0]       search_found [SLOTS];
  logic [3:0]       search_after [SLOTS];
  logic [31:0]      sent_row_hit;

  logic [2:0]       primary_slot;
  logic             primary_valid;
  logic [2:0]       backup_slot;
  logic             backup_valid;
  logic [3:0]       blocked_next;
  logic [SLOTS-1:0] spare_readable;
  logic [SLOTS-1:0] spare_waited;
  logic [SLOTS-1:0] spare_finished;
  logic [SLOTS-1:0] spare_choice;
  logic             spare_found;
  logic [2:0]       spare_next;
  logic [2:0]       spare_slot;
  logic             spare_valid;

  logic [3:0]       blocked;
  logic [3:0]       primary_usable;
  logic [3:0]       backup_usable;
  logic [3:0]       spare_usable;
  logic [3:0]       primary_behind;
  logic [3:0]       backup_behind;
  logic [3:0]       spare_behind;
  logic [3:0]       primary_preferred;
  logic [3:0]       backup_preferred;
  logic [3:0]       spare_preferred;
  logic             use_primary;
  logic             use_backup;
  logic [3:0]       lane_usable;
  logic [3:0]       lane_preferred;
  logic [5:0]       pair_picks [SLOTS][4];
  logic [3:0]       pair_behind [SLOTS];
  logic [3:0]       lane_after;
  logic             after_found;
  logic [1:0]       after_pair;
  logic             pick_found;
  logic [1:0]       pick_pair;
  logic [1:0]       last_pair;
  logic [1:0]       wrap_pair;
  logic [2:0]       pick_slot;
  logic [4:0]       pick_index;
  logic [CREDIT_BITS-1:0] credit;
  logic             issue;
  logic [5:0]       hold_count;
  logic             start_hold;

  logic             tag_valid [2];
  logic [2:0]       tag_slot [2];
  logic [1:0]       tag_pair [2];
  logic [4:0]       tag_row [2];
  logic [ID_BITS-1:0] tag_id [2];
  logic             tag_last [2];

  // Beat search, one candidate per slot and bank pair. A slot without a
  // waiter drains once its data-out has ended, which the fragment count
  // shows a cycle before the bitmap does, or earlier when sent early.
  assign finished = slot_complete | slot_received;
  assign eligible = slot_busy & (finished | slot_waiter | send_early);

  // Beats held in the banks, per slot and in total, registered in two
  // stages. A finished page counts its unsent beats, any other page its
  // arrived and unsent fragments. The total is an estimate, since a slot
  // kept across fl_rst_n can hold beats of an earlier data-out, and it only
  // decides when a page is sent early.
  always_ff @(posedge clk) begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (~slot_busy[slot]) begin
        staged[slot] <= '0;
      end else if (finished[slot]) begin
        staged[slot] <= 8'(BEATS) - slot_sent_count[slot];
      end else begin
        staged[slot] <= slot_fragments[slot] - slot_sent_count[slot];
      end
    end
  end

  always_ff @(posedge clk) begin
    staged_total <= ((11'(staged[0]) + 11'(staged[1])) + (11'(staged[2]) + 11'(staged[3]))) +
      ((11'(staged[4]) + 11'(staged[5])) + (11'(staged[6]) + 11'(staged[7])));
  end

  assign staged_low = staged_total < 11'(STAGED_LOW);

  // Early send. The finished pages are the drain's reserve for the cycles
  // in which the scatter holds the pair of every other beat, which with a
  // page's offsets grouped by pair lasts up to 64 cycles, so a page without
  // a waiter is held until finished. Once the banks hold fewer than 48
  // beats that reserve is gone, and the fill port would wait for the page
  // to complete. Such a page is then sent as its fragments arrive, from its
  // 16th on, until the slot is freed.
  always_ff @(posedge clk) begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (reset | ~slot_busy[slot]) begin
        send_early[slot] <= 1'b0;
      end else if ((slot_fragments[slot] >= 8'(EARLY_FRAGMENTS)) & staged_low) begin
        send_early[slot] <= 1'b1;
      end
    end
  end

  always_comb begin
    sent_row_hit = '0;
    sent_row_hit[sent_offset[6:2]] = 1'b1;
  end

  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot
    logic in_sent;
    logic issued_126;
    logic issued_127;
    logic issued_now;

    // The beat that will carry fill_last waits for the data-out's own 128
    // fragments, because after fl_rst_n a kept slot can hold every beat before
    // the re-read ends. The next pick is that beat once the count, the sent
    // register and this cycle's issue add up to 127.
    assign in_sent = sent_valid & (sent_slot == slot);
    assign issued_126 = in_sent ? (slot_sent_count[slot] == 8'(BEATS - 3)) : (slot_sent_count[slot] == 8'(BEATS - 2));
    assign issued_127 = in_sent ? (slot_sent_count[slot] == 8'(BEATS - 2)) : (slot_sent_count[slot] == 8'(BEATS - 1));
    assign issued_now = issue & (pick_slot == slot);
    assign last_hold[slot] = ~slot_received[slot] & (issued_now ? issued_126 : issued_127);
    assign idle_hold[slot] = ~slot_received[slot] & issued_127;

    for (genvar pair = 0; pair < 4; pair++) begin : g_pair
      logic [31:0] waiting;
      logic [31:0] waiting_after;
      logic [31:0] unsent;
      logic [31:0] candidate_row_hit;
      logic        found;
      logic [4:0]  index;
      logic        found_after;
      logic [4:0]  index_after;
      logic        issued_here;
      logic        picked_here;

      // the beat in the sent register is not yet in the bitmap
      assign issued_here = sent_valid & (sent_slot == slot) & (sent_offset[1:0] == pair);

      for (genvar row = 0; row < 32; row++) begin : g_row
        assign unsent[row] = slot_arrival[slot][row*4 + pair] & ~slot_sent[slot][row*4 + pair];
      end

      assign waiting = unsent & ~(sent_row_hit & {32{issued_here}});

      find_first #(.WIDTH(32)) u_search (
        .bits  (waiting),
        .found (found),
        .index (index)
      );

      // A second search leaves out the candidate row, and serves when that
      // row is read this cycle. The pick then selects between two finished
      // searches, so the pair can be read again in the next cycle.
      always_comb begin
        candidate_row_hit = '0;
        candidate_row_hit[candidate_index[slot][pair]] = 1'b1;
      end

      assign waiting_after = waiting & ~candidate_row_hit;

      find_first #(.WIDTH(32)) u_search_after (
        .bits  (waiting_after),
        .found (found_after),
        .index (index_after)
      );

      assign search_found[slot][pair] = found;
      assign search_after[slot][pair] = found_after;
      assign picked_here = issue & (pick_slot == slot) & (pick_pair == pair);
      assign candidate_found[slot][pair] = (picked_here ? found_after : found) & eligible[slot] & ~last_hold[slot];

      always_ff @(posedge clk) begin
        if (reset) begin
          candidate_valid[slot][pair] <= 1'b0;
        end else begin
          candidate_valid[slot][pair] <= candidate_found[slot][pair];
        end
      end

      always_ff @(posedge clk) begin
        candidate_index[slot][pair] <= picked_here ? index_after : index;
      end
    end

    // Beats picked in each pair while the slot is busy, as the sent bitmap
    // keeps them. The pairs with the fewest picks are read first, so that
    // the slot's last beats stay spread over the pairs and a pair that the
    // scatter takes for a few cycles does not stop the drain at the end of
    // a page.
    for (genvar pair = 0; pair < 4; pair++) begin : g_picks
      always_ff @(posedge clk) begin
        if (reset | ~slot_busy[slot]) begin
          pair_picks[slot][pair] <= '0;
        end else if (issue & (pick_slot == slot) & (pick_pair == pair)) begin
          pair_picks[slot][pair] <= pair_picks[slot][pair] + 6'd1;
        end
      end
    end

    // a pair picked in this cycle is not behind in the next
    always_ff @(posedge clk) begin
      for (int pair = 0; pair < 4; pair++) begin
        pair_behind[slot][pair] <= ~(issue & (pick_slot == slot) & (pick_pair == pair)) &
          (pair_picks[slot][pair] <= pair_picks[slot][0]) & (pair_picks[slot][pair] <= pair_picks[slot][1]) &
          (pair_picks[slot][pair] <= pair_picks[slot][2]) & (pair_picks[slot][pair] <= pair_picks[slot][3]);
      end
    end

    // slot has beats left after this cycle's issue
    always_ff @(posedge clk) begin
      if (reset) begin
        slot_ready[slot] <= 1'b0;
      end else begin
        slot_ready[slot] <= |candidate_found[slot];
      end
    end
  end

  // slot order: waited-on slots first, otherwise round robin staying on the current slot
  drain_order u_order (
    .clk           (clk),
    .reset         (reset),
    .slot_ready    (slot_ready),
    .slot_waiter   (slot_waiter),
    .slot_finished (finished),
    .primary_slot  (primary_slot),
    .primary_valid (primary_valid),
    .backup_slot   (backup_slot),
    .backup_valid  (backup_valid)
  );

  // Spare slot for the next cycle, used when neither the primary nor the
  // backup has a free pair. A slot that is not named now cannot be picked in
  // this cycle, so its next candidates are this cycle's search results, and
  // it qualifies with one of them outside the pair that the scatter takes
  // next. A named slot may lose one pair to this cycle's pick. It needs two,
  // or one that holds a second beat besides its candidate. The spare is
  // therefore readable whenever it is used.
  always_comb begin
    blocked_next = '0;
    blocked_next[block_next_pair] = block_next_valid;
  end

  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_spare
    logic [3:0] next_free;
    logic [3:0] next_kept;
    logic       named;
    logic       one_free;
    logic       two_free;

    assign next_free = search_found[slot] & {4{eligible[slot] & ~idle_hold[slot]}} & ~blocked_next;
    assign next_kept = search_after[slot] & {4{eligible[slot] & ~idle_hold[slot]}} & ~blocked_next;
    assign named = (primary_valid & (primary_slot == slot)) | (backup_valid & (backup_slot == slot)) |
      (spare_valid & (spare_slot == slot));
    assign one_free = |next_free;
    assign two_free = (next_free[0] & (next_free[1] | next_free[2] | next_free[3])) |
      (next_free[1] & (next_free[2] | next_free[3])) | (next_free[2] & next_free[3]);
    assign spare_readable[slot] = named ? (two_free | (|next_kept)) : one_free;
  end

  // waited-on slots first, then finished pages
  assign spare_waited = spare_readable & slot_waiter;
  assign spare_finished = spare_readable & finished;
  assign spare_choice = (|spare_waited) ? spare_waited : (|spare_finished) ? spare_finished : spare_readable;

  find_first #(.WIDTH(SLOTS)) u_spare (
    .bits  (spare_choice),
    .found (spare_found),
    .index (spare_next)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      spare_valid <= 1'b0;
    end else begin
      spare_valid <= spare_found;
    end
  end

  always_ff @(posedge clk) begin
    spare_slot <= spare_next;
  end

  // pick a pair that the scatter leaves free next cycle
  always_comb begin
    blocked = '0;
    blocked[block_pair] = block_valid;
  end

  // primary, else backup, else spare
  assign primary_usable = candidate_valid[primary_slot] & ~blocked & {4{primary_valid}};
  assign backup_usable = candidate_valid[backup_slot] & ~blocked & {4{backup_valid}};
  assign spare_usable = candidate_valid[spare_slot] & ~blocked & {4{spare_valid}};
  assign use_primary = |primary_usable;
  assign use_backup = |backup_usable;
  assign lane_usable = use_primary ? primary_usable : use_backup ? backup_usable : spare_usable;
  assign pick_slot = use_primary ? primary_slot : use_backup ? backup_slot : spare_slot;

  // pairs behind first, each slot's preference ahead of the slot choice
  assign primary_behind = primary_usable & pair_behind[primary_slot];
  assign backup_behind = backup_usable & pair_behind[backup_slot];
  assign spare_behind = spare_usable & pair_behind[spare_slot];
  assign primary_preferred = (|primary_behind) ? primary_behind : primary_usable;
  assign backup_preferred = (|backup_behind) ? backup_behind : backup_usable;
  assign spare_preferred = (|spare_behind) ? spare_behind : spare_usable;
  assign lane_preferred = use_primary ? primary_preferred : use_backup ? backup_preferred : spare_preferred;

  // then in turn after the last pair used
  assign lane_after = lane_preferred & (4'b1110 << last_pair);

  find_first #(.WIDTH(4)) u_pair_after (
    .bits  (lane_after),
    .found (after_found),
    .index (after_pair)
  );

  find_first #(.WIDTH(4)) u_pair_wrap (
    .bits  (lane_preferred),
    .found (),
    .index (wrap_pair)
  );

  assign pick_found = |lane_usable;

  assign pick_pair = after_found ? after_pair : wrap_pair;

  assign pick_index = use_primary ? candidate_index[primary_slot][pick_pair] :
                      use_backup ? candidate_index[backup_slot][pick_pair] : candidate_index[spare_slot][pick_pair];

  // Start hold. A page that finds the drain idle waits 40 cycles before its
  // first pick, so that the drain runs that far behind the fill. Scatter and
  // drain both move one beat per cycle, and a page sent as its beats arrive
  // would otherwise leave the drain only beats in the pair that the scatter
  // takes, for up to 32 cycles with a page's offsets grouped by pair.
  always_ff @(posedge clk) begin
    if (reset | ~|slot_ready) begin
      hold_count <= 6'(START_HOLD);
    end else if (hold_count != '0) begin
      hold_count <= hold_count - 6'd1;
    end
  end

  assign start_hold = hold_count != '0;
  assign issue = pick_found & (credit != '0) & ~start_hold;

  // bank read request
  for (genvar pair = 0; pair < 4; pair++) begin : g_read
    assign read_valid[pair] = issue & (pick_pair == pair);
  end

  assign read_row = {pick_slot, pick_index};

  // credits for the output buffer
  always_ff @(posedge clk) begin
    if (reset) begin
      credit <= CREDIT_BITS'(CREDITS);
    end else begin
      credit <= credit - CREDIT_BITS'(issue) + CREDIT_BITS'(beat_taken);
    end
  end

  // sent register, it sets the sent bit next cycle
  always_ff @(posedge clk) begin
    if (reset) begin
      sent_valid <= 1'b0;
    end else begin
      sent_valid <= issue;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      last_pair <= '0;
    end else if (issue) begin
      last_pair <= pick_pair;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      sent_slot <= pick_slot;
      sent_offset <= {pick_index, pick_pair};
    end
  end

  // beat tags alongside the bank read
  always_ff @(posedge clk) begin
    if (reset) begin
      tag_valid[0] <= 1'b0;
      tag_valid[1] <= 1'b0;
    end else begin
      tag_valid[0] <= sent_valid;
      tag_valid[1] <= tag_valid[0];
    end
  end

  always_ff @(posedge clk) begin
    if (sent_valid) begin
      tag_slot[0] <= sent_slot;
      tag_pair[0] <= sent_offset[1:0];
      tag_row[0] <= sent_offset[6:2];
      tag_id[0] <= slot_owner[sent_slot];
      tag_last[0] <= slot_sent_count[sent_slot] == 8'(BEATS - 1);
    end
    if (tag_valid[0]) begin
      tag_slot[1] <= tag_slot[0];
      tag_pair[1] <= tag_pair[0];
      tag_row[1] <= tag_row[0];
      tag_id[1] <= tag_id[0];
      tag_last[1] <= tag_last[0];
    end
  end

  // beat to the output buffer
  assign beat_valid = tag_valid[1];
  assign beat_data = read_data[tag_pair[1]];
  assign beat_slot = tag_slot[1];
  assign beat_id = tag_id[1];
  assign beat_offset = {tag_row[1], tag_pair[1]};
  assign beat_last = tag_last[1];

endmodule
