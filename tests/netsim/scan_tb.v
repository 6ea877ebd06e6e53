// Scan shift of the teide_sgw netlist through all eight chains
`timescale 1ns/1ps

module scan_tb;

  reg         core_clk = 1'b0;
  reg         pcie_clk = 1'b0;
  reg         core_rst_n = 1'b0;
  reg         pcie_rst_n = 1'b0;
  reg  [7:0]  scan_in = 8'd0;
  wire [7:0]  scan_out;
  wire        ing_tready;
  wire        vd_valid;
  wire [5:0]  vd_stream;
  wire [3:0]  vd_code;
  wire        cr_ready;
  wire [63:0] pw_data;
  wire        pw_sop;
  wire        pw_eop;
  wire        pw_empty;
  wire        pw_valid;
  wire        mbist_done;
  wire [15:0] mbist_fail;

  teide_sgw dut (
    .core_clk(core_clk),
    .pcie_clk(pcie_clk),
    .core_rst_n(core_rst_n),
    .pcie_rst_n(pcie_rst_n),
    .ing_tdata(64'd0),
    .ing_tkeep(8'd0),
    .ing_tuser(8'd0),
    .ing_tlast(1'b0),
    .ing_tvalid(1'b0),
    .ing_tready(ing_tready),
    .vd_valid(vd_valid),
    .vd_stream(vd_stream),
    .vd_code(vd_code),
    .cr_valid(1'b0),
    .cr_stream(6'd0),
    .cr_count(8'd0),
    .cr_ready(cr_ready),
    .pw_data(pw_data),
    .pw_sop(pw_sop),
    .pw_eop(pw_eop),
    .pw_empty(pw_empty),
    .pw_valid(pw_valid),
    .pw_ready(1'b1),
    .test_mode(1'b1),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .mbist_start(1'b0),
    .mbist_done(mbist_done),
    .mbist_fail(mbist_fail)
  );

  // Shift clocks, 40 ns each, pcie_clk 13 ns behind
  localparam real PERIOD = 40.0;
  always #(PERIOD / 2) core_clk = ~core_clk;
  initial begin
    #13;
    forever #(PERIOD / 2) pcie_clk = ~pcie_clk;
  end

  integer shifts;
  integer log_file;
  string  log_name;
  reg     shifting = 1'b0;
  reg [31:0] lfsr [0:7];
  integer chain;

  function [31:0] lfsr_next(input [31:0] value);
    lfsr_next = {value[30:0], value[31] ^ value[21] ^ value[1] ^ value[0]};
  endfunction

  // Reset pins act on the flops directly in test_mode. They are pulsed low to
  // clear the flops that have a reset and held high while shifting.
  initial begin
    if (!$value$plusargs("shifts=%d", shifts) || !$value$plusargs("log=%s", log_name)) begin
      $display("scan_tb: +shifts= and +log= are required");
      $finish;
    end
    log_file = $fopen(log_name, "w");
    for (chain = 0; chain < 8; chain = chain + 1) lfsr[chain] = 32'h1234_5678 * (chain + 1) + 32'h9E37;
    #(4 * PERIOD + 5);
    core_rst_n = 1'b1;
    pcie_rst_n = 1'b1;
    #(2 * PERIOD);
    shifting = 1'b1;
  end

  // Each falling edge records scan_out after the shifts so far and drives the
  // next pattern bit for the rising edge that follows.
  integer core_shift = 0;
  integer pcie_shift = 0;
  reg core_finished = 1'b0;
  reg pcie_finished = 1'b0;

  always @(negedge core_clk) begin
    if (shifting && !core_finished) begin
      $fwrite(log_file, "core %0d %b %b\n", core_shift, scan_out[6:0],
              {lfsr[6][0], lfsr[5][0], lfsr[4][0], lfsr[3][0], lfsr[2][0], lfsr[1][0], lfsr[0][0]});
      scan_in[6:0] <= {lfsr[6][0], lfsr[5][0], lfsr[4][0], lfsr[3][0], lfsr[2][0], lfsr[1][0], lfsr[0][0]};
      for (chain = 0; chain < 7; chain = chain + 1) lfsr[chain] <= lfsr_next(lfsr[chain]);
      if (core_shift == shifts) core_finished <= 1'b1;
      core_shift <= core_shift + 1;
    end
  end

  always @(negedge pcie_clk) begin
    if (shifting && !pcie_finished) begin
      $fwrite(log_file, "pcie %0d %b %b\n", pcie_shift, scan_out[7], lfsr[7][0]);
      scan_in[7] <= lfsr[7][0];
      lfsr[7] <= lfsr_next(lfsr[7]);
      if (pcie_shift == shifts) pcie_finished <= 1'b1;
      pcie_shift <= pcie_shift + 1;
    end
  end

  always @(posedge core_clk) begin
    if (core_finished && pcie_finished) begin
      $fclose(log_file);
      $display("scan_tb: %0d shifts on each clock, finished at %0.1f ns", shifts, $realtime);
      $finish;
    end
  end

endmodule
