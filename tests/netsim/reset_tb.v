// Joint reset of teide_sgw from an unknown power-up state, in four-state simulation
`timescale 1ns/1ps

module reset_tb;

  localparam real CORE_PERIOD = 8.474;
  localparam real PCIE_PERIOD = 8.0;

  // Both pins are held for 8 core_clk cycles, which is also the shortest
  // overlap of 8 cycles of each clock that a joint reset allows.
  localparam integer RESET_CYCLES = 8;

  // Cycles after the pins fall before the synchronizers have passed the reset
  // on, and cycles of idle operation checked after the release
  localparam integer ACTED_CYCLES = 4;
  localparam integer IDLE_CYCLES = 300;

  reg         core_clk = 1'b0;
  reg         pcie_clk = 1'b0;
  reg         core_rst_n = 1'b1;
  reg         pcie_rst_n = 1'b1;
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
  wire [15:0] mbist_fail;

  // Idle inputs: no frame, no credit, a host that is ready, functional mode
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
    .mbist_start(1'b0),
    .mbist_done(mbist_done),
    .mbist_fail(mbist_fail)
  );

  // Control outputs, checked for X and Z
  localparam integer CONTROLS = 9;
  reg [8*12-1:0] control_names [0:CONTROLS-1];
  initial begin
    control_names[0] = "ing_tready";
    control_names[1] = "vd_valid";
    control_names[2] = "mbist_done";
    control_names[3] = "mbist_fail";
    control_names[4] = "cr_ready";
    control_names[5] = "pw_valid";
    control_names[6] = "pw_sop";
    control_names[7] = "pw_eop";
    control_names[8] = "pw_empty";
  end

  // Data outputs, reported but not checked: vd_stream and vd_code are read
  // only with vd_valid, pw_data only with pw_valid, scan_out only in test_mode
  wire [81:0] data_outputs = {vd_stream, vd_code, pw_data, scan_out};

  always #(CORE_PERIOD / 2) core_clk = ~core_clk;
  initial begin
    #1.3;
    forever #(PCIE_PERIOD / 2) pcie_clk = ~pcie_clk;
  end

  string  label = "rtl";
  reg     checking = 1'b0;
  real    release_ns;
  integer unknown_samples [0:CONTROLS-1];
  real    first_unknown_ns [0:CONTROLS-1];
  integer data_unknown_samples = 0;
  integer core_samples = 0;
  integer pcie_samples = 0;
  integer index;
  string  unknown_data;

  task check(input integer control, input [15:0] value);
    begin
      if (^value === 1'bx) begin
        if (unknown_samples[control] == 0) begin
          first_unknown_ns[control] = $realtime;
        end
        unknown_samples[control] = unknown_samples[control] + 1;
      end
    end
  endtask

  // Outputs are sampled in the middle of each cycle of their own clock
  always @(negedge core_clk) begin
    if (checking) begin
      check(0, ing_tready);
      check(1, vd_valid);
      check(2, mbist_done);
      check(3, mbist_fail);
      core_samples = core_samples + 1;
      if (^data_outputs === 1'bx) data_unknown_samples = data_unknown_samples + 1;
    end
  end

  always @(negedge pcie_clk) begin
    if (checking) begin
      check(4, cr_ready);
      check(5, pw_valid);
      check(6, pw_sop);
      check(7, pw_eop);
      check(8, pw_empty);
      pcie_samples = pcie_samples + 1;
    end
  end

  initial begin
    void'($value$plusargs("label=%s", label));
    for (index = 0; index < CONTROLS; index = index + 1) unknown_samples[index] = 0;

    // Power-up with the pins high, then both pins low together
    repeat (5) @(posedge core_clk);
    #1.0;
    $display("%s: unknown at power-up:%0s%0s%0s%0s%0s%0s%0s%0s%0s", label,
             ^ing_tready === 1'bx ? " ing_tready" : "", ^vd_valid === 1'bx ? " vd_valid" : "",
             ^mbist_done === 1'bx ? " mbist_done" : "", ^mbist_fail === 1'bx ? " mbist_fail" : "",
             ^cr_ready === 1'bx ? " cr_ready" : "", ^pw_valid === 1'bx ? " pw_valid" : "",
             ^pw_sop === 1'bx ? " pw_sop" : "", ^pw_eop === 1'bx ? " pw_eop" : "",
             ^pw_empty === 1'bx ? " pw_empty" : "");
    core_rst_n = 1'b0;
    pcie_rst_n = 1'b0;
    repeat (ACTED_CYCLES) @(posedge core_clk);
    checking = 1'b1;
    repeat (RESET_CYCLES - ACTED_CYCLES) @(posedge core_clk);
    #1.0;
    core_rst_n = 1'b1;
    pcie_rst_n = 1'b1;
    release_ns = $realtime;
    repeat (IDLE_CYCLES) @(posedge core_clk);
    checking = 1'b0;

    $display("%s: pins low for %0d core_clk cycles, released at %0.1f ns, checked until %0.1f ns",
             label, RESET_CYCLES, release_ns, $realtime);
    $display("%s: %0d core_clk and %0d pcie_clk samples", label, core_samples, pcie_samples);
    for (index = 0; index < CONTROLS; index = index + 1) begin
      if (unknown_samples[index] == 0) begin
        $display("%s: %0s known", label, control_names[index]);
      end else begin
        $display("%s: %0s unknown in %0d samples, first at %0.1f ns", label, control_names[index],
                 unknown_samples[index], first_unknown_ns[index]);
      end
    end
    unknown_data = "";
    if (^vd_stream === 1'bx) unknown_data = {unknown_data, " vd_stream"};
    if (^vd_code === 1'bx) unknown_data = {unknown_data, " vd_code"};
    if (^pw_data === 1'bx) unknown_data = {unknown_data, " pw_data"};
    if (^scan_out === 1'bx) unknown_data = {unknown_data, " scan_out"};
    if (unknown_data == "") unknown_data = " none";
    $display("%s: data outputs unknown in %0d of %0d core_clk samples, at the end:%0s", label,
             data_unknown_samples, core_samples, unknown_data);
    $display("%s: done", label);
    $finish;
  end

endmodule
