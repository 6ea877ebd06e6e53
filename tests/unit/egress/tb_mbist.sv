// Both MBIST controllers over the kit SRAM models, with the former as the pcie side
`timescale 1ps/1ps
module tb_mbist;

  integer core_half;
  integer pcie_half;
  reg     core_clk;
  reg     pcie_clk;
  reg     core_pin_n;
  reg     pcie_pin_n;
  reg     mbist_start;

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
    .test_mode(1'b0),
    .core_rst_n(core_rst_n),
    .core_warn_n(core_warn_n),
    .pcie_rst_n(pcie_rst_n),
    .pcie_warn_n(pcie_warn_n),
    .core_xing_clear(core_xing_clear),
    .pcie_xing_clear(pcie_xing_clear),
    .core_in_reset_pcie(core_in_reset_pcie)
  );

  // core controller: banks 0-3, banks 4-7, link/config/state/ring, crossing port A
  wire [13:0] core_bist_en;
  wire [13:0] core_bist_men;
  wire [13:0] core_cmp_en;
  wire        core_bist_wen;
  wire        core_bist_ren;
  wire [8:0]  core_bist_addr;
  wire        core_bist_bit;
  wire        core_cmp_bit;
  wire        core_fail_clear;
  wire [13:0] core_fail;
  wire        core_refuse;
  wire        core_func_block;
  wire        remote_start;
  wire        mbist_done;
  wire [15:0] mbist_fail;
  wire        remote_start_pcie;
  wire        core_refuse_pcie;
  wire        pcie_done;
  wire        pcie_done_core;
  wire [3:0]  pcie_fail_out;
  wire [1:0]  pcie_fail_core;
  wire        former_idle;
  wire        former_idle_core;

  mbist_controller #(
    .MACROS(14),
    .GROUPS(4),
    .MACRO_GROUP({3'd3, 3'd3, 3'd2, 3'd2, 3'd2, 3'd2, 3'd1, 3'd1, 3'd1, 3'd1, 3'd0, 3'd0, 3'd0, 3'd0}),
    .MACRO_DEPTH({4'd8, 4'd8, 4'd6, 4'd6, 4'd6, 4'd9, 4'd9, 4'd9, 4'd9, 4'd9, 4'd9, 4'd9, 4'd9, 4'd9}),
    .REMOTE(1)
  ) u_core_mbist (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .start(mbist_start),
    .refuse_in(1'b0),
    .idle(former_idle_core),
    .refuse(core_refuse),
    .func_block(core_func_block),
    .remote_start(remote_start),
    .remote_done(pcie_done_core),
    .remote_fail(pcie_fail_core),
    .bist_en(core_bist_en),
    .bist_men(core_bist_men),
    .cmp_en(core_cmp_en),
    .bist_wen(core_bist_wen),
    .bist_ren(core_bist_ren),
    .bist_addr(core_bist_addr),
    .bist_bit(core_bist_bit),
    .cmp_bit(core_cmp_bit),
    .fail_clear(core_fail_clear),
    .fail(core_fail),
    .done(mbist_done),
    .fail_out(mbist_fail)
  );

  // pcie controller: crossing port B
  wire [1:0]  pcie_bist_en;
  wire [1:0]  pcie_bist_men;
  wire [1:0]  pcie_cmp_en;
  wire        pcie_bist_wen;
  wire        pcie_bist_ren;
  wire [8:0]  pcie_bist_addr;
  wire        pcie_bist_bit;
  wire        pcie_cmp_bit;
  wire        pcie_fail_clear;
  wire [1:0]  pcie_fail;
  wire        pcie_refuse;
  wire        pcie_func_block;

  mbist_controller #(
    .MACROS(2),
    .GROUPS(1),
    .MACRO_GROUP({3'd0, 3'd0}),
    .MACRO_DEPTH({4'd8, 4'd8}),
    .REMOTE(0)
  ) u_pcie_mbist (
    .clk(pcie_clk),
    .rst_n(pcie_rst_n),
    .start(remote_start_pcie),
    .refuse_in(core_refuse_pcie),
    .idle(1'b1),
    .refuse(pcie_refuse),
    .func_block(pcie_func_block),
    .remote_start(),
    .remote_done(1'b0),
    .remote_fail(2'b00),
    .bist_en(pcie_bist_en),
    .bist_men(pcie_bist_men),
    .cmp_en(pcie_cmp_en),
    .bist_wen(pcie_bist_wen),
    .bist_ren(pcie_bist_ren),
    .bist_addr(pcie_bist_addr),
    .bist_bit(pcie_bist_bit),
    .cmp_bit(pcie_cmp_bit),
    .fail_clear(pcie_fail_clear),
    .fail(pcie_fail),
    .done(pcie_done),
    .fail_out(pcie_fail_out)
  );

  // crossings, as at the top
  sync_cell u_refuse_sync (.clk(pcie_clk), .d(core_refuse), .q(core_refuse_pcie));
  sync_cell u_start_sync (.clk(pcie_clk), .d(remote_start), .q(remote_start_pcie));
  sync_cell u_done_sync (.clk(core_clk), .d(pcie_done), .q(pcie_done_core));
  sync_cell u_fail_sync0 (.clk(core_clk), .d(pcie_fail_out[0]), .q(pcie_fail_core[0]));
  sync_cell u_fail_sync1 (.clk(core_clk), .d(pcie_fail_out[1]), .q(pcie_fail_core[1]));
  sync_cell u_idle_sync (.clk(core_clk), .d(former_idle), .q(former_idle_core));

  // former, idle apart from the refusal
  wire [63:0] xb_dout;
  wire        xb_men;
  wire        xb_ren;
  wire [7:0]  xb_addr;
  wire        pw_valid;

  tlp_former u_former (
    .clk(pcie_clk),
    .rst_n(pcie_rst_n),
    .warn_n(pcie_warn_n),
    .xing_clear(pcie_xing_clear),
    .func_block(pcie_func_block),
    .commit_gray(9'd0),
    .sent_gray(),
    .xb_men(xb_men),
    .xb_ren(xb_ren),
    .xb_addr(xb_addr),
    .xb_dout(xb_dout),
    .pw_data(),
    .pw_sop(),
    .pw_eop(),
    .pw_empty(),
    .pw_valid(pw_valid),
    .pw_ready(1'b1),
    .refuse_pcie(pcie_refuse),
    .former_idle(former_idle)
  );

  // macros
  genvar m;
  generate
    for (m = 0; m < 8; m = m + 1) begin : banks
      sram_512x64 u_bank (
        .clk(core_clk), .rst_n(core_rst_n),
        .men(1'b0), .wen(1'b0), .ren(1'b0), .addr(9'd0), .din(64'd0), .dout(),
        .bist_en(core_bist_en[m]), .bist_men(core_bist_men[m]), .bist_wen(core_bist_wen),
        .bist_ren(core_bist_ren), .bist_addr(core_bist_addr), .bist_din({64{core_bist_bit}}),
        .cmp_en(core_cmp_en[m]), .cmp_bit(core_cmp_bit), .fail_clear(core_fail_clear),
        .fail(core_fail[m])
      );
    end
  endgenerate

  sram_512x32 u_link (
    .clk(core_clk), .rst_n(core_rst_n),
    .men(1'b0), .wen(1'b0), .ren(1'b0), .addr(9'd0), .din(32'd0), .dout(),
    .bist_en(core_bist_en[8]), .bist_men(core_bist_men[8]), .bist_wen(core_bist_wen),
    .bist_ren(core_bist_ren), .bist_addr(core_bist_addr), .bist_din({32{core_bist_bit}}),
    .cmp_en(core_cmp_en[8]), .cmp_bit(core_cmp_bit), .fail_clear(core_fail_clear),
    .fail(core_fail[8])
  );

  generate
    for (m = 9; m < 12; m = m + 1) begin : tables
      sram_64x64 u_table (
        .clk(core_clk), .rst_n(core_rst_n),
        .men(1'b0), .wen(1'b0), .ren(1'b0), .addr(6'd0), .din(64'd0), .bm(64'd0), .dout(),
        .bist_en(core_bist_en[m]), .bist_men(core_bist_men[m]), .bist_wen(core_bist_wen),
        .bist_ren(core_bist_ren), .bist_addr(core_bist_addr[5:0]), .bist_din({64{core_bist_bit}}),
        .cmp_en(core_cmp_en[m]), .cmp_bit(core_cmp_bit), .fail_clear(core_fail_clear),
        .fail(core_fail[m])
      );
    end
  endgenerate

  sram_2p_256x32 u_xing_low (
    .a_clk(core_clk), .a_rst_n(core_rst_n), .a_men(1'b0), .a_wen(1'b0), .a_addr(8'd0), .a_din(32'd0),
    .b_clk(pcie_clk), .b_rst_n(pcie_rst_n), .b_men(xb_men), .b_ren(xb_ren), .b_addr(xb_addr),
    .b_dout(xb_dout[31:0]),
    .a_bist_en(core_bist_en[12]), .a_bist_men(core_bist_men[12]), .a_bist_wen(core_bist_wen),
    .a_bist_ren(core_bist_ren), .a_bist_addr(core_bist_addr[7:0]), .a_bist_din({32{core_bist_bit}}),
    .a_cmp_en(core_cmp_en[12]), .a_cmp_bit(core_cmp_bit), .a_fail_clear(core_fail_clear),
    .a_fail(core_fail[12]),
    .b_bist_en(pcie_bist_en[0]), .b_bist_men(pcie_bist_men[0]), .b_bist_wen(pcie_bist_wen),
    .b_bist_ren(pcie_bist_ren), .b_bist_addr(pcie_bist_addr[7:0]), .b_bist_din({32{pcie_bist_bit}}),
    .b_cmp_en(pcie_cmp_en[0]), .b_cmp_bit(pcie_cmp_bit), .b_fail_clear(pcie_fail_clear),
    .b_fail(pcie_fail[0])
  );

  sram_2p_256x32 u_xing_high (
    .a_clk(core_clk), .a_rst_n(core_rst_n), .a_men(1'b0), .a_wen(1'b0), .a_addr(8'd0), .a_din(32'd0),
    .b_clk(pcie_clk), .b_rst_n(pcie_rst_n), .b_men(xb_men), .b_ren(xb_ren), .b_addr(xb_addr),
    .b_dout(xb_dout[63:32]),
    .a_bist_en(core_bist_en[13]), .a_bist_men(core_bist_men[13]), .a_bist_wen(core_bist_wen),
    .a_bist_ren(core_bist_ren), .a_bist_addr(core_bist_addr[7:0]), .a_bist_din({32{core_bist_bit}}),
    .a_cmp_en(core_cmp_en[13]), .a_cmp_bit(core_cmp_bit), .a_fail_clear(core_fail_clear),
    .a_fail(core_fail[13]),
    .b_bist_en(pcie_bist_en[1]), .b_bist_men(pcie_bist_men[1]), .b_bist_wen(pcie_bist_wen),
    .b_bist_ren(pcie_bist_ren), .b_bist_addr(pcie_bist_addr[7:0]), .b_bist_din({32{pcie_bist_bit}}),
    .b_cmp_en(pcie_cmp_en[1]), .b_cmp_bit(pcie_cmp_bit), .b_fail_clear(pcie_fail_clear),
    .b_fail(pcie_fail[1])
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

  // operation counts per macro and address range
  integer core_reads [0:13];
  integer core_writes [0:13];
  integer core_compares [0:13];
  integer pcie_reads [0:1];
  integer pcie_writes [0:1];
  integer depth [0:13];
  integer k;

  always @(posedge core_clk) begin
    for (k = 0; k < 14; k = k + 1) begin
      if (core_bist_men[k]) begin
        if (!core_bist_en[k]) fail("bist_men without bist_en");
        if (core_bist_addr >= depth[k]) fail("bist_men outside the macro");
        if (core_bist_ren) core_reads[k] = core_reads[k] + 1;
        if (core_bist_wen) core_writes[k] = core_writes[k] + 1;
      end
      if (core_cmp_en[k]) core_compares[k] = core_compares[k] + 1;
    end
  end

  always @(posedge pcie_clk) begin
    for (k = 0; k < 2; k = k + 1) begin
      if (pcie_bist_men[k]) begin
        if (pcie_bist_ren) pcie_reads[k] = pcie_reads[k] + 1;
        if (pcie_bist_wen) pcie_writes[k] = pcie_writes[k] + 1;
      end
    end
    if (pcie_bist_en != 2'b00 && (xb_men || pw_valid)) fail("former active during the pcie MBIST");
  end

  // functional enables follow func_block through one register, as in the units
  reg  [2:0] core_bist_history;
  reg        core_functional;
  reg  [2:0] pcie_bist_history;
  reg        pcie_functional;
  reg        core_functional_last;
  reg        pcie_functional_last;

  always @(posedge core_clk) begin
    core_functional <= ~core_func_block;
    core_functional_last <= core_functional;
    core_bist_history <= {core_bist_history[1:0], |core_bist_en};
    if (core_functional_last && (core_bist_history[0] || core_bist_history[1] || (|core_bist_en))) begin
      fail("functional enable within a cycle of a core BIST enable");
    end
  end

  always @(posedge pcie_clk) begin
    pcie_functional <= ~pcie_func_block;
    pcie_functional_last <= pcie_functional;
    pcie_bist_history <= {pcie_bist_history[1:0], |pcie_bist_en};
    if (pcie_functional_last && (pcie_bist_history[0] || pcie_bist_history[1] || (|pcie_bist_en))) begin
      fail("functional enable within a cycle of a pcie BIST enable");
    end
  end

  task run_mbist;
    input [15:0] expect_fail;
    integer n;
    begin
      for (k = 0; k < 14; k = k + 1) begin
        core_reads[k] = 0;
        core_writes[k] = 0;
        core_compares[k] = 0;
      end
      pcie_reads[0] = 0;
      pcie_reads[1] = 0;
      pcie_writes[0] = 0;
      pcie_writes[1] = 0;
      @(negedge core_clk);
      mbist_start = 1'b1;
      repeat (3) @(posedge core_clk);
      #1;
      if (core_refuse !== 1'b1) fail("refuse not raised at once");
      n = 0;
      while (mbist_done !== 1'b1 && n < 60000) begin
        @(posedge core_clk);
        n = n + 1;
      end
      if (n >= 60000) fail("MBIST did not finish");
      $display("MBIST run: done after %0d core cycles, fail %h (expected %h)", n, mbist_fail, expect_fail);
      if (mbist_fail !== expect_fail) fail("MBIST fail bits differ");
      for (k = 0; k < 14; k = k + 1) begin
        if (core_reads[k] != 5 * depth[k] || core_writes[k] != 5 * depth[k] || core_compares[k] != 5 * depth[k]) begin
          $display("macro %0d: %0d reads %0d writes %0d compares", k, core_reads[k], core_writes[k], core_compares[k]);
          fail("March C- operation count");
        end
      end
      for (k = 0; k < 2; k = k + 1) begin
        if (pcie_reads[k] != 1280 || pcie_writes[k] != 1280) fail("March C- operation count on port B");
      end
      repeat (100) @(posedge core_clk);
      if (mbist_done !== 1'b1 || mbist_fail !== expect_fail) fail("done or fail bits not held");
      @(negedge core_clk);
      mbist_start = 1'b0;
      repeat (20) @(posedge core_clk);
      if (mbist_done !== 1'b0) fail("done still high after mbist_start fell");
      if (core_refuse !== 1'b1 || pcie_refuse !== 1'b1) fail("ports not refused after the run");
    end
  endtask

  initial begin
    mbist_start = 1'b0;
    for (k = 0; k < 14; k = k + 1) depth[k] = (k < 9) ? 512 : ((k < 12) ? 64 : 256);
    core_bist_history = 3'd0;
    pcie_bist_history = 3'd0;
    core_pin_n = 1'b0;
    pcie_pin_n = 1'b0;
    #150000;
    core_pin_n = 1'b1;
    pcie_pin_n = 1'b1;
    wait (core_rst_n === 1'b1 && pcie_rst_n === 1'b1);
    repeat (10) @(posedge core_clk);
    if (core_refuse !== 1'b0 || pcie_refuse !== 1'b0 || former_idle !== 1'b0) fail("refused before any run");

    run_mbist(16'h0000);

    // stuck capture bits in bank 3 and in port B of the high crossing half
    force u_xing_high.b_dout_q[5] = 1'b1;
    force banks[3].u_bank.dout_q[40] = 1'b0;
    run_mbist(16'h8008);
    release u_xing_high.b_dout_q[5];
    release banks[3].u_bank.dout_q[40];

    // port A of the low crossing half
    force u_xing_low.a_dout_q[31] = 1'b1;
    run_mbist(16'h1000);
    release u_xing_low.a_dout_q[31];

    // a lone core reset frees the core ports, the pcie side stays refused
    core_pin_n = 1'b0;
    repeat (8) @(posedge core_clk);
    core_pin_n = 1'b1;
    wait (core_rst_n === 1'b1);
    repeat (20) @(posedge core_clk);
    if (core_refuse !== 1'b0) fail("core side still refused after a core reset");
    if (pcie_refuse !== 1'b1) fail("pcie side released by a core reset");
    pcie_pin_n = 1'b0;
    repeat (8) @(posedge pcie_clk);
    pcie_pin_n = 1'b1;
    wait (pcie_rst_n === 1'b1);
    repeat (20) @(posedge pcie_clk);
    if (pcie_refuse !== 1'b0) fail("pcie side still refused after a pcie reset");

    if (errors == 0) $display("PASS mbist");
    else $display("FAIL mbist with %0d errors", errors);
    $finish;
  end

endmodule
