module pointer_sync #(
  parameter int WIDTH = 7
) (
  input  logic             clk,
  input  logic             reset,
  input  logic [WIDTH-1:0] gray_in,
  output logic [WIDTH-1:0] binary_out
);

  logic [WIDTH-1:0] gray_sync;
  logic [WIDTH-1:0] binary;

  for (genvar position = 0; position < WIDTH; position++) begin : g_bit
    sync_2ff u_sync (
      .clk   (clk),
      .reset (reset),
      .d     (gray_in[position]),
      .q     (gray_sync[position])
    );

    assign binary[position] = ^gray_sync[WIDTH-1:position];
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      binary_out <= '0;
    end else begin
      binary_out <= binary;
    end
  end

endmodule
