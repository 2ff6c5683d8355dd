module command_register
  import fs_pkg::*;
(
  input  logic         clk,
  input  logic         reset,
  input  logic         flush,

  input  logic         item_valid,
  input  logic [63:0]  item_fields,
  input  logic         row_select [2],
  input  logic [47:0]  row_data   [2],
  output logic         room,

  output logic         cmd_valid,
  input  logic         cmd_ready,
  output logic [63:0]  cmd_data,

  output logic         read_sent_valid [CHANNELS],
  output logic [2:0]   read_sent_die   [CHANNELS]
);

  // Two skid entries behind the output register, because the selection
  // one cycle earlier cannot see cmd_ready.
  logic [1:0]       skid_valid;
  logic [1:0][63:0] skid_data;
  logic        skid_head;
  logic        skid_tail;
  logic [1:0]  skid_count;
  logic [63:0] skid_head_data;

  assign skid_count = {1'b0, skid_valid[0]} + {1'b0, skid_valid[1]};
  assign skid_head_data = skid_data[skid_head];
  assign skid_tail = skid_valid[skid_head] ? !skid_head : skid_head;
  assign room = {1'b0, skid_count} + {2'b0, cmd_valid} + {2'b0, item_valid} <= 3'd2;

  logic output_load;
  logic from_skid;
  logic item_skid;

  assign output_load = cmd_ready || !cmd_valid;
  assign from_skid = skid_count != 2'd0;
  assign item_skid = item_valid && !(output_load && !from_skid);

  // The queue row goes from the memory to a register through one AND-OR gate.
  logic [63:0] item;
  logic [63:0] output_next;

  always_comb begin
    item = item_fields;
    item[56:9] = ({48{row_select[0]}} & row_data[0])
               | ({48{row_select[1]}} & row_data[1])
               | item_fields[56:9];
    output_next = item_fields;
    output_next[56:9] = ({48{row_select[0] && !from_skid}} & row_data[0])
                      | ({48{row_select[1] && !from_skid}} & row_data[1])
                      | (from_skid ? skid_head_data[56:9] : item_fields[56:9]);
    if (from_skid) begin
      output_next[63:57] = skid_head_data[63:57];
      output_next[8:0] = skid_head_data[8:0];
    end
  end

  // output register
  always_ff @(posedge clk) begin
    if (reset) begin
      cmd_valid <= 1'b0;
      cmd_data <= '0;
    end else if (flush) begin
      cmd_valid <= 1'b0;
    end else if (output_load) begin
      cmd_valid <= from_skid || item_valid;
      if (from_skid || item_valid)
        cmd_data <= output_next;
    end
  end

  // skid entries
  always_ff @(posedge clk) begin
    if (reset || flush) begin
      skid_valid <= '0;
      skid_head <= 1'b0;
    end else begin
      for (int index = 0; index < 2; index++) begin
        if (output_load && from_skid && skid_head == index[0])
          skid_valid[index] <= 1'b0;
        if (item_skid && skid_tail == index[0])
          skid_valid[index] <= 1'b1;
      end
      if (output_load && from_skid)
        skid_head <= !skid_head;
    end
  end

  always_ff @(posedge clk) begin
    for (int index = 0; index < 2; index++)
      if (item_skid && skid_tail == index[0])
        skid_data[index] <= item;
  end

  // array read transferred at the pins
  logic read_transfer;

  assign read_transfer = cmd_valid && cmd_ready && cmd_data[63:62] == OP_ARRAY_READ;

  logic [CHANNELS-1:0] read_sent;
  logic [2:0]          read_sent_at;

  always_ff @(posedge clk) begin
    for (int channel = 0; channel < CHANNELS; channel++) begin
      if (reset)
        read_sent[channel] <= 1'b0;
      else
        read_sent[channel] <= read_transfer && cmd_data[8:6] == 3'(channel);
    end
    read_sent_at <= cmd_data[5:3];
  end

  for (genvar channel = 0; channel < CHANNELS; channel++) begin : g_channel
    assign read_sent_valid[channel] = read_sent[channel];
    assign read_sent_die[channel] = read_sent_at;
  end

endmodule
