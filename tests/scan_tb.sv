`timescale 1ns/1ps

module scan_tb;

  localparam integer CHAINS = 16;
  localparam integer HISTORY = 65536;

  // Only scan_clk runs. In shift every scanned domain takes scan_clk through
  // its clock mux, whose functional input is then masked.
  reg scan_clk = 1'b0;
  reg [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  always #5 scan_clk = !scan_clk;

  canberra_fs dut (
    .clk_core     (1'b0),
    .clk_fl       (1'b0),
    .hclk         (1'b0),
    .scan_clk     (scan_clk),
    .core_rst_n   (1'b1),
    .fl_rst_n     (1'b1),
    .hresetn      (1'b1),
    .scan_mode    (1'b1),
    .scan_en      (1'b1),
    .scan_trigger (1'b0),
    .scan_domain  (1'b0),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // Bit k of a chain's input is applied before rising edge k and sampled
  // after edge k at scan_out, so a chain of length L shows sent[k - L + 1] at
  // sample k, inverted when L is odd because every SDFH stage inverts.
  reg [CHAINS-1:0] sent [0:HISTORY-1];
  reg [CHAINS-1:0] seen [0:HISTORY-1];
  integer cycle = 0;
  integer bound;
  integer seed = 1;

  task shift(input [CHAINS-1:0] bits);
    begin
      scan_in = bits;
      sent[cycle] = bits;
      @(posedge scan_clk);
      #1;
      seen[cycle] = scan_out;
      cycle = cycle + 1;
    end
  endtask

  integer length [0:CHAINS-1];
  integer chain;
  integer step;
  integer marker;
  integer failures;
  reg [CHAINS-1:0] broken = '0;
  integer shortest;
  integer longest;
  reg [CHAINS-1:0] expected;

  initial begin
    if (!$value$plusargs("bound=%d", bound) || bound < 1 || 2 * bound + 256 > HISTORY) begin
      $display("scan: FAIL, give +bound, the longest chain to allow, up to %0d", (HISTORY - 256) / 2);
      $finish;
    end
    @(negedge scan_clk);

    // Zeros flush the chains. A one follows as a marker, then alternating
    // and random bits, and the first change at scan_out gives the length.
    for (step = 0; step < bound; step = step + 1)
      shift('0);
    marker = cycle;
    shift('1);
    for (step = 0; step < 64; step = step + 1)
      shift(step[0] ? 16'haaaa : 16'h5555);
    for (step = 0; step < bound + 64; step = step + 1)
      shift($random(seed));

    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      length[chain] = 0;
      for (step = marker; step < cycle && length[chain] == 0; step = step + 1)
        if (seen[step][chain] !== seen[marker - 1][chain])
          length[chain] = step - marker + 1;
      if (seen[marker - 1][chain] !== 1'b0 && seen[marker - 1][chain] !== 1'b1) begin
        $display("scan: FAIL, chain %0d reads %b after %0d shifts of zeros", chain, seen[marker - 1][chain], bound);
        broken[chain] = 1'b1;
      end else if (length[chain] == 0 || length[chain] > bound) begin
        $display("scan: FAIL, chain %0d passes no marker within %0d shifts", chain, bound);
        broken[chain] = 1'b1;
      end
    end

    for (chain = 0; chain < CHAINS; chain = chain + 1)
      for (step = marker + length[chain] - 1; step < cycle && !broken[chain]; step = step + 1) begin
        expected = sent[step - length[chain] + 1] ^ {CHAINS{length[chain][0]}};
        if (seen[step][chain] !== expected[chain]) begin
          $display("scan: FAIL, chain %0d reads %b for %b at shift %0d", chain, seen[step][chain], expected[chain], step);
          broken[chain] = 1'b1;
        end
      end

    // lengths and balance
    shortest = bound;
    longest = 0;
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      $display("scan: chain %0d length %0d%0s", chain, length[chain], broken[chain] ? " broken" : "");
      if (length[chain] < shortest)
        shortest = length[chain];
      if (length[chain] > longest)
        longest = length[chain];
    end
    $display("scan: chains of %0d to %0d flops", shortest, longest);
    failures = $countones(broken);
    if ((longest - shortest) * 100 > 5 * shortest) begin
      $display("scan: FAIL, chains differ by more than 5%% of the shortest");
      failures = failures + 1;
    end

    if (failures == 0)
      $display("scan: PASS, %0d chains over %0d shifts", CHAINS, cycle);
    else
      $display("scan: FAIL, %0d misses", failures);
    $finish;
  end

endmodule
