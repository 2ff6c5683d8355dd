module staging
  import fs_pkg::*;
(
  input  logic                 clk,
  input  logic                 reset,
  input  logic                 abort,
  input  logic                 drop,

  input  logic                 in_valid,
  input  logic [BEAT_BITS-1:0] in_data,
  input  logic [2:0]           in_slot,
  input  logic [6:0]           in_offset,
  output logic                 fragment_seen,

  input  logic                 slot_take_valid,
  input  logic [2:0]           slot_take_slot,
  input  logic [ID_BITS-1:0]   slot_take_id,
  input  logic                 slot_take_waiter,
  input  logic                 promote_valid,
  input  logic [ID_BITS-1:0]   promote_id,

  output logic [SLOTS-1:0]     slot_busy,
  output logic [SLOTS-1:0]     slot_filling,
  output logic [ID_BITS-1:0]   slot_owner [SLOTS],
  output logic                 slot_done_valid,
  output logic [ID_BITS-1:0]   slot_done_id,

  output logic                 fill_valid,
  input  logic                 fill_ready,
  output logic [BEAT_BITS-1:0] fill_data,
  output logic [ID_BITS-1:0]   fill_id,
  output logic [6:0]           fill_offset,
  output logic                 fill_last,

  output logic                 count_fill_beat,
  output logic                 count_fragment_drop
);

  // every beat issued by the drain has a place in the skid buffer, which is
  // as deep as the issue-to-output latency so that one beat per cycle is sustained
  localparam int SKID_DEPTH = 4;

  logic [SLOTS-1:0]     slot_waiter;
  logic [SLOTS-1:0]     slot_complete;
  logic [SLOTS-1:0]     slot_received;
  logic [7:0]           slot_fragments [SLOTS];
  logic [BEATS-1:0]     slot_arrival [SLOTS];
  logic [BEATS-1:0]     slot_sent [SLOTS];
  logic [7:0]           slot_sent_count [SLOTS];

  logic                 arrival_valid;
  logic [2:0]           arrival_slot;
  logic [6:0]           arrival_offset;
  logic [3:0]           write_valid;
  logic [7:0]           write_row;
  logic [BEAT_BITS-1:0] write_data;
  logic                 block_valid;
  logic [1:0]           block_pair;
  logic                 block_next_valid;
  logic [1:0]           block_next_pair;

  logic [3:0]           read_valid;
  logic [7:0]           read_row;
  logic [BEAT_BITS-1:0] read_data [4];
  logic                 sent_valid;
  logic [2:0]           sent_slot;
  logic [6:0]           sent_offset;

  logic                 beat_valid;
  logic [BEAT_BITS-1:0] beat_data;
  logic [2:0]           beat_slot;
  logic [ID_BITS-1:0]   beat_id;
  logic [6:0]           beat_offset;
  logic                 beat_last;
  logic                 beat_taken;
  logic                 free_valid;
  logic [2:0]           free_slot;

  slot_table u_slots (
    .clk             (clk),
    .reset           (reset),
    .abort           (abort),
    .take_valid      (slot_take_valid),
    .take_slot       (slot_take_slot),
    .take_id         (slot_take_id),
    .take_waiter     (slot_take_waiter),
    .promote_valid   (promote_valid),
    .promote_id      (promote_id),
    .arrival_valid   (arrival_valid),
    .arrival_slot    (arrival_slot),
    .arrival_offset  (arrival_offset),
    .sent_valid      (sent_valid),
    .sent_slot       (sent_slot),
    .sent_offset     (sent_offset),
    .free_valid      (free_valid),
    .free_slot       (free_slot),
    .slot_busy       (slot_busy),
    .slot_filling    (slot_filling),
    .slot_waiter     (slot_waiter),
    .slot_complete   (slot_complete),
    .slot_received   (slot_received),
    .slot_fragments  (slot_fragments),
    .slot_owner      (slot_owner),
    .slot_arrival    (slot_arrival),
    .slot_sent       (slot_sent),
    .slot_sent_count (slot_sent_count),
    .done_valid      (slot_done_valid),
    .done_id         (slot_done_id)
  );

  scatter u_scatter (
    .clk                 (clk),
    .reset               (reset),
    .drop                (drop),
    .in_valid            (in_valid),
    .in_data             (in_data),
    .in_slot             (in_slot),
    .in_offset           (in_offset),
    .slot_filling        (slot_filling),
    .slot_received       (slot_received),
    .fragment_seen       (fragment_seen),
    .count_fragment_drop (count_fragment_drop),
    .arrival_valid       (arrival_valid),
    .arrival_slot        (arrival_slot),
    .arrival_offset      (arrival_offset),
    .write_valid         (write_valid),
    .write_row           (write_row),
    .write_data          (write_data),
    .block_valid         (block_valid),
    .block_pair          (block_pair),
    .block_next_valid    (block_next_valid),
    .block_next_pair     (block_next_pair)
  );

  // bank pair n holds the beats with offset[1:0] == n
  for (genvar pair = 0; pair < 4; pair++) begin : g_bank
    stage_bank u_bank (
      .clk         (clk),
      .reset       (reset),
      .write_valid (write_valid[pair]),
      .write_row   (write_row),
      .write_data  (write_data),
      .read_valid  (read_valid[pair]),
      .read_row    (read_row),
      .read_data   (read_data[pair])
    );
  end

  drain #(.CREDITS(SKID_DEPTH)) u_drain (
    .clk              (clk),
    .reset            (reset),
    .slot_busy        (slot_busy),
    .slot_waiter      (slot_waiter),
    .slot_complete    (slot_complete),
    .slot_received    (slot_received),
    .slot_fragments   (slot_fragments),
    .slot_owner       (slot_owner),
    .slot_arrival     (slot_arrival),
    .slot_sent        (slot_sent),
    .slot_sent_count  (slot_sent_count),
    .block_valid      (block_valid),
    .block_pair       (block_pair),
    .block_next_valid (block_next_valid),
    .block_next_pair  (block_next_pair),
    .read_valid       (read_valid),
    .read_row         (read_row),
    .read_data        (read_data),
    .sent_valid       (sent_valid),
    .sent_slot        (sent_slot),
    .sent_offset      (sent_offset),
    .beat_valid       (beat_valid),
    .beat_data        (beat_data),
    .beat_slot        (beat_slot),
    .beat_id          (beat_id),
    .beat_offset      (beat_offset),
    .beat_last        (beat_last),
    .beat_taken       (beat_taken)
  );

  fill_skid #(.DEPTH(SKID_DEPTH)) u_fill (
    .clk             (clk),
    .reset           (reset),
    .beat_valid      (beat_valid),
    .beat_data       (beat_data),
    .beat_slot       (beat_slot),
    .beat_id         (beat_id),
    .beat_offset     (beat_offset),
    .beat_last       (beat_last),
    .beat_taken      (beat_taken),
    .fill_valid      (fill_valid),
    .fill_ready      (fill_ready),
    .fill_data       (fill_data),
    .fill_id         (fill_id),
    .fill_offset     (fill_offset),
    .fill_last       (fill_last),
    .free_valid      (free_valid),
    .free_slot       (free_slot),
    .count_fill_beat (count_fill_beat)
  );

endmodule
