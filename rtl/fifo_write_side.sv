module fifo_write_side
  import fs_pkg::*;
#(
  parameter int DEPTH = 64,
  localparam int ADDRESS_BITS = $clog2(DEPTH),
  localparam int POINTER_BITS = ADDRESS_BITS + 1
) (
  input  logic                    clk,
  input  logic                    reset,

  input  logic                    frag_valid,
  output logic                    frag_ready,
  input  logic [BEAT_BITS-1:0]    frag_data,
  input  logic [2:0]              frag_slot,
  input  logic [6:0]              frag_offset,

  input  logic [POINTER_BITS-1:0] read_pointer_gray,
  output logic [POINTER_BITS-1:0] write_pointer_gray,

  output logic                    write_enable,
  output logic [ADDRESS_BITS-1:0] write_address,
  output logic [BEAT_BITS-1:0]    write_data,
  output logic [9:0]              write_tag
);

  // ready falls with room left for the pin register, the transfer in the ready
  // register's cycle and one more, because ready is registered
  localparam logic [POINTER_BITS-1:0] READY_LIMIT = POINTER_BITS'(DEPTH - 4);

  logic                    ready;
  logic                    pin_valid;
  logic [BEAT_BITS-1:0]    pin_data;
  logic [9:0]              pin_tag;
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] write_pointer_next;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS-1:0] used;

  // pin register
  always_ff @(posedge clk) begin
    if (reset) begin
      pin_valid <= 1'b0;
    end else begin
      pin_valid <= frag_valid & ready;
    end
  end

  always_ff @(posedge clk) begin
    if (frag_valid & ready) begin
      pin_data <= frag_data;
      pin_tag <= {frag_slot, frag_offset};
    end
  end

  // memory write
  assign write_enable = pin_valid;
  assign write_address = write_pointer[ADDRESS_BITS-1:0];
  assign write_data = pin_data;
  assign write_tag = pin_tag;

  // write pointer
  assign write_pointer_next = write_pointer + POINTER_BITS'(pin_valid);

  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= '0;
      write_pointer_gray <= '0;
    end else begin
      write_pointer <= write_pointer_next;
      write_pointer_gray <= write_pointer_next ^ (write_pointer_next >> 1);
    end
  end

  // read pointer from the core side
  pointer_sync #(.WIDTH(POINTER_BITS)) u_read_pointer (
    .clk        (clk),
    .reset      (reset),
    .gray_in    (read_pointer_gray),
    .binary_out (read_pointer)
  );

  // fill level and ready
  assign used = write_pointer - read_pointer;

  always_ff @(posedge clk) begin
    if (reset) begin
      ready <= 1'b0;
    end else begin
      ready <= used <= READY_LIMIT;
    end
  end

  // the reset is a flop too, and gating with it keeps ready low from the first cycle of a reset
  assign frag_ready = ready & ~reset;

endmodule
