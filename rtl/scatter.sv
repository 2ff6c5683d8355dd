module scatter
  import fs_pkg::*;
(
  input  logic                 clk,
  input  logic                 reset,
  input  logic                 drop,

  input  logic                 in_valid,
  input  logic [BEAT_BITS-1:0] in_data,
  input  logic [2:0]           in_slot,
  input  logic [6:0]           in_offset,
  input  logic [SLOTS-1:0]     slot_filling,
  input  logic [SLOTS-1:0]     slot_received,

  output logic                 fragment_seen,
  output logic                 count_fragment_drop,

  output logic                 arrival_valid,
  output logic [2:0]           arrival_slot,
  output logic [6:0]           arrival_offset,

  output logic [3:0]           write_valid,
  output logic [7:0]           write_row,
  output logic [BEAT_BITS-1:0] write_data,

  output logic                 block_valid,
  output logic [1:0]           block_pair,
  output logic                 block_next_valid,
  output logic [1:0]           block_next_pair
);

  logic                 stage_valid;
  logic [BEAT_BITS-1:0] stage_data;
  logic [2:0]           stage_slot;
  logic [6:0]           stage_offset;
  logic                 accept;

  // input register beside the banks
  always_ff @(posedge clk) begin
    if (reset) begin
      stage_valid <= 1'b0;
    end else begin
      stage_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid) begin
      stage_data <= in_data;
      stage_slot <= in_slot;
      stage_offset <= in_offset;
    end
  end

  // Keep or drop. Filling clears a cycle or more after the 128th fragment,
  // so a fragment beyond it is refused on the count.
  assign accept = stage_valid & ~drop & slot_filling[stage_slot] & ~slot_received[stage_slot];

  assign fragment_seen = stage_valid;

  always_ff @(posedge clk) begin
    if (reset) begin
      count_fragment_drop <= 1'b0;
    end else begin
      count_fragment_drop <= stage_valid & ~accept;
    end
  end

  // arrival bit and bank write
  assign arrival_valid = accept;
  assign arrival_slot = stage_slot;
  assign arrival_offset = stage_offset;

  for (genvar pair = 0; pair < 4; pair++) begin : g_pair
    assign write_valid[pair] = accept & (stage_offset[1:0] == pair);
  end

  assign write_row = {stage_slot, stage_offset[6:2]};

  always_ff @(posedge clk) begin
    if (accept) begin
      write_data <= stage_data;
    end
  end

  // the drain keeps off this pair whether or not the fragment is kept
  assign block_valid = stage_valid;
  assign block_pair = stage_offset[1:0];
  assign block_next_valid = in_valid;
  assign block_next_pair = in_offset[1:0];

endmodule
