module request_intake
  import fs_pkg::*;
(
  input  logic               clk,
  input  logic               reset,

  input  logic               req_valid,
  output logic               req_ready,
  input  logic [63:0]        req_data,
  input  logic               promote_valid,
  output logic               promote_ready,
  input  logic [ID_BITS-1:0] promote_id,

  input  logic [IDS-1:0]     entry_valid,
  input  logic [SLOTS-1:0]   slot_busy,
  input  logic [ID_BITS-1:0] slot_owner [SLOTS],
  input  logic               age_block,

  output logic               write_valid,
  output logic [ID_BITS-1:0] write_id,
  output logic [63:0]        write_data,
  input  logic               write_accept,

  output logic               entry_new_valid,
  output logic [ID_BITS-1:0] entry_new_id,
  output logic               entry_new_waiter,
  output logic               promote_out_valid,
  output logic [ID_BITS-1:0] promote_out_id,

  output logic               count_request,
  output logic               count_promote,
  output logic               count_error_id_busy,
  output logic               count_error_way,
  output logic               count_error_promote
);

  // pin registers
  logic               request_open;
  logic               promote_open;
  logic               arrival_valid;
  logic [63:0]        arrival_data;
  logic               arrival_waiter;
  logic [ID_BITS-1:0] arrival_id;
  logic               promote_pin_valid;
  logic [ID_BITS-1:0] promote_pin_id;

  assign arrival_id = arrival_data[ID_BITS-1:0];

  // write buffer, two entries so that a registered ready sustains one request per cycle
  logic [1:0]       buffer_valid;
  logic [1:0][63:0] buffer_data;
  logic [1:0]       buffer_waiter;
  logic        buffer_head;
  logic        buffer_tail;
  logic        buffer_space;

  assign buffer_tail = buffer_valid[buffer_head] ? !buffer_head : buffer_head;
  assign buffer_space = !(buffer_valid[0] && buffer_valid[1]);

  assign write_valid = buffer_valid[buffer_head];
  assign write_data = buffer_data[buffer_head];
  assign write_id = write_data[ID_BITS-1:0];

  // request id checks
  logic way_error;
  logic id_busy;
  logic arrival_slot_hit;
  logic arrival_held_hit;
  logic arrival_enqueue;
  logic arrival_leave;

  assign way_error = {1'b0, arrival_id[2:0]} >= 4'(ENTRIES_PER_DIE);

  always_comb begin
    arrival_slot_hit = 1'b0;
    for (int slot = 0; slot < SLOTS; slot++)
      if (slot_busy[slot] && slot_owner[slot] == arrival_id)
        arrival_slot_hit = 1'b1;
  end

  assign arrival_held_hit = (buffer_valid[0] && buffer_data[0][ID_BITS-1:0] == arrival_id)
                         || (buffer_valid[1] && buffer_data[1][ID_BITS-1:0] == arrival_id)
                         || (entry_new_valid && entry_new_id == arrival_id);
  assign id_busy = entry_valid[arrival_id] || arrival_held_hit || arrival_slot_hit;

  assign arrival_enqueue = arrival_valid && !way_error && !id_busy && buffer_space;
  assign arrival_leave = arrival_valid && (way_error || id_busy || buffer_space);

  // promote matching
  logic       promote_arrival_hit;
  logic [1:0] promote_buffer_hit;
  logic       promote_new_hit;
  logic       promote_slot_hit;
  logic       promote_match;

  always_comb begin
    promote_slot_hit = 1'b0;
    for (int slot = 0; slot < SLOTS; slot++)
      if (slot_busy[slot] && slot_owner[slot] == promote_pin_id)
        promote_slot_hit = 1'b1;
  end

  assign promote_arrival_hit = promote_pin_valid && arrival_valid && !way_error
                            && arrival_id == promote_pin_id;
  assign promote_buffer_hit[0] = promote_pin_valid && buffer_valid[0]
                              && buffer_data[0][ID_BITS-1:0] == promote_pin_id;
  assign promote_buffer_hit[1] = promote_pin_valid && buffer_valid[1]
                              && buffer_data[1][ID_BITS-1:0] == promote_pin_id;
  assign promote_new_hit = entry_new_valid && entry_new_id == promote_pin_id;
  assign promote_match = promote_arrival_hit || (|promote_buffer_hit)
                      || (promote_pin_valid && (promote_new_hit || entry_valid[promote_pin_id]
                                                || promote_slot_hit));

  // buffer next state
  logic [1:0] buffer_valid_next;

  always_comb begin
    for (int index = 0; index < 2; index++) begin
      buffer_valid_next[index] = buffer_valid[index];
      if (write_accept && buffer_head == index[0])
        buffer_valid_next[index] = 1'b0;
      if (arrival_enqueue && buffer_tail == index[0])
        buffer_valid_next[index] = 1'b1;
    end
  end

  // The reset is a flop too, and gating with it keeps both readies low from
  // the first cycle of a reset rather than one edge later.
  assign req_ready = request_open & ~reset;
  assign promote_ready = promote_open & ~reset;

  // ready and pin registers
  always_ff @(posedge clk) begin
    if (reset) begin
      request_open <= 1'b0;
      promote_open <= 1'b0;
      arrival_valid <= 1'b0;
      arrival_waiter <= 1'b0;
      promote_pin_valid <= 1'b0;
    end else begin
      request_open <= !age_block && !(buffer_valid_next[0] && buffer_valid_next[1]);
      promote_open <= 1'b1;
      promote_pin_valid <= promote_valid && promote_ready;
      if (req_valid && req_ready) begin
        arrival_valid <= 1'b1;
        arrival_waiter <= 1'b0;
      end else if (arrival_leave) begin
        arrival_valid <= 1'b0;
        arrival_waiter <= 1'b0;
      end else if (promote_arrival_hit) begin
        arrival_waiter <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (req_valid && req_ready)
      arrival_data <= req_data;
    promote_pin_id <= promote_id;
  end

  // write buffer
  always_ff @(posedge clk) begin
    if (reset) begin
      buffer_valid <= '0;
      buffer_waiter <= '0;
      buffer_head <= 1'b0;
    end else begin
      buffer_valid <= buffer_valid_next;
      if (write_accept)
        buffer_head <= !buffer_head;
      for (int index = 0; index < 2; index++) begin
        if (arrival_enqueue && buffer_tail == index[0])
          buffer_waiter[index] <= arrival_waiter || promote_arrival_hit;
        else if (promote_buffer_hit[index])
          buffer_waiter[index] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int index = 0; index < 2; index++)
      if (arrival_enqueue && buffer_tail == index[0])
        buffer_data[index] <= arrival_data;
  end

  // The entry is announced one cycle after its write, so the schedulers see
  // a registered pulse. The id stays covered meanwhile by the check above.
  always_ff @(posedge clk) begin
    if (reset) begin
      entry_new_valid <= 1'b0;
      entry_new_id <= '0;
      entry_new_waiter <= 1'b0;
    end else begin
      entry_new_valid <= write_accept;
      entry_new_id <= write_id;
      entry_new_waiter <= buffer_waiter[buffer_head] || promote_buffer_hit[buffer_head];
    end
  end

  // promote result and counter events
  always_ff @(posedge clk) begin
    if (reset) begin
      promote_out_valid <= 1'b0;
      promote_out_id <= '0;
      count_request <= 1'b0;
      count_promote <= 1'b0;
      count_error_id_busy <= 1'b0;
      count_error_way <= 1'b0;
      count_error_promote <= 1'b0;
    end else begin
      promote_out_valid <= promote_match;
      promote_out_id <= promote_pin_id;
      count_request <= arrival_enqueue;
      count_promote <= promote_match;
      count_error_id_busy <= arrival_valid && !way_error && id_busy;
      count_error_way <= arrival_valid && way_error;
      count_error_promote <= promote_pin_valid && !promote_match;
    end
  end

endmodule
