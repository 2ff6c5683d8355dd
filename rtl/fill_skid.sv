module fill_skid
  import fs_pkg::*;
#(
  parameter int DEPTH = 4,
  localparam int POINTER_BITS = $clog2(DEPTH),
  localparam int COUNT_BITS = $clog2(DEPTH + 1)
) (
  input  logic                 clk,
  input  logic                 reset,

  input  logic                 beat_valid,
  input  logic [BEAT_BITS-1:0] beat_data,
  input  logic [2:0]           beat_slot,
  input  logic [ID_BITS-1:0]   beat_id,
  input  logic [6:0]           beat_offset,
  input  logic                 beat_last,
  output logic                 beat_taken,

  output logic                 fill_valid,
  input  logic                 fill_ready,
  output logic [BEAT_BITS-1:0] fill_data,
  output logic [ID_BITS-1:0]   fill_id,
  output logic [6:0]           fill_offset,
  output logic                 fill_last,

  output logic                 free_valid,
  output logic [2:0]           free_slot,
  output logic                 count_fill_beat
);

  typedef struct packed {
    logic [BEAT_BITS-1:0] data;
    logic [ID_BITS-1:0]   id;
    logic [6:0]           offset;
    logic                 last;
    logic [2:0]           slot;
  } entry_t;

  entry_t     entries [DEPTH];
  logic [POINTER_BITS-1:0] head;
  logic [POINTER_BITS-1:0] tail;
  logic [COUNT_BITS-1:0]   count;
  entry_t     incoming;
  entry_t     next_beat;
  logic [2:0] fill_slot;
  logic       load;
  logic       push;
  logic       pop;

  assign incoming = '{data: beat_data, id: beat_id, offset: beat_offset, last: beat_last, slot: beat_slot};

  // fill_ready drives the output register's load enable directly
  assign load = ~fill_valid | fill_ready;
  assign pop = load & (count != '0);
  assign push = beat_valid & ~(load & (count == '0));
  assign beat_taken = load & ((count != '0) | beat_valid);
  assign next_beat = (count != '0) ? entries[head] : incoming;

  // skid entries
  always_ff @(posedge clk) begin
    if (reset) begin
      head <= '0;
      tail <= '0;
      count <= '0;
    end else begin
      head <= head + POINTER_BITS'(pop);
      tail <= tail + POINTER_BITS'(push);
      count <= count + COUNT_BITS'(push) - COUNT_BITS'(pop);
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      entries[tail] <= incoming;
    end
  end

  // output register at the pins
  always_ff @(posedge clk) begin
    if (reset) begin
      fill_valid <= 1'b0;
      fill_id <= '0;
      fill_offset <= '0;
      fill_last <= 1'b0;
      fill_slot <= '0;
    end else if (load) begin
      fill_valid <= (count != '0) | beat_valid;
      fill_id <= next_beat.id;
      fill_offset <= next_beat.offset;
      fill_last <= next_beat.last & ((count != '0) | beat_valid);
      fill_slot <= next_beat.slot;
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      fill_data <= next_beat.data;
    end
  end

  // slot release and beat count, one cycle after the transfer
  always_ff @(posedge clk) begin
    if (reset) begin
      free_valid <= 1'b0;
      free_slot <= '0;
      count_fill_beat <= 1'b0;
    end else begin
      free_valid <= fill_valid & fill_ready & fill_last;
      free_slot <= fill_slot;
      count_fill_beat <= fill_valid & fill_ready;
    end
  end

endmodule
