// Fault simulations with a stuck bit inside an SRAM macro model
`timescale 1ns/1ps

`include "teide_sgw_tb_pkg.svh"

module fault_tb;
  import teide_sgw_tb_pkg::*;

  logic        core_clk = 1'b0;
  logic        pcie_clk = 1'b0;
  logic        core_rst_n = 1'b0;
  logic        pcie_rst_n = 1'b0;
  logic [63:0] ing_tdata = '0;
  logic [7:0]  ing_tkeep = '0;
  logic [7:0]  ing_tuser = '0;
  logic        ing_tlast = 1'b0;
  logic        ing_tvalid = 1'b0;
  wire         ing_tready;
  wire         vd_valid;
  wire  [5:0]  vd_stream;
  wire  [3:0]  vd_code;
  logic        cr_valid = 1'b0;
  logic [5:0]  cr_stream = '0;
  logic [7:0]  cr_count = '0;
  wire         cr_ready;
  wire  [63:0] pw_data;
  wire         pw_sop;
  wire         pw_eop;
  wire         pw_empty;
  wire         pw_valid;
  logic        pw_ready = 1'b1;
  wire  [7:0]  scan_out;
  logic        mbist_start = 1'b0;
  wire         mbist_done;
  wire  [15:0] mbist_fail;

  teide_sgw dut (
    .core_clk    (core_clk),
    .pcie_clk    (pcie_clk),
    .core_rst_n  (core_rst_n),
    .pcie_rst_n  (pcie_rst_n),
    .ing_tdata   (ing_tdata),
    .ing_tkeep   (ing_tkeep),
    .ing_tuser   (ing_tuser),
    .ing_tlast   (ing_tlast),
    .ing_tvalid  (ing_tvalid),
    .ing_tready  (ing_tready),
    .vd_valid    (vd_valid),
    .vd_stream   (vd_stream),
    .vd_code     (vd_code),
    .cr_valid    (cr_valid),
    .cr_stream   (cr_stream),
    .cr_count    (cr_count),
    .cr_ready    (cr_ready),
    .pw_data     (pw_data),
    .pw_sop      (pw_sop),
    .pw_eop      (pw_eop),
    .pw_empty    (pw_empty),
    .pw_valid    (pw_valid),
    .pw_ready    (pw_ready),
    .test_mode   (1'b0),
    .scan_en     (1'b0),
    .scan_in     (8'd0),
    .scan_out    (scan_out),
    .mbist_start (mbist_start),
    .mbist_done  (mbist_done),
    .mbist_fail  (mbist_fail)
  );

  initial forever #4.237 core_clk = ~core_clk;
  initial begin
    #1.3;
    forever #4.0 pcie_clk = ~pcie_clk;
  end

  localparam int STREAM = 5;
  localparam logic [63:0] RING_BASE = 64'h0000_0000_2000_0000;

  string       test_case = "mbist";
  bit          expect_clean = 1'b0;
  int          expect_bit = 8;
  int          errors = 0;
  tb_random    rng;

  logic [31:0] tlp_words [$];
  logic [63:0] headers [$];
  logic [3:0]  verdicts [$];

  function automatic void fail(string message);
    errors++;
    $display("ERROR %0.1f ns: %s", $realtime, message);
  endfunction

  // Slot headers from the posted writes
  always @(posedge pcie_clk) begin
    logic [63:0] address;
    int header_words;
    int length;
    if (pw_valid && pw_ready) begin
      if (pw_sop) tlp_words.delete();
      tlp_words.push_back(pw_data[31:0]);
      if (!pw_eop || !pw_empty) tlp_words.push_back(pw_data[63:32]);
      if (pw_eop) begin
        header_words = (tlp_words[0][31:29] == 3'b011) ? 4 : 3;
        length = tlp_words[0][9:0];
        address = (header_words == 4) ? {tlp_words[2], tlp_words[3]} : {32'd0, tlp_words[2]};
        // the TLP that ends a slot carries its header in the last two DWs
        if (((address + 4 * length) & 64'h7FF) == 0) begin
          headers.push_back({tlp_words[header_words + length - 1], tlp_words[header_words + length - 2]});
        end
      end
    end
  end

  always @(posedge core_clk) begin
    if (vd_valid) verdicts.push_back(vd_code);
  end

  // Ingress and credit handshakes, both in clocked processes
  tb_frame     send_queue [$];
  tb_frame     tx;
  int          tx_beat = 0;
  int          credit_waiting = 0;

  always @(posedge core_clk) begin
    if (tx != null && ing_tvalid && ing_tready) begin
      tx_beat++;
      if (tx_beat == tx.beats) tx = null;
    end
    if (tx == null && send_queue.size() > 0) begin
      tx = send_queue.pop_front();
      tx_beat = 0;
    end
    if (tx == null) begin
      ing_tvalid <= 1'b0;
      ing_tlast <= 1'b0;
    end else begin
      ing_tvalid <= 1'b1;
      ing_tuser <= tx.tuser;
      ing_tlast <= tx_beat == tx.beats - 1;
      for (int lane = 0; lane < 8; lane++) begin
        ing_tdata[8 * lane +: 8] <= (8 * tx_beat + lane < tx.octets.size()) ? tx.octets[8 * tx_beat + lane] : 8'h00;
      end
      ing_tkeep <= (tx_beat == tx.beats - 1) ? 8'((1 << (tx.octets.size() - 8 * tx_beat)) - 1) : 8'hFF;
    end
  end

  always @(posedge pcie_clk) begin
    if (cr_valid && cr_ready) credit_waiting = 0;
    cr_valid <= credit_waiting != 0;
    cr_stream <= 6'(STREAM);
    cr_count <= 8'(credit_waiting);
  end

  // kept in a function: Verilator 5.046 can misread a class handle compared
  // with null inside a task that waits
  function automatic bit sending();
    return send_queue.size() > 0 || tx != null;
  endfunction

  task automatic send(tb_frame f);
    f.parse();
    send_queue.push_back(f);
    while (sending()) @(posedge core_clk);
  endtask

  function automatic tb_frame frame(int bytes, bit config_frame, logic [31:0] data_id, logic [15:0] counter);
    tb_frame f;
    f = new;
    f.stream = STREAM;
    f.tuser = {config_frame, 1'b0, 6'(STREAM)};
    f.config_frame = config_frame;
    for (int i = 0; i < bytes; i++) f.octets.push_back(8'(rng.range(0, 255)));
    f.octets[12] = 8'h88;
    f.octets[13] = 8'hB5;
    f.gen_header = 14;
    f.gen_length = 16'(bytes - 14);
    f.gen_data_id = data_id;
    f.gen_counter = counter;
    f.build();
    return f;
  endfunction

  function automatic void put_record(tb_frame f, int r, logic [7:0] target, logic [63:0] value);
    f.octets[26 + 16 * r] = target;
    f.octets[27 + 16 * r] = 8'(STREAM);
    for (int i = 0; i < 8; i++) f.octets[34 + 16 * r + i] = value[63 - 8 * i -: 8];
  endfunction

  task automatic reset_both();
    core_rst_n <= 1'b0;
    pcie_rst_n <= 1'b0;
    repeat (20) @(posedge core_clk);
    core_rst_n <= 1'b1;
    pcie_rst_n <= 1'b1;
    repeat (80) @(posedge core_clk);
  endtask

  task automatic run_mbist();
    logic [15:0] expected;
    int guard;
    reset_both();
    mbist_start <= 1'b1;
    guard = 0;
    while (!mbist_done && guard < 2000000) begin
      @(posedge core_clk);
      guard++;
    end
    if (!mbist_done) begin
      fail("mbist_done never rose");
      return;
    end
    expected = expect_clean ? 16'h0000 : 16'(1 << expect_bit);
    $display("mbist_fail 0x%04h after %0d cycles, expected 0x%04h", mbist_fail, guard, expected);
    if (mbist_fail != expected) fail($sformatf("mbist_fail 0x%04h, expected 0x%04h", mbist_fail, expected));
    mbist_start <= 1'b0;
  endtask

  task automatic run_recheck();
    tb_frame f;
    logic [31:0] data_id;
    logic [63:0] header;
    int guard;
    reset_both();
    data_id = rng.bits32();
    // stream configuration, ring of 16 slots and enable, checked against CONFIG_DATA_ID 0
    f = frame(14 + 12 + 48, 1, 32'd0, 16'd1);
    put_record(f, 0, 8'd1, {16'd0, 16'd100, data_id});
    put_record(f, 1, 8'd2, RING_BASE | (64'd4 << 8));
    put_record(f, 2, 8'd3, {55'd0, 1'b1, 8'd40});
    f.build();
    send(f);
    credit_waiting = 16;
    for (int i = 0; i < 4; i++) send(frame(rng.range(200, 1500), 0, data_id, 16'(100 + i)));
    guard = 0;
    while (headers.size() < 4 && guard < 20000) begin
      @(posedge core_clk);
      guard++;
    end
    if (verdicts.size() != 5 || verdicts[0] != CODE_APPLIED) begin
      fail($sformatf("%0d verdicts, the first %0h", verdicts.size(), verdicts.size() ? verdicts[0] : 4'hF));
    end
    if (headers.size() != 4) begin
      fail($sformatf("%0d slot headers, expected 4", headers.size()));
      return;
    end
    foreach (headers[i]) begin
      header = headers[i];
      $display("slot %0d: code %0h, recheck %0b", i, header[43:40], header[44]);
      // the frames pass the check on the way in
      if (header[43:40] != CODE_PASS) fail($sformatf("slot %0d code %0h, expected PASS", i, header[43:40]));
      if (header[44] != expect_clean) begin
        fail($sformatf("slot %0d recheck %0b, expected %0b", i, header[44], expect_clean));
      end
    end
  endtask

  initial begin
    string name;
    if ($value$plusargs("case=%s", name)) test_case = name;
    expect_clean = $test$plusargs("expect_clean");
    void'($value$plusargs("expect_bit=%d", expect_bit));
    rng = new(7);
    case (test_case)
      "mbist": run_mbist();
      "recheck": run_recheck();
      default: fail($sformatf("unknown case %s", test_case));
    endcase
    if (errors == 0) begin
      $display("FAULT CHECK PASS");
      $finish;
    end else begin
      $fatal(1, "FAULT CHECK FAIL");
    end
  end

  initial begin
    #(20.0e6);
    $fatal(1, "FAULT CHECK FAIL: watchdog");
  end

endmodule
