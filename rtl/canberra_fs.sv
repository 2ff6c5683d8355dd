module canberra_fs
  import fs_pkg::*;
(
  input  logic         clk_core,
  input  logic         clk_fl,
  input  logic         hclk,
  input  logic         scan_clk,
  input  logic         core_rst_n,
  input  logic         fl_rst_n,
  input  logic         hresetn,

  input  logic         req_valid,
  output logic         req_ready,
  input  logic [63:0]  req_data,
  input  logic         promote_valid,
  output logic         promote_ready,
  input  logic [8:0]   promote_id,

  output logic         fill_valid,
  input  logic         fill_ready,
  output logic [255:0] fill_data,
  output logic [8:0]   fill_id,
  output logic [6:0]   fill_offset,
  output logic         fill_last,

  output logic         cmd_valid,
  input  logic         cmd_ready,
  output logic [63:0]  cmd_data,

  input  logic         frag_valid,
  output logic         frag_ready,
  input  logic [255:0] frag_data,
  input  logic [2:0]   frag_slot,
  input  logic [6:0]   frag_offset,

  input  logic         ahb_hsel,
  input  logic [11:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic         ahb_hreadyout,
  output logic [31:0]  ahb_hrdata,
  output logic         ahb_hresp,

  input  logic         scan_mode,
  input  logic         scan_en,
  input  logic         scan_trigger,
  input  logic         scan_domain,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // clocks
  logic core_clk;
  logic fl_clk;
  logic ahb_clk;

  clock_controller #(.DOMAIN(1'b0)) u_core_clock (
    .clk_func     (clk_core),
    .scan_clk     (scan_clk),
    .scan_mode    (scan_mode),
    .scan_en      (scan_en),
    .scan_trigger (scan_trigger),
    .scan_domain  (scan_domain),
    .clk_out      (core_clk)
  );

  clock_controller #(.DOMAIN(1'b1)) u_fl_clock (
    .clk_func     (clk_fl),
    .scan_clk     (scan_clk),
    .scan_mode    (scan_mode),
    .scan_en      (scan_en),
    .scan_trigger (scan_trigger),
    .scan_domain  (scan_domain),
    .clk_out      (fl_clk)
  );

  clock_mux u_ahb_clock_mux (
    .clk0    (hclk),
    .clk1    (scan_clk),
    .select  (scan_mode),
    .clk_out (ahb_clk)
  );

  // resets, one synchronizer per reset and receiving domain
  logic core_reset;
  logic fl_reset_core;
  logic ahb_reset_core;
  logic fl_reset;
  logic core_reset_fl;
  logic ahb_reset;
  logic core_reset_ahb;

  reset_sync u_core_reset (.clk(core_clk), .scan_mode(scan_mode), .rst_n(core_rst_n), .reset(core_reset));
  reset_sync u_fl_reset_core (.clk(core_clk), .scan_mode(scan_mode), .rst_n(fl_rst_n), .reset(fl_reset_core));
  reset_sync u_ahb_reset_core (.clk(core_clk), .scan_mode(scan_mode), .rst_n(hresetn), .reset(ahb_reset_core));
  reset_sync u_fl_reset (.clk(fl_clk), .scan_mode(scan_mode), .rst_n(fl_rst_n), .reset(fl_reset));
  reset_sync u_core_reset_fl (.clk(fl_clk), .scan_mode(scan_mode), .rst_n(core_rst_n), .reset(core_reset_fl));
  reset_sync u_ahb_reset (.clk(ahb_clk), .scan_mode(scan_mode), .rst_n(hresetn), .reset(ahb_reset));
  reset_sync u_core_reset_ahb (.clk(ahb_clk), .scan_mode(scan_mode), .rst_n(core_rst_n), .reset(core_reset_ahb));

  // settings and counters
  logic                 settings_toggle;
  logic [TIME_BITS-1:0] settings_read_time;
  logic [TIME_BITS-1:0] settings_quiet_time;
  logic                 settings_enable;
  logic                 settings_ack_toggle;
  logic                 snapshot_toggle;
  logic [3:0]           snapshot_index;
  logic                 snapshot_ack_toggle;
  logic [31:0]          snapshot_data;

  logic                 enable;
  logic                 settings_valid;
  logic [TIME_BITS-1:0] read_time;
  logic [TIME_BITS-1:0] quiet_time;
  logic [COUNTERS-1:0]  count_event;

  ahb_registers u_registers (
    .clk                 (ahb_clk),
    .reset               (ahb_reset),
    .core_reset          (core_reset_ahb),
    .hsel                (ahb_hsel),
    .haddr               (ahb_haddr),
    .htrans              (ahb_htrans),
    .hwrite              (ahb_hwrite),
    .hsize               (ahb_hsize),
    .hwdata              (ahb_hwdata),
    .hready              (ahb_hready),
    .hreadyout           (ahb_hreadyout),
    .hrdata              (ahb_hrdata),
    .hresp               (ahb_hresp),
    .settings_toggle     (settings_toggle),
    .settings_read_time  (settings_read_time),
    .settings_quiet_time (settings_quiet_time),
    .settings_enable     (settings_enable),
    .settings_ack_toggle (settings_ack_toggle),
    .snapshot_toggle     (snapshot_toggle),
    .snapshot_index      (snapshot_index),
    .snapshot_ack_toggle (snapshot_ack_toggle),
    .snapshot_data       (snapshot_data)
  );

  core_registers u_core_registers (
    .clk                 (core_clk),
    .reset               (core_reset),
    .ahb_reset           (ahb_reset_core),
    .settings_toggle     (settings_toggle),
    .settings_read_time  (settings_read_time),
    .settings_quiet_time (settings_quiet_time),
    .settings_enable     (settings_enable),
    .settings_ack_toggle (settings_ack_toggle),
    .snapshot_toggle     (snapshot_toggle),
    .snapshot_index      (snapshot_index),
    .snapshot_ack_toggle (snapshot_ack_toggle),
    .snapshot_data       (snapshot_data),
    .count_event         (count_event),
    .settings_valid      (settings_valid),
    .enable              (enable),
    .read_time           (read_time),
    .quiet_time          (quiet_time)
  );

  // restart hold after either reset
  logic restart_hold;
  logic fragment_seen;

  restart_control u_restart (
    .clk            (core_clk),
    .reset          (core_reset),
    .abort          (fl_reset_core),
    .settings_valid (settings_valid),
    .read_time      (read_time),
    .quiet_time     (quiet_time),
    .fragment_seen  (fragment_seen),
    .hold           (restart_hold)
  );

  // intake
  logic [IDS-1:0]         entry_valid;
  logic [SLOTS-1:0]       slot_busy;
  logic [SLOTS-1:0]       slot_filling;
  logic [ID_BITS-1:0]     slot_owner [SLOTS];
  logic [CHANNELS-1:0]    channel_age_block;
  logic                   queue_write_valid;
  logic [ID_BITS-1:0]     queue_write_id;
  logic [63:0]            queue_write_data;
  logic                   queue_write_accept;
  logic                   entry_new_valid;
  logic [ID_BITS-1:0]     entry_new_id;
  logic                   entry_new_waiter;
  logic                   promote_match_valid;
  logic [ID_BITS-1:0]     promote_match_id;

  request_intake u_intake (
    .clk                 (core_clk),
    .reset               (core_reset),
    .req_valid           (req_valid),
    .req_ready           (req_ready),
    .req_data            (req_data),
    .promote_valid       (promote_valid),
    .promote_ready       (promote_ready),
    .promote_id          (promote_id),
    .entry_valid         (entry_valid),
    .slot_busy           (slot_busy),
    .slot_owner          (slot_owner),
    .age_block           (|channel_age_block),
    .write_valid         (queue_write_valid),
    .write_id            (queue_write_id),
    .write_data          (queue_write_data),
    .write_accept        (queue_write_accept),
    .entry_new_valid     (entry_new_valid),
    .entry_new_id        (entry_new_id),
    .entry_new_waiter    (entry_new_waiter),
    .promote_out_valid   (promote_match_valid),
    .promote_out_id      (promote_match_id),
    .count_request       (count_event[COUNT_REQUEST]),
    .count_promote       (count_event[COUNT_PROMOTE]),
    .count_error_id_busy (count_event[COUNT_ERROR_ID_BUSY]),
    .count_error_way     (count_event[COUNT_ERROR_WAY]),
    .count_error_promote (count_event[COUNT_ERROR_PROMOTE])
  );

  // per-channel queue state, select and die states
  logic                 schedule_enable;
  logic                 buffer_valid  [CHANNELS];
  logic [2:0]           buffer_die    [CHANNELS];
  logic [WAY_BITS-1:0]  buffer_way    [CHANNELS];
  logic                 buffer_waiter [CHANNELS];
  logic                 buffer_take   [CHANNELS];
  logic [DIES-1:0]      die_ready     [CHANNELS];
  logic [WAY_BITS-1:0]  die_way       [CHANNELS][DIES];
  logic [DIES-1:0]      die_waiter    [CHANNELS];
  logic                 dataout_valid [CHANNELS];
  logic [2:0]           dataout_die   [CHANNELS];
  logic                 read_sent_valid [CHANNELS];
  logic [2:0]           read_sent_die   [CHANNELS];
  logic                 slot_done_valid;
  logic [ID_BITS-1:0]   slot_done_id;

  assign schedule_enable = enable & settings_valid & ~restart_hold;

  for (genvar channel = 0; channel < CHANNELS; channel++) begin : g_channel
    channel_scheduler #(.CHANNEL(channel)) u_scheduler (
      .clk              (core_clk),
      .reset            (core_reset),
      .abort            (fl_reset_core),
      .enable           (schedule_enable),
      .read_time        (read_time),
      .entry_new_valid  (entry_new_valid && entry_new_id[8:6] == channel),
      .entry_new_die    (entry_new_id[5:3]),
      .entry_new_way    (entry_new_id[WAY_BITS-1:0]),
      .entry_new_waiter (entry_new_waiter),
      .promote_valid    (promote_match_valid && promote_match_id[8:6] == channel),
      .promote_die      (promote_match_id[5:3]),
      .promote_way      (promote_match_id[WAY_BITS-1:0]),
      .entry_valid      (entry_valid[channel*64 +: 64]),
      .age_block        (channel_age_block[channel]),
      .buffer_valid     (buffer_valid[channel]),
      .buffer_die       (buffer_die[channel]),
      .buffer_way       (buffer_way[channel]),
      .buffer_waiter    (buffer_waiter[channel]),
      .buffer_take      (buffer_take[channel]),
      .die_ready        (die_ready[channel]),
      .die_way          (die_way[channel]),
      .die_waiter       (die_waiter[channel]),
      .dataout_valid    (dataout_valid[channel]),
      .dataout_die      (dataout_die[channel]),
      .read_sent_valid  (read_sent_valid[channel]),
      .read_sent_die    (read_sent_die[channel]),
      .done_valid       (slot_done_valid && slot_done_id[8:6] == channel),
      .done_die         (slot_done_id[5:3]),
      .slot_busy        (slot_busy),
      .slot_filling     (slot_filling),
      .slot_owner       (slot_owner)
    );
  end

  // command issue and queue memories
  logic                 slot_take_valid;
  logic [2:0]           slot_take_slot;
  logic [ID_BITS-1:0]   slot_take_id;
  logic                 slot_take_waiter;

  command_unit u_command (
    .clk                (core_clk),
    .reset              (core_reset),
    .flush              (fl_reset_core),
    .hold               (restart_hold),
    .buffer_valid       (buffer_valid),
    .buffer_die         (buffer_die),
    .buffer_way         (buffer_way),
    .buffer_waiter      (buffer_waiter),
    .buffer_take        (buffer_take),
    .die_ready          (die_ready),
    .die_way            (die_way),
    .die_waiter         (die_waiter),
    .dataout_valid      (dataout_valid),
    .dataout_die        (dataout_die),
    .read_sent_valid    (read_sent_valid),
    .read_sent_die      (read_sent_die),
    .slot_busy          (slot_busy),
    .slot_filling       (slot_filling),
    .slot_owner         (slot_owner),
    .slot_take_valid    (slot_take_valid),
    .slot_take_slot     (slot_take_slot),
    .slot_take_id       (slot_take_id),
    .slot_take_waiter   (slot_take_waiter),
    .write_valid        (queue_write_valid),
    .write_id           (queue_write_id),
    .write_data         (queue_write_data),
    .write_accept       (queue_write_accept),
    .cmd_valid          (cmd_valid),
    .cmd_ready          (cmd_ready),
    .cmd_data           (cmd_data),
    .count_array_read   (count_event[COUNT_ARRAY_READ]),
    .count_data_out     (count_event[COUNT_DATA_OUT])
  );

  // fragment return
  logic                 fifo_valid;
  logic [BEAT_BITS-1:0] fifo_data;
  logic [2:0]           fifo_slot;
  logic [6:0]           fifo_offset;

  fragment_fifo u_fragment_fifo (
    .write_clk    (fl_clk),
    .write_reset  (fl_reset | core_reset_fl),
    .frag_valid   (frag_valid),
    .frag_ready   (frag_ready),
    .frag_data    (frag_data),
    .frag_slot    (frag_slot),
    .frag_offset  (frag_offset),
    .read_clk     (core_clk),
    .read_reset   (core_reset | fl_reset_core),
    .out_valid    (fifo_valid),
    .out_data     (fifo_data),
    .out_slot     (fifo_slot),
    .out_offset   (fifo_offset)
  );

  // slots, scatter, staging banks and drain
  staging u_staging (
    .clk                 (core_clk),
    .reset               (core_reset),
    .abort               (fl_reset_core),
    .drop                (restart_hold),
    .in_valid            (fifo_valid),
    .in_data             (fifo_data),
    .in_slot             (fifo_slot),
    .in_offset           (fifo_offset),
    .fragment_seen       (fragment_seen),
    .slot_take_valid     (slot_take_valid),
    .slot_take_slot      (slot_take_slot),
    .slot_take_id        (slot_take_id),
    .slot_take_waiter    (slot_take_waiter),
    .promote_valid       (promote_match_valid),
    .promote_id          (promote_match_id),
    .slot_busy           (slot_busy),
    .slot_filling        (slot_filling),
    .slot_owner          (slot_owner),
    .slot_done_valid     (slot_done_valid),
    .slot_done_id        (slot_done_id),
    .fill_valid          (fill_valid),
    .fill_ready          (fill_ready),
    .fill_data           (fill_data),
    .fill_id             (fill_id),
    .fill_offset         (fill_offset),
    .fill_last           (fill_last),
    .count_fill_beat     (count_event[COUNT_FILL_BEAT]),
    .count_fragment_drop (count_event[COUNT_FRAGMENT_DROP])
  );

  // scan chains are stitched after placement
  assign scan_out = '0;

endmodule
