module drain_order
  import fs_pkg::*;
(
  input  logic             clk,
  input  logic             reset,
  input  logic [SLOTS-1:0] slot_ready,
  input  logic [SLOTS-1:0] slot_waiter,
  input  logic [SLOTS-1:0] slot_finished,
  output logic [2:0]       primary_slot,
  output logic             primary_valid,
  output logic [2:0]       backup_slot,
  output logic             backup_valid
);

  logic [SLOTS-1:0] waited_ready;
  logic [SLOTS-1:0] finished_ready;
  logic [SLOTS-1:0] other_finished;
  logic [SLOTS-1:0] other_ready;
  logic [SLOTS-1:0] other_waited;
  logic [SLOTS-1:0] primary_choice;
  logic [SLOTS-1:0] primary_from;
  logic [SLOTS-1:0] backup_choice;
  logic [SLOTS-1:0] backup_from;
  logic             primary_wrap_found;
  logic [2:0]       primary_wrap_slot;
  logic             primary_from_found;
  logic [2:0]       primary_from_slot;
  logic             backup_wrap_found;
  logic [2:0]       backup_wrap_slot;
  logic             backup_from_found;
  logic [2:0]       backup_from_slot;
  logic [2:0]       primary_next;

  assign waited_ready = slot_ready & slot_waiter;
  assign finished_ready = slot_ready & slot_finished;

  // primary: from the current slot onwards, waited-on slots first, then
  // finished pages
  assign primary_choice = (|waited_ready) ? waited_ready : (|finished_ready) ? finished_ready : slot_ready;
  assign primary_from = primary_choice & ({SLOTS{1'b1}} << primary_slot);

  find_first #(.WIDTH(SLOTS)) u_primary_from (
    .bits  (primary_from),
    .found (primary_from_found),
    .index (primary_from_slot)
  );

  find_first #(.WIDTH(SLOTS)) u_primary_wrap (
    .bits  (primary_choice),
    .found (primary_wrap_found),
    .index (primary_wrap_slot)
  );

  assign primary_next = primary_from_found ? primary_from_slot : primary_wrap_slot;

  // backup: the next ready slot after the new primary, in the same order
  always_comb begin
    other_ready = slot_ready;
    other_ready[primary_next] = 1'b0;
  end

  assign other_waited = other_ready & slot_waiter;
  assign other_finished = other_ready & slot_finished;
  assign backup_choice = (|other_waited) ? other_waited : (|other_finished) ? other_finished : other_ready;

  assign backup_from = backup_choice & ({SLOTS{1'b1}} << primary_next);

  find_first #(.WIDTH(SLOTS)) u_backup_from (
    .bits  (backup_from),
    .found (backup_from_found),
    .index (backup_from_slot)
  );

  find_first #(.WIDTH(SLOTS)) u_backup_wrap (
    .bits  (backup_choice),
    .found (backup_wrap_found),
    .index (backup_wrap_slot)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      primary_slot <= '0;
      primary_valid <= 1'b0;
      backup_slot <= '0;
      backup_valid <= 1'b0;
    end else begin
      primary_valid <= primary_wrap_found;
      if (primary_from_found) begin
        primary_slot <= primary_from_slot;
      end else if (primary_wrap_found) begin
        primary_slot <= primary_wrap_slot;
      end
      backup_valid <= backup_wrap_found;
      backup_slot <= backup_from_found ? backup_from_slot : backup_wrap_slot;
    end
  end

endmodule
