module fifo_tag_array #(
  parameter int DEPTH = 64,
  parameter int WIDTH = 10,
  localparam int ADDRESS_BITS = $clog2(DEPTH)
) (
  input  logic                    write_clk,
  input  logic                    write_enable,
  input  logic [ADDRESS_BITS-1:0] write_address,
  input  logic [WIDTH-1:0]        write_tag,
  input  logic [ADDRESS_BITS-1:0] read_address,
  output logic [WIDTH-1:0]        read_tag
);

  logic [WIDTH-1:0] entries [DEPTH];

  always_ff @(posedge write_clk) begin
    if (write_enable) begin
      entries[write_address] <= write_tag;
    end
  end

  // read in the other clock domain, only at entries whose write pointer has been synchronized
  assign read_tag = entries[read_address];

endmodule
