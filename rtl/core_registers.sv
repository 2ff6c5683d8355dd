module core_registers
  import fs_pkg::*;
(
  input  logic                 clk,
  input  logic                 reset,
  input  logic                 ahb_reset,

  input  logic                 settings_toggle,
  input  logic [TIME_BITS-1:0] settings_read_time,
  input  logic [TIME_BITS-1:0] settings_quiet_time,
  input  logic                 settings_enable,
  output logic                 settings_ack_toggle,

  input  logic                 snapshot_toggle,
  input  logic [3:0]           snapshot_index,
  output logic                 snapshot_ack_toggle,
  output logic [31:0]          snapshot_data,

  input  logic [COUNTERS-1:0]  count_event,

  output logic                 settings_valid,
  output logic                 enable,
  output logic [TIME_BITS-1:0] read_time,
  output logic [TIME_BITS-1:0] quiet_time
);

  // toggle synchronizers
  logic settings_toggle_sync;
  logic snapshot_toggle_sync;

  sync_2ff u_settings_sync (
    .clk   (clk),
    .reset (ahb_reset),
    .d     (settings_toggle),
    .q     (settings_toggle_sync)
  );

  sync_2ff u_snapshot_sync (
    .clk   (clk),
    .reset (ahb_reset),
    .d     (snapshot_toggle),
    .q     (snapshot_toggle_sync)
  );

  // The receive state follows the register side's reset alone, because the
  // toggles keep their value through core_rst_n. Cleared on it, a toggle left
  // at one would be taken afterwards for a new transfer of the old values.
  // settings receive
  logic settings_seen;
  logic settings_capture;

  always_ff @(posedge clk) begin
    if (ahb_reset) begin
      settings_seen <= 1'b0;
      settings_capture <= 1'b0;
      settings_ack_toggle <= 1'b0;
    end else begin
      settings_seen <= settings_toggle_sync;
      settings_capture <= settings_toggle_sync != settings_seen;
      if (settings_capture)
        settings_ack_toggle <= settings_seen;
    end
  end

  // settings copy in use
  always_ff @(posedge clk) begin
    if (reset) begin
      settings_valid <= 1'b0;
      enable <= 1'b1;
      read_time <= READ_TIME_DEFAULT;
      quiet_time <= QUIET_TIME_DEFAULT;
    end else if (settings_capture) begin
      settings_valid <= 1'b1;
      enable <= settings_enable;
      read_time <= settings_read_time;
      quiet_time <= settings_quiet_time;
    end
  end

  // event counters
  logic [31:0] counter [COUNTERS];

  for (genvar index = 0; index < COUNTERS; index++) begin : g_counter
    always_ff @(posedge clk) begin
      if (reset)
        counter[index] <= '0;
      else if (count_event[index])
        counter[index] <= counter[index] + 32'd1;
    end
  end

  // snapshot receive
  logic        snapshot_seen;
  logic        snapshot_capture;
  logic        snapshot_ready;
  logic [31:0] snapshot_selected;

  always_comb begin
    snapshot_selected = '0;
    for (int index = 0; index < COUNTERS; index++) begin
      if (snapshot_index == 4'(index))
        snapshot_selected = counter[index];
    end
  end

  // A snapshot waits while this side is in reset, so that none is taken of
  // counters in reset. The register side ends such a read with an error.
  always_ff @(posedge clk) begin
    if (ahb_reset) begin
      snapshot_seen <= 1'b0;
      snapshot_capture <= 1'b0;
      snapshot_ready <= 1'b0;
      snapshot_ack_toggle <= 1'b0;
    end else if (!reset) begin
      snapshot_seen <= snapshot_toggle_sync;
      snapshot_capture <= snapshot_toggle_sync != snapshot_seen;
      snapshot_ready <= snapshot_capture;
      if (snapshot_ready)
        snapshot_ack_toggle <= snapshot_seen;
    end
  end

  // The snapshot register has no reset. It is read only after its
  // acknowledge, and a reset edge here could land while hclk samples it.
  always_ff @(posedge clk) begin
    if (snapshot_capture && !reset)
      snapshot_data <= snapshot_selected;
  end

endmodule
