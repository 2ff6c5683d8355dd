module command_order
  import fs_pkg::*;
(
  input  logic                clk,
  input  logic                reset,
  input  logic                allowed,

  input  logic [CHANNELS-1:0] waited_dataout,
  input  logic [CHANNELS-1:0] waited_read,
  input  logic [CHANNELS-1:0] dataout,
  input  logic [CHANNELS-1:0] read,

  output logic                select_dataout,
  output logic                select_read,
  output logic                select_waited,
  output logic [CHANNELS-1:0] select_channel
);

  localparam int CLASSES = 4;

  function automatic logic [CHANNELS-1:0] lowest(logic [CHANNELS-1:0] bits);
    return bits & (~bits + 1'b1);
  endfunction

  logic [CLASSES-1:0][CHANNELS-1:0] request;
  logic [CLASSES-1:0][CHANNELS-1:0] after;
  logic [CLASSES-1:0][CHANNELS-1:0] pick;
  logic [CLASSES-1:0]  active;
  logic [CLASSES-1:0]  chosen;

  assign request[0] = waited_dataout;
  assign request[1] = waited_read;
  assign request[2] = dataout;
  assign request[3] = read;

  // round robin per class, starting above the channel served last
  always_comb begin
    for (int class_index = 0; class_index < CLASSES; class_index++) begin
      active[class_index] = |request[class_index];
      if (|(request[class_index] & after[class_index]))
        pick[class_index] = lowest(request[class_index] & after[class_index]);
      else
        pick[class_index] = lowest(request[class_index]);
    end
  end

  // fixed order between classes
  always_comb begin
    chosen = '0;
    if (allowed) begin
      if (active[0])
        chosen[0] = 1'b1;
      else if (active[1])
        chosen[1] = 1'b1;
      else if (active[2])
        chosen[2] = 1'b1;
      else if (active[3])
        chosen[3] = 1'b1;
    end
  end

  always_comb begin
    select_channel = '0;
    for (int class_index = 0; class_index < CLASSES; class_index++)
      if (chosen[class_index])
        select_channel |= pick[class_index];
  end

  assign select_dataout = chosen[0] || chosen[2];
  assign select_read = chosen[1] || chosen[3];
  assign select_waited = chosen[0] || chosen[1];

  always_ff @(posedge clk) begin
    for (int class_index = 0; class_index < CLASSES; class_index++) begin
      if (reset)
        after[class_index] <= '1;
      else if (chosen[class_index])
        after[class_index] <= ~((pick[class_index] << 1) - 1'b1);
    end
  end

endmodule
