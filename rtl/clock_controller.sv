module clock_controller #(
  parameter logic DOMAIN = 1'b0
) (
  input  logic clk_func,
  input  logic scan_clk,
  input  logic scan_mode,
  input  logic scan_en,
  input  logic scan_trigger,
  input  logic scan_domain,
  output logic clk_out
);

  // test inputs are held clear in mission mode
  logic clear;

  assign clear = !scan_mode;

  // trigger and domain synchronizers
  logic trigger;
  logic domain;

  sync_2ff u_trigger_sync (
    .clk   (clk_func),
    .reset (clear),
    .d     (scan_trigger),
    .q     (trigger)
  );

  sync_2ff u_domain_sync (
    .clk   (clk_func),
    .reset (clear),
    .d     (scan_domain),
    .q     (domain)
  );

  // capture burst of two pulses
  logic       trigger_previous;
  logic [1:0] pulse_count;
  logic [1:0] pulse_count_next;
  logic       burst_start;
  logic       gate_enable;

  always_comb begin
    burst_start = trigger && !trigger_previous && !scan_en && domain == DOMAIN && pulse_count == 2'd0;
    if (burst_start)
      pulse_count_next = 2'd2;
    else if (pulse_count != 2'd0)
      pulse_count_next = pulse_count - 2'd1;
    else
      pulse_count_next = 2'd0;
  end

  always_ff @(posedge clk_func) begin
    if (clear) begin
      trigger_previous <= 1'b0;
      pulse_count <= 2'd0;
    end else begin
      trigger_previous <= trigger;
      pulse_count <= pulse_count_next;
    end
  end

  // The enable stays a flop in mission mode too. A constant enable would
  // pass no clock edge in timing analysis and leave the domain untimed.
  always_ff @(posedge clk_func) begin
    if (clear)
      gate_enable <= 1'b1;
    else
      gate_enable <= pulse_count_next != 2'd0;
  end

  // clock path: gate, then mux to scan_clk in shift
  logic clk_gated;
  logic shift;

  clock_gate u_gate (
    .clk     (clk_func),
    .enable  (gate_enable),
    .clk_out (clk_gated)
  );

  AND2x2_ASAP7_75t_R u_shift_and (
    .A (scan_mode),
    .B (scan_en),
    .Y (shift)
  );

  clock_mux u_mux (
    .clk0    (clk_gated),
    .clk1    (scan_clk),
    .select  (shift),
    .clk_out (clk_out)
  );

endmodule
