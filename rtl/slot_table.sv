module slot_table
  import fs_pkg::*;
(
  input  logic               clk,
  input  logic               reset,
  input  logic               abort,

  input  logic               take_valid,
  input  logic [2:0]         take_slot,
  input  logic [ID_BITS-1:0] take_id,
  input  logic               take_waiter,
  input  logic               promote_valid,
  input  logic [ID_BITS-1:0] promote_id,

  input  logic               arrival_valid,
  input  logic [2:0]         arrival_slot,
  input  logic [6:0]         arrival_offset,
  input  logic               sent_valid,
  input  logic [2:0]         sent_slot,
  input  logic [6:0]         sent_offset,
  input  logic               free_valid,
  input  logic [2:0]         free_slot,

  output logic [SLOTS-1:0]   slot_busy,
  output logic [SLOTS-1:0]   slot_filling,
  output logic [SLOTS-1:0]   slot_waiter,
  output logic [SLOTS-1:0]   slot_complete,
  output logic [SLOTS-1:0]   slot_received,
  output logic [7:0]         slot_fragments [SLOTS],
  output logic [ID_BITS-1:0] slot_owner [SLOTS],
  output logic [BEATS-1:0]   slot_arrival [SLOTS],
  output logic [BEATS-1:0]   slot_sent [SLOTS],
  output logic [7:0]         slot_sent_count [SLOTS],

  output logic               done_valid,
  output logic [ID_BITS-1:0] done_id
);

  logic               promote_take;
  logic [SLOTS-1:0]   take_fresh;
  logic [SLOTS-1:0]   take_again;
  logic [SLOTS-1:0]   promote_hit;
  logic [SLOTS-1:0]   release_pending;
  logic [SLOTS-1:0]   done_pending;
  logic [SLOTS-1:0]   done_reported;
  logic [SLOTS-1:0]   done_select;
  logic               done_found;
  logic [2:0]         done_slot;
  logic [3:0]         quarter_full [SLOTS];
  logic [7:0]         fragment_count [SLOTS];

  assign promote_take = promote_valid & (promote_id == take_id);

  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot
    logic take_here;
    logic arrival_here;
    logic sent_here;
    logic free_here;

    assign take_here = take_valid & (take_slot == slot);
    assign take_fresh[slot] = take_here & ~slot_busy[slot];
    assign take_again[slot] = take_here & slot_busy[slot] & (slot_owner[slot] == take_id);
    assign promote_hit[slot] = promote_valid & slot_busy[slot] & (slot_owner[slot] == promote_id);
    assign arrival_here = arrival_valid & (arrival_slot == slot);
    assign sent_here = sent_valid & (sent_slot == slot);
    assign free_here = free_valid & (free_slot == slot);

    // A data-out completes when its own 128 fragments are in, not when the
    // bitmap fills, because beats kept across fl_rst_n would otherwise let the
    // slot complete, drain and be reused while the repeated fragments still
    // come. The report does not wait for filling, so a last fragment written
    // in the first cycle of an abort still frees its entry.
    assign slot_received[slot] = fragment_count[slot][7];
    assign slot_fragments[slot] = fragment_count[slot];
    assign done_pending[slot] = slot_received[slot] & ~done_reported[slot];

    // ownership, released only once no data-out is outstanding
    always_ff @(posedge clk) begin
      if (reset) begin
        slot_busy[slot] <= 1'b0;
        slot_owner[slot] <= '0;
      end else if (take_fresh[slot]) begin
        slot_busy[slot] <= 1'b1;
        slot_owner[slot] <= take_id;
      end else if ((free_here | release_pending[slot]) & ~slot_filling[slot]) begin
        slot_busy[slot] <= 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      if (reset) begin
        release_pending[slot] <= 1'b0;
      end else if (take_fresh[slot] | ~slot_filling[slot]) begin
        release_pending[slot] <= 1'b0;
      end else if (free_here) begin
        release_pending[slot] <= 1'b1;
      end
    end

    // fragments of the current data-out
    always_ff @(posedge clk) begin
      if (reset) begin
        fragment_count[slot] <= '0;
      end else if (take_fresh[slot] | take_again[slot]) begin
        fragment_count[slot] <= '0;
      end else if (arrival_here) begin
        fragment_count[slot] <= fragment_count[slot] + 8'd1;
      end
    end

    // one completion report per data-out
    always_ff @(posedge clk) begin
      if (reset) begin
        done_reported[slot] <= 1'b0;
      end else if (take_fresh[slot] | take_again[slot]) begin
        done_reported[slot] <= 1'b0;
      end else if (done_select[slot]) begin
        done_reported[slot] <= 1'b1;
      end
    end

    // filling, cleared by an abort or a completion
    always_ff @(posedge clk) begin
      if (reset) begin
        slot_filling[slot] <= 1'b0;
      end else if (abort) begin
        slot_filling[slot] <= 1'b0;
      end else if (take_fresh[slot] | take_again[slot]) begin
        slot_filling[slot] <= 1'b1;
      end else if (done_select[slot]) begin
        slot_filling[slot] <= 1'b0;
      end
    end

    // waiter
    always_ff @(posedge clk) begin
      if (reset) begin
        slot_waiter[slot] <= 1'b0;
      end else if (take_fresh[slot]) begin
        slot_waiter[slot] <= take_waiter | promote_take;
      end else if (free_here) begin
        slot_waiter[slot] <= 1'b0;
      end else if ((take_again[slot] & take_waiter) | promote_hit[slot]) begin
        slot_waiter[slot] <= 1'b1;
      end
    end

    // arrival bitmap and its completion, one quarter per cycle then the whole
    always_ff @(posedge clk) begin
      if (reset) begin
        slot_arrival[slot] <= '0;
        quarter_full[slot] <= '0;
      end else if (take_fresh[slot]) begin
        slot_arrival[slot] <= '0;
        quarter_full[slot] <= '0;
      end else begin
        if (arrival_here) begin
          slot_arrival[slot][arrival_offset] <= 1'b1;
        end
        for (int quarter = 0; quarter < 4; quarter++) begin
          quarter_full[slot][quarter] <= &slot_arrival[slot][quarter*32 +: 32];
        end
      end
    end

    assign slot_complete[slot] = &quarter_full[slot];

    // sent bitmap and count
    always_ff @(posedge clk) begin
      if (reset) begin
        slot_sent[slot] <= '0;
        slot_sent_count[slot] <= '0;
      end else if (take_fresh[slot]) begin
        slot_sent[slot] <= '0;
        slot_sent_count[slot] <= '0;
      end else if (sent_here) begin
        slot_sent[slot][sent_offset] <= 1'b1;
        slot_sent_count[slot] <= slot_sent_count[slot] + 8'd1;
      end
    end
  end

  // completion report, one slot per cycle
  find_first #(.WIDTH(SLOTS)) u_done_pick (
    .bits  (done_pending),
    .found (done_found),
    .index (done_slot)
  );

  always_comb begin
    done_select = '0;
    done_select[done_slot] = done_found;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      done_valid <= 1'b0;
      done_id <= '0;
    end else begin
      done_valid <= done_found;
      done_id <= slot_owner[done_slot];
    end
  end

endmodule
