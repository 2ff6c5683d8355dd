module fakeregfile_64x64 (
  rclk,
  wclk,
  rdata_out,
  ren_in,
  wen_in,
  raddr_in,
  waddr_in,
  wdata_in,
  wmask_in
);
  input         rclk;
  input         wclk;
  output [63:0] rdata_out;
  input         ren_in;
  input         wen_in;
  input  [5:0]  raddr_in;
  input  [5:0]  waddr_in;
  input  [63:0] wdata_in;
  input  [63:0] wmask_in;

  reg [63:0] memory [0:63];
  reg [63:0] read_register;

  // write port
  always @(posedge wclk) begin
    if (wen_in) begin
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

  // read port, data launched from rclk
  always @(posedge rclk) begin
    if (ren_in) begin
      read_register <= memory[raddr_in];
    end
  end

  assign rdata_out = read_register;

endmodule
