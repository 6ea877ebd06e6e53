// Credit crossing with reset control: counts, order, full FIFO and resets
`timescale 1ps/1ps
module tb_credit;

  localparam MAXC = 20000;

  integer core_half;
  integer pcie_half;
  integer seed;
  reg     core_clk;
  reg     pcie_clk;
  reg     core_pin_n;
  reg     pcie_pin_n;

  initial begin
    core_half = 4237;
    if (!$value$plusargs("PCIE_HALF=%d", pcie_half)) pcie_half = 4000;
    if (!$value$plusargs("SEED=%d", seed)) seed = 1;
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

  wire       core_rst_n;
  wire       core_warn_n;
  wire       pcie_rst_n;
  wire       pcie_warn_n;
  wire       core_xing_clear;
  wire       pcie_xing_clear;
  wire       core_in_reset_pcie;
  reg        refuse_pcie;
  reg        cr_valid;
  reg  [5:0] cr_stream;
  reg  [7:0] cr_count;
  wire       cr_ready;
  wire       cred_valid;
  wire [5:0] cred_stream;
  wire [7:0] cred_count;

  reset_control u_reset (
    .core_clk(core_clk),
    .pcie_clk(pcie_clk),
    .core_rst_pin_n(core_pin_n),
    .pcie_rst_pin_n(pcie_pin_n),
    .test_mode(1'b0),
    .core_rst_n(core_rst_n),
    .core_warn_n(core_warn_n),
    .pcie_rst_n(pcie_rst_n),
    .pcie_warn_n(pcie_warn_n),
    .core_xing_clear(core_xing_clear),
    .pcie_xing_clear(pcie_xing_clear),
    .core_in_reset_pcie(core_in_reset_pcie)
  );

  credit_crossing u_credit (
    .pcie_clk(pcie_clk),
    .pcie_rst_n(pcie_rst_n),
    .pcie_warn_n(pcie_warn_n),
    .pcie_xing_clear(pcie_xing_clear),
    .core_in_reset_pcie(core_in_reset_pcie),
    .refuse_pcie(refuse_pcie),
    .cr_valid(cr_valid),
    .cr_stream(cr_stream),
    .cr_count(cr_count),
    .cr_ready(cr_ready),
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .core_warn_n(core_warn_n),
    .core_xing_clear(core_xing_clear),
    .cred_valid(cred_valid),
    .cred_stream(cred_stream),
    .cred_count(cred_count)
  );

  integer errors;
  initial errors = 0;

  task fail;
    input [8*80-1:0] text;
    begin
      errors = errors + 1;
      $display("%0t ERROR %0s", $time, text);
      if (errors > 20) begin
        $display("FAIL too many errors");
        $finish;
      end
    end
  endtask

  // accepted credits, with the ones a reset may drop or must drop marked
  reg  [13:0] taken [0:MAXC-1];
  reg         droppable [0:MAXC-1];
  reg         stale [0:MAXC-1];
  integer     taken_total;
  integer     delivered;
  integer     next_expected;
  integer     dropped;
  integer     stale_dropped;
  integer     full_cycles;
  integer     offer_rate;
  reg         source_on;
  integer     k;
  reg         took;
  reg         refuse_pcie_seen;

  always @(posedge pcie_clk) begin
    if (cr_valid && cr_ready) begin
      if (cr_count != 8'd0) begin
        taken[taken_total] = {cr_stream, cr_count};
        droppable[taken_total] = 1'b0;
        stale[taken_total] = (core_rst_n !== 1'b1);
        taken_total = taken_total + 1;
      end
    end
  end

  // source, holding each offer until it is taken
  always @(negedge pcie_clk) begin
    if (cr_valid && took) begin
      cr_valid = 1'b0;
    end
    if (!cr_valid && source_on && ({$random(seed)} % 100) < offer_rate) begin
      cr_valid = 1'b1;
      cr_stream = $random(seed);
      cr_count = (({$random(seed)} % 8) == 0) ? 8'd0 : $random(seed);
    end
  end

  always @(posedge pcie_clk) took <= cr_valid & cr_ready;

  // ready rules
  reg core_reset_seen;
  always @(posedge pcie_clk) begin
    if (cr_ready && (core_reset_seen || !pcie_rst_n || refuse_pcie_seen)) fail("cr_ready high in reset or while refused");
    core_reset_seen <= core_in_reset_pcie;
    refuse_pcie_seen <= refuse_pcie;
    if (pcie_rst_n && !cr_ready && !core_in_reset_pcie && !refuse_pcie && u_credit.fill >= 4'd7) full_cycles = full_cycles + 1;
    if (u_credit.fill > 4'd8) fail("credit FIFO overfilled");
  end

  // delivery in order, skipping only credits a reset was allowed to drop
  always @(posedge core_clk) begin
    if (cred_valid) begin
      while (next_expected < taken_total && (stale[next_expected] ||
             (droppable[next_expected] && taken[next_expected] != {cred_stream, cred_count}))) begin
        if (stale[next_expected]) stale_dropped = stale_dropped + 1;
        else dropped = dropped + 1;
        next_expected = next_expected + 1;
      end
      if (next_expected >= taken_total) fail("credit delivered that was never taken");
      else if (taken[next_expected] != {cred_stream, cred_count}) begin
        $display("got %h expected %h (index %0d)", {cred_stream, cred_count}, taken[next_expected], next_expected);
        fail("credit differs from the one taken");
      end
      next_expected = next_expected + 1;
      delivered = delivered + 1;
    end
  end

  // a core reset makes every credit not yet delivered stale
  always @(negedge core_rst_n) begin
    for (k = next_expected; k < taken_total; k = k + 1) stale[k] = 1'b1;
  end

  // a pcie reset may drop the credit taken in the cycles just before it
  always @(negedge pcie_rst_n) begin
    for (k = taken_total - 4; k < taken_total; k = k + 1) begin
      if (k >= 0) droppable[k] = 1'b1;
    end
  end

  // Gray pointers step by one
  reg [3:0] write_seen;
  reg [3:0] read_seen;
  integer   steps;

  function integer ones4;
    input [3:0] value;
    begin
      ones4 = value[0] + value[1] + value[2] + value[3];
    end
  endfunction

  always @(posedge pcie_clk) begin
    if (u_credit.write_gray !== write_seen && write_seen !== 4'bx && !pcie_xing_clear) begin
      steps = steps + 1;
      if (ones4(u_credit.write_gray ^ write_seen) != 1) fail("write pointer Gray step of more than one bit");
    end
    write_seen <= u_credit.write_gray;
  end

  always @(posedge core_clk) begin
    if (u_credit.read_gray !== read_seen && read_seen !== 4'bx && !core_xing_clear) begin
      if (ones4(u_credit.read_gray ^ read_seen) != 1) fail("read pointer Gray step of more than one bit");
    end
    read_seen <= u_credit.read_gray;
  end

  task settle;
    integer n;
    begin
      source_on = 1'b0;
      n = 0;
      while ((cr_valid || u_credit.fill != 4'd0 || u_credit.take_valid) && n < 2000) begin
        @(posedge core_clk);
        n = n + 1;
      end
      repeat (20) @(posedge core_clk);
      for (k = next_expected; k < taken_total; k = k + 1) begin
        if (!stale[k] && !droppable[k]) begin
          $display("credit %0d (%h) never delivered", k, taken[k]);
          fail("credit lost");
        end
      end
      next_expected = taken_total;
      source_on = 1'b1;
    end
  endtask

  integer n;
  integer joint_clears;

  initial begin
    taken_total = 0;
    delivered = 0;
    next_expected = 0;
    dropped = 0;
    stale_dropped = 0;
    full_cycles = 0;
    steps = 0;
    joint_clears = 0;
    offer_rate = 60;
    source_on = 1'b0;
    cr_valid = 1'b0;
    refuse_pcie = 1'b0;
    refuse_pcie_seen = 1'b0;
    core_reset_seen = 1'b0;

    core_pin_n = 1'b0;
    pcie_pin_n = 1'b0;
    #150000;
    core_pin_n = 1'b1;
    pcie_pin_n = 1'b1;
    wait (core_rst_n === 1'b1 && pcie_rst_n === 1'b1);
    source_on = 1'b1;

    // plain flow, then a full FIFO from a busy source
    repeat (3000) @(posedge pcie_clk);
    offer_rate = 100;
    repeat (3000) @(posedge pcie_clk);
    offer_rate = 60;
    settle;

    // refusal
    refuse_pcie = 1'b1;
    repeat (200) @(posedge pcie_clk);
    refuse_pcie = 1'b0;
    settle;

    // lone resets at random points
    for (n = 0; n < 12; n = n + 1) begin
      repeat (50 + {$random(seed)} % 300) @(posedge pcie_clk);
      if (n % 2 == 0) begin
        core_pin_n = 1'b0;
        repeat (8 + n) @(posedge core_clk);
        core_pin_n = 1'b1;
      end else begin
        pcie_pin_n = 1'b0;
        repeat (8 + n) @(posedge pcie_clk);
        pcie_pin_n = 1'b1;
      end
      wait (core_rst_n === 1'b1 && pcie_rst_n === 1'b1);
      repeat (400) @(posedge pcie_clk);
      if (u_credit.discard !== 1'b0) fail("core side still discarding after the marker time");
    end
    settle;

    // pcie reset right after a core reset
    core_pin_n = 1'b0;
    repeat (8) @(posedge core_clk);
    core_pin_n = 1'b1;
    repeat (3) @(posedge core_clk);
    pcie_pin_n = 1'b0;
    repeat (9) @(posedge pcie_clk);
    pcie_pin_n = 1'b1;
    wait (core_rst_n === 1'b1 && pcie_rst_n === 1'b1);
    repeat (400) @(posedge pcie_clk);
    if (u_credit.discard !== 1'b0) fail("core side still discarding after a core and a pcie reset");
    settle;

    // core reset just as a pcie reset ends, so the pcie side's marker is still in the FIFO
    offer_rate = 100;
    for (n = 0; n < 8; n = n + 1) begin
      pcie_pin_n = 1'b0;
      repeat (8) @(posedge pcie_clk);
      pcie_pin_n = 1'b1;
      repeat (n) @(posedge pcie_clk);
      core_pin_n = 1'b0;
      repeat (8) @(posedge core_clk);
      core_pin_n = 1'b1;
      wait (core_rst_n === 1'b1 && pcie_rst_n === 1'b1);
      repeat (400) @(posedge pcie_clk);
      if (u_credit.discard !== 1'b0) fail("core side still discarding after a pcie and a core reset");
    end
    offer_rate = 60;
    settle;

    // joint reset
    fork
      begin
        core_pin_n = 1'b0;
        repeat (12) @(posedge core_clk);
        core_pin_n = 1'b1;
      end
      begin
        repeat (2) @(posedge pcie_clk);
        pcie_pin_n = 1'b0;
        repeat (12) @(posedge pcie_clk);
        pcie_pin_n = 1'b1;
      end
      begin
        wait (core_xing_clear === 1'b1);
        joint_clears = joint_clears + 1;
      end
    join
    wait (core_rst_n === 1'b1 && pcie_rst_n === 1'b1);
    if (u_credit.write_count !== 4'd0 && u_credit.read_count !== u_credit.write_count) fail("pointers after joint reset");
    repeat (3000) @(posedge pcie_clk);
    settle;

    $display("credits: %0d taken, %0d delivered, %0d stale dropped, %0d dropped by pcie reset, %0d full cycles, %0d Gray steps",
             taken_total, delivered, stale_dropped, dropped, full_cycles, steps);
    if ($test$plusargs("EXPECT_FULL") && full_cycles == 0) fail("FIFO never filled");
    if (stale_dropped == 0) fail("no stale credit was exercised");
    if (joint_clears != 1) fail("joint reset not taken as joint");
    if (errors == 0) $display("PASS credit");
    else $display("FAIL credit with %0d errors", errors);
    $finish;
  end

  initial begin
    #500000000;
    $display("FAIL timeout");
    $finish;
  end

endmodule
