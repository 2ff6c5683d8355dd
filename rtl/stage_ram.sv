module stage_ram
  import fs_pkg::*;
(
  input  logic                 clk,
  input  logic                 chip_enable,
  input  logic                 write_enable,
  input  logic [7:0]           address,
  input  logic [BEAT_BITS-1:0] write_data,
  output logic [BEAT_BITS-1:0] read_data
);

  fakeram_256x128 u_low (
    .clk     (clk),
    .ce_in   (chip_enable),
    .we_in   (write_enable),
    .addr_in (address),
    .wd_in   (write_data[127:0]),
    .rd_out  (read_data[127:0])
  );

  fakeram_256x128 u_high (
    .clk     (clk),
    .ce_in   (chip_enable),
    .we_in   (write_enable),
    .addr_in (address),
    .wd_in   (write_data[255:128]),
    .rd_out  (read_data[255:128])
  );

endmodule
