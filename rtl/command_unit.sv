module command_unit
  import fs_pkg::*;
(
  input  logic                clk,
  input  logic                reset,
  input  logic                flush,
  input  logic                hold,

  input  logic                buffer_valid  [CHANNELS],
  input  logic [2:0]          buffer_die    [CHANNELS],
  input  logic [WAY_BITS-1:0] buffer_way    [CHANNELS],
  input  logic                buffer_waiter [CHANNELS],
  output logic                buffer_take   [CHANNELS],

  input  logic [DIES-1:0]     die_ready     [CHANNELS],
  input  logic [WAY_BITS-1:0] die_way       [CHANNELS][DIES],
  input  logic [DIES-1:0]     die_waiter    [CHANNELS],
  output logic                dataout_valid [CHANNELS],
  output logic [2:0]          dataout_die   [CHANNELS],
  output logic                read_sent_valid [CHANNELS],
  output logic [2:0]          read_sent_die   [CHANNELS],

  input  logic [SLOTS-1:0]    slot_busy,
  input  logic [SLOTS-1:0]    slot_filling,
  input  logic [ID_BITS-1:0]  slot_owner [SLOTS],
  output logic                slot_take_valid,
  output logic [2:0]          slot_take_slot,
  output logic [ID_BITS-1:0]  slot_take_id,
  output logic                slot_take_waiter,

  input  logic                write_valid,
  input  logic [ID_BITS-1:0]  write_id,
  input  logic [63:0]         write_data,
  output logic                write_accept,

  output logic                cmd_valid,
  input  logic                cmd_ready,
  output logic [63:0]         cmd_data,

  output logic                count_array_read,
  output logic                count_data_out
);

  function automatic logic [2:0] first_index(logic [7:0] bits);
    logic [7:0] lowest;
    lowest = bits & (~bits + 1'b1);
    first_index = '0;
    for (int index = 0; index < 8; index++)
      if (lowest[index])
        first_index |= 3'(index);
  endfunction

  function automatic logic [2:0] way_row(logic [WAY_BITS-1:0] way);
    return 3'(way);
  endfunction

  // Slots kept through an fl_rst_n stay with their owner, so a die whose
  // entry owns one is matched here, a cycle ahead of the pick.
  logic [SLOTS-1:0] slot_kept;
  logic [CHANNELS-1:0][DIES-1:0] own_slot;

  assign slot_kept = slot_busy & ~slot_filling;

  always_ff @(posedge clk) begin
    for (int channel = 0; channel < CHANNELS; channel++) begin
      for (int die = 0; die < DIES; die++) begin
        if (reset) begin
          own_slot[channel][die] <= 1'b0;
        end else begin
          own_slot[channel][die] <= 1'b0;
          for (int slot = 0; slot < SLOTS; slot++)
            if (slot_kept[slot]
                && slot_owner[slot] == {3'(channel), 3'(die), way_row(die_way[channel][die])})
              own_slot[channel][die] <= 1'b1;
        end
      end
    end
  end

  // free slots, less those taken in the last two cycles and not yet busy
  logic [SLOTS-1:0] taken_recent;
  logic [SLOTS-1:0] slot_free;
  logic             any_free;
  logic [2:0]       free_slot;

  assign slot_free = ~slot_busy & ~taken_recent;
  assign any_free = |slot_free;
  assign free_slot = first_index(slot_free);

  // candidates per channel
  logic [DIES-1:0]     eligible        [CHANNELS];
  logic [DIES-1:0]     eligible_waited [CHANNELS];
  logic [2:0]          waited_die      [CHANNELS];
  logic [2:0]          plain_die       [CHANNELS];
  logic [CHANNELS-1:0] request_waited_dataout;
  logic [CHANNELS-1:0] request_waited_read;
  logic [CHANNELS-1:0] request_dataout;
  logic [CHANNELS-1:0] request_read;

  always_comb begin
    for (int channel = 0; channel < CHANNELS; channel++) begin
      eligible[channel] = die_ready[channel] & (own_slot[channel] | {DIES{any_free}});
      eligible_waited[channel] = eligible[channel] & die_waiter[channel];
      waited_die[channel] = first_index(eligible_waited[channel]);
      plain_die[channel] = first_index(eligible[channel]);
      request_waited_dataout[channel] = |eligible_waited[channel];
      request_dataout[channel] = |eligible[channel];
      request_waited_read[channel] = buffer_valid[channel] && buffer_waiter[channel];
      request_read[channel] = buffer_valid[channel];
    end
  end

  // command order
  logic                allowed;
  logic                room;
  logic                select_dataout;
  logic                select_read;
  logic                select_waited;
  logic [CHANNELS-1:0] select_channel;

  assign allowed = !hold && !flush && room;

  command_order u_order (
    .clk            (clk),
    .reset          (reset),
    .allowed        (allowed),
    .waited_dataout (request_waited_dataout),
    .waited_read    (request_waited_read),
    .dataout        (request_dataout),
    .read           (request_read),
    .select_dataout (select_dataout),
    .select_read    (select_read),
    .select_waited  (select_waited),
    .select_channel (select_channel)
  );

  // selected command
  logic [2:0]          chosen_die [CHANNELS];
  logic [WAY_BITS-1:0] chosen_way [CHANNELS];
  logic [ID_BITS-1:0]  read_id;
  logic [ID_BITS-1:0]  dataout_id;

  always_comb begin
    read_id = '0;
    dataout_id = '0;
    for (int channel = 0; channel < CHANNELS; channel++) begin
      chosen_die[channel] = select_waited ? waited_die[channel] : plain_die[channel];
      chosen_way[channel] = select_waited ? die_way[channel][waited_die[channel]]
                                          : die_way[channel][plain_die[channel]];
      buffer_take[channel] = select_read && select_channel[channel];
      dataout_valid[channel] = select_dataout && select_channel[channel];
      dataout_die[channel] = chosen_die[channel];
      if (select_channel[channel]) begin
        read_id |= {3'(channel), buffer_die[channel], way_row(buffer_way[channel])};
        dataout_id |= {3'(channel), chosen_die[channel], way_row(chosen_way[channel])};
      end
    end
  end

  // queue memories: a command read wins over the request write
  logic       read_memory  [2];
  logic       write_memory [2];
  logic [7:0] memory_address [2];
  logic [63:0] memory_data   [2];

  always_comb begin
    for (int memory = 0; memory < 2; memory++) begin
      read_memory[memory] = select_read && read_id[8] == memory[0];
      write_memory[memory] = write_valid && write_id[8] == memory[0] && !read_memory[memory];
      memory_address[memory] = read_memory[memory] ? read_id[7:0] : write_id[7:0];
    end
  end

  assign write_accept = write_memory[0] || write_memory[1];

  for (genvar memory = 0; memory < 2; memory++) begin : g_memory
    queue_ram u_queue_ram (
      .clk          (clk),
      .chip_enable  (read_memory[memory] || write_memory[memory]),
      .write_enable (write_memory[memory]),
      .address      (memory_address[memory]),
      .write_data   (write_data),
      .read_data    (memory_data[memory])
    );
  end

  // stage beside the memory read
  logic               stage_valid;
  logic               stage_read;
  logic [ID_BITS-1:0] stage_id;
  logic [2:0]         stage_free_slot;
  logic [1:0]         stage_memory;

  always_ff @(posedge clk) begin
    if (reset || flush) begin
      stage_valid <= 1'b0;
      stage_read <= 1'b0;
      stage_memory <= '0;
    end else begin
      stage_valid <= select_read || select_dataout;
      stage_read <= select_read;
      stage_memory[0] <= read_memory[0];
      stage_memory[1] <= read_memory[1];
    end
    stage_id <= select_read ? read_id : dataout_id;
    stage_free_slot <= free_slot;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      count_array_read <= 1'b0;
      count_data_out <= 1'b0;
    end else begin
      count_array_read <= select_read;
      count_data_out <= select_dataout;
    end
  end

  // slot of the data-out
  logic       own_hit;
  logic [2:0] own_index;

  always_comb begin
    own_hit = 1'b0;
    own_index = '0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (slot_kept[slot] && slot_owner[slot] == stage_id) begin
        own_hit = 1'b1;
        own_index |= 3'(slot);
      end
    end
  end

  assign slot_take_valid = stage_valid && !stage_read;
  assign slot_take_slot = own_hit ? own_index : stage_free_slot;
  assign slot_take_id = stage_id;
  assign slot_take_waiter = die_waiter[stage_id[8:6]][stage_id[5:3]];

  logic [SLOTS-1:0] taken_last;

  always_ff @(posedge clk) begin
    if (reset) begin
      taken_last <= '0;
    end else begin
      taken_last <= '0;
      if (slot_take_valid)
        taken_last[slot_take_slot] <= 1'b1;
    end
  end

  always_comb begin
    taken_recent = taken_last;
    if (slot_take_valid)
      taken_recent[stage_free_slot] = 1'b1;
  end

  // command register
  logic [63:0] item_fields;

  always_comb begin
    item_fields = '0;
    item_fields[ID_BITS-1:0] = stage_id;
    if (stage_read) begin
      item_fields[63:62] = OP_ARRAY_READ;
    end else begin
      item_fields[63:62] = OP_DATA_OUT;
      item_fields[61:59] = slot_take_slot;
    end
  end

  logic        row_select [2];
  logic [47:0] row_data   [2];

  assign row_select[0] = stage_memory[0];
  assign row_select[1] = stage_memory[1];
  assign row_data[0] = memory_data[0][56:9];
  assign row_data[1] = memory_data[1][56:9];

  command_register u_register (
    .clk             (clk),
    .reset           (reset),
    .flush           (flush),
    .item_valid      (stage_valid),
    .item_fields     (item_fields),
    .row_select      (row_select),
    .row_data        (row_data),
    .room            (room),
    .cmd_valid       (cmd_valid),
    .cmd_ready       (cmd_ready),
    .cmd_data        (cmd_data),
    .read_sent_valid (read_sent_valid),
    .read_sent_die   (read_sent_die)
  );

endmodule
