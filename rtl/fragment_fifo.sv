module fragment_fifo
  import fs_pkg::*;
(
  input  logic                 write_clk,
  input  logic                 write_reset,
  input  logic                 frag_valid,
  output logic                 frag_ready,
  input  logic [BEAT_BITS-1:0] frag_data,
  input  logic [2:0]           frag_slot,
  input  logic [6:0]           frag_offset,

  input  logic                 read_clk,
  input  logic                 read_reset,
  output logic                 out_valid,
  output logic [BEAT_BITS-1:0] out_data,
  output logic [2:0]           out_slot,
  output logic [6:0]           out_offset
);

  localparam int DEPTH = 64;
  localparam int LANES = BEAT_BITS / 64;

  logic [6:0]           write_pointer_gray;
  logic [6:0]           read_pointer_gray;
  logic                 write_enable;
  logic [5:0]           write_address;
  logic [BEAT_BITS-1:0] write_data;
  logic [9:0]           write_tag;
  logic                 read_enable;
  logic [5:0]           read_address;
  logic [BEAT_BITS-1:0] read_data;
  logic [9:0]           read_tag;

  fifo_write_side #(.DEPTH(DEPTH)) u_write_side (
    .clk                (write_clk),
    .reset              (write_reset),
    .frag_valid         (frag_valid),
    .frag_ready         (frag_ready),
    .frag_data          (frag_data),
    .frag_slot          (frag_slot),
    .frag_offset        (frag_offset),
    .read_pointer_gray  (read_pointer_gray),
    .write_pointer_gray (write_pointer_gray),
    .write_enable       (write_enable),
    .write_address      (write_address),
    .write_data         (write_data),
    .write_tag          (write_tag)
  );

  // fragment data, one 64-bit lane per macro
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    fifo_ram u_ram (
      .write_clk     (write_clk),
      .write_enable  (write_enable),
      .write_address (write_address),
      .write_data    (write_data[lane*64 +: 64]),
      .read_clk      (read_clk),
      .read_enable   (read_enable),
      .read_address  (read_address),
      .read_data     (read_data[lane*64 +: 64])
    );
  end

  // slot and offset tags
  fifo_tag_array #(.DEPTH(DEPTH), .WIDTH(10)) u_tags (
    .write_clk     (write_clk),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_tag     (write_tag),
    .read_address  (read_address),
    .read_tag      (read_tag)
  );

  fifo_read_side #(.DEPTH(DEPTH)) u_read_side (
    .clk                (read_clk),
    .reset              (read_reset),
    .write_pointer_gray (write_pointer_gray),
    .read_pointer_gray  (read_pointer_gray),
    .read_enable        (read_enable),
    .read_address       (read_address),
    .read_data          (read_data),
    .read_tag           (read_tag),
    .out_valid          (out_valid),
    .out_data           (out_data),
    .out_slot           (out_slot),
    .out_offset         (out_offset)
  );

endmodule
