module stage_bank
  import fs_pkg::*;
(
  input  logic                 clk,
  input  logic                 reset,
  input  logic                 write_valid,
  input  logic [7:0]           write_row,
  input  logic [BEAT_BITS-1:0] write_data,
  input  logic                 read_valid,
  input  logic [7:0]           read_row,
  output logic [BEAT_BITS-1:0] read_data
);

  logic                 access_enable;
  logic                 access_write;
  logic [7:0]           access_row;
  logic                 read_pending;
  logic [BEAT_BITS-1:0] ram_data;

  // access register beside the macros, the write wins
  always_ff @(posedge clk) begin
    if (reset) begin
      access_enable <= 1'b0;
      access_write <= 1'b0;
      read_pending <= 1'b0;
    end else begin
      access_enable <= write_valid | read_valid;
      access_write <= write_valid;
      read_pending <= access_enable & ~access_write;
    end
  end

  always_ff @(posedge clk) begin
    if (write_valid) begin
      access_row <= write_row;
    end else if (read_valid) begin
      access_row <= read_row;
    end
  end

  stage_ram u_ram (
    .clk          (clk),
    .chip_enable  (access_enable),
    .write_enable (access_write),
    .address      (access_row),
    .write_data   (write_data),
    .read_data    (ram_data)
  );

  // read register right after the macros
  always_ff @(posedge clk) begin
    if (read_pending) begin
      read_data <= ram_data;
    end
  end

endmodule
