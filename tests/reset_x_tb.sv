`timescale 1ns/1ps

module reset_x_tb;

  // clocks
  reg clk_core = 1'b0;
  reg clk_fl = 1'b0;
  reg hclk = 1'b0;
  reg scan_clk = 1'b0;

  always #0.5555 clk_core = !clk_core;
  always #0.5 clk_fl = !clk_fl;
  always #1.25 hclk = !hclk;
  always #5 scan_clk = !scan_clk;

  // idle inputs
  reg core_rst_n = 1'b0;
  reg fl_rst_n = 1'b0;
  reg hresetn = 1'b0;
  reg         ahb_hsel = 1'b0;
  reg  [11:0] ahb_haddr = 12'd0;
  reg  [1:0]  ahb_htrans = 2'd0;

  wire         req_ready;
  wire         promote_ready;
  wire         fill_valid;
  wire [255:0] fill_data;
  wire [8:0]   fill_id;
  wire [6:0]   fill_offset;
  wire         fill_last;
  wire         cmd_valid;
  wire [63:0]  cmd_data;
  wire         frag_ready;
  wire         ahb_hreadyout;
  wire [31:0]  ahb_hrdata;
  wire         ahb_hresp;
  wire [15:0]  scan_out;

  canberra_fs dut (
    .clk_core      (clk_core),
    .clk_fl        (clk_fl),
    .hclk          (hclk),
    .scan_clk      (scan_clk),
    .core_rst_n    (core_rst_n),
    .fl_rst_n      (fl_rst_n),
    .hresetn       (hresetn),
    .req_valid     (1'b0),
    .req_ready     (req_ready),
    .req_data      (64'd0),
    .promote_valid (1'b0),
    .promote_ready (promote_ready),
    .promote_id    (9'd0),
    .fill_valid    (fill_valid),
    .fill_ready    (1'b1),
    .fill_data     (fill_data),
    .fill_id       (fill_id),
    .fill_offset   (fill_offset),
    .fill_last     (fill_last),
    .cmd_valid     (cmd_valid),
    .cmd_ready     (1'b1),
    .cmd_data      (cmd_data),
    .frag_valid    (1'b0),
    .frag_ready    (frag_ready),
    .frag_data     (256'd0),
    .frag_slot     (3'd0),
    .frag_offset   (7'd0),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (1'b0),
    .ahb_hsize     (3'd2),
    .ahb_hwdata    (32'd0),
    .ahb_hready    (1'b1),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hresp     (ahb_hresp),
    .scan_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_trigger  (1'b0),
    .scan_domain   (1'b0),
    .scan_in       (16'd0),
    .scan_out      (scan_out)
  );

  // control outputs, sampled on the falling clk_core edge
  wire [23:0] control = {req_ready, promote_ready, fill_valid, fill_last, cmd_valid,
                         frag_ready, ahb_hreadyout, ahb_hresp, scan_out};
  reg [23:0] unknown = 24'd0;
  reg [8*12-1:0] phase = "in reset";
  reg checking = 1'b0;
  integer samples = 0;
  integer reads_done = 0;
  integer read;
  integer waits;
  integer index;

  function string name(input integer bit_index);
    case (bit_index)
      23: name = "req_ready";
      22: name = "promote_ready";
      21: name = "fill_valid";
      20: name = "fill_last";
      19: name = "cmd_valid";
      18: name = "frag_ready";
      17: name = "ahb_hreadyout";
      16: name = "ahb_hresp";
      default: name = $sformatf("scan_out[%0d]", bit_index);
    endcase
  endfunction

  always @(negedge clk_core)
    if (checking) begin
      samples = samples + 1;
      for (index = 0; index < 24; index = index + 1)
        if (control[index] !== 1'b0 && control[index] !== 1'b1 && !unknown[index]) begin
          $display("reset_x: %0s is %b %0s at %0.3f ns", name(index), control[index], phase, $realtime);
          unknown[index] = 1'b1;
        end
    end

  // Resets are held for 100 ns, at least ten cycles of every clock, and
  // released off every clock edge. The last 20 ns of reset are checked too,
  // because a port must show known, inactive handshakes while in reset.
  initial begin
    #80.3;
    checking = 1'b1;
    #20;
    core_rst_n = 1'b1;
    fl_rst_n = 1'b1;
    hresetn = 1'b1;
    phase = "after reset";
    #1000;
    if (unknown != 24'd0)
      $display("reset_x: FAIL, control outputs unknown (%b)", unknown);
    else if (samples < 800)
      $display("reset_x: FAIL, only %0d samples", samples);
    else if (reads_done != 3)
      $display("reset_x: FAIL, %0d of 3 counter reads after reset completed with known data", reads_done);
    else
      $display("reset_x: PASS, 24 control output bits known in %0d samples, 3 counter reads after reset completed", samples);
    $finish;
  end

  // Counter reads after reset. The clock-crossing handshake behind them
  // must start from known state, which the outputs alone do not show until
  // a read uses it.
  initial begin
    #300.05;
    for (read = 0; read < 3; read = read + 1) begin
      @(negedge hclk);
      ahb_hsel = 1'b1;
      ahb_haddr = 12'h010;
      ahb_htrans = 2'b10;
      @(negedge hclk);
      ahb_hsel = 1'b0;
      ahb_htrans = 2'b00;
      waits = 0;
      while (ahb_hreadyout !== 1'b1 && waits < 40) begin
        @(negedge hclk);
        waits = waits + 1;
      end
      if (ahb_hreadyout !== 1'b1)
        $display("reset_x: counter read %0d after reset still waits after %0d hclk cycles, ahb_hreadyout %b", read, waits, ahb_hreadyout);
      else if (^ahb_hrdata === 1'bx || ahb_hresp !== 1'b0)
        $display("reset_x: counter read %0d after reset ends with ahb_hresp %b and data %h", read, ahb_hresp, ahb_hrdata);
      else
        reads_done = reads_done + 1;
    end
  end

endmodule
