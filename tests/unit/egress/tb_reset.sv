// Reset control: power-up from unknown, lone and joint resets, pin overlaps, scan bypass
`timescale 1ps/1ps
module tb_reset;

  integer core_half;
  integer pcie_half;
  reg     core_clk;
  reg     pcie_clk;
  reg     core_pin_n;
  reg     pcie_pin_n;
  reg     test_mode;

  initial begin
    core_half = 4237;
    if (!$value$plusargs("PCIE_HALF=%d", pcie_half)) pcie_half = 4000;
    core_clk = 1'b0;
    pcie_clk = 1'b0;
  end

  initial begin
    #1;
    forever #(core_half) core_clk = ~core_clk;
  end

  initial begin
    #1;
    forever #(pcie_half) pcie_clk = ~pcie_clk;
  end

  wire core_rst_n;
  wire core_warn_n;
  wire pcie_rst_n;
  wire pcie_warn_n;
  wire core_xing_clear;
  wire pcie_xing_clear;
  wire core_in_reset_pcie;

  reset_control u_reset (
    .core_clk(core_clk),
    .pcie_clk(pcie_clk),
    .core_rst_pin_n(core_pin_n),
    .pcie_rst_pin_n(pcie_pin_n),
    .test_mode(test_mode),
    .core_rst_n(core_rst_n),
    .core_warn_n(core_warn_n),
    .pcie_rst_n(pcie_rst_n),
    .pcie_warn_n(pcie_warn_n),
    .core_xing_clear(core_xing_clear),
    .pcie_xing_clear(pcie_xing_clear),
    .core_in_reset_pcie(core_in_reset_pcie)
  );

  integer errors;
  initial errors = 0;

  task fail;
    input [8*80-1:0] text;
    begin
      errors = errors + 1;
      $display("%0t ERROR %0s", $time, text);
    end
  endtask

  // what each trial saw
  reg  core_cleared;
  reg  pcie_cleared;
  reg  core_reset_seen;
  reg  pcie_reset_seen;
  time both_pins_high;
  reg  core_early;
  reg  core_rst_last;
  reg  pcie_early;
  reg  pcie_rst_last;

  always @(posedge core_clk) begin
    if (core_xing_clear === 1'b1) core_cleared = 1'b1;
    if (core_rst_n === 1'b0) core_reset_seen = 1'b1;
    if (core_cleared && core_rst_n === 1'b1 && core_rst_last === 1'b0 && $time < both_pins_high) core_early = 1'b1;
    if (!test_mode && core_rst_n === 1'b1 && core_rst_last === 1'b0 && u_reset.ack !== 1'b0) fail("core left reset before the acknowledge fell");
    core_rst_last = core_rst_n;
  end

  always @(posedge pcie_clk) begin
    if (pcie_cleared && pcie_rst_n === 1'b1 && pcie_rst_last === 1'b0 && $time < both_pins_high) pcie_early = 1'b1;
    pcie_rst_last = pcie_rst_n;
    if (pcie_xing_clear === 1'b1) pcie_cleared = 1'b1;
    if (pcie_rst_n === 1'b0) pcie_reset_seen = 1'b1;
  end

  task wait_quiet;
    integer n;
    begin
      n = 0;
      while (!(core_rst_n === 1'b1 && pcie_rst_n === 1'b1 && u_reset.request === 1'b0 && u_reset.ack === 1'b0) && n < 400) begin
        @(posedge core_clk);
        n = n + 1;
      end
      if (n >= 400) fail("resets did not settle");
      repeat (10) @(posedge core_clk);
    end
  endtask

  task trial;
    input integer core_low;
    input integer offset;
    input integer pcie_low;
    output reg joint;
    integer core_up;
    integer pcie_up;
    begin
      core_cleared = 1'b0;
      pcie_cleared = 1'b0;
      core_reset_seen = 1'b0;
      pcie_reset_seen = 1'b0;
      core_early = 1'b0;
      pcie_early = 1'b0;
      core_up = core_low;
      pcie_up = pcie_low;
      if (offset < 0) core_up = core_up - offset;
      if (offset > 0) pcie_up = pcie_up + offset;
      both_pins_high = $time;
      both_pins_high = both_pins_high + ((core_up > pcie_up) ? core_up : pcie_up);
      fork
        begin
          if (offset < 0) #(-offset);
          core_pin_n = 1'b0;
          #(core_low);
          core_pin_n = 1'b1;
        end
        begin
          if (offset > 0) #(offset);
          pcie_pin_n = 1'b0;
          #(pcie_low);
          pcie_pin_n = 1'b1;
        end
      join
      wait_quiet;
      joint = core_cleared;
      if (core_cleared !== pcie_cleared) fail("domains disagree about a joint reset");
      if (core_early) fail("core left a joint reset before both pins were high");
      if (pcie_early) fail("pcie left a joint reset before both pins were high");
      if (!core_reset_seen || !pcie_reset_seen) fail("a domain missed its reset");
    end
  endtask

  integer n;
  integer step;
  integer joint_count;
  integer lone_count;
  integer short_joint;
  reg     joint;
  integer overlap;
  integer start;

  initial begin
    test_mode = 1'b0;

    // power-up from unknown flops: both pins low
    core_pin_n = 1'b0;
    pcie_pin_n = 1'b0;
    fork
      begin
        repeat (4) @(posedge core_clk);
        #1;
        if (core_rst_n !== 1'b0 || core_warn_n !== 1'b0) fail("core reset unknown after four cycles");
      end
      begin
        repeat (4) @(posedge pcie_clk);
        #1;
        if (pcie_rst_n !== 1'b0 || pcie_warn_n !== 1'b0) fail("pcie reset unknown after four cycles");
      end
    join
    repeat (10) @(posedge core_clk);
    #1;
    if (u_reset.request !== 1'b1 || u_reset.ack !== 1'b1) fail("handshake flops did not resolve with both pins low");
    if (core_xing_clear !== 1'b1 || pcie_xing_clear !== 1'b1) fail("crossing clears not asserted at power-up");
    core_pin_n = 1'b1;
    pcie_pin_n = 1'b1;
    wait_quiet;
    if (core_xing_clear !== 1'b0 || pcie_xing_clear !== 1'b0 || core_in_reset_pcie !== 1'b0) fail("clears after power-up");

    // lone resets
    both_pins_high = 0;
    core_cleared = 1'b0;
    pcie_cleared = 1'b0;
    pcie_reset_seen = 1'b0;
    core_pin_n = 1'b0;
    repeat (8) @(posedge core_clk);
    core_pin_n = 1'b1;
    wait_quiet;
    if (core_cleared || pcie_cleared || pcie_reset_seen) fail("lone core reset reached the pcie side");
    core_reset_seen = 1'b0;
    pcie_pin_n = 1'b0;
    repeat (8) @(posedge pcie_clk);
    pcie_pin_n = 1'b1;
    wait_quiet;
    if (core_cleared || pcie_cleared || core_reset_seen) fail("lone pcie reset reached the core side");

    // overlap sweep, 1.1 ns steps so the pins land at every clock phase
    joint_count = 0;
    lone_count = 0;
    short_joint = 0;
    for (step = -260; step <= 260; step = step + 3) begin
      trial(10 * 2 * core_half, step * 1100 / 3 + 60000, 9 * 2 * pcie_half, joint);
      start = step * 1100 / 3 + 60000;
      overlap = ((10 * 2 * core_half < start + 9 * 2 * pcie_half) ? 10 * 2 * core_half : start + 9 * 2 * pcie_half) -
                ((start > 0) ? start : 0);
      if (joint) joint_count = joint_count + 1;
      else lone_count = lone_count + 1;
      if (joint && overlap < 8 * 2 * core_half) short_joint = short_joint + 1;
      if (overlap >= 8 * 2 * core_half && !joint) fail("an overlap of eight cycles was not taken as joint");
      if (overlap < -3 * 2 * core_half && joint) fail("separate pins were taken as joint");
    end
    // one pin held far longer than the other
    for (step = 0; step < 12; step = step + 1) begin
      trial(10 * 2 * core_half, -step * 7000, 60 * 2 * pcie_half, joint);
      if (!joint) fail("long overlap not taken as joint");
      trial(60 * 2 * core_half, step * 7000, 10 * 2 * pcie_half, joint);
      if (!joint) fail("long overlap not taken as joint");
    end

    $display("overlap sweep: %0d joint (%0d with less than eight cycles of overlap), %0d as two lone resets",
             joint_count, short_joint, lone_count);
    if (short_joint == 0 || lone_count == 0) fail("sweep did not reach both outcomes of a short overlap");

    // scan test: pins drive the domain resets directly, also while the other pin is low
    test_mode = 1'b1;
    repeat (5) @(posedge core_clk);
    for (n = 0; n < 8; n = n + 1) begin
      core_pin_n = n[0];
      pcie_pin_n = n[1];
      #1000;
      if (core_rst_n !== core_pin_n || pcie_rst_n !== pcie_pin_n) fail("test_mode does not pass the pins through");
      repeat (3) @(posedge core_clk);
      #1000;
      if (core_rst_n !== core_pin_n || pcie_rst_n !== pcie_pin_n) fail("handshake blocks a pin in test_mode");
    end
    core_pin_n = 1'b0;
    pcie_pin_n = 1'b0;
    repeat (5) @(posedge core_clk);
    test_mode = 1'b0;
    core_pin_n = 1'b1;
    pcie_pin_n = 1'b1;
    wait_quiet;

    if (errors == 0) $display("PASS reset");
    else $display("FAIL reset with %0d errors", errors);
    $finish;
  end

endmodule
