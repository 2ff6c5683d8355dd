module clock_gate (
  input  logic clk,
  input  logic enable,
  output logic clk_out
);

  ICGx1_ASAP7_75t_R u_icg (
    .CLK  (clk),
    .ENA  (enable),
    .SE   (1'b0),
    .GCLK (clk_out)
  );

endmodule
