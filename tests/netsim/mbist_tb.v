// MBIST run of teide_sgw after a joint reset
`timescale 1ns/1ps

module mbist_tb;

  localparam real CORE_PERIOD = 8.474;
  localparam real PCIE_PERIOD = 8.0;

  reg         core_clk = 1'b0;
  reg         pcie_clk = 1'b0;
  reg         core_rst_n = 1'b0;
  reg         pcie_rst_n = 1'b0;
  reg         mbist_start = 1'b0;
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
  wire [7:0]  scan_out;
  wire        mbist_done;
  wire [15:0] mbist_fail_pins;
  wire [15:0] mbist_fail;
  reg  [15:0] fail_mask = 16'd0;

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
    .test_mode(1'b0),
    .scan_en(1'b0),
    .scan_in(8'd0),
    .scan_out(scan_out),
    .mbist_start(mbist_start),
    .mbist_done(mbist_done),
    .mbist_fail(mbist_fail_pins)
  );

  // +mbist_mask=HEX clears fail bits, which together with a macro held off
  // stands for a controller that skips the macro and its compare
  assign mbist_fail = mbist_fail_pins & ~fail_mask;

  always #(CORE_PERIOD / 2) core_clk = ~core_clk;
  initial begin
    #1.3;
    forever #(PCIE_PERIOD / 2) pcie_clk = ~pcie_clk;
  end

  integer watchdog_cycles = 200000;
  integer cycles;
  integer bit_index;
  integer held;
  reg [15:0] fail_bits;
  string ports;

  initial begin
    void'($value$plusargs("watchdog=%d", watchdog_cycles));
    if ($value$plusargs("mbist_mask=%h", fail_mask)) $display("mbist: fail bits masked with %b", fail_mask);

    // Joint reset, then time for the core domain to leave it
    repeat (20) @(posedge core_clk);
    #1.0;
    core_rst_n = 1'b1;
    pcie_rst_n = 1'b1;
    repeat (80) @(posedge core_clk);
    if (mbist_done !== 1'b0) $display("mbist: mbist_done is %b before the run", mbist_done);

    // mbist_start is a level, held until the result has been read
    @(negedge core_clk);
    mbist_start = 1'b1;
    cycles = 0;
    while (mbist_done !== 1'b1 && cycles < watchdog_cycles) begin
      @(negedge core_clk);
      cycles = cycles + 1;
    end
    if (mbist_done !== 1'b1) begin
      $display("mbist: no mbist_done within %0d core_clk cycles (mbist_done %b)", watchdog_cycles, mbist_done);
      $display("mbist: done");
      $finish;
    end
    fail_bits = mbist_fail;
    $display("mbist: mbist_done after %0d core_clk cycles (%0.1f us)", cycles, cycles * CORE_PERIOD / 1000.0);
    $display("mbist: mbist_fail %b", fail_bits);

    ports = "";
    for (bit_index = 0; bit_index < 16; bit_index = bit_index + 1) begin
      if (fail_bits[bit_index] !== 1'b0) ports = {ports, $sformatf(" %0d", bit_index)};
    end
    if (ports == "") ports = " none";
    $display("mbist: failing macro ports:%0s", ports);

    // The result holds while mbist_start stays high
    held = 1;
    repeat (20) begin
      @(negedge core_clk);
      if (mbist_done !== 1'b1 || mbist_fail !== fail_bits) held = 0;
    end
    if (held) $display("mbist: result held for 20 cycles");
    else $display("mbist: result not held for 20 cycles");

    mbist_start = 1'b0;
    cycles = 0;
    while (mbist_done !== 1'b0 && cycles < 20) begin
      @(negedge core_clk);
      cycles = cycles + 1;
    end
    if (mbist_done === 1'b0) $display("mbist: mbist_done fell %0d cycles after mbist_start", cycles);
    else $display("mbist: mbist_done stayed %b after mbist_start fell", mbist_done);
    $display("mbist: done");
    $finish;
  end

endmodule
