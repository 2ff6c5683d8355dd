module fifo_read_side
  import fs_pkg::*;
#(
  parameter int DEPTH = 64,
  localparam int ADDRESS_BITS = $clog2(DEPTH),
  localparam int POINTER_BITS = ADDRESS_BITS + 1
) (
  input  logic                    clk,
  input  logic                    reset,

  input  logic [POINTER_BITS-1:0] write_pointer_gray,
  output logic [POINTER_BITS-1:0] read_pointer_gray,

  output logic                    read_enable,
  output logic [ADDRESS_BITS-1:0] read_address,
  input  logic [BEAT_BITS-1:0]    read_data,
  input  logic [9:0]              read_tag,

  output logic                    out_valid,
  output logic [BEAT_BITS-1:0]    out_data,
  output logic [2:0]              out_slot,
  output logic [6:0]              out_offset
);

  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS-1:0] read_pointer_next;
  logic                    fetch_valid;
  logic [9:0]              fetch_tag;

  // write pointer from the fragment side
  pointer_sync #(.WIDTH(POINTER_BITS)) u_write_pointer (
    .clk        (clk),
    .reset      (reset),
    .gray_in    (write_pointer_gray),
    .binary_out (write_pointer)
  );

  // one read per cycle while not empty
  assign read_enable = read_pointer != write_pointer;
  assign read_address = read_pointer[ADDRESS_BITS-1:0];
  assign read_pointer_next = read_pointer + POINTER_BITS'(read_enable);

  always_ff @(posedge clk) begin
    if (reset) begin
      read_pointer <= '0;
      read_pointer_gray <= '0;
    end else begin
      read_pointer <= read_pointer_next;
      read_pointer_gray <= read_pointer_next ^ (read_pointer_next >> 1);
    end
  end

  // macro read, then the output register
  always_ff @(posedge clk) begin
    if (reset) begin
      fetch_valid <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      fetch_valid <= read_enable;
      out_valid <= fetch_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (read_enable) begin
      fetch_tag <= read_tag;
    end
  end

  // the macro's clock-to-output leaves no room for logic before this register
  always_ff @(posedge clk) begin
    if (fetch_valid) begin
      out_data <= read_data;
      out_slot <= fetch_tag[9:7];
      out_offset <= fetch_tag[6:0];
    end
  end

endmodule
