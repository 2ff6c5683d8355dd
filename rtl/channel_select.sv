module channel_select
  import fs_pkg::*;
(
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  abort,
  input  logic                  enable,
  input  logic                  buffer_free,

  input  logic [DIES-1:0]       idle,
  input  logic [DIES-1:0]       oldest_valid,
  input  logic [WAY_BITS-1:0]   oldest_way   [DIES],
  input  logic [STAMP_BITS-1:0] oldest_stamp [DIES],
  input  logic [DIES-1:0]       waited_valid,
  input  logic [WAY_BITS-1:0]   waited_way   [DIES],
  input  logic [STAMP_BITS-1:0] waited_stamp [DIES],

  output logic [DIES-1:0]       grant,
  output logic [WAY_BITS-1:0]   grant_way [DIES]
);

  localparam int PAIRS = DIES * (DIES - 1) / 2;

  function automatic int pair_index(int first, int second);
    return first * DIES - first * (first + 1) / 2 + second - first - 1;
  endfunction

  // first is at least as old as second in modulo-256 arrival order
  function automatic logic stamp_before(logic [STAMP_BITS-1:0] first, logic [STAMP_BITS-1:0] second);
    logic [STAMP_BITS-1:0] distance;
    distance = second - first;
    return !distance[STAMP_BITS-1];
  endfunction


  // cross-die order, registered one cycle ahead of the pick
  logic [DIES-1:0]                plain_valid;
  logic [DIES-1:0][WAY_BITS-1:0]  plain_way;
  logic [PAIRS-1:0]               plain_before;
  logic [DIES-1:0]                urgent_valid;
  logic [DIES-1:0][WAY_BITS-1:0]  urgent_way;
  logic [PAIRS-1:0]               urgent_before;

  always_ff @(posedge clk) begin
    if (reset || abort) begin
      plain_valid <= '0;
      urgent_valid <= '0;
    end else begin
      plain_valid <= oldest_valid;
      urgent_valid <= waited_valid;
    end
    for (int die = 0; die < DIES; die++) begin
      plain_way[die] <= oldest_way[die];
      urgent_way[die] <= waited_way[die];
      for (int other = die + 1; other < DIES; other++) begin
        plain_before[pair_index(die, other)] <= stamp_before(oldest_stamp[die], oldest_stamp[other]);
        urgent_before[pair_index(die, other)] <= stamp_before(waited_stamp[die], waited_stamp[other]);
      end
    end
  end

  // Single-cycle pick: the idle bits close the loop through the die states,
  // so only the registered order bits are used here.
  logic [DIES-1:0] plain_request;
  logic [DIES-1:0] urgent_request;
  logic [DIES-1:0] plain_win;
  logic [DIES-1:0] urgent_win;
  logic            urgent_any;
  logic            allowed;

  assign plain_request = idle & plain_valid;
  assign urgent_request = idle & urgent_valid;
  assign urgent_any = |urgent_request;
  assign allowed = enable && !abort && buffer_free;

  // ahead[die][other]: the candidate of die arrived before that of other
  logic [DIES-1:0] plain_ahead  [DIES];
  logic [DIES-1:0] urgent_ahead [DIES];

  for (genvar die = 0; die < DIES; die++) begin : g_row
    for (genvar other = 0; other < DIES; other++) begin : g_column
      if (die < other) begin : g_upper
        assign plain_ahead[die][other] = plain_before[pair_index(die, other)];
        assign urgent_ahead[die][other] = urgent_before[pair_index(die, other)];
      end else if (die > other) begin : g_lower
        assign plain_ahead[die][other] = !plain_before[pair_index(other, die)];
        assign urgent_ahead[die][other] = !urgent_before[pair_index(other, die)];
      end else begin : g_self
        assign plain_ahead[die][other] = 1'b1;
        assign urgent_ahead[die][other] = 1'b1;
      end
    end
  end

  always_comb begin
    for (int die = 0; die < DIES; die++) begin
      plain_win[die] = plain_request[die];
      urgent_win[die] = urgent_request[die];
      for (int other = 0; other < DIES; other++) begin
        if (other != die) begin
          plain_win[die] = plain_win[die] & (!plain_request[other] | plain_ahead[die][other]);
          urgent_win[die] = urgent_win[die] & (!urgent_request[other] | urgent_ahead[die][other]);
        end
      end
    end
  end

  always_comb begin
    for (int die = 0; die < DIES; die++) begin
      grant[die] = allowed & (urgent_any ? urgent_win[die] : plain_win[die]);
      grant_way[die] = urgent_any ? urgent_way[die] : plain_way[die];
    end
  end

endmodule
