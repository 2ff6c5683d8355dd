module reset_sync (
  input  logic clk,
  input  logic scan_mode,
  input  logic rst_n,
  output logic reset
);

  logic running;

  sync_2ff u_sync (
    .clk   (clk),
    .reset (1'b0),
    .d     (rst_n),
    .q     (running)
  );

  // test bypass so the tester drives the reset directly
  always_comb begin
    if (scan_mode)
      reset = !rst_n;
    else
      reset = !running;
  end

endmodule
