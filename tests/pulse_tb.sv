`timescale 1ns/100fs

module pulse_tb;

  localparam real CORE_PERIOD = 1.111;
  localparam real FL_PERIOD = 1.0;
  localparam real AHB_PERIOD = 2.5;
  localparam real SCAN_PERIOD = 10.0;
  localparam real TOLERANCE = 0.002;

  // clocks; scan_clk is stopped in capture, as the tester does
  reg clk_core = 1'b0;
  reg clk_fl = 1'b0;
  reg hclk = 1'b0;
  reg scan_clk = 1'b0;
  reg scan_clk_running = 1'b0;

  always #(CORE_PERIOD / 2) clk_core = !clk_core;
  always #(FL_PERIOD / 2) clk_fl = !clk_fl;
  always #(AHB_PERIOD / 2) hclk = !hclk;
  always #(SCAN_PERIOD / 2) scan_clk = scan_clk_running && !scan_clk;

  reg scan_mode = 1'b0;
  reg scan_en = 1'b0;
  reg scan_trigger = 1'b0;
  reg scan_domain = 1'b0;

  canberra_fs dut (
    .clk_core      (clk_core),
    .clk_fl        (clk_fl),
    .hclk          (hclk),
    .scan_clk      (scan_clk),
    .core_rst_n    (1'b0),
    .fl_rst_n      (1'b0),
    .hresetn       (1'b0),
    .req_valid     (1'b0),
    .req_ready     (),
    .req_data      (64'd0),
    .promote_valid (1'b0),
    .promote_ready (),
    .promote_id    (9'd0),
    .fill_valid    (),
    .fill_ready    (1'b1),
    .fill_data     (),
    .fill_id       (),
    .fill_offset   (),
    .fill_last     (),
    .cmd_valid     (),
    .cmd_ready     (1'b1),
    .cmd_data      (),
    .frag_valid    (1'b0),
    .frag_ready    (),
    .frag_data     (256'd0),
    .frag_slot     (3'd0),
    .frag_offset   (7'd0),
    .ahb_hsel      (1'b0),
    .ahb_haddr     (12'd0),
    .ahb_htrans    (2'd0),
    .ahb_hwrite    (1'b0),
    .ahb_hsize     (3'd2),
    .ahb_hwdata    (32'd0),
    .ahb_hready    (1'b1),
    .ahb_hreadyout (),
    .ahb_hrdata    (),
    .ahb_hresp     (),
    .scan_mode     (scan_mode),
    .scan_en       (scan_en),
    .scan_trigger  (scan_trigger),
    .scan_domain   (scan_domain),
    .scan_in       (16'd0),
    .scan_out      ()
  );

  // Clock pins inside the netlist, found by name: core_register,
  // core_memory, fl_register, fl_memory and ahb_register.
  `include "probes.vh"

  wire [4:0] probe = {ahb_register, fl_memory, fl_register, core_memory, core_register};

  function string name(input integer index);
    case (index)
      0: name = "clk_core register";
      1: name = "clk_core memory";
      2: name = "clk_fl register";
      3: name = "clk_fl memory";
      default: name = "hclk register";
    endcase
  endfunction

  // rising edges and their spacing in the current window
  integer edges [0:4];
  real last_edge [0:4];
  real shortest [0:4];
  real longest [0:4];
  reg counting = 1'b0;
  integer failures = 0;
  integer index;

  task open_window;
    begin
      for (index = 0; index < 5; index = index + 1) begin
        edges[index] = 0;
        shortest[index] = 1.0e9;
        longest[index] = 0.0;
      end
      counting = 1'b1;
    end
  endtask

  task note(input integer pin);
    begin
      if (counting) begin
        if (edges[pin] > 0) begin
          if ($realtime - last_edge[pin] < shortest[pin])
            shortest[pin] = $realtime - last_edge[pin];
          if ($realtime - last_edge[pin] > longest[pin])
            longest[pin] = $realtime - last_edge[pin];
        end
        edges[pin] = edges[pin] + 1;
        last_edge[pin] = $realtime;
      end
    end
  endtask

  always @(posedge probe[0]) note(0);
  always @(posedge probe[1]) note(1);
  always @(posedge probe[2]) note(2);
  always @(posedge probe[3]) note(3);
  always @(posedge probe[4]) note(4);

  // once the controllers are cleared, a probe is never unknown
  reg watching = 1'b0;
  integer watched;

  always @(probe)
    if (watching)
      for (watched = 0; watched < 5; watched = watched + 1)
        if (probe[watched] !== 1'b0 && probe[watched] !== 1'b1) begin
          $display("pulses: FAIL, %0s clock pin is %b at %0.3f ns", name(watched), probe[watched], $realtime);
          failures = failures + 1;
        end

  task expect_edges(input [8*24-1:0] phase, input integer pin, input integer low, input integer high,
                    input real period);
    begin
      if (edges[pin] < low || edges[pin] > high ||
          (edges[pin] > 1 && (shortest[pin] < period - TOLERANCE || longest[pin] > period + TOLERANCE))) begin
        $display("pulses: FAIL, %0s: %0s got %0d edges, %0.4f to %0.4f ns apart; expected %0d to %0d, %0.4f ns apart",
                 phase, name(pin), edges[pin], edges[pin] > 1 ? shortest[pin] : 0.0,
                 edges[pin] > 1 ? longest[pin] : 0.0, low, high, period);
        failures = failures + 1;
      end else if (edges[pin] > 1) begin
        $display("pulses: %0s: %0s %0d edges, %0.4f ns apart", phase, name(pin), edges[pin], shortest[pin]);
      end else begin
        $display("pulses: %0s: %0s %0d edges", phase, name(pin), edges[pin]);
      end
    end
  endtask

  integer trigger;
  integer pin;

  initial begin
    // mission mode clears the controllers and passes the functional clocks
    #100;
    watching = 1'b1;
    open_window;
    #200;
    counting = 1'b0;
    expect_edges("mission", 0, 179, 181, CORE_PERIOD);
    expect_edges("mission", 1, 179, 181, CORE_PERIOD);
    expect_edges("mission", 2, 199, 201, FL_PERIOD);
    expect_edges("mission", 3, 199, 201, FL_PERIOD);
    expect_edges("mission", 4, 79, 81, AHB_PERIOD);

    // shift passes scan_clk to every scanned domain
    watching = 1'b0;
    scan_mode = 1'b1;
    scan_en = 1'b1;
    scan_clk_running = 1'b1;
    #50;
    watching = 1'b1;
    open_window;
    #200;
    counting = 1'b0;
    for (pin = 0; pin < 5; pin = pin + 1)
      expect_edges("shift", pin, 19, 21, SCAN_PERIOD);

    // capture, one domain at a time: exactly two pulses per trigger
    watching = 1'b0;
    scan_clk_running = 1'b0;
    #20;
    scan_en = 1'b0;
    for (trigger = 0; trigger < 6; trigger = trigger + 1) begin
      scan_domain = trigger >= 3;
      #50.3;
      watching = 1'b1;
      open_window;
      scan_trigger = 1'b1;
      #40;
      scan_trigger = 1'b0;
      #40;
      counting = 1'b0;
      expect_edges(scan_domain ? "capture clk_fl" : "capture clk_core", 0, scan_domain ? 0 : 2,
                   scan_domain ? 0 : 2, CORE_PERIOD);
      expect_edges(scan_domain ? "capture clk_fl" : "capture clk_core", 1, scan_domain ? 0 : 2,
                   scan_domain ? 0 : 2, CORE_PERIOD);
      expect_edges(scan_domain ? "capture clk_fl" : "capture clk_core", 2, scan_domain ? 2 : 0,
                   scan_domain ? 2 : 0, FL_PERIOD);
      expect_edges(scan_domain ? "capture clk_fl" : "capture clk_core", 3, scan_domain ? 2 : 0,
                   scan_domain ? 2 : 0, FL_PERIOD);
      expect_edges(scan_domain ? "capture clk_fl" : "capture clk_core", 4, 0, 0, AHB_PERIOD);
    end

    if (failures == 0)
      $display("pulses: PASS");
    else
      $display("pulses: FAIL, %0d misses", failures);
    $finish;
  end

endmodule
